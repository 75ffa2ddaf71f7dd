# Skardu-SBD4 sign-off, release 1.5 (metal-only ECO on release 1.4's derivative)

include = "signoff/skardu_sbd4_eco.limits.toml"
design = "$eco_design"

[vars]
eco_design = "build/eco/src/design_sbd4.json"
synth_netlist = "build/skardu_sbd4_eco/1_synth.v"
final_odb = "build/skardu_sbd4_eco/6_final.odb"
layout_gds = "build/skardu_sbd4_eco/6_final.gds"
base_odb = "build/skardu_sbd4/6_final.odb"

[files]
synth = "$synth_netlist"
odb = "$final_odb"
gds = "$layout_gds"

# the frozen release 1.4 layout
# The ECO rewires spare cells in metal only. Base layers, ports, pins, the
# outline and the clock tree stay as release 1.4 placed them, and no wire or
# via on M8 and M9, which carry only the power grid, may change.
[frozen]
start = "$base_odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros
# Each lib is a run-time copy of the kit's view with its power groups removed
# (make kit-libs), because sign-off adds power.macro_mw to what the Liberty
# file charges and would otherwise count the macro power twice.
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/kit/fakeram7_128x64.lib" }
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/kit/fakeram7_256x32.lib" }
model = ["sim/macros/fakeram7_256x32.sv"]

# bump feed points
# Bump (i, j) sits at x = 25 + 50i, y = 25 + 50j um from the die's south-west
# corner and is VDD where i + j is even. Each line holds one bump's points on
# the M9 straps of its own rail inside its 20 um square, written from the grid
# of the 226.80 x 113.40 um die. make power-sources recomputes them from the
# final database and fails, with the block to paste here, when they differ.
[power]
sources.VDD = [
  ["M9", 18.660, 17.500], ["M9", 18.660, 22.500], ["M9", 18.660, 27.500], ["M9", 18.660, 32.500], ["M9", 24.660, 17.500], ["M9", 24.660, 22.500], ["M9", 24.660, 27.500], ["M9", 24.660, 32.500], ["M9", 30.660, 17.500], ["M9", 30.660, 22.500], ["M9", 30.660, 27.500], ["M9", 30.660, 32.500],
  ["M9", 66.660, 67.500], ["M9", 66.660, 72.500], ["M9", 66.660, 77.500], ["M9", 66.660, 82.500], ["M9", 72.660, 67.500], ["M9", 72.660, 72.500], ["M9", 72.660, 77.500], ["M9", 72.660, 82.500], ["M9", 78.660, 67.500], ["M9", 78.660, 72.500], ["M9", 78.660, 77.500], ["M9", 78.660, 82.500], ["M9", 84.660, 67.500], ["M9", 84.660, 72.500], ["M9", 84.660, 77.500], ["M9", 84.660, 82.500],
  ["M9", 120.660, 17.500], ["M9", 120.660, 22.500], ["M9", 120.660, 27.500], ["M9", 120.660, 32.500], ["M9", 126.660, 17.500], ["M9", 126.660, 22.500], ["M9", 126.660, 27.500], ["M9", 126.660, 32.500], ["M9", 132.660, 17.500], ["M9", 132.660, 22.500], ["M9", 132.660, 27.500], ["M9", 132.660, 32.500],
  ["M9", 168.660, 67.500], ["M9", 168.660, 72.500], ["M9", 168.660, 77.500], ["M9", 168.660, 82.500], ["M9", 174.660, 67.500], ["M9", 174.660, 72.500], ["M9", 174.660, 77.500], ["M9", 174.660, 82.500], ["M9", 180.660, 67.500], ["M9", 180.660, 72.500], ["M9", 180.660, 77.500], ["M9", 180.660, 82.500],
]
sources.VSS = [
  ["M9", 15.660, 67.500], ["M9", 15.660, 72.500], ["M9", 15.660, 77.500], ["M9", 15.660, 82.500], ["M9", 21.660, 67.500], ["M9", 21.660, 72.500], ["M9", 21.660, 77.500], ["M9", 21.660, 82.500], ["M9", 27.660, 67.500], ["M9", 27.660, 72.500], ["M9", 27.660, 77.500], ["M9", 27.660, 82.500], ["M9", 33.660, 67.500], ["M9", 33.660, 72.500], ["M9", 33.660, 77.500], ["M9", 33.660, 82.500],
  ["M9", 69.660, 17.500], ["M9", 69.660, 22.500], ["M9", 69.660, 27.500], ["M9", 69.660, 32.500], ["M9", 75.660, 17.500], ["M9", 75.660, 22.500], ["M9", 75.660, 27.500], ["M9", 75.660, 32.500], ["M9", 81.660, 17.500], ["M9", 81.660, 22.500], ["M9", 81.660, 27.500], ["M9", 81.660, 32.500],
  ["M9", 117.660, 67.500], ["M9", 117.660, 72.500], ["M9", 117.660, 77.500], ["M9", 117.660, 82.500], ["M9", 123.660, 67.500], ["M9", 123.660, 72.500], ["M9", 123.660, 77.500], ["M9", 123.660, 82.500], ["M9", 129.660, 67.500], ["M9", 129.660, 72.500], ["M9", 129.660, 77.500], ["M9", 129.660, 82.500],
  ["M9", 165.660, 17.500], ["M9", 165.660, 22.500], ["M9", 165.660, 27.500], ["M9", 165.660, 32.500], ["M9", 171.660, 17.500], ["M9", 171.660, 22.500], ["M9", 171.660, 27.500], ["M9", 171.660, 32.500], ["M9", 177.660, 17.500], ["M9", 177.660, 22.500], ["M9", 177.660, 27.500], ["M9", 177.660, 32.500], ["M9", 183.660, 17.500], ["M9", 183.660, 22.500], ["M9", 183.660, 27.500], ["M9", 183.660, 32.500],
]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched into eight chains after global placement, so the RTL has the scan ports but no chains. test_mode is left free, because the RTL defines what it does to the output stage and the banks, and no layout step or ECO adds to it."

# asynchronous resets
# In shift the scan flip-flops take only their scan inputs, so sign-off
# searches no crossing there and a shift entry would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each reset pin reaches only the first stage of its own three-stage synchronizer, which acts synchronously in its domain."

# inputs that the function ignores
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "rf_data[0]", "rf_data[1]", "rf_data[2]"]
reason = "A kernel word stores each 12-bit part sign-extended, so bits 15:12 and 31:28 of a write are ignored (Skardu-SBD Interface, register map). Rounding adds 8 and drops four bits, so rf_data[2:0] cannot change a sample."

# register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level"]
reason = "The request level of the four-phase handshake enters the clk domain through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.ack_level"]
reason = "The acknowledge level of the four-phase handshake returns to the cfg_clk domain through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "The port holds direction, address and data stable while req_level is high, and the core samples them only after its synchronized copy of req_level rises."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.core_rdata", "u_cfg_regs.core_error"]
reason = "The core holds read data and error stable from before ack_level rises until req_level falls, and the port captures them only after its synchronized copy of ack_level rises."
