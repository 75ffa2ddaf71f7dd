"""Clock net wire moved in a copy of a DEF"""

# deliberate test bug: the first routing point of the first clock net moves
# 36 nm east, which the net comparison must report as a changed clock net.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text.index("\nNETS ")
match = re.compile(r"\n    - (\S+) [^;]*?\+ USE CLOCK[^;]*?\+ ROUTED (\S+) \( (\d+) ", re.S).search(text, nets)
if not match:
    sys.exit("def_clock_wire_moved: no routed clock net found")
start = match.start(3)
moved = str(int(match.group(3)) + 36)
open(target, "w").write(text[:start] + moved + text[match.end(3):])
print(f"def_clock_wire_moved: moved the first point of {match.group(1)} from x {match.group(3)} to {moved}")
