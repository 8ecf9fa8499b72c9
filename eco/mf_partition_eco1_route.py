import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_PLACED_ODB"])
block = design.getBlock()
tech_db = block.getDb().getTech()
reports = os.environ["REPORTS_DIR"]
design.evalTclString(f"set_thread_count {int(os.environ['NUM_CORES'])}")


# Opcodes of a wire's raw data
RAW_RECT = 14
RAW_OPCODE = 0x1F


def patches(wire):
    """The wire's patches (RECT), which the path iterator leaves out, on their layers."""
    raw = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE == RAW_RECT:
            raw.append([wire.getData(index + offset) for offset in range(4)])
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = raw.pop(0)
            found.append((decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if raw:
        sys.exit(f"ECO route: {wire.getNet().getName()} has patches that the decoder did not give")
    return found


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via.getName(), path_shape.point.x(), path_shape.point.y(),
                              shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found + patches(wire)


CORNER_LAYERS = {"M2", "M3"}
CORNER_SPACING = 20
GRID = 2000


def metal_rects(wire_shapes):
    """Every metal rectangle of a wire: segments, patches and the vias' enclosures."""
    rects = []
    for shape in wire_shapes:
        if shape[0] != "via":
            rects.append(shape)
            continue
        via = tech_db.findVia(shape[1]) or block.findVia(shape[1])
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                rects.append((layer.getName(), shape[2] + box.xMin(), shape[3] + box.yMin(),
                              shape[2] + box.xMax(), shape[3] + box.yMax()))
    return rects


def convex(corner, toward, rect, own):
    """Whether a rectangle's corner, facing toward, is a convex corner of its net's shapes on that layer."""
    x, y = corner
    probes = [(2 * x + toward[0], 2 * y + toward[1]), (2 * x + toward[0], 2 * y - toward[1]),
              (2 * x - toward[0], 2 * y + toward[1])]
    for other in own:
        if other is rect or other[0] != rect[0]:
            continue
        for px, py in probes:
            if 2 * other[1] < px < 2 * other[3] and 2 * other[2] < py < 2 * other[4]:
                return False
    return True


def grid_cells(rect, reach):
    return [(gx, gy) for gx in range((rect[1] - reach) // GRID, (rect[3] + reach) // GRID + 1)
            for gy in range((rect[2] - reach) // GRID, (rect[4] + reach) // GRID + 1)]


def signal(net):
    return net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()


# CHANGED NETS
# Every net of a new cell, and every net whose wires on M1 to M3 come within the margin of a new cell, since
# those wires can stand where the new cell's pins need access.
new_cells = [inst for inst in block.getInsts() if ".eco1_" in inst.getName()]
if not new_cells:
    sys.exit("ECO route: no new cell found")
margin = int(float(os.environ["ECO_NEIGHBOUR_UM"]) * block.getDbUnitsPerMicron())
grid = 2 * block.getDbUnitsPerMicron()
zones = {}
for inst in new_cells:
    box = inst.getBBox()
    zone = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for gx in range(zone[0] // grid, zone[2] // grid + 1):
        for gy in range(zone[1] // grid, zone[3] // grid + 1):
            zones.setdefault((gx, gy), []).append(zone)

touched = set()
for inst in new_cells:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and signal(net):
            touched.add(net.getName())

near_layers = {"M1", "V1", "M2", "V2", "M3"}
neighbours = set()
kept = {}
for net in block.getNets():
    if not signal(net) or net.getName() in touched or net.getWire() is None:
        continue
    wire_shapes = shapes(net.getWire())
    kept[net.getName()] = wire_shapes
    for shape in wire_shapes:
        if shape[0] == "via":
            layer = tech_db.findVia(shape[1]) or block.findVia(shape[1])
            layers = {layer.getBottomLayer().getName(), layer.getTopLayer().getName()}
            x1, y1, x2, y2 = shape[4:8]
        else:
            layers = {shape[0]}
            x1, y1, x2, y2 = shape[1:5]
        if not layers & near_layers:
            continue
        hit = False
        for gx in range(x1 // grid, x2 // grid + 1):
            for gy in range(y1 // grid, y2 // grid + 1):
                for zone in zones.get((gx, gy), []):
                    if x1 < zone[2] and x2 > zone[0] and y1 < zone[3] and y2 > zone[1]:
                        hit = True
        if hit:
            neighbours.add(net.getName())
            break
for name in neighbours:
    del kept[name]
rerouted = touched | neighbours

# Nets that an earlier round found beside a violation
join_file = os.environ["ECO_JOIN_FILE"]
round_number = int(os.environ.get("ECO_ROUND", "1"))
if round_number > 1:
    with open(join_file) as joined:
        for name in joined.read().split():
            rerouted.add(name)
            kept.pop(name, None)
print(f"ECO route: {len(touched)} nets of new cells, {len(neighbours)} nets beside them", flush=True)

design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")


def route(rerouted):
    """One round: the changed nets routed, every other net held. Gives the violations and the held nets in them."""
    # GLOBAL ROUTE
    # The changed nets lose their wires and get guides. The global router gives guides to every net, and the
    # detailed router takes a net with guides as one to route, so the others lose theirs. An incremental
    # global route gave none to the new cells' nets, which the database already held when it started.
    for name in rerouted:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    design.evalTclString(f"global_route -congestion_iterations 30 -congestion_report_file {reports}/7_eco1_congestion.rpt")
    for net in block.getNets():
        if net.getName() not in rerouted and net.getGuides():
            net.clearGuides()

    # HELD NETS
    # Every other net's wire is set aside, and a special net without pins stands in for it with the same
    # shapes, patches included. The router can't rip those shapes up, as it would otherwise do with the nets,
    # whose pins it has no access for (DRT-1231). The nets themselves stay regular: with a signal pin on a
    # special net, the router crashed while it wrote the pins' access points back.
    held = {}
    for net in list(block.getNets()):
        if net.getName() not in kept:
            continue
        stand_in = odb.dbNet_create(block, f"eco1_held_{len(held)}")
        stand_in.setSpecial()
        special = odb.dbSWire_create(stand_in, "ROUTED")
        for shape in kept[net.getName()]:
            if shape[0] == "via":
                via = tech_db.findVia(shape[1]) or block.findVia(shape[1])
                odb.dbSBox_create(special, via, shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(special, tech_db.findLayer(shape[0]), *shape[1:5], "NONE")
        wire = net.getWire()
        wire.detach()
        held[stand_in.getName()] = (net, wire, stand_in)
    print(f"ECO route: {len(rerouted)} nets to route, {len(held)} nets held", flush=True)

    # DETAILED ROUTE
    design.evalTclString(f"detailed_route -output_drc {reports}/7_eco1_drc.rpt -droute_end_iter 24 -verbose 1")
    violations = int(design.evalTclString("detailed_route_num_drvs"))
    # Held nets with a shape within the margin of a violation
    boxes = []
    with open(f"{reports}/7_eco1_drc.rpt") as report:
        for line in report:
            found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if found:
                x1, y1, x2, y2 = (int(float(value) * block.getDbUnitsPerMicron()) for value in found.groups())
                boxes.append((x1 - margin_round, y1 - margin_round, x2 + margin_round, y2 + margin_round))
    in_violations = set()
    for net, wire, stand_in in held.values():
        for shape in kept[net.getName()]:
            x1, y1, x2, y2 = shape[4:8] if shape[0] == "via" else shape[1:5]
            if any(x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1] for box in boxes):
                in_violations.add(net.getName())
                break

    # The held nets get their own wires back, which must equal what they had.
    for net, wire, stand_in in held.values():
        odb.dbNet_destroy(stand_in)
        if net.getWire() is not None:
            sys.exit(f"ECO route: the router wired the held net {net.getName()}")
        wire.attach(net)
        if shapes(net.getWire()) != kept[net.getName()]:
            sys.exit(f"ECO route: {net.getName()} came back with other wires")
    print(f"ECO route: {len(held)} held nets have their wires back unchanged, {violations} violations", flush=True)

    # The router holds the special wires to spacing but not to the corner-to-corner rule of M2 and M3, which
    # sign-off found between rerouted and held wires. Held nets that come that close join too.
    held_names = {net.getName() for net, wire, stand_in in held.values()}
    # A pair counts where either corner is convex: both, as sign-off reads the merged shapes, missed some.
    held_rects = {name: metal_rects(kept[name]) for name in held_names}
    grid_rects = {}
    for name, rects in held_rects.items():
        for rect in rects:
            if rect[0] in CORNER_LAYERS:
                for cell in grid_cells(rect, CORNER_SPACING):
                    grid_rects.setdefault(cell, []).append((rect, name))
    corners = 0
    for routed in rerouted:
        wire = block.findNet(routed).getWire()
        if wire is None:
            continue
        own = metal_rects(shapes(wire))
        for rect in own:
            if rect[0] not in CORNER_LAYERS:
                continue
            for cell in grid_cells(rect, CORNER_SPACING):
                for other, name in grid_rects.get(cell, []):
                    if other[0] != rect[0] or name in in_violations:
                        continue
                    dx = max(other[1] - rect[3], rect[1] - other[3])
                    dy = max(other[2] - rect[4], rect[2] - other[4])
                    if dx <= 0 or dy <= 0 or dx * dx + dy * dy >= CORNER_SPACING * CORNER_SPACING:
                        continue
                    right = other[1] >= rect[3]
                    up = other[2] >= rect[4]
                    toward = (1 if right else -1, 1 if up else -1)
                    corner = (rect[3] if right else rect[1], rect[4] if up else rect[2])
                    other_corner = (other[1] if right else other[3], other[2] if up else other[4])
                    if convex(corner, toward, rect, own) or \
                            convex(other_corner, (-toward[0], -toward[1]), other, held_rects[name]):
                        in_violations.add(name)
                        corners += 1
    print(f"ECO route: {corners} corners closer than {CORNER_SPACING} to a held wire", flush=True)
    return violations + corners, in_violations


# The held nets beside a violation are routed again in the next round, which starts afresh in a new session,
# since the router kept the held shapes of the round before.
margin_round = int(float(os.environ["ECO_ROUND_UM"]) * block.getDbUnitsPerMicron())
violations, in_violations = route(rerouted)
if violations and in_violations and round_number < 3:
    print(f"ECO route: round {round_number} left {violations} violations, {len(in_violations)} held nets join",
          flush=True)
    with open(join_file, "w") as joined:
        joined.write("\n".join(sorted((rerouted - touched - neighbours) | in_violations)) + "\n")
    os.environ["ECO_ROUND"] = str(round_number + 1)
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.environ["ECO_ROUTE_SCRIPT"]])

unrouted = [name for name in rerouted if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ECO route: {len(unrouted)} changed nets have no wire, the first {unrouted[0]}")
if violations:
    sys.exit(f"ECO route: {violations} routing violations left")
antennas = int(design.evalTclString(f"check_antennas -report_file {reports}/7_eco1_antennas.log"))
if antennas:
    sys.exit(f"ECO route: {antennas} antenna violations")
print(f"ECO route: {len(rerouted)} nets routed, no violation", flush=True)

design.writeDb(os.environ["ECO_ROUTED_ODB"])
