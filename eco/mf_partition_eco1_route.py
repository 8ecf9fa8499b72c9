import os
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
    return found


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
print(f"ECO route: {len(touched)} nets of new cells, {len(neighbours)} nets beside them", flush=True)

# GLOBAL ROUTE
# The changed nets lose their wires and get guides. The global router gives guides to every net, and the
# detailed router takes a net with guides as one to route, so the others lose theirs. An incremental global
# route gave none to the new cells' nets, which the database already held when it started.
for name in rerouted:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString(f"global_route -congestion_iterations 30 -congestion_report_file {reports}/7_eco1_congestion.rpt")
for net in block.getNets():
    if net.getName() not in rerouted and net.getGuides():
        net.clearGuides()

# HELD NETS
# Every other net's wire is set aside, and a special net without pins stands in for it with the same shapes.
# The router can't rip those shapes up, as it would otherwise do with the nets, whose pins it has no access
# for (DRT-1231). The nets themselves stay regular: with a signal pin on a special net, the router crashed
# while it wrote the pins' access points back.
held = []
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
    held.append((net, wire, stand_in))
print(f"ECO route: {len(held)} nets held", flush=True)

# DETAILED ROUTE
design.evalTclString(f"detailed_route -output_drc {reports}/7_eco1_drc.rpt -droute_end_iter 64 -verbose 1")
violations = int(design.evalTclString("detailed_route_num_drvs"))

# The held nets get their own wires back, which must equal what they had.
for net, wire, stand_in in held:
    odb.dbNet_destroy(stand_in)
    if net.getWire() is not None:
        sys.exit(f"ECO route: the router wired the held net {net.getName()}")
    wire.attach(net)
    if shapes(net.getWire()) != kept[net.getName()]:
        sys.exit(f"ECO route: {net.getName()} came back with other wires")
print(f"ECO route: {len(held)} held nets have their wires back unchanged", flush=True)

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
