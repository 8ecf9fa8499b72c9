import re
import sys

# The global router gives M7 no capacity over an M6 obstruction of a block while M7 is its top layer, so the
# top routes on a copy of the partition's abstract without its M6 obstruction. floorplan.tcl blocks the same
# M6 bands as routing obstructions of the top, which the router takes for M6 alone.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if obstruction is None:
    sys.exit(f"{source}: no OBS section")
layers = re.split(r"(?m)^(?=    LAYER )", obstruction.group(1))
kept = [layer for layer in layers if not layer.startswith("    LAYER M6 ;")]
if len(kept) != len(layers) - 1:
    sys.exit(f"{source}: expected one M6 layer in the OBS section, found {len(layers) - len(kept)}")

with open(target, "w") as out:
    out.write(text[:obstruction.start(1)] + "".join(kept) + text[obstruction.end(1):])
