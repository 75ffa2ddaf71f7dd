# Skardu-SBD scan shift mode

# ASAP7 Liberty units: ps and fF

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# hold the scan controls
# Case analysis: both scan controls are high while the chains shift. With SE held
# at 1, OpenSTA passes no rising edge through the ICG cells, so a flow session on
# this file sees the registers behind clock gates as unclocked and leaves their
# shift paths untimed. Sign-off times those registers itself, and the flow takes
# the shift hold paths from the functional file with the scan controls free.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" res_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros with a typical view only
foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# RF input
set_input_delay {*}$core -max 4500 [get_ports -filter "direction == input" rf_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rf_*]
set_output_delay {*}$core -max 4500 [get_ports -filter "direction == output" rf_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rf_*]

# results
set_input_delay {*}$core -max 5000 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core -max 5000 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" res_*]

# register port
set port_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$port -max 4500 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 4500 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$port -min 0 [get_ports -filter "direction == output" cfg_*]

# scan access
# Chain 7 holds the cfg_clk registers and chains 0 to 6 the clk registers, as
# the scan stitching assigns them, so each scan port is timed against its own
# chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$port -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$port -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[7]}]

# asynchronous resets
# The zero input delays only give the synchronizer inputs a clocked start, so
# that no endpoint is left unconstrained. The bound below replaces the setup check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# Exception: each reset pin feeds only the first stage of its synchronizer, so
# the path is bounded to 800 ps of wire and buffering and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# register-port handshake, cfg_clk to clk
# Exception: req_level enters the core through a two-flop synchronizer, so its
# delay is bounded and not timed against the unrelated clk edge.
set_max_delay 800 -ignore_clock_latency -through [get_nets req_level] -to [get_clocks clk]
set_false_path -hold -through [get_nets req_level] -to [get_clocks clk]

# Exception: the held write, address and data stay stable while req_level is
# high and are sampled only after its synchronized copy rises. A bound of one
# functional clk period of the faster grade (800 ps) keeps the bus settled ahead of that copy.
set_max_delay 800 -ignore_clock_latency -through [get_nets {held_write held_addr* held_wdata*}] -to [get_clocks clk]
set_false_path -hold -through [get_nets {held_write held_addr* held_wdata*}] -to [get_clocks clk]

# register-port handshake, clk to cfg_clk
# Exception: ack_level returns through a two-flop synchronizer in the cfg_clk
# domain, so its delay is bounded and not timed against the cfg_clk edge.
set_max_delay 800 -ignore_clock_latency -through [get_nets ack_level] -to [get_clocks cfg_clk]
set_false_path -hold -through [get_nets ack_level] -to [get_clocks cfg_clk]

# Exception: the read data and error are held by the core from before ack_level
# rises until req_level falls, and the port captures them only after its
# synchronized copy of ack_level, so they need the same bound.
set_max_delay 800 -ignore_clock_latency -through [get_nets {core_rdata* core_error}] -to [get_clocks cfg_clk]
set_false_path -hold -through [get_nets {core_rdata* core_error}] -to [get_clocks cfg_clk]
