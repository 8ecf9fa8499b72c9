import os
import sys

import odb

# One signal net loses its wires and gets a single M4 wire on the next track beside a clock wire that carries
# its rule, 24 nm away where the rule asks for 48 nm. ndr_spacing.py must list that place and fail.
LAYER = "M4"
SPAN = 1000

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["NDR_ODB"])
block = db.getChip().getBlock()
layer = db.getTech().findLayer(LAYER)

# A long M4 segment of a net with a rule, on a path written with it
target = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getNonDefaultRule() is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path) and target is None:
        while paths.getNextShape(item):
            shape = item.shape
            if (path.rule is not None and not shape.isVia() and shape.getTechLayer().getName() == LAYER
                    and shape.xMax() - shape.xMin() >= 3 * SPAN):
                target = (net, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                break
    if target is not None:
        break
if target is None:
    sys.exit(f"no {LAYER} segment of {3 * SPAN} dbu on a path with a rule")
clock, x1, y1, x2, y2 = target

# The moved wire, in the middle of that segment, one track above it
victim = next(net for net in sorted(block.getNets(), key=lambda net: net.getName())
              if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getNonDefaultRule() is None
              and net.getWire() is not None)
odb.dbWire_destroy(victim.getWire())
wire = odb.dbWire_create(victim)
centre = (x1 + x2) // 2
track = (y1 + y2) // 2 + layer.getPitch()
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(centre - SPAN // 2, track)
encoder.addPoint(centre + SPAN // 2, track)
encoder.end()
odb.write_db(db, os.environ["DAMAGED"])

# The place that the check has to list, up to its taper column
half = layer.getWidth() // 2
dbu = block.getDbUnitsPerMicron()
spacing = (track - half) - y2
rule = clock.getNonDefaultRule().getLayerRule(layer).getSpacing()
with open(os.environ["EXPECTED"], "w") as out:
    out.write(f"PLACE {LAYER} {victim.getName()} {clock.getName()} {centre / dbu:.3f} "
              f"{(y2 + track - half) / 2 / dbu:.3f} {spacing * 1000 // dbu} {rule * 1000 // dbu} "
              f"{layer.getSpacing() * 1000 // dbu} \n")
print(f"{victim.getName()} moved to {LAYER} beside {clock.getName()}, {spacing} dbu from it")
