# Skardu-SBD tall derivative, three tap slots, one flat level
kind = "block"
kit = "asap7"

# planned size is about 47,500 synthesized instances; this is a ceiling at twice that
cells = 95000

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# functional interface budgets, both directions of each interface
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# the same shares of the period while scan shifts at 100 MHz
[[timing.port]]
name = ["rf_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# scan access from the test controller on the south edge
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# loads and drivers in every mode
[[timing.port]]
name = ["res_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# static drop is linear in current, so 3% at 1.25 times the power-virus power is 2.4% at the measured power
[limits]
ir_drop_pct = 2.4

# signals up to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the power-virus run gives the activity for power and IR, over its printed window
[power]
workload = "test=power_virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw = { fakeram7_128x64 = 3.0, fakeregfile_64x64 = 3.5, fakeram7_256x32 = 2.0 }

# sustained output rate against the front end's 30 MS/s
[[goal]]
figure = "bench_throughput_msps"
min = 30.0

# outline: a 1:2 die, twice as tall as wide, around a core at 52% of its own area, about 100.7 x 201.4 um
[[goal]]
figure = "die_area_um2"
max = 20800.0
