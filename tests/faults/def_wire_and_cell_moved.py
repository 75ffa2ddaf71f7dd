"""Signal wire and placed cell moved in a copy of a DEF"""

# deliberate test bug: the first straight segment of the first routed signal
# net moves one track across its run, and the first output stage cell by
# name moves one site east, which the base digest must report as a changed DEF.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# read the site width and the track pitches
row = re.search(r"\nROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) ", text)
if not row:
    sys.exit("def_wire_and_cell_moved: no row with a site step found")
site = int(row.group(1))
pitches = {(axis, layer): int(step)
           for axis, step, layer in re.findall(r"\nTRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text)}

# find the first output stage cell by name
components = text.index("\nCOMPONENTS ")
components_end = text.index("\nEND COMPONENTS", components)
cells = re.compile(r"\n    - (u_output\.cell_\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;").finditer(
    text, components, components_end)
cell = min(cells, key=lambda found: found.group(1), default=None)
if not cell:
    sys.exit("def_wire_and_cell_moved: no placed output stage cell found")

# find the first straight segment of a routed signal net
# A segment given as "( x y ) ( * y2 )" runs along y, so it moves in x by the
# layer's x track pitch, and the other way round. A segment that ends in a
# via is passed over, so the move stays one segment.
nets = text.index("\nNETS ")
segment_pattern = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\n")
segment = None
for net in re.compile(r"\n    - (\S+) ([^;]*);").finditer(text, nets):
    if "+ USE SIGNAL" not in net.group(2):
        continue
    for found in segment_pattern.finditer(net.group(2)):
        layer = found.group(1)
        if found.group(4) == "*" and ("X", layer) in pitches:
            segment = (net, found, 2, pitches[("X", layer)], "east")
        elif found.group(5) == "*" and ("Y", layer) in pitches:
            segment = (net, found, 3, pitches[("Y", layer)], "north")
        if segment:
            break
    if segment:
        break
if not segment:
    sys.exit("def_wire_and_cell_moved: no straight segment of a routed signal net found")

# write the copy, the later edit first
net, found, group, pitch, direction = segment
start = net.start(2) + found.start(group)
end = net.start(2) + found.end(group)
moved = str(int(found.group(group)) + pitch)
text = text[:start] + moved + text[end:]
moved_x = str(int(cell.group(3)) + site)
text = text[:cell.start(3)] + moved_x + text[cell.end(3):]
open(target, "w").write(text)

print(f"def_wire_and_cell_moved: moved the {found.group(1)} segment ( {found.group(2)} {found.group(3)} )"
      f" ( {found.group(4)} {found.group(5)} ) of {net.group(1)} {pitch} {direction}")
print(f"def_wire_and_cell_moved: moved {cell.group(1)} ({cell.group(2)}) from x {cell.group(3)} to {moved_x}"
      f" in {target}")
