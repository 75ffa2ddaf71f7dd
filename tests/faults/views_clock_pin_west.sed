# Clock pin moved in the abstract

# deliberate test bug: the abstract puts clk on the west edge while the
# database has it on the south edge, which check_views.py must reject.
/^  PIN clk$/,/^  END clk$/s/^\( *RECT \).*/\10 5.04 0.192 5.064 ;/
