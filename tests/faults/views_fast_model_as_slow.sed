# Fast timing model under the slow name

# deliberate test bug: the FF model is handed off as the SS model, which
# check_views.py must reject on its setup, hold and clock-to-output figures.
s/^library (\([a-z_]*\)_ff)/library (\1_ss)/
