import os
import sys
from collections import defaultdict

import odb

# Raw wire data: a patch (RECT) is an opcode and four operands, which the path iterator does not give.
RAW_RECT = 14
RAW_OPCODE = 0x1F

GRID_UM = 1

report = []
problems = []


def say(line=""):
    report.append(line)


def finish():
    for problem in problems:
        say(f"ERROR {problem}")
    failed = bool(problems) or places_below_rule > 0
    say("NDR SPACING FAIL" if failed else "NDR SPACING PASS")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if os.environ.get("NDR_REPORT"):
        with open(os.environ["NDR_REPORT"], "w") as out:
            out.write(text)
    sys.exit(1 if failed else 0)


def read_block(path):
    if not path or not os.path.isfile(path):
        problems.append(f"no database at {path}")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        problems.append(f"{path} holds no block")
    return block


def signal(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def routing(layer):
    return layer is not None and layer.getType() == "ROUTING"


def via_rects(via, x, y, owner):
    found = []
    if via is None:
        problems.append(f"{owner} has a via that the database does not name")
        return found
    for box in via.getBoxes():
        if routing(box.getTechLayer()):
            found.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return found


def patches(wire, name):
    raw = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE == RAW_RECT:
            raw.append([wire.getData(index + offset) for offset in range(4)])
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    ruled = False
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            point = None
            ruled = False
        elif opcode == odb.dbWireDecoder.RULE:
            ruled = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or not raw:
                problems.append(f"{name} has a patch without a point before it")
                return found
            x1, y1, x2, y2 = raw.pop(0)
            found.append(((decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2),
                          ruled))
    if raw:
        problems.append(f"{name} has {len(raw)} patches that the decoder did not give")
    return found


# Segments, patches and the metal of vias, on routing layers, each with whether its path carries the net's
# rule (a path without it is tapered), and the vias' names for the comparison
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return [], []
    rects = []
    vias = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        ruled = path.rule is not None
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None or via.getBBox() is None:
                    problems.append(f"{net.getName()} has a via without a box")
                    continue
                x = shape.xMin() - via.getBBox().xMin()
                y = shape.yMin() - via.getBBox().yMin()
                vias.append((via.getName(), x, y))
                rects += [(rect, ruled) for rect in via_rects(via, x, y, net.getName())]
            else:
                rects.append(((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                              ruled))
    rects += patches(wire, net.getName())
    return rects, vias


def special_shapes(net):
    rects = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                rects += via_rects(box.getTechVia() or box.getBlockVia(), x, y, net.getName())
            elif routing(box.getTechLayer()):
                rects.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects


def gap(a, b):
    dx = max(0, a[1] - b[3], b[1] - a[3])
    dy = max(0, a[2] - b[4], b[2] - a[4])
    return dx, dy


# The box between two rectangles, as a marker would draw it
def marker(a, b):
    xs = sorted([a[1], a[3], b[1], b[3]])
    ys = sorted([a[2], a[4], b[2], b[4]])
    return [xs[1], ys[1], xs[2], ys[2]]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Grid:
    def __init__(self, cell):
        self.cell = cell
        self.cells = defaultdict(list)

    def add(self, rect, owner):
        for gx in range(rect[1] // self.cell, rect[3] // self.cell + 1):
            for gy in range(rect[2] // self.cell, rect[4] // self.cell + 1):
                self.cells[(rect[0], gx, gy)].append((rect, owner))

    def near(self, rect, reach):
        seen = set()
        for gx in range((rect[1] - reach) // self.cell, (rect[3] + reach) // self.cell + 1):
            for gy in range((rect[2] - reach) // self.cell, (rect[4] + reach) // self.cell + 1):
                for entry in self.cells.get((rect[0], gx, gy), ()):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


def micron(value):
    return f"{value / dbu:.3f}"


# DATABASES
odb_path = os.environ.get("NDR_ODB", "")
reference_path = os.environ.get("NDR_REFERENCE", "")
places_below_rule = 0
block = read_block(odb_path)
reference = read_block(reference_path) if reference_path else None
say(f"database   {odb_path}")
say(f"reference  {reference_path or 'none, every signal wire is checked'}")
if block is None or (reference_path and reference is None):
    finish()

tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
layers = [layer for layer in tech.getLayers() if routing(layer)]
lef_spacing = {layer.getName(): layer.getSpacing() for layer in layers}

# WIRES
shapes = {}
signature = {}
ndr_nets = {}
for net in block.getNets():
    if not signal(net):
        continue
    rects, vias = wire_shapes(net)
    shapes[net.getName()] = rects
    signature[net.getName()] = (sorted(rect for rect, ruled in rects), sorted(vias))
    if net.getNonDefaultRule() is not None:
        ndr_nets[net.getName()] = net
routed = sum(1 for rects in shapes.values() if rects)
ndr_marks = [ruled for name in ndr_nets for rect, ruled in shapes[name]]
bare = sorted(name for name in ndr_nets if not any(ruled for rect, ruled in shapes[name]))
if not routed:
    problems.append("no signal net has a wire")
if not ndr_nets:
    problems.append("no net has a non-default rule, so there is nothing to measure")

rule_spacings = {}


def rule_spacing(name, layer_name):
    net = ndr_nets.get(name)
    if net is None:
        return 0
    if (name, layer_name) not in rule_spacings:
        layer_rule = net.getNonDefaultRule().getLayerRule(tech.findLayer(layer_name))
        rule_spacings[(name, layer_name)] = layer_rule.getSpacing() if layer_rule is not None else 0
    return rule_spacings[(name, layer_name)]


# CHANGED NETS
# A net with a rule whose wires equal the reference's takes the reference's rule marks as well, since a route
# that ran with the rules off writes every wire of such a net as tapered.
changed = None
if reference is not None:
    changed = set()
    new = 0
    reference_nets = {net.getName(): net for net in reference.getNets() if signal(net)}
    for name in shapes:
        if name not in reference_nets:
            changed.add(name)
            new += 1
            continue
        rects, vias = wire_shapes(reference_nets[name])
        if (sorted(rect for rect, ruled in rects), sorted(vias)) != signature[name]:
            changed.add(name)
        elif name in ndr_nets:
            ruled_there = {rect for rect, ruled in rects if ruled}
            shapes[name] = [(rect, ruled or rect in ruled_there) for rect, ruled in shapes[name]]
    changed_ndr = sorted(changed & set(ndr_nets))
    say(f"signal nets {len(shapes)}, {routed} with wires, {len(changed)} differ from the reference "
        f"({new} new, {len(changed) - new} rerouted), {len(changed_ndr)} of them with a rule")
    for name in changed_ndr:
        say(f"changed net with a rule: {name}")
else:
    say(f"signal nets {len(shapes)}, {routed} with wires")
say(f"nets with a rule {len(ndr_nets)} ({len({net.getNonDefaultRule().getName() for net in ndr_nets.values()})} "
    f"rules), {len(ndr_marks)} shapes, {sum(ndr_marks)} of them on paths written with the rule, the rest tapered")
say(f"nets with a rule and no path written with it: {len(bare)}")
if reference is not None:
    say(f"rule shapes marked as written with the rule here or in the reference: "
        f"{sum(ruled for name in ndr_nets for rect, ruled in shapes[name])}")


# Markers of one pair of nets on one layer that touch are one place, at the smallest spacing among them. A place
# is tapered when every rule wire in it lies on a path without the rule.
def places_of(markers, rule_of):
    found = []
    for (layer_name, name, other), entries in markers.items():
        merged = []
        for box, spacing, ruled in sorted(entries):
            for place in merged:
                if touch(place[0], box):
                    place[0] = [min(place[0][0], box[0]), min(place[0][1], box[1]),
                                max(place[0][2], box[2]), max(place[0][3], box[3])]
                    place[1] = min(place[1], spacing)
                    place[2] = place[2] or ruled
                    break
            else:
                merged.append([list(box), spacing, ruled])
        for box, spacing, ruled in merged:
            found.append({"layer": layer_name, "net": name, "other": other, "box": box, "spacing": spacing,
                          "rule": rule_of(layer_name, name, other), "tapered": not ruled})
    order = [layer.getName() for layer in layers]
    found.sort(key=lambda place: (order.index(place["layer"]), place["net"], place["other"], place["box"]))
    return found


def nm(value):
    return f"{value * 1000 / dbu:.0f}"


def place_line(kind, place):
    box = place["box"]
    return (f"{kind} {place['layer']} {place['net']} {place['other']} {micron((box[0] + box[2]) / 2)} "
            f"{micron((box[1] + box[3]) / 2)} {nm(place['spacing'])} {nm(place['rule'])} "
            f"{nm(lef_spacing[place['layer']])} {'yes' if place['tapered'] else 'no'}")


# RULE WIRES
grid = Grid(GRID_UM * dbu)
ndr_count = defaultdict(int)
for name in ndr_nets:
    for rect, ruled in shapes[name]:
        grid.add(rect, (name, ruled))
        ndr_count[rect[0]] += 1
reach = {layer.getName(): max([rule_spacing(name, layer.getName()) for name in ndr_nets] + [0]) for layer in layers}

# SIGNAL WIRES AGAINST RULE WIRES
# Every wire of a net with a rule is held to it, tapered or not, as the router holds the wires that it reads from
# a database. With a reference, a pair counts when either net differs from it.
markers = defaultdict(list)
for name, rects in shapes.items():
    for rect, own_ruled in rects:
        for other_rect, (other, ruled) in grid.near(rect, reach[rect[0]]):
            if other == name or (name in ndr_nets and name > other):
                continue
            if changed is not None and name not in changed and other not in changed:
                continue
            rule = max(rule_spacing(other, rect[0]), rule_spacing(name, rect[0]))
            dx, dy = gap(rect, other_rect)
            if dx * dx + dy * dy < rule * rule:
                markers[(rect[0], name, other)].append(
                    (marker(rect, other_rect), (dx * dx + dy * dy) ** 0.5, ruled or (name in ndr_nets and own_ruled)))
places = places_of(markers, lambda layer_name, name, other: max(rule_spacing(other, layer_name),
                                                                 rule_spacing(name, layer_name)))
places_below_rule = len(places)

say()
say("PLACES BELOW THE RULE'S SPACING")
say("layer net rule_net x_um y_um spacing_nm rule_nm lef_nm tapered")
for place in places:
    say(place_line("PLACE", place))

say()
say("TOTALS BY LAYER")
say(f"{'layer':6} {'rule_nm':>7} {'lef_nm':>6} {'rule_shapes':>11} {'places':>6} {'tapered':>7} {'closest_nm':>10}")
for layer in layers:
    layer_name = layer.getName()
    on_layer = [place for place in places if place["layer"] == layer_name]
    if not on_layer and not ndr_count[layer_name]:
        continue
    closest = nm(min(place["spacing"] for place in on_layer)) if on_layer else "-"
    say(f"{layer_name:6} {nm(reach[layer_name]):>7} {nm(lef_spacing[layer_name]):>6} {ndr_count[layer_name]:11d} "
        f"{len(on_layer):6d} {sum(place['tapered'] for place in on_layer):7d} {closest:>10}")
say(f"{'all':6} {'':7} {'':6} {sum(ndr_count.values()):11d} {len(places):6d} "
    f"{sum(place['tapered'] for place in places):7d}")

# RULE WIRES AGAINST SPECIAL WIRES
# Reported, not judged. Sign-off's routing check holds these to the LEF's spacing.
rails = Grid(GRID_UM * dbu)
for net in block.getNets():
    if net.isSpecial():
        for rect in special_shapes(net):
            rails.add(rect, net.getName())
rail_markers = defaultdict(list)
for name in ndr_nets:
    for rect, ruled in shapes[name]:
        rule = rule_spacing(name, rect[0])
        for rail_rect, rail in rails.near(rect, rule):
            dx, dy = gap(rect, rail_rect)
            if dx * dx + dy * dy < rule * rule:
                rail_markers[(rect[0], name, rail)].append((marker(rect, rail_rect), (dx * dx + dy * dy) ** 0.5, ruled))
rail_places = places_of(rail_markers, lambda layer_name, name, rail: rule_spacing(name, layer_name))

say()
say("RULE WIRES AGAINST SPECIAL WIRES, NOT JUDGED")
say("layer rule_net special_net x_um y_um spacing_nm rule_nm lef_nm tapered")
for place in rail_places:
    say(place_line("SPECIAL", place))
say(f"{'layer':6} {'places':>6} {'tapered':>7} {'below_lef':>9}  spacings_nm")
for layer in layers:
    layer_name = layer.getName()
    on_layer = [place for place in rail_places if place["layer"] == layer_name]
    if not on_layer:
        continue
    spread = defaultdict(int)
    for place in on_layer:
        spread[nm(place["spacing"])] += 1
    below_lef = sum(1 for place in on_layer if place["spacing"] < lef_spacing[layer_name])
    say(f"{layer_name:6} {len(on_layer):6d} {sum(place['tapered'] for place in on_layer):7d} {below_lef:9d}  "
        + ", ".join(f"{count} at {value}" for value, count in sorted(spread.items(), key=lambda item: int(item[0]))))
say(f"{'all':6} {len(rail_places):6d} {sum(place['tapered'] for place in rail_places):7d}")
say()
finish()
