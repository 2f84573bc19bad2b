#!/usr/bin/env python3
"""Pin order of the partitions, as the floorplan places their pins.

The floorplan script places every pin itself (floorplan::place_pins), from the pin groups in
flow/plan.json and the ports of the synthesized netlist, so the same rules are applied here to
the same inputs. The floorplan DEF is read only to confirm that every pin stands where the rules
put it.
"""
import argparse
import csv
import difflib
import functools
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("bank_pair", "parity_bank")
EDGES = {"N": "north", "E": "east", "S": "south", "W": "west"}
COMMAND = "make pin-order"


# Tcl's lsort -dictionary, which orders the ports before they are placed
def dictionary_compare(left, right):
    i = j = 0
    secondary = 0
    while i < len(left) and j < len(right):
        if left[i].isdigit() and right[j].isdigit():
            zeros = 0
            while i < len(left) - 1 and left[i] == "0" and left[i + 1].isdigit():
                i += 1
                zeros -= 1
            while j < len(right) - 1 and right[j] == "0" and right[j + 1].isdigit():
                j += 1
                zeros += 1
            if secondary == 0:
                secondary = zeros
            a = i
            while a < len(left) and left[a].isdigit():
                a += 1
            b = j
            while b < len(right) and right[b].isdigit():
                b += 1
            if a - i != b - j:
                return (a - i) - (b - j)
            if left[i:a] != right[j:b]:
                return -1 if left[i:a] < right[j:b] else 1
            i, j = a, b
            continue
        if left[i] != right[j]:
            lower_left, lower_right = left[i].lower(), right[j].lower()
            if lower_left != lower_right:
                return ord(lower_left) - ord(lower_right)
            if secondary == 0:
                secondary = -1 if left[i].isupper() else 1
        i += 1
        j += 1
    if i < len(left):
        return 1
    if j < len(right):
        return -1
    return secondary


def tcl_round(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def snap(value, pitch, offset):
    return offset + pitch * tcl_round((value - offset) / pitch)


def tcl_match(pattern, name):
    """Tcl's string match with brackets taken literally, as floorplan::matches has it."""
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name, re.S) is not None


def netlist_ports(path, module):
    """Port bits of a module in a gate-level netlist, with their directions."""
    if not os.path.isfile(path):
        sys.exit(f"pin_order: the netlist {path} is missing (make synth-{module} writes it)")
    text = open(path).read()
    found = re.search(r"^\s*module\s+%s\s*\(.*?^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not found:
        sys.exit(f"pin_order: no module {module} in {path}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", found.group(0), re.M):
        for name in (n.strip() for n in names.split(",")):
            if high == "":
                ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        sys.exit(f"pin_order: module {module} in {path} has no ports")
    return ports


def place(plan, level, ports):
    """Every pin's edge, layer and place along the edge, by the rules of floorplan::place_pins."""
    block = plan["blocks"][level]
    width, height = block["size"]
    pins = {}

    def pin_at(name, edge, layer, along):
        track = plan["tracks"][layer]
        along = snap(along, track["pitch"], track["offset"])
        x, y = {"N": (along, height), "S": (along, 0.0), "W": (0.0, along), "E": (width, along)}[edge]
        pins[name] = {"edge": edge, "layer": layer, "along": along, "x": x, "y": y}

    def pair_bus_y(index):
        for group in plan["blocks"]["bank_pair"]["pins"]:
            if "pair_bus*" in group["ports"]:
                track = plan["tracks"][group["layer"]]
                return snap(group["from"] + index * group["step"], track["pitch"], track["offset"])
        sys.exit("pin_order: no pair_bus group in flow/plan.json")

    def follow_pairs(names, layer):
        top = plan["blocks"]["bank_group"]
        own = next(e for e in top["instances"] if e["block"] == level)
        px, py = own["origin"]
        pair_height = plan["blocks"]["bank_pair"]["size"][1]
        per = len(names) // 4
        for instance in top["instances"]:
            if "bus_slice" not in instance:
                continue
            s = instance["bus_slice"]
            ix, iy = instance["origin"]
            edge = "W" if ix < px else "E"
            for i in range(per):
                y = pair_bus_y(i)
                die_y = iy + y if instance["orient"] in ("R0", "MY") else iy + pair_height - y
                pin_at(f"pair_bus[{s * per + i}]", edge, layer, die_y - py)

    left = sorted(ports, key=functools.cmp_to_key(dictionary_compare))
    for group in block["pins"]:
        names = [n for n in left if any(tcl_match(p, n) for p in group["ports"])]
        left = [n for n in left if n not in set(names)]
        edge, layer = group["edge"], group["layer"]
        if "follow" in group:
            follow_pairs(names, layer)
        elif "at" in group:
            for name in names:
                pin_at(name, edge, layer, group["at"])
        elif "center" in group:
            step = group["step"]
            start = group["center"] - step * (len(names) - 1) / 2.0
            for i, name in enumerate(names):
                pin_at(name, edge, layer, start + i * step)
        elif "step" in group:
            for i, name in enumerate(names):
                pin_at(name, edge, layer, group["from"] + i * group["step"])
        elif names:
            step = (group["to"] - group["from"]) / float(len(names))
            if step < plan["tracks"][layer]["pitch"]:
                sys.exit(f"pin_order: {len(names)} pins on {level} {edge} closer than the {layer} pitch")
            for i, name in enumerate(names):
                pin_at(name, edge, layer, group["from"] + (i + 0.5) * step)
    if left:
        sys.exit(f"pin_order: {level} pins with no place in flow/plan.json: {left[:10]}")
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        sys.exit(f"pin_order: {level} pins placed {len(pins)}, ports {len(ports)}: "
                 f"unplaced {missing[:5]}, not ports {extra[:5]}")

    # Order along each edge from its west or south end
    for edge in EDGES:
        on_edge = sorted((p["along"], name) for name, p in pins.items() if p["edge"] == edge)
        for order, (_, name) in enumerate(on_edge, 1):
            pins[name]["order"] = order
            pins[name]["direction"] = ports[name]
    return pins


def def_pins(path):
    """Signal pins of a DEF: name -> (layer, x, y) of the pin's centre, in um."""
    if not os.path.isfile(path):
        sys.exit(f"pin_order: the floorplan DEF {path} is missing (the floorplan stage writes it)")
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    found = {}
    for entry in section.split(";\n"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not head or "USE SIGNAL" not in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and placed:
            found[head.group(1).replace("\\", "")] = (layer.group(1), int(placed.group(1)) / units,
                                                      int(placed.group(2)) / units)
    return found


def confirm(level, pins, path, size):
    """The DEF gives a pin's centre, half its length inside the edge, so only the edge, the layer
    and the place along the edge are compared."""
    width, height = size
    placed = def_pins(path)
    problems = []
    for name, pin in sorted(pins.items()):
        if name not in placed:
            problems.append(f"{name} is not in the DEF")
            continue
        layer, x, y = placed[name]
        edge = min((height - y, "N"), (y, "S"), (x, "W"), (width - x, "E"))[1]
        along = x if edge in "NS" else y
        if layer != pin["layer"] or edge != pin["edge"] or abs(along - pin["along"]) > 0.0005:
            problems.append(f"{name}: rules give {pin['layer']} {pin['edge']} {pin['along']:.3f}, "
                            f"DEF has {layer} {edge} {along:.3f}")
    problems += [f"{name} is in the DEF only" for name in sorted(set(placed) - set(pins))]
    if problems:
        sys.exit(f"pin_order: {level}: {len(problems)} pins differ from {path}, first: " + "; ".join(problems[:5]))


def rows(pins):
    edge_rank = {edge: i for i, edge in enumerate(EDGES)}
    return sorted(pins.items(), key=lambda item: (edge_rank[item[1]["edge"]], item[1]["order"]))


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def document(plan, placed):
    text = [
        "Partition pin orders",
        "====================",
        "",
        ".. Generated by scripts/pin_order.py from flow/plan.json and the partitions' synthesized",
        f"   netlists. Do not edit: run ``{COMMAND}`` to write it again.",
        "",
        "Every pin of ``bank_pair`` and ``parity_bank`` is placed by the floorplan script, from",
        "the pin groups of flow/plan.json, in the order of the port names sorted as",
        "dictionary words (``cmd_row[2]`` before ``cmd_row[10]``). Positions are in um in the",
        "partition's own coordinates, with the origin at its south-west corner, and give the",
        "pin's centre on the edge. The order along an edge counts from its west end (north and",
        "south edges) or its south end (east and west edges), starting at 1. The same lists go",
        "into the hand-off folder of every revision as LEVEL_pins.csv.",
        "",
    ]
    for level in PARTITIONS:
        pins = placed[level]
        width, height = plan["blocks"][level]["size"]
        title = f"{level} ({width:.3f} x {height:.3f} um)"
        text += [title, "-" * len(title), ""]
        summary = []
        for edge, name in EDGES.items():
            on_edge = [p for p in pins.values() if p["edge"] == edge]
            if not on_edge:
                continue
            layers = ", ".join(sorted({p["layer"] for p in on_edge}))
            low = min(p["along"] for p in on_edge)
            high = max(p["along"] for p in on_edge)
            summary.append([name, layers, len(on_edge), f"{low:.3f}", f"{high:.3f}"])
        text += table(["Edge", "Layer", "Pins", "First", "Last"], summary) + [""]
        lines = [[p["order"], name, p["direction"], EDGES[p["edge"]], p["layer"], f"{p['along']:.3f}"]
                 for name, p in rows(pins)]
        text += table(["Order", "Pin", "Direction", "Edge", "Layer", "Position"], lines) + [""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the revision")
    parser.add_argument("--plan", default=os.path.join(ROOT, "flow", "plan.json"))
    parser.add_argument("--rst", help="write the document here")
    parser.add_argument("--check", help="fail when this document differs from a fresh run")
    parser.add_argument("--csv", help="write LEVEL/LEVEL_pins.csv under this folder")
    args = parser.parse_args()
    if not (args.rst or args.check or args.csv):
        parser.error("give --rst, --check or --csv")

    with open(args.plan) as handle:
        plan = json.load(handle)
    placed = {}
    for level in PARTITIONS:
        ports = netlist_ports(os.path.join(args.build, level, "synth.v"), level)
        placed[level] = place(plan, level, ports)
        confirm(level, placed[level], os.path.join(args.build, level, "1_floorplan.def"),
                plan["blocks"][level]["size"])
        print(f"{level}: {len(placed[level])} pins where the floorplan DEF has them")

    text = document(plan, placed)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
        print(f"wrote {args.rst}")
    if args.check:
        if not os.path.isfile(args.check):
            sys.exit(f"pin_order: {args.check} is missing")
        committed = open(args.check).read()
        if committed != text:
            diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                             args.check, "fresh run", lineterm="", n=1))
            print("\n".join(diff[:20]))
            sys.exit(f"pin_order: {args.check} differs from a fresh run ({COMMAND} writes it again)")
        print(f"{args.check} matches a fresh run")
    if args.csv:
        for level in PARTITIONS:
            folder = os.path.join(args.csv, level)
            os.makedirs(folder, exist_ok=True)
            path = os.path.join(folder, f"{level}_pins.csv")
            with open(path, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["pin", "direction", "edge", "layer", "order", "position_um", "x_um", "y_um"])
                for name, p in rows(placed[level]):
                    writer.writerow([name, p["direction"], p["edge"], p["layer"], p["order"],
                                     f"{p['along']:.3f}", f"{p['x']:.3f}", f"{p['y']:.3f}"])
            print(f"wrote {path}")


if __name__ == "__main__":
    main()
