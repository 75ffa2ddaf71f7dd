"""Standard cell and signal wire moved in the GDS"""

# deliberate test bug: the first output stage cell by name moves one site
# (0.054 um) east, and the first M3 wire of a signal net moves one track
# (0.036 um) across its run, which the base digest must report on every layer
# that the cell draws on and on M3.
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.054
M3_PITCH_UM = 0.036
M3 = (30, 0)

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# pick the first output stage cell by its instance name
# The DEF reader keeps each instance name as GDS property 1.
candidates = [inst for inst in top.each_inst() if str(inst.property(1) or "").startswith("u_output.cell_")]
if not candidates:
    sys.exit(f"gds_cell_and_wire_moved: no output stage cell named in {source}")
inst = min(candidates, key=lambda candidate: str(candidate.property(1)))

# list the layers that the cell draws on
cell_layers = []
for index in layout.layer_indexes():
    if not inst.cell.begin_shapes_rec(index).at_end():
        info = layout.get_info(index)
        cell_layers.append((info.layer, info.datatype))

# move the cell
before = inst.dtrans
inst.dtrans = db.DTrans(SITE_WIDTH_UM, 0.0) * before
print(f"gds_cell_and_wire_moved: moved {inst.property(1)} ({inst.cell.name}) from {before.disp} to {inst.dtrans.disp} um")

# pick a signal wire on M3, supply and clock nets aside
# The DEF reader keeps each wire's net name as GDS property 1.
m3 = layout.find_layer(*M3)
if m3 is None:
    sys.exit(f"gds_cell_and_wire_moved: no M3 layer in {source}")
wires = []
for shape in top.shapes(m3).each():
    net = str(shape.property(1) or "")
    if shape.is_path() and net and net not in ("VDD", "VSS") and "clk" not in net.lower():
        wires.append((net, shape.to_s(), shape))
if not wires:
    sys.exit(f"gds_cell_and_wire_moved: no signal wire on M3 in {source}")
net, text, wire = min(wires, key=lambda entry: entry[:2])

# move the wire across its run
box = wire.bbox()
step = round(M3_PITCH_UM / layout.dbu)
shift = db.Trans(step, 0) if box.height() > box.width() else db.Trans(0, step)
wire.transform(shift)
print(f"gds_cell_and_wire_moved: moved the M3 wire of {net} from {text} to {wire.to_s()}")

# write the copy
layout.write(target)
changed = sorted(set(cell_layers) | {M3})
print(f"gds_cell_and_wire_moved: wrote {target}")
print(f"gds_cell_and_wire_moved: changed layers {' '.join(f'{layer}/{datatype}' for layer, datatype in changed)}")
