import csv
import math
import os
import re
import sys

import numpy
import odb

TYPES = ["INV", "AND2", "NAND2", "NOR2", "OR2", "XOR2", "MAJ", "AO22", "BUF", "SDFH"]
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
CLOCK_PASS_CELLS = re.compile(r"^(BUF|INV|HB)")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = "_ASAP7_75t_SL"

lines = []


def say(text=""):
    lines.append(text)
    print(text)


def finish(passed):
    say("SPARE REPORT PASS" if passed else "SPARE REPORT FAIL")
    if report_path:
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


def stop(message):
    say(f"cannot report: {message}")
    finish(False)


def read(path, what):
    if not os.path.isfile(path):
        stop(f"no {what} {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"{path} holds no design")
    return database


def plain(name):
    return name.replace("\\", "")


def cell_type(master_name):
    match = re.match(r"^(.+?)xp?\d", master_name)
    return match.group(1) if match else master_name


def area_of(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def signal_pins(inst, direction):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction:
            yield iterm


def drivers(net):
    found = [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return found


checks = []
failed = []


def check(name, problems, detail):
    state = "FAIL" if problems else "PASS"
    if problems:
        failed.append(name)
        more = f", and {len(problems) - 5} more" if len(problems) > 5 else ""
        detail = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}: " + "; ".join(problems[:5]) + more
    checks.append(f"{name:<28} {state}  {detail}")


# FILES
report_path = os.environ.get("REPORT", "")
for variable in ("ODB", "PLAN", "REPORT"):
    if not os.environ.get(variable):
        stop(f"{variable} is not set")
odb_path = os.environ["ODB"]
plan_path = os.environ["PLAN"]
reference_path = os.environ.get("SPARE_REFERENCE", "")

database = read(odb_path, "database")
block = database.getChip().getBlock()
level = block.getName()
dbu = float(block.getDbUnitsPerMicron())
say(f"Spare cells of {level} in {odb_path}")
say(f"Plan {plan_path}")
if not os.path.isfile(plan_path):
    stop(f"no plan {plan_path}")

# PLAN
# One island a line, as flow/lib/spares.tcl reads it: blank lines and lines starting with # are skipped.
plan_problems = []
islands = []
with open(plan_path, newline="") as plan_file:
    rows = list(csv.reader(plan_file))
if not rows or rows[0] != ["island", "clock", "anchors", "slice", "cells"]:
    stop(f"{plan_path} does not begin with the header island,clock,anchors,slice,cells")
registers = [plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().isSequential()]
for number, row in enumerate(rows[1:], start=2):
    if not row or not "".join(row).strip() or row[0].startswith("#"):
        continue
    where = f"line {number}"
    if len(row) != 5:
        plan_problems.append(f"{where} has {len(row)} fields, not 5")
        continue
    island, clock, anchors, part, cells = (field.strip() for field in row)
    if not re.fullmatch(r"[a-z][a-z0-9_]*", island) or island.startswith("tie_"):
        plan_problems.append(f"{where}: '{island}' is no island name")
        continue
    if island in [entry["island"] for entry in islands]:
        plan_problems.append(f"{where}: island {island} is planned twice")
        continue
    clock_net = block.findNet(clock) if clock else None
    if clock_net is None or not any(bterm.getIoType() == "INPUT" for bterm in clock_net.getBTerms()):
        plan_problems.append(f"{where}: the clock '{clock}' is no input port's net of {level}")
    if part and not (re.fullmatch(r"\d+/\d+", part) and int(part.split("/")[0]) < int(part.split("/")[1])):
        plan_problems.append(f"{where}: cannot read the slice '{part}'")
    patterns = anchors.split()
    expressions = [re.compile("^" + re.escape(p).replace(r"\*", ".*").replace(r"\?", ".") + "$") for p in patterns]
    matched = sum(1 for name in registers if any(e.match(name) for e in expressions))
    if not matched:
        plan_problems.append(f"{where}: no register matches the anchors '{anchors}'")
    planned = []
    for item in cells.split():
        match = re.fullmatch(r"([A-Za-z0-9_]+):([1-9]\d*)", item)
        if not match or database.findMaster(match.group(1)) is None:
            plan_problems.append(f"{where}: cannot read the cell item '{item}'")
            continue
        if match.group(1).endswith(SLVT):
            plan_problems.append(f"{where}: {match.group(1)} is SLVT")
        planned += [match.group(1)] * int(match.group(2))
    if not planned:
        plan_problems.append(f"{where}: island {island} plans no cell")
    islands.append({"island": island, "clock": clock, "anchors": matched, "masters": planned})

if not islands:
    plan_problems.append(f"{plan_path} plans no island")
expected = {}
for entry in islands:
    for index, master in enumerate(entry["masters"]):
        expected[f"spare_{entry['island']}_{index}"] = (entry["island"], master)
island_names = [entry["island"] for entry in islands]
check("plan", plan_problems,
      f"{len(islands)} islands, {len(expected)} spares, the anchors of every island match registers")

# SPARES AND TIE CELLS IN THE DATABASE
# Tie cells are numbered from 0 in each island. Their count is the flow's choice, so a tie cell is missing
# when the numbers have a gap, or when spare inputs lose their driver, which the input check finds.
spares = {}
ties = {}
present_problems = []
for inst in block.getInsts():
    name = plain(inst.getName())
    if not name.startswith("spare_"):
        continue
    tie = re.fullmatch(r"spare_tie_(.+)_(\d+)", name)
    if tie and tie.group(1) in island_names:
        ties[name] = (tie.group(1), int(tie.group(2)), inst)
    elif name in expected:
        spares[name] = inst
    else:
        present_problems.append(f"{name} is not in the plan")

for name, (island, master) in expected.items():
    inst = spares.get(name)
    if inst is None:
        present_problems.append(f"{name} is missing")
    elif inst.getMaster().getName() != master:
        present_problems.append(f"{name} is {inst.getMaster().getName()}, planned {master}")
for island in island_names:
    numbers = sorted(number for owner, number, _ in ties.values() if owner == island)
    if not numbers:
        present_problems.append(f"island {island} has no tie cell")
    elif numbers != list(range(len(numbers))):
        present_problems.append(f"the tie cells of {island} are numbered {numbers[0]} to {numbers[-1]} with gaps")
for name, (island, number, inst) in ties.items():
    if inst.getMaster().getName() != TIE_MASTER:
        present_problems.append(f"{name} is {inst.getMaster().getName()}, not {TIE_MASTER}")
check("spares:present", present_problems,
      f"{len(spares)} spares with their planned masters, {len(ties)} tie cells, no other spare_ instance")

island_of = {name: expected[name][0] for name in spares}
island_of.update({name: island for name, (island, _, _) in ties.items()})
tie_insts = {name: inst for name, (_, _, inst) in ties.items()}

# INPUTS
input_problems = []
tied_pins = 0
for name, inst in sorted(spares.items()):
    sequential = inst.getMaster().isSequential()
    for iterm in signal_pins(inst, "INPUT"):
        if sequential and iterm.getMTerm().getName() == "CLK":
            continue
        pin = f"{name}/{iterm.getMTerm().getName()}"
        net = iterm.getNet()
        if net is None:
            input_problems.append(f"{pin} is floating")
            continue
        sources = drivers(net)
        owners = [plain(source.getInst().getName()) for source in sources if isinstance(source, odb.dbITerm)]
        if len(sources) != 1 or len(owners) != 1 or owners[0] not in tie_insts:
            input_problems.append(f"{pin} is on {plain(net.getName())}, driven by {len(sources)} drivers, not by a tie cell alone")
        elif island_of[owners[0]] != island_of[name]:
            input_problems.append(f"{pin} is tied by {owners[0]} of another island")
        else:
            tied_pins += 1
check("spares:inputs_tied", input_problems, f"{tied_pins} inputs on tie nets of their own island")

# TIE NETS
# A tie net loads spare inputs of its island and nothing else, so that no working cell hangs on a spare's tie.
# It must not share its name with an instance, since a Verilog netlist declares both in one scope and every
# reader of the netlist then stops.
tie_load_problems = []
tie_nets = {}
for name, inst in sorted(tie_insts.items()):
    outputs = list(signal_pins(inst, "OUTPUT"))
    net = outputs[0].getNet() if len(outputs) == 1 else None
    if net is None:
        tie_load_problems.append(f"{name} drives no net")
        continue
    tie_nets[name] = net
    if block.findInst(net.getName()) is not None:
        tie_load_problems.append(f"the tie net {plain(net.getName())} has the name of an instance")
    loads = [iterm for iterm in net.getITerms() if iterm.getInst() != inst]
    strangers = [f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}" for iterm in loads
                 if island_of.get(plain(iterm.getInst().getName())) != island_of[name]
                 or plain(iterm.getInst().getName()) not in spares]
    if strangers or net.getBTerms():
        tie_load_problems.append(f"{name} also drives {', '.join(strangers[:3]) or 'a port'}")
    elif not loads:
        tie_load_problems.append(f"{name} drives no spare")
check("spares:tie_nets", tie_load_problems,
      f"{len(tie_nets)} tie nets, each loading only its island's spares, none named as an instance")

# FLOP CLOCKS
# Back from the clock pin through the tree's buffers and inverters to the island's clock port, never through
# a clock gate.
clock_of = {entry["island"]: entry["clock"] for entry in islands}
clock_problems = []
flops = 0
for name, inst in sorted(spares.items()):
    if not inst.getMaster().isSequential():
        continue
    flops += 1
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm is not None else None
    if net is None:
        clock_problems.append(f"{name}/CLK is floating")
        continue
    clock = clock_of[island_of[name]]
    leaf = plain(net.getName())
    reached = None
    for _ in range(64):
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            reached = plain(net.getName())
            break
        sources = drivers(net)
        if len(sources) != 1 or not CLOCK_PASS_CELLS.match(sources[0].getInst().getMaster().getName()):
            break
        inputs = list(signal_pins(sources[0].getInst(), "INPUT"))
        net = inputs[0].getNet() if len(inputs) == 1 else None
        if net is None:
            break
    if reached != clock:
        clock_problems.append(f"{name}/CLK on {leaf} reaches {reached or 'no clock port through buffers alone'}, not {clock}")
check("spares:flop_clocks", clock_problems, f"{flops} flops on their island's clock, through buffers only")

# OUTPUTS
output_problems = []
for name, inst in sorted(spares.items()):
    for iterm in signal_pins(inst, "OUTPUT"):
        net = iterm.getNet()
        if net is None:
            continue
        loads = [other for other in net.getITerms() if other != iterm]
        if loads or net.getBTerms():
            output_problems.append(f"{name}/{iterm.getMTerm().getName()} drives {plain(net.getName())}")
check("spares:outputs_unloaded", output_problems, "no spare output is loaded")

# DONT_TOUCH, PLACEMENT AND VT
both = dict(spares)
both.update(tie_insts)
check("spares:dont_touch", [f"{name} is not dont_touch" for name, inst in sorted(both.items()) if not inst.isDoNotTouch()],
      f"{len(both)} spares and tie cells dont_touch")
check("spares:tie_nets_dont_touch",
      [f"{plain(net.getName())} is not dont_touch" for _, net in sorted(tie_nets.items()) if not net.isDoNotTouch()],
      f"{len(tie_nets)} tie nets dont_touch")
check("spares:fixed", [f"{name} is {inst.getPlacementStatus()}" for name, inst in sorted(both.items())
                       if inst.getPlacementStatus() != "FIRM"], f"{len(both)} spares and tie cells FIXED")
check("spares:no_slvt", [f"{name} is {inst.getMaster().getName()}" for name, inst in sorted(both.items())
                         if inst.getMaster().getName().endswith(SLVT)], "no spare or tie cell is SLVT")

# AGAINST THE PLACED REFERENCE
if reference_path:
    reference = read(reference_path, "reference database").getChip().getBlock()
    moved = []
    for name, inst in sorted(both.items()):
        before = reference.findInst(name)
        if before is None:
            moved.append(f"{name} is not in the reference")
        elif before.getLocation() != inst.getLocation() or before.getOrient() != inst.getOrient():
            x, y = before.getLocation()
            moved.append(f"{name} was at ({x / dbu:.3f}, {y / dbu:.3f}) {before.getOrient()}")
    check("spares:unmoved", moved, f"{len(both)} spares and tie cells where {reference_path} has them")
else:
    checks.append(f"{'spares:unmoved':<28} NOT RUN  no placed reference given (SPARE_REFERENCE)")

# AREA
# The level's standard-cell area counts logic cells, spares and tie cells. Fillers, decaps, taps and macros
# (register files, and at the top the partitions) are left out.
logic = []
level_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL_CELLS.match(master.getName()) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    level_area += area_of(master)
    if plain(inst.getName()) not in both:
        logic.append(inst)

counts = {island: {} for island in island_names}
areas = dict.fromkeys(island_names, 0.0)
type_areas = {}
for name, inst in spares.items():
    kind = cell_type(inst.getMaster().getName())
    island = island_of[name]
    counts[island][kind] = counts[island].get(kind, 0) + 1
    areas[island] += area_of(inst.getMaster())
    type_areas[kind] = type_areas.get(kind, 0.0) + area_of(inst.getMaster())
tie_area = {island: 0.0 for island in island_names}
tie_count = dict.fromkeys(island_names, 0)
for name, inst in tie_insts.items():
    tie_area[island_of[name]] += area_of(inst.getMaster())
    tie_count[island_of[name]] += 1
kinds = [kind for kind in TYPES if kind in type_areas] + sorted(set(type_areas) - set(TYPES))

say()
say("SPARES BY TYPE AND ISLAND")
say(f"Standard-cell area of {level}: {level_area:.1f} um2 (logic cells, spares and tie cells; fillers, decaps, "
    "taps and macros left out)")
say("Area and share count the spares alone, the tie cells are listed apart.")
width = max([len(island) for island in island_names] + [6])
say(f"{'island':<{width}} " + " ".join(f"{kind:>5}" for kind in kinds) + f" {'spares':>6} {'area um2':>9} {'share':>7}"
    f" {'ties':>5} {'um2':>6}")
for island in island_names:
    row = " ".join(f"{counts[island].get(kind, 0):>5}" for kind in kinds)
    share = 100 * areas[island] / level_area if level_area else 0.0
    say(f"{island:<{width}} {row} {sum(counts[island].values()):>6} {areas[island]:>9.2f} {share:>6.2f}%"
        f" {tie_count[island]:>5} {tie_area[island]:>6.2f}")
total_area = sum(areas.values())
row = " ".join(f"{sum(counts[i].get(kind, 0) for i in island_names):>5}" for kind in kinds)
say(f"{'total':<{width}} {row} {len(spares):>6} {total_area:>9.2f} {100 * total_area / level_area if level_area else 0:>6.2f}%"
    f" {len(tie_insts):>5} {sum(tie_area.values()):>6.2f}")
say(f"{'type um2':<{width}} " + " ".join(f"{type_areas[kind]:>5.1f}" for kind in kinds))

# DISTANCE TO THE NEAREST SPARE
# The partition is cut into its four sub-bank columns as its floorplan cuts the core. The top's band, the
# core below the partitions' south edge, is cut into four equal sections west to east, and cells north of
# it stand in the channels.
core = block.getCoreArea()
core_x = core.xMin() / dbu
column = (core.xMax() - core.xMin()) / dbu / 4
say()
say("DISTANCE TO THE NEAREST SPARE")
if level == "bosten_mf":
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "mf_partition"]
    if not partitions:
        stop("the top holds no mf_partition instance")
    band_top = min(inst.getBBox().yMin() for inst in partitions) / dbu
    region_name = "band"
else:
    band_top = math.inf
    region_name = "subbank"
points = numpy.array([centre(inst) for inst in logic]) if logic else numpy.zeros((0, 2))
names = [plain(inst.getName()) for inst in logic]
in_band = points[:, 1] < band_top
section = numpy.clip(((points[:, 0] - core_x) // column).astype(int), 0, 3)
if level == "bosten_mf":
    say(f"Band below y = {band_top:.3f} um; {int((~in_band).sum())} logic cells north of it left out")
say("Manhattan distance between cell centres, from the farthest logic cell of each region to the nearest spare "
    "of each type, in um")

by_kind = {}
for name, inst in spares.items():
    by_kind.setdefault(cell_type(inst.getMaster().getName()), []).append((name, centre(inst)))
say(f"{'region':<10} {'cells':>6} " + " ".join(f"{kind:>6}" for kind in kinds))
farthest = []
for region in range(4):
    mask = in_band & (section == region)
    members = numpy.flatnonzero(mask)
    row = []
    for kind in kinds:
        places = numpy.array([place for _, place in by_kind[kind]])
        if not len(members):
            row.append("-")
            continue
        distance = (numpy.abs(points[members, None, 0] - places[None, :, 0])
                    + numpy.abs(points[members, None, 1] - places[None, :, 1]))
        nearest = distance.min(axis=1)
        worst = int(nearest.argmax())
        spare = by_kind[kind][int(distance[worst].argmin())][0]
        row.append(f"{nearest[worst]:.1f}")
        farthest.append(f"{region_name}{region} {kind}: {nearest[worst]:.1f} um from {names[members[worst]]} to {spare}")
    say(f"{region_name + str(region):<10} {len(members):>6} " + " ".join(f"{value:>6}" for value in row))
say()
for line in farthest:
    say(line)

# CHECKS
say()
say("CHECKS")
for line in checks:
    say(line)
if failed:
    say(f"{len(failed)} checks failed: {' '.join(failed)}")
finish(not failed)
