# Input FIFO count without reset

# deliberate test bug: the input FIFO count loses its reset, so rf_ready
# stays unknown after reset and check_reset_x.sh must reject it.
/count <= 3'd0;/d
