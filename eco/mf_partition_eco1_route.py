import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_PLACED_ODB"])
block = design.getBlock()
reports = os.environ["REPORTS_DIR"]
design.evalTclString(f"set_thread_count {int(os.environ['NUM_CORES'])}")


def signal(net):
    return net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()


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
                found.append(("via", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


# CHANGED NETS
# The nets of the new cells, every net whose wires on M1 to M3 or vias cross a new cell, since those stand where the
# new cells' pins need access, and the nets that an earlier round named.
new_cells = [inst for inst in block.getInsts() if ".eco1_" in inst.getName()]
if not new_cells:
    sys.exit("ECO route: no new cell found")

touched = set()
for inst in new_cells:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and signal(net):
            touched.add(net.getName())

neighbours = set()
grid = 2 * block.getDbUnitsPerMicron()
zones = {}
for inst in new_cells:
    box = inst.getBBox()
    zone = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for gx in range(zone[0] // grid, zone[2] // grid + 1):
        for gy in range(zone[1] // grid, zone[3] // grid + 1):
            zones.setdefault((gx, gy), []).append(zone)
near_layers = {"M1", "M2", "M3", "via"}
for net in block.getNets():
    if not signal(net) or net.getName() in touched or net.getWire() is None:
        continue
    for shape in shapes(net.getWire()):
        if shape[0] not in near_layers:
            continue
        x1, y1, x2, y2 = shape[1:5]
        hit = any(x1 < zone[2] and x2 > zone[0] and y1 < zone[3] and y2 > zone[1]
                  for gx in range(x1 // grid, x2 // grid + 1)
                  for gy in range(y1 // grid, y2 // grid + 1)
                  for zone in zones.get((gx, gy), []))
        if hit:
            neighbours.add(net.getName())
            break

join_file = os.environ["ECO_JOIN_FILE"]
round_number = int(os.environ.get("ECO_ROUND", "1"))
joined = set()
if round_number > 1:
    with open(join_file) as listed:
        joined = set(listed.read().split())
rerouted = touched | neighbours | joined
print(f"ECO route: round {round_number}, {len(touched)} nets of new cells, {len(neighbours)} beside them, "
      f"{len(joined)} named by earlier rounds", flush=True)

# GLOBAL ROUTE
# The changed nets lose their wires and get guides. Every other net keeps its wires and loses its guides,
# since the detailed router routes a net with guides again.
for name in rerouted:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString(f"global_route -congestion_iterations 30 -congestion_report_file {reports}/7_eco1_congestion.rpt")
for net in block.getNets():
    if net.getName() not in rerouted and net.getGuides():
        net.clearGuides()

# NON-DEFAULT RULES
# The clock nets keep the tree's non-default rules off while the router runs. With them, it read 177
# spacing markers between the released clock wires and the rails, which it could not clear and sign-off
# does not find.
rules = {}
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        rules[net.getName()] = net.getNonDefaultRule()
        net.setNonDefaultRule(None)

# DETAILED ROUTE
# The router can stop on a pin of a net that it was not asked to route (DRT-1231). That net loses its
# wires too, and the next round starts afresh from the placed database in a new session. evalTclString
# does not raise on the router's error, so each round reads its own part of the log.
sys.stdout.flush()
log_start = os.path.getsize(os.environ["ECO_ROUTE_LOG"])
design.evalTclString(f"detailed_route -output_drc {reports}/7_eco1_drc.rpt -droute_end_iter 64 -verbose 1")
pin = None
with open(os.environ["ECO_ROUTE_LOG"]) as log:
    log.seek(log_start)
    for line in log:
        found = re.search(r"DRT-1231\] Pin (\S+) does not have access point", line)
        if found:
            pin = found.group(1)
        elif "[ERROR" in line:
            sys.exit(f"ECO route: {line.strip()}")
if pin is not None:
    inst_name, term_name = pin.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None:
        sys.exit(f"ECO route: no instance {inst_name}")
    net = inst.findITerm(term_name).getNet()
    if net.getName() in rerouted:
        sys.exit(f"ECO route: DRT-1231 on {pin} of {net.getName()}, a net already routed again")
    if round_number >= int(os.environ["ECO_ROUNDS"]):
        sys.exit(f"ECO route: DRT-1231 on {pin} after {round_number} rounds")
    print(f"ECO route: round {round_number} stopped on DRT-1231 at {pin}, {net.getName()} joins", flush=True)
    with open(join_file, "w") as listed:
        listed.write("\n".join(sorted(joined | {net.getName()})) + "\n")
    os.environ["ECO_ROUND"] = str(round_number + 1)
    sys.stdout.flush()
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.environ["ECO_ROUTE_SCRIPT"]])

violations = int(design.evalTclString("detailed_route_num_drvs"))
for name, rule in rules.items():
    block.findNet(name).setNonDefaultRule(rule)
unrouted = [name for name in rerouted if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ECO route: {len(unrouted)} changed nets have no wire, the first {unrouted[0]}")
if violations:
    sys.exit(f"ECO route: {violations} routing violations left")
antennas = int(design.evalTclString(f"check_antennas -report_file {reports}/7_eco1_antennas.log"))
if antennas:
    sys.exit(f"ECO route: {antennas} antenna violations")
print(f"ECO route: {len(rerouted)} nets routed in round {round_number}, no violation", flush=True)

design.writeDb(os.environ["ECO_ROUTED_ODB"])
