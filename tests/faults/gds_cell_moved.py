"""Output stage cell moved by one site in the GDS"""

# deliberate test bug: the first output stage cell by name moves one site
# (0.054 um) east, which the layer comparison must report below M1.
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.054

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# pick the cell by its instance name
# The DEF reader keeps each instance name as GDS property 1.
candidates = [inst for inst in top.each_inst() if str(inst.property(1) or "").startswith("u_output.cell_")]
if not candidates:
    sys.exit(f"gds_cell_moved: no output stage cell named in {source}")
inst = min(candidates, key=lambda candidate: candidate.property(1))

# move it and write the copy
before = inst.dtrans
inst.dtrans = db.DTrans(SITE_WIDTH_UM, 0.0) * before
layout.write(target)
print(f"gds_cell_moved: moved {inst.property(1)} ({inst.cell.name}) from {before.disp} to {inst.dtrans.disp} um in {target}")
