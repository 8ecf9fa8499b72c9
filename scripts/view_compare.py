import re
import sys
from collections import Counter
from pathlib import Path

CELL = "mf_partition"
CORNERS = ["slow", "typical", "fast"]

# Port groups of the partition's budget, with the clocks, resets and strap apart. A port in no group stops the
# comparison.
GROUPS = [
    ("clk", r"clk"),
    ("ring_clk", r"ring_clk"),
    ("requests", r"req_\w+\[\d+\]"),
    ("frame position", r"frame_long|frame_pos\[\d+\]|stream_pos\[\d+\]"),
    ("feedback", r"fb_valid|fb_data\[\d+\]"),
    ("test inputs", r"scan_en|test_mode|scan_in\[[0-2]\]"),
    ("ring inputs", r"ring_in_valid|ring_in_data\[\d+\]|scan_in\[3\]"),
    ("resets", r"rst_n|ring_rst_n"),
    ("strap", r"part_id\[\d+\]"),
    ("responses", r"rsp_\w+\[\d+\]"),
    ("status", r"init_done"),
    ("test outputs", r"scan_out\[[0-2]\]"),
    ("ring outputs", r"ring_out_valid|ring_out_data\[\d+\]|scan_out\[3\]"),
    ("supplies", r"VDD|VSS"),
]

report = []
failures = []


class Unreadable(Exception):
    pass


def say(line=""):
    report.append(line)


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise Unreadable(f"port {port} is in no group")


def signed(value):
    return f"{value:+.2f}"


# ABSTRACT
def read_lef(path):
    size = None
    pins = {}
    order = []
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "SIZE":
            size = (fields[1], fields[3])
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[fields[1]] = pin
            order.append(fields[1])
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            pin[keyword.lower()] = fields[1]
        elif keyword == "PORT":
            shapes = []
        elif keyword == "LAYER":
            layer = fields[1]
        elif keyword == "RECT":
            rect = tuple(fields[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif shapes is not None:
                shapes.append((layer, rect))
            else:
                raise Unreadable(f"{path}:{number}: RECT outside a PORT or OBS")
        elif keyword == "END" and len(fields) == 1:
            if shapes is not None:
                pin["shapes"].append(sorted(shapes))
                shapes = None
            elif in_obstruction:
                in_obstruction = False
        elif keyword == "END" and pin is not None and fields[1] in pins:
            pin = None
    if size is None or not pins or not obstructions:
        raise Unreadable(f"{path}: no SIZE, PIN or OBS")
    return size, pins, order, obstructions


def split_obstructions(obstructions, path):
    # The largest M1 rectangle covers the outline above the pin strip and gives the strip's top. Rectangles below
    # it are the partition's own wires in the strip, the rest the boundary that the top routes against.
    if "M1" not in obstructions:
        raise Unreadable(f"{path}: no M1 obstruction")
    cover = max(obstructions["M1"],
                key=lambda rect: (float(rect[2]) - float(rect[0])) * (float(rect[3]) - float(rect[1])))
    strip_top = float(cover[1])
    boundary = {}
    wires = {}
    for layer, rects in obstructions.items():
        for rect in rects:
            target = wires if float(rect[3]) <= strip_top else boundary
            target.setdefault(layer, []).append(rect)
    return strip_top, boundary, wires


def compare_lef(before_path, after_path):
    size_before, pins_before, order_before, obstructions_before = read_lef(before_path)
    size_after, pins_after, order_after, obstructions_after = read_lef(after_path)

    say("ABSTRACT")
    say(f"  outline {size_before[0]} x {size_before[1]} and {size_after[0]} x {size_after[1]} um")
    if size_before != size_after:
        failures.append("outline")

    changed = [name for name in order_before if name in pins_after and pins_before[name] != pins_after[name]]
    missing = [name for name in order_before if name not in pins_after]
    added = [name for name in order_after if name not in pins_before]
    same_order = [name for name in order_before if name in pins_after] == \
        [name for name in order_after if name in pins_before]
    supplies = [name for name in order_before if pins_before[name]["use"] in ("POWER", "GROUND")]
    say(f"  pins compared {len(order_before)} ({len(order_before) - len(supplies)} signal, {len(supplies)} supply),"
        f" {len(changed)} differ, {len(missing)} removed, {len(added)} added,"
        f" order {'equal' if same_order else 'differs'}")
    for name in supplies:
        shapes = sum(len(port) for port in pins_before[name]["shapes"])
        state = "differs" if name in changed or name in missing else "equal"
        say(f"  supply {name} {pins_before[name]['use'].lower()}, {shapes} shapes on"
            f" {','.join(sorted({layer for port in pins_before[name]['shapes'] for layer, _ in port}))}, {state}")
    for name in changed + missing + added:
        say(f"  PIN DIFFERS {name}")
    if changed or missing or added or not same_order:
        failures.append("pins")

    strip_before, boundary_before, wires_before = split_obstructions(obstructions_before, before_path)
    strip_after, boundary_after, wires_after = split_obstructions(obstructions_after, after_path)
    boundary_equal = strip_before == strip_after and all(
        sorted(boundary_before.get(layer, [])) == sorted(boundary_after.get(layer, []))
        for layer in set(boundary_before) | set(boundary_after))
    say(f"  obstruction above the {strip_before:.3f} um pin strip and on M6 {'equal' if boundary_equal else 'DIFFERS'}")
    if not boundary_equal:
        failures.append("obstruction outside the pin strip")
    say("  wires in the pin strip   layer  before  after  in both")
    for layer in sorted(set(wires_before) | set(wires_after)):
        rects_before = wires_before.get(layer, [])
        rects_after = wires_after.get(layer, [])
        common = sum((Counter(rects_before) & Counter(rects_after)).values())
        say(f"  {'':24} {layer:5} {len(rects_before):7} {len(rects_after):6} {common:8}")
    say()


# BOUNDARY FILES
def read_boundary(path):
    latency = {}
    supplies = []
    transition = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "latency":
            latency[fields[1]] = float(fields[2])
        elif len(fields) == 3 and fields[0] == "transition":
            transition[fields[1]] = float(fields[2])
        elif len(fields) == 2 and fields[0] == "supply":
            supplies.append(fields[1])
        else:
            raise Unreadable(f"{path}:{number}: unexpected line")
    return latency, sorted(supplies), transition


def compare_boundary(corner, before_path, after_path):
    latency_before, supplies_before, transition_before = read_boundary(before_path)
    latency_after, supplies_after, transition_after = read_boundary(after_path)
    say(f"  {corner}")
    for clock in sorted(set(latency_before) | set(latency_after)):
        if clock not in latency_before or clock not in latency_after:
            say(f"    LATENCY MISSING {clock}")
            failures.append(f"{corner} latency {clock}")
            continue
        change = latency_after[clock] - latency_before[clock]
        say(f"    latency {clock:16} {latency_before[clock]:7.1f} {latency_after[clock]:7.1f} {signed(change)}")
    if supplies_before != supplies_after:
        say(f"    SUPPLIES DIFFER {supplies_before} {supplies_after}")
        failures.append(f"{corner} supplies")
    ports = set(transition_before) | set(transition_after)
    unmatched = sorted(port for port in ports if port not in transition_before or port not in transition_after)
    for port in unmatched:
        say(f"    TRANSITION MISSING {port}")
    if unmatched:
        failures.append(f"{corner} transition ports")
    pairs = {}
    for port in sorted(ports - set(unmatched)):
        pairs.setdefault(group_of(port), Counter())[(transition_before[port], transition_after[port])] += 1
    for group, _ in GROUPS:
        for (before, after), count in sorted(pairs.get(group, {}).items()):
            ports_text = f"{count} port{'s' if count > 1 else ''}"
            say(f"    transition {group:13} {before:7.1f} {after:7.1f} {signed(after - before)}  {ports_text}")


# LIBERTY VIEWS
def read_liberty(path):
    root = {"kind": "file", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        opened = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        attribute = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', text)
        complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', text)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif attribute:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2)
        elif complex_attribute:
            stack[-1]["attributes"][complex_attribute.group(1)] = complex_attribute.group(2).strip('"')
        else:
            raise Unreadable(f"{path}:{number}: unparsed line")
    if len(stack) != 1:
        raise Unreadable(f"{path}: a group is not closed")
    cells = [cell for library in root["children"] for cell in library["children"]
             if cell["kind"] == "cell" and cell["name"] == CELL]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {CELL}")
    cell = cells[0]

    pins = {}
    arcs = {}
    groups = [child for child in cell["children"] if child["kind"] == "pin"]
    groups += [pin for bus in cell["children"] if bus["kind"] == "bus"
               for pin in bus["children"] if pin["kind"] == "pin"]
    for pin in groups:
        pins[pin["name"]] = pin["attributes"]
        for timing in (child for child in pin["children"] if child["kind"] == "timing"):
            key = (pin["name"], timing["attributes"].get("related_pin", "-"), timing["attributes"].get("timing_type"))
            tables = {}
            for table in timing["children"]:
                values = table["attributes"].get("values")
                if values is None:
                    raise Unreadable(f"{path}: {key} {table['kind']} has no values")
                tables[table["kind"]] = [float(value) for value in values.replace('"', "").split(",")]
            if key in arcs:
                raise Unreadable(f"{path}: two arcs {key}")
            arcs[key] = tables
    return float(cell["attributes"]["area"]), pins, arcs


# Largest change of each kind, over every value of every table
KINDS = ["setup", "hold", "delay", "transition", "latest", "earliest", "other", "capacitance"]


def kind_of(timing_type, table):
    if timing_type.startswith("setup"):
        return "setup"
    if timing_type.startswith("hold"):
        return "hold"
    if timing_type == "max_clock_tree_path":
        return "latest"
    if timing_type == "min_clock_tree_path":
        return "earliest"
    if timing_type in ("rising_edge", "falling_edge", "combinational"):
        return "transition" if table.endswith("transition") else "delay"
    return "other"


def largest(changes):
    return max(changes, key=lambda change: abs(change[0]), default=None)


def compare_liberty(corner, before_path, after_path):
    area_before, pins_before, arcs_before = read_liberty(before_path)
    area_after, pins_after, arcs_after = read_liberty(after_path)
    common = sorted(set(arcs_before) & set(arcs_after))
    removed = sorted(set(arcs_before) - set(arcs_after))
    added = sorted(set(arcs_after) - set(arcs_before))
    say(f"  {corner}  area {area_before:.3f} {area_after:.3f} um2 ({signed(area_after - area_before)}),"
        f" arcs {len(common)} in both, {len(removed)} removed, {len(added)} added")
    for key in removed:
        say(f"    ARC REMOVED {' '.join(key)}")
    for key in added:
        say(f"    ARC ADDED {' '.join(key)}")
    if set(pins_before) != set(pins_after):
        say(f"    PINS DIFFER {sorted(set(pins_before) ^ set(pins_after))}")
        failures.append(f"{corner} Liberty pins")

    changes = {}
    for key in common:
        tables_before = arcs_before[key]
        tables_after = arcs_after[key]
        if set(tables_before) != set(tables_after) or any(
                len(tables_before[name]) != len(tables_after[name]) for name in tables_before):
            say(f"    ARC TABLES DIFFER {' '.join(key)}")
            failures.append(f"{corner} tables of {key}")
            continue
        for name in tables_before:
            for value_before, value_after in zip(tables_before[name], tables_after[name]):
                kind = kind_of(key[2], name)
                changes.setdefault((group_of(key[0]), kind), []).append((value_after - value_before, key[0]))
    for pin in sorted(set(pins_before) & set(pins_after)):
        change = float(pins_after[pin].get("capacitance", 0)) - float(pins_before[pin].get("capacitance", 0))
        changes.setdefault((group_of(pin), "capacitance"), []).append((change, pin))

    for group, _ in GROUPS:
        arc_count = sum(1 for key in common if group_of(key[0]) == group)
        figures = []
        for kind in KINDS:
            change = largest(changes.get((group, kind), []))
            if change:
                unit = "fF" if kind == "capacitance" else "ps"
                figures.append(f"{kind} {signed(change[0])} {unit} {change[1]}")
        say(f"    {group:15} {arc_count:3} arcs  " + ", ".join(figures))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_compare.py BEFORE_FOLDER AFTER_FOLDER")
    before, after = Path(sys.argv[1]), Path(sys.argv[2])
    say(f"before {before}")
    say(f"after  {after}")
    say()
    try:
        names = [f"{CELL}.lef"] + [f"{CELL}_{corner}.{kind}" for corner in CORNERS for kind in ("boundary", "lib")]
        for folder in (before, after):
            for name in names:
                if not (folder / name).is_file():
                    raise Unreadable(f"no {folder / name}")
        compare_lef(before / f"{CELL}.lef", after / f"{CELL}.lef")
        say("BOUNDARY FILES  figure  before  after  change (ps)")
        for corner in CORNERS:
            compare_boundary(corner, before / f"{CELL}_{corner}.boundary", after / f"{CELL}_{corner}.boundary")
        say()
        say("LIBERTY VIEWS")
        for corner in CORNERS:
            compare_liberty(corner, before / f"{CELL}_{corner}.lib", after / f"{CELL}_{corner}.lib")
        say()
    except (Unreadable, ValueError, KeyError) as problem:
        say(f"cannot compare: {problem}")
        failures.append("unreadable input")
    for failure in failures:
        say(f"FAILED {failure}")
    say("VIEW COMPARE FAIL" if failures else "VIEW COMPARE PASS")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


main()
