#!/usr/bin/env python3
"""Tables of the sizes and margins in doc/plan.rst, from a placement run's build directory."""
import argparse
import decimal
import gzip
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS = ["bank_pair", "parity_bank", "bank_group"]
PARTITIONS = ["bank_pair", "parity_bank"]
COPIES = {"bank_pair": 4, "parity_bank": 1, "bank_group": 1}
WAYS = 4
EPS = 0.01

# Registers whose width follows WAYS, by RTL name (synthesis keeps the names)
PER_WAY = {
    "bank_pair": ["write_ways_c1", "zero_ways_c1", "skip_ways_c1", "skip_ways_c2",
                  "g_pipe.candidate_c3", "g_pipe.row_c3", "pair_bus", "bank_flags"],
    "parity_bank": ["parity_row", "parity_flags", "rebuilt", "held_row", "base",
                    "g_buffer.entry_parity", "buffer_mask"],
    "bank_group": [],
}

# Cell power in mW, an estimate: report_power -corner TT on build/LEVEL/5_dplace.odb in mode
# func, default activity, ideal clocks, SRAMs and partitions left out
CELL_POWER_MW = {"bank_pair": 4.78, "parity_bank": 16.1, "bank_group": 40.8}
MACRO_MW = 4.0
SUPPLY = {"SS": 0.63, "TT": 0.70}
IR_SHARE = {"bank_pair": 0.01, "parity_bank": 0.01, "bank_group": 0.02}
UTILIZATION_TARGET = 0.55
ROUTING_GROWTH = (0.08, 0.24)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for i, cell in enumerate(row):
            lines.append((("   * - " if i == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def percent(share, digits=1):
    step = decimal.Decimal(1).scaleb(-digits)
    return f"{(decimal.Decimal(str(share)) * 100).quantize(step, decimal.ROUND_HALF_UP)}%"


def def_section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def def_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def cell_sizes():
    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    return lef_sizes(lefs)


def lef_pins(path):
    """Signal pins of a partition view: name -> (layer, x, y), the centre of the first shape."""
    pins, name, layer = {}, None, None
    for line in open(path):
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match and name and name not in pins and name not in ("VDD", "VSS"):
            x0, y0, x1, y1 = map(float, match.groups())
            pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
        if name and re.match(r"\s*END %s\s*$" % re.escape(name), line):
            name = None
    return pins


def def_pins(path):
    """Signal pins of a DEF: name -> (layer, x, y) in um."""
    text = open(path).read()
    units = def_units(text)
    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET .*?\+ USE SIGNAL", statement, re.S)
        place = re.search(r"\+ LAYER (\S+).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if name and place:
            pins[name.group(1)] = (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units)
    return pins


# ---------------------------------------------------------------------------- inputs
class Run:
    def __init__(self, build):
        self.build = build
        self.plan = json.load(open(os.path.join(ROOT, "flow", "plan.json")))
        self.blocks = self.plan["blocks"]
        self.cache = {}

    def path(self, level, name):
        return os.path.join(self.build, level, name)

    def placed(self, level):
        return json.load(open(self.path(level, "5_dplace.json")))

    def top_def(self):
        if "top_def" not in self.cache:
            self.cache["top_def"] = open(self.path("bank_group", "5_dplace.def")).read()
        return self.cache["top_def"]

    def synth(self, level):
        text = open(self.path(level, "synth_cells.txt")).read()
        rows = re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", text, re.M)
        cells = [(int(count), float(area), master) for count, area, master in rows if "_ASAP7_" in master]
        total = int(re.search(r"^\s+(\d+)\s+[\d.]+ cells", text, re.M).group(1))
        return {"total": total,
                "std": sum(count for count, _, _ in cells),
                "std_area": sum(area for _, area, _ in cells),
                "registers": sum(count for count, _, master in cells if master.startswith("DFF"))}

    def registers(self, level):
        groups = {}
        text = open(self.path(level, "synth.v")).read()
        for name in re.findall(r"\n\s*DFF\w+\s+\\?(\S+)", text):
            base = re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))
            groups[base] = groups.get(base, 0) + 1
        return groups

    def estimate(self, level):
        text = open(os.path.join(ROOT, "signoff", level + ".limits.toml")).read()
        return int(re.search(r"^cells\s*=\s*(\d+)", text, re.M).group(1)) // 2


# ---------------------------------------------------------------------------- cells
def cells(run):
    rows = []
    totals = {"std": 0, "registers": 0, "placed": 0, "plan": 0}
    for level in LEVELS:
        synth, placed = run.synth(level), run.placed(level)
        copies = COPIES[level]
        estimate = run.estimate(level)
        name = f"``{level}``" + (f" (x{copies})" if copies > 1 else "")
        rows.append([name, number(synth["total"]), number(synth["std"]), number(synth["registers"]),
                     number(placed["cells"]), number(estimate), f"{100 * synth['std'] / estimate:.0f}%"])
        totals["std"] += copies * synth["std"]
        totals["registers"] += copies * synth["registers"]
        totals["placed"] += copies * placed["cells"]
        totals["plan"] += copies * estimate
    rows.append(["all, four pairs", "", number(totals["std"]), number(totals["registers"]),
                 number(totals["placed"]), number(totals["plan"]), f"{100 * totals['std'] / totals['plan']:.0f}%"])
    return table(["Level", "Synthesis, as reported", "Standard cells", "Registers", "Placed cells",
                  "Plan", "Synthesis / plan"], rows)


def registers(run):
    rows = []
    for level in PARTITIONS:
        groups = run.registers(level)
        for group, bits in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            if bits >= 100:
                rows.append([f"``{level}``", f"``{group}``", number(bits),
                             number(bits) if group in PER_WAY[level] else "0"])
        rest = {group: bits for group, bits in groups.items() if bits < 100}
        rows.append([f"``{level}``", "all others", number(sum(rest.values())),
                     number(sum(bits for group, bits in rest.items() if group in PER_WAY[level]))])
        rows.append([f"``{level}``", "all", number(sum(groups.values())),
                     number(sum(groups.get(group, 0) for group in PER_WAY[level]))])
    return table(["Level", "Register", "Bits", "Bits that follow WAYS"], rows)


def ways(run):
    # Two cells (flop and QN inverter) per register that does not follow WAYS are fixed, every
    # other cell of a partition is per-way logic. The top holds only way masks.
    split = {}
    for level in LEVELS:
        std = run.synth(level)["std"]
        if level == "bank_group":
            split[level] = (std, 0.0)
            continue
        groups = run.registers(level)
        fixed = 2 * (sum(groups.values()) - sum(groups.get(group, 0) for group in PER_WAY[level]))
        split[level] = (fixed, (std - fixed) / WAYS)
    plan = sum(COPIES[level] * run.estimate(level) for level in LEVELS)

    rows = []
    for ways_count in (3, 4, 5, 6):
        size = {level: fixed + ways_count * per_way for level, (fixed, per_way) in split.items()}
        total = sum(COPIES[level] * size[level] for level in LEVELS)
        rows.append([str(ways_count), str(9 * ways_count), number(size["bank_pair"]), number(size["parity_bank"]),
                     number(total), f"{100 * total / plan:.0f}%"])
    parts = [[f"``{level}``", number(fixed), number(per_way)] for level, (fixed, per_way) in split.items()]
    return table(["Level", "Fixed cells", "Cells per way"], parts) + "\n" + \
        table(["WAYS", "Macros", "Pair cells", "Parity cells", "All, four pairs", f"Of {plan:,}"], rows)


# ---------------------------------------------------------------------------- areas
def areas(run, part="outlines"):
    tap = cell_sizes()["TAPCELL_ASAP7_75t_R"]
    rows, target = [], []
    for level in LEVELS:
        placed = run.placed(level)
        width, height = run.blocks[level]["size"]
        outline = width * height
        taps = placed["taps"] * tap[0] * tap[1]
        std = placed["cell_area_um2"] - taps
        macros = placed["macro_area_um2"]
        rows.append([f"``{level}``", f"{width:.3f} x {height:.2f}", number(outline), number(macros), number(std),
                     number(taps), percent(placed["utilization"]), percent(placed["std_utilization"])])
        if level in PARTITIONS:
            low, high = [std * (1 + growth) + taps + macros for growth in ROUTING_GROWTH]
            need = [area / UTILIZATION_TARGET for area in (low, high)]
            target.append([f"``{level}``", number(outline), f"{number(low)} to {number(high)}",
                           f"{number(need[0])} to {number(need[1])}",
                           f"{100 * low / outline:.1f}% to {100 * high / outline:.1f}%",
                           f"{need[0] / height:.1f} to {need[1] / height:.1f}"])
    if part == "target":
        return table(["Partition", "Outline (um2)", "Final cells, taps and macros (um2)", "Outline for 55% (um2)",
                      "Utilization in today's outline", "Width for 55% at today's height (um)"], target)
    return table(["Level", "Outline (um)", "Core (um2)", "Macros (um2)", "Cells (um2)", "Taps (um2)",
                  "Utilization", "Cells and taps over the free core"], rows)


def top_area(run):
    sizes = cell_sizes()
    text = run.top_def()
    units = def_units(text)
    column = run.blocks["bank_group"]["column"]
    inside = outside = 0.0
    for match in re.finditer(r"- \S+ (\S+)(?: \+ SOURCE \w+)? \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                             def_section(text, "COMPONENTS")):
        master = match.group(1)
        if master not in sizes or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        if int(match.group(2)) / units < column[2]:
            inside += width * height
        else:
            outside += width * height
    placed = run.placed("bank_group")
    die = placed["core_area_um2"]
    column_area = (column[2] - column[0]) * (column[3] - column[1])
    partitions = placed["macro_area_um2"]
    channels = die - partitions - column_area
    synth = run.synth("bank_group")["std_area"]
    rows = [["die", number(die, 1), "100%", ""],
            ["partitions", number(partitions, 1), percent(partitions / die), ""],
            ["column", number(column_area, 1), percent(column_area / die), "100%"],
            ["channels", number(channels, 1), percent(channels / die), ""],
            ["top cells at synthesis", number(synth, 1), "", percent(synth / column_area)],
            ["placed top cells in the column", number(inside, 1), "", percent(inside / column_area)],
            ["placed top cells in the channels", number(outside, 1), "", ""]]
    return table(["Part", "Area (um2)", "Of the die", "Of the column"], rows)


# ---------------------------------------------------------------------------- floorplan
def geometry(run):
    """Partition boxes in die coordinates and the channels between them."""
    top = run.blocks["bank_group"]
    die_width, die_height = top["size"]
    boxes = {}
    for instance in top["instances"]:
        width, height = run.blocks[instance["block"]]["size"]
        x, y = instance["origin"]
        boxes[instance["name"]] = (x, y, x + width, y + height, instance["orient"], instance["block"])
    pairs = [box for box in boxes.values() if box[5] == "bank_pair"]
    parity = boxes["u_parity"]
    rows = sorted({(box[1], box[3]) for box in pairs})
    channels = {
        "north": ("H", max(box[3] for box in boxes.values()), die_height),
        "middle": ("H", rows[0][1], rows[1][0]),
        "south": ("H", 0.0, min(box[1] for box in boxes.values())),
        "vertical, west of u_parity": ("V", max(box[2] for box in pairs if box[2] <= parity[0] + EPS), parity[0]),
        "vertical, east of u_parity": ("V", parity[2], min(box[0] for box in pairs if box[0] >= parity[2] - EPS)),
        "east edge": ("V", max(box[2] for box in boxes.values()), die_width),
    }
    return {"column": top["column"], "boxes": boxes, "channels": channels}


def channel_widths(run):
    layout = geometry(run)
    rows = [["column", f"{layout['column'][2]:.3f}", "top logic, west edge"]]
    for name, (axis, low, high) in layout["channels"].items():
        rows.append([name, f"{high - low:.3f}", f"{'y' if axis == 'H' else 'x'} {low:.3f} to {high:.3f}"])
    return table(["Channel", "Width (um)", "Place"], rows)


# ---------------------------------------------------------------------------- top signals
class TopNets:
    """Nets of the placed top, joined through buffers and inverters into signals."""

    def __init__(self, run):
        text = run.top_def()
        units = def_units(text)
        self.masters = {}
        for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:FIXED|PLACED) \(",
                                 def_section(text, "COMPONENTS")):
            self.masters[match.group(1)] = match.group(2)
        self.ports = {}
        for statement in def_section(text, "PINS").split(";"):
            match = re.search(r"- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement, re.S)
            if match:
                self.ports[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
        self.nets = {}
        for statement in def_section(text, "NETS").split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if match:
                head = statement.split("+ USE")[0].split("+ ROUTED")[0]
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)

        net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                net_of[connection] = net
        self.parent = {}
        for instance, master in self.masters.items():
            if self.repeater(master) and (instance, "A") in net_of and (instance, "Y") in net_of:
                self.join(net_of[(instance, "A")], net_of[(instance, "Y")])
        self.signals = {}
        for net in self.nets:
            self.signals.setdefault(self.root(net), []).append(net)

    @staticmethod
    def repeater(master):
        return re.match(r"(BUF|INV)x", master) is not None

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def ends(self, signal):
        """Partition pins, top ports and logic cells of one signal."""
        partition_pins, ports, logic = [], [], []
        for net in self.signals[signal]:
            for instance, pin in self.nets[net]:
                if instance == "PIN":
                    ports.append(pin)
                    continue
                master = self.masters[instance]
                if master in PARTITIONS:
                    partition_pins.append((instance, pin))
                elif not self.repeater(master) and not master.startswith("TAPCELL"):
                    logic.append(instance)
        return partition_pins, ports, logic


def place_pin(box, pin):
    x0, y0, x1, y1, orient, _ = box
    _, x, y = pin
    if orient in ("MY", "R180"):
        x = (x1 - x0) - x
    if orient in ("MX", "R180"):
        y = (y1 - y0) - y
    return x0 + x, y0 + y


def side_of(layout, x, y, kind):
    # Pins sit up to half a micron inside their partition.
    column, channels = layout["column"], layout["channels"]
    if kind == "pair bus":
        return "vertical"
    if y >= channels["north"][1] - 0.5:
        return "north"
    if y <= channels["south"][2] + 0.5:
        return "south"
    if x <= column[2] + 0.5:
        return "column"
    if x >= channels["east edge"][1] - 0.5:
        return "east edge"
    if channels["middle"][1] - 15 <= y <= channels["middle"][2] + 15:
        return "middle"
    return "vertical"


def top_signals(run):
    if "signals" in run.cache:
        return run.cache["signals"]
    layout = geometry(run)
    views = {level: lef_pins(os.path.join(run.build, "views", level + ".lef")) for level in PARTITIONS}
    nets = TopNets(run)
    found = []
    for signal in nets.signals:
        partition_pins, ports, logic = nets.ends(signal)
        if not partition_pins:
            continue
        names = {pin.split("[")[0] for _, pin in partition_pins}
        if "clk" in names:
            kind = "clock"
        elif "pair_bus" in names:
            kind = "pair bus"
        elif names <= {"scan_in", "scan_out", "scan_en", "test_mode"}:
            kind = "test"
        else:
            kind = "column"
        spots = []
        for instance, pin in partition_pins:
            box = layout["boxes"][instance]
            x, y = place_pin(box, views[box[5]][pin])
            spots.append((instance, pin, x, y, side_of(layout, x, y, kind)))
        found.append({"kind": kind, "spots": spots, "logic": logic,
                      "ports": [nets.ports[port] for port in ports if port in nets.ports]})
    run.cache["signals"] = (layout, found)
    return layout, found


def port_group(names):
    first = sorted(names)[0]
    if first.startswith("cmd_"):
        return "commands"
    if names & {"lookup_key", "write_entry"}:
        return "keys and write entry"
    if names & {"direct_flag", "bank_flags", "parity_flags"}:
        return "flags"
    if first == "rst_n":
        return "reset"
    return "results"


def crossing(layout, found, side, x):
    """Signals along a horizontal channel that cross the vertical line at x."""
    column_x = layout["column"][2]
    count = 0
    for signal in found:
        here = [spot[2] for spot in signal["spots"] if spot[4] == side]
        if not here or signal["kind"] in ("pair bus", "clock"):
            continue
        low, high = min(here), max(here)
        if signal["logic"]:
            low = min(low, column_x)
        for port_x, _ in signal["ports"]:
            low, high = min(low, port_x), max(high, port_x)
        if low < x < high:
            count += 1
    return count


def free_tracks(run, low, high, x):
    """Horizontal M2, M4 and M6 tracks between y low and high at x, less those under the top's
    supply wires."""
    text = run.top_def()
    units = def_units(text)
    grid = {}
    for match in re.finditer(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER (M[246]) ;", text, re.M):
        start, count, step, layer = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
        grid.setdefault(layer, []).extend(start + i * step for i in range(count))
    supply = {"M2": [], "M4": [], "M6": []}
    pattern = r"(?:ROUTED|NEW) (M[246]) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
    for match in re.finditer(pattern, def_section(text, "SPECIALNETS")):
        layer, width, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if y0 == y1 and int(width) > 0 and min(int(x0), int(x1)) <= x * units <= max(int(x0), int(x1)):
            supply[layer].append((int(y0), int(width)))
    wire = {"M2": (18, 18), "M4": (24, 24), "M6": (32, 32)}
    free = {}
    for layer, ys in grid.items():
        width, space = wire[layer]
        inside = [y for y in ys if round(low * units) + width / 2 <= y <= round(high * units) - width / 2]
        blocked = [y for y in inside
                   if any(abs(y - strap_y) < strap_w / 2 + width / 2 + space for strap_y, strap_w in supply[layer])]
        free[layer] = len(inside) - len(blocked)
    return free


def channel_signals(run):
    layout, found = top_signals(run)
    kinds = ["commands", "keys and write entry", "flags", "results", "reset", "test"]
    groups = {}
    for signal in found:
        if signal["kind"] in ("clock", "pair bus"):
            continue
        names = {spot[1].split("[")[0] for spot in signal["spots"]}
        kind = port_group(names) if signal["kind"] == "column" else "test"
        for side in {spot[4] for spot in signal["spots"]} & {"north", "middle", "south"}:
            here = sorted({spot[0] for spot in signal["spots"] if spot[4] == side})
            instances = ", ".join(f"``{name}``" for name in here)
            counts = groups.setdefault((side, instances), {})
            counts[kind] = counts.get(kind, 0) + 1
    order = {"north": 0, "middle": 1, "south": 2}
    rows = []
    for (side, instances), counts in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        rows.append([side, instances] + [number(counts.get(kind, 0)) for kind in kinds] +
                    [number(sum(counts.values()))])
    return table(["Channel", "Partitions", "Commands", "Keys and write entry", "Flags", "Results", "Reset",
                  "Scan and test", "All"], rows)


def channel_tracks(run):
    layout, found = top_signals(run)
    derate = run.plan.get("route_adjustment", 0.25)
    cut = layout["column"][2] + 1

    # the review's case: a key and entry copy for every partition, not one per row
    extra = {}
    for signal in found:
        instances = {spot[0] for spot in signal["spots"]}
        names = {spot[1].split("[")[0] for spot in signal["spots"]}
        if signal["kind"] == "column" and names <= {"lookup_key", "write_entry"} and len(instances) > 1:
            for side in {spot[4] for spot in signal["spots"]}:
                extra[side] = extra.get(side, 0) + len(instances) - 1

    bands = run.blocks["bank_group"]["m6_top_band"]
    rows = []
    for side in ("north", "middle", "south"):
        _, low, high = layout["channels"][side]
        shared = crossing(layout, found, side, cut)
        own = shared + extra.get(side, 0)
        free = free_tracks(run, low, high, cut)
        band = 0
        if side != "middle":
            near = min(bands, key=lambda b: min(abs(b[0] - low), abs(b[1] - high)))
            band = free_tracks(run, near[0], near[1], cut)["M6"]
        usable = math.floor((sum(free.values()) + band) * (1 - derate))
        rows.append([side, f"{high - low:.2f}", f"{free['M2']} / {free['M4']} / {free['M6']}", number(band),
                     number(usable), number(shared), f"{100 * shared / usable:.0f}%", number(own),
                     f"{100 * own / usable:.0f}%"])
    return table(["Channel", "Width (um)", "Free tracks M2 / M4 / M6", "Top M6 band", "Usable",
                  "Signals, one key bus per row", "Load", "Signals, one copy per partition", "Load"], rows)


def pair_buses(run):
    layout, found = top_signals(run)
    rows = []
    for name in ("vertical, west of u_parity", "vertical, east of u_parity"):
        _, x0, x1 = layout["channels"][name]
        across = [signal for signal in found if signal["kind"] == "pair bus" and
                  any(x0 - 0.5 <= spot[2] <= x1 + 0.5 for spot in signal["spots"])]
        ys = sorted(spot[3] for signal in across for spot in signal["spots"] if spot[0] != "u_parity")
        rows.append([name, f"{x1 - x0:.3f}", number(len(across)), f"{ys[0]:.1f} to {ys[-1]:.1f}"])
    return table(["Channel", "Width (um)", "Pair-bus signals across", "Pin span, die y (um)"], rows)


# ---------------------------------------------------------------------------- pins
def short_ports(ports):
    by_prefix = {}
    for port in ports:
        by_prefix.setdefault(port.split("_")[0], []).append(port)
    names = [f"``{found[0]}``" if len(found) == 1 else f"``{prefix}_*``" for prefix, found in by_prefix.items()]
    return ", ".join(sorted(names))


def pins(run):
    rows = []
    for level in PARTITIONS:
        width, height = run.blocks[level]["size"]
        edges = {}
        for name, (layer, x, y) in def_pins(run.path(level, "5_dplace.def")).items():
            edge = "N" if abs(y - height) < 0.5 else "S" if abs(y) < 0.5 else "W" if abs(x) < 0.5 else "E"
            entry = edges.setdefault((edge, layer), {"along": [], "ports": set()})
            entry["along"].append(x if edge in "NS" else y)
            entry["ports"].add(name.split("[")[0])
        for (edge, layer), entry in sorted(edges.items()):
            along = sorted(entry["along"])
            steps = sorted(round(b - a, 3) for a, b in zip(along, along[1:]))
            step = f"{steps[len(steps) // 2]:.3f} / {steps[0]:.3f}" if steps else "-"
            length = width if edge in "NS" else height
            rows.append([f"``{level}``", edge, layer, number(len(along)), f"{along[0]:.1f} to {along[-1]:.1f}",
                         step, f"{100 * (along[-1] - along[0]) / length:.0f}%", short_ports(entry["ports"])])
    return table(["Level", "Edge", "Layer", "Pins", "From, to (um)", "Step, median / least (um)", "Edge used",
                  "Ports"], rows)


# ---------------------------------------------------------------------------- M6 bands
def bands(run):
    rows = []
    pitch = run.plan["tracks"]["M6"]["pitch"]
    for level in PARTITIONS:
        block = run.blocks[level]
        height = block["size"][1]
        reserved = sum(high - low for low, high in block["m6_reserved"])
        top = sum(high - low for low, high in block["m6_top_band"])
        mirrored = all(any(abs((height - high) - other) < EPS for other, _ in block["m6_reserved"])
                       for _, high in block["m6_reserved"])
        rows.append([f"``{level}``", f"{height:.2f}", number(height / pitch), number(reserved / pitch),
                     f"{100 * reserved / height:.1f}%", number(top / pitch), f"{100 * top / height:.1f}%",
                     "yes" if mirrored else "no"])
    return table(["Partition", "Height (um)", "M6 tracks", "Reserved tracks", "Reserved share",
                  "Top band tracks", "Top share", "Symmetric"], rows)


def band_positions(run):
    top = run.blocks["bank_group"]
    rows = [["reserved", f"{low:.3f} to {high:.3f}", f"{high - low:.3f}"] for low, high in top["m6_reserved"]]
    rows += [["top", f"{low:.3f} to {high:.3f}", f"{high - low:.3f}"] for low, high in top["m6_top_band"]]
    return table(["Band", "Die y (um)", "Height (um)"], rows)


# ---------------------------------------------------------------------------- SLVT
def slvt(run):
    rows = []
    for level in LEVELS:
        placed = run.placed(level)
        rows.append([f"``{level}``", number(placed["cells"]), number(placed["slvt"]), number(placed["lvt"]),
                     number(placed["rvt"]), percent(placed["slvt_share"]), percent(run.plan["slvt_share_max"], 0)])
    return table(["Level", "Placed cells", "SLVT", "LVT", "RVT", "SLVT share", "Limit"], rows)


# ---------------------------------------------------------------------------- IR drop
def ir(run):
    macro_mw = {level: run.blocks[level]["macro_count"] * MACRO_MW for level in PARTITIONS}
    cell_mw = {level: CELL_POWER_MW[level] for level in PARTITIONS}
    macro_mw["bank_group"] = sum(COPIES[level] * macro_mw[level] for level in PARTITIONS)
    cell_mw["bank_group"] = sum(COPIES[level] * cell_mw[level] for level in PARTITIONS) + CELL_POWER_MW["bank_group"]
    rows = []
    for level in LEVELS:
        total = macro_mw[level] + cell_mw[level]
        row = [f"``{level}``", number(macro_mw[level]), number(cell_mw[level], 1), number(total, 1)]
        for corner in ("SS", "TT"):
            volts = SUPPLY[corner]
            milliamps = total / volts
            drop_mv = IR_SHARE[level] * volts * 1000
            row += [number(milliamps, 1), f"{drop_mv:.1f}", number(1000 * drop_mv / milliamps)]
        rows.append(row)
    return table(["Level", "Macros (mW)", "Cells (mW)", "Total (mW)",
                  "Current at 0.63 V (mA)", "Drop allowed (mV)", "Resistance at most (mOhm)",
                  "Current at 0.70 V (mA)", "Drop allowed (mV)", "Resistance at most (mOhm)"], rows)


SECTIONS = {
    "cells": cells,
    "registers": registers,
    "ways": ways,
    "areas": areas,
    "top_area": top_area,
    "outline": lambda run: areas(run, "target"),
    "channels": channel_widths,
    "signals": channel_signals,
    "tracks": channel_tracks,
    "pair_buses": pair_buses,
    "pins": pins,
    "bands": bands,
    "band_positions": band_positions,
    "slvt": slvt,
    "ir": ir,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="build directory of the placement run (default: build)")
    parser.add_argument("--section", nargs="*", choices=list(SECTIONS), default=list(SECTIONS))
    args = parser.parse_args()
    run = Run(args.build)
    for name in args.section:
        print(f"-- {name}\n")
        print(SECTIONS[name](run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
