# Early clock-to-output arc made late

# deliberate test bug: the early arc of res_data[5] rises 700 ps after the
# clock at every load, later than any path of the database, which
# check_views.py must reject.
/^    pin("res_data\[5\]") {$/,/^    }$/{
  /sdf_cond : "early";/,/^      }$/{
    /cell_rise(/,/^        }$/s/^\( *values(\)".*"/\1"700.00000,700.00000,700.00000,700.00000,700.00000,700.00000,700.00000"/
  }
}
