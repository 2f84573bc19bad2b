#!/usr/bin/env python3
"""Project targets that sign-off does not measure, from the routed layouts and the sign-off reports."""
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS = ["bank_pair", "parity_bank", "bank_group"]
PARTITIONS = ["bank_pair", "parity_bank"]
RAILS = ["VDD", "VSS"]

UTIL_TARGET = (0.50, 0.60)
IR_BUDGET_PCT = 3.0
LATENCY_MAX = 14.0
RATE_MIN = 1.9
EPS = 1e-6


class InputError(Exception):
    pass


# LEF
class Lef:
    def __init__(self):
        self.macros = {}
        self.widths = {}
        self.vias = {}

    def read(self, path):
        kind = name = None
        layer = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                key = words[0]
                if key == "END" and len(words) > 1 and words[1] == name:
                    kind = name = layer = None
                elif kind is None and key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    kind = name = key
                elif kind is None and key in ("MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    kind, name = key, words[1]
                    if kind == "MACRO":
                        self.macros[name] = {"class": "", "size": None, "file": path}
                    elif kind == "VIA":
                        self.vias[name] = {}
                elif kind == "MACRO" and key == "CLASS" and not self.macros[name]["class"]:
                    self.macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif kind == "MACRO" and key == "SIZE":
                    self.macros[name]["size"] = (float(words[1]), float(words[3]))
                elif kind == "LAYER" and key == "WIDTH" and len(words) == 3 and name not in self.widths:
                    self.widths[name] = float(words[1])
                elif kind == "VIA" and key == "LAYER":
                    layer = words[1]
                elif kind == "VIA" and key == "RECT" and layer:
                    box = [float(w) for w in words[1:5]]
                    self.vias[name].setdefault(layer, []).append(box)

    def size(self, master):
        entry = self.macros.get(master)
        if entry is None or entry["size"] is None:
            raise InputError("no LEF size for master %s" % master)
        return entry["size"]

    def kind(self, master):
        entry = self.macros.get(master)
        if entry is None:
            raise InputError("no LEF for master %s" % master)
        cls = entry["class"]
        if cls.startswith("BLOCK"):
            return "block"
        if cls == "CORE SPACER":
            return "fill"
        if cls == "CORE WELLTAP":
            return "tap"
        if cls.startswith("ENDCAP"):
            return "endcap"
        if cls.startswith("CORE"):
            return "logic"
        raise InputError("master %s has LEF class %r" % (master, cls))


def load_lef(lef_dir, views, extra):
    lef = Lef()
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise InputError("no LEF in %s" % lef_dir)
    files += sorted(glob.glob(os.path.join(views, "*.lef"))) + list(extra)
    for path in files:
        lef.read(path)
    return lef


# DEF
class Def:
    """The parts of a DEF that the targets need: die, components, blockages and the M6 shapes."""

    def __init__(self, path, lef, layer="M6"):
        self.path = path
        self.lef = lef
        self.layer = layer
        self.units = None
        self.die = None
        self.components = {}
        self.blockages = []
        self.vias = {}
        self.shapes = []
        self.routed = 0
        self.routed_signals = 0
        self.counts = {}
        self._parse()

    def error(self, line_number, text):
        raise InputError("%s:%d: %s" % (self.path, line_number, text))

    def um(self, value):
        return int(value) / self.units

    def _parse(self):
        if not os.path.isfile(self.path):
            raise InputError("no DEF %s" % self.path)
        section = None
        statement = []
        start = 0
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        points = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                        xs, ys = points[0::2], points[1::2]
                        self.die = tuple(self.um(v) for v in (min(xs), min(ys), max(xs), max(ys)))
                    elif words[0] in ("COMPONENTS", "BLOCKAGES", "VIAS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        self.counts[section] = [int(words[1]), 0]
                    elif words[0] in ("PINS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
                                      "STYLES", "SLOTS", "PINPROPERTIES", "SCANCHAINS", "GCELLGRID"):
                        if words[0] != "GCELLGRID":
                            section = "skip " + words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section.split()[-1]:
                    if statement:
                        self.error(number, "statement without its ';' before END %s" % words[1])
                    section = None
                    continue
                if section.startswith("skip"):
                    continue
                if not statement:
                    start = number
                    if words[0] != "-":
                        self.error(number, "expected '-' in %s, found %r" % (section, words[0]))
                statement.extend(words)
                if words[-1] == ";":
                    self.counts[section][1] += 1
                    self._statement(section, statement[:-1], start)
                    statement = []
        if self.units is None or self.die is None:
            raise InputError("%s: no UNITS or DIEAREA" % self.path)
        if section is not None:
            raise InputError("%s: ends inside %s" % (self.path, section))
        for name, (declared, found) in self.counts.items():
            if declared != found:
                raise InputError("%s: %s declares %d, holds %d" % (self.path, name, declared, found))

    def _statement(self, section, words, number):
        if section == "COMPONENTS":
            self._component(words, number)
        elif section == "BLOCKAGES":
            self._blockage(words, number)
        elif section == "VIAS":
            self._via(words, number)
        else:
            self._net(words, number, special=(section == "SPECIALNETS"))

    def _component(self, words, number):
        name, master = words[1], words[2]
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[i - 1] == "+":
                x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                self.components[name] = (master, x / self.units, y / self.units, orient)
                return
        self.error(number, "component %s is not placed" % name)

    def _blockage(self, words, number):
        if words[1] != "LAYER":
            return
        layer = words[2]
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        if "RECT" not in words or len(numbers) % 4:
            self.error(number, "blockage on %s is not a list of rectangles" % layer)
        rects = words.count("RECT")
        numbers = numbers[-4 * rects:]
        for i in range(0, len(numbers), 4):
            x0, y0, x1, y1 = (v / self.units for v in numbers[i:i + 4])
            self.blockages.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def _via(self, words, number):
        name = words[1]
        shapes = {}
        if "VIARULE" in words:
            try:
                cut = [int(v) for v in words[words.index("CUTSIZE") + 1:][:2]]
                bottom, _, top = words[words.index("LAYERS") + 1:][:3]
                spacing = [int(v) for v in words[words.index("CUTSPACING") + 1:][:2]]
                enclosure = [int(v) for v in words[words.index("ENCLOSURE") + 1:][:4]]
                rows, cols = [int(v) for v in words[words.index("ROWCOL") + 1:][:2]] if "ROWCOL" in words else (1, 1)
            except (ValueError, IndexError):
                self.error(number, "via %s: generated via not understood" % name)
            if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
                self.error(number, "via %s: ORIGIN, OFFSET and PATTERN are not supported" % name)
            width = cols * cut[0] + (cols - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                shapes.setdefault(layer, []).append([(-width / 2 - ex) / self.units, (-height / 2 - ey) / self.units,
                                                     (width / 2 + ex) / self.units, (height / 2 + ey) / self.units])
        else:
            for i, word in enumerate(words):
                if word == "RECT":
                    layer = words[i + 1]
                    x0, y0, x1, y1 = (int(words[i + k]) / self.units for k in (3, 4, 7, 8))
                    shapes.setdefault(layer, []).append([x0, y0, x1, y1])
            if not shapes:
                self.error(number, "via %s has no shapes" % name)
        self.vias[name] = shapes

    def via_shapes(self, name, number):
        shapes = self.vias.get(name)
        if shapes is None:
            shapes = self.lef.vias.get(name)
        if shapes is None:
            self.error(number, "unknown via %s" % name)
        return shapes.get(self.layer, [])

    def _net(self, words, number, special):
        name = words[1]
        use = "SIGNAL"
        i = 2
        count = len(words)
        while i < count and words[i] != "+":
            if words[i] == "(":
                i = words.index(")", i) + 1
            else:
                i += 1
        wiring = []
        while i < count:
            if words[i] != "+":
                self.error(number, "net %s: unexpected %r" % (name, words[i]))
            key = words[i + 1]
            i += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if key == "SHIELD":
                    i += 1
                end = i
                while end < count and not (words[end] == "+" and words[end + 1] not in ("SHAPE", "STYLE", "MASK")):
                    end += 1
                wiring.append(words[i:end])
                i = end
            elif key == "USE":
                use = words[i]
                i += 1
            elif key in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "VOLTAGE"):
                i += 1
            elif key == "FIXEDBUMP":
                pass
            elif key == "PROPERTY":
                i += 2
            elif key in ("RECT", "POLYGON", "VIA") and special:
                end = i
                while end < count and words[end] != "+":
                    end += 1
                self._special_shape(name, key, words[i:end], number)
                i = end
            else:
                self.error(number, "net %s: keyword + %s not understood" % (name, key))
        for part in wiring:
            self._wiring(name, use, special, part, number)

    def _special_shape(self, name, key, words, number):
        if key == "POLYGON":
            self.error(number, "net %s: polygons are not supported" % name)
        if key == "RECT":
            layer = words[0]
            values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            if layer == self.layer:
                x0, y0, x1, y1 = (v / self.units for v in values[-4:])
                self._add(name, "POWER", True, "wire", (x0, y0, x1, y1))
            return
        via = words[0]
        points = re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(words))
        for x, y in points:
            for box in self.via_shapes(via, number):
                self._add(name, "POWER", True, "via", self._offset(box, int(x) / self.units, int(y) / self.units))

    @staticmethod
    def _offset(box, x, y):
        return (x + box[0], y + box[1], x + box[2], y + box[3])

    def _add(self, net, use, special, kind, box):
        self.shapes.append((net, use, special, kind, min(box[0], box[2]), min(box[1], box[3]),
                            max(box[0], box[2]), max(box[1], box[3])))

    def _wiring(self, net, use, special, words, number):
        self.routed += 1
        if not special:
            self.routed_signals += 1
        paths = []
        current = []
        for word in words:
            if word == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(word)
        paths.append(current)
        for path in paths:
            self._path(net, use, special, path, number)

    def _path(self, net, use, special, words, number):
        if not words:
            self.error(number, "net %s: empty wiring" % net)
        layer = words[0]
        i = 1
        default = self.lef.widths.get(layer)
        width = default
        if special:
            width = int(words[1]) / self.units
            i = 2
        elif default is None and words[1:2] != ["RECT"] and any(w == "(" for w in words):
            self.error(number, "net %s: no LEF width for layer %s" % (net, layer))
        last = None
        extension = None
        mine = layer == self.layer
        count = len(words)
        while i < count:
            word = words[i]
            if word == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / self.units
                y = last[1] if values[1] == "*" else int(values[1]) / self.units
                ext = int(values[2]) / self.units if len(values) > 2 else None
                if last is not None and mine:
                    self._segment(net, use, special, width, last, (x, y), extension, ext)
                last, extension = (x, y), ext
                i = close + 1
            elif word == "TAPER":
                i += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif word == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif word == "VIRTUAL":
                close = words.index(")", i)
                values = words[i + 2:close]
                last = (last[0] if values[0] == "*" else int(values[0]) / self.units,
                        last[1] if values[1] == "*" else int(values[1]) / self.units)
                i = close + 1
            elif word == "RECT":
                values = [int(v) / self.units for v in words[i + 2:i + 6]]
                if mine and last is not None:
                    self._add(net, use, special, "wire", self._offset(values, last[0], last[1]))
                i += 7
            elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
                if last is None:
                    self.error(number, "net %s: via %s before any point" % (net, word))
                for box in self.via_shapes(word, number):
                    self._add(net, use, special, "via", self._offset(box, last[0], last[1]))
                i += 1
                if i < count and words[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    i += 1
                if i < count and words[i] == "DO":
                    self.error(number, "net %s: via arrays (DO ... BY) are not supported" % net)
            else:
                self.error(number, "net %s: %r not understood in its wiring" % (net, word))

    def _segment(self, net, use, special, width, start, end, ext_start, ext_end):
        # Special wires end at their points, while routed wires run half a width past them.
        half = width / 2
        along_start = ext_start if ext_start is not None else (0.0 if special else half)
        along_end = ext_end if ext_end is not None else (0.0 if special else half)
        (x0, y0), (x1, y1) = start, end
        if abs(y0 - y1) < EPS:
            low, high = (along_start, along_end) if x0 <= x1 else (along_end, along_start)
            box = (min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half)
        elif abs(x0 - x1) < EPS:
            low, high = (along_start, along_end) if y0 <= y1 else (along_end, along_start)
            box = (x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high)
        else:
            raise InputError("%s: net %s has a diagonal wire" % (self.path, net))
        self._add(net, use, special, "wire", box)


# results
class Results:
    def __init__(self):
        self.rows = []

    def add(self, status, target, level, figure, limit, source):
        self.rows.append((status, target, level, figure, limit, source))

    def guard(self, target, level, source, work):
        try:
            work()
        except (InputError, OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as err:
            self.add("FAIL", target, level, "could not run: %s" % err, "", source)

    def failed(self):
        return [row for row in self.rows if row[0] == "FAIL"]

    def text(self, title):
        lines = [title]
        for status, target, level, figure, limit, source in self.rows:
            lines.append("%-4s  %-18s %-11s  %s" % (status, target, level, figure))
            if limit:
                lines.append("%38s limit: %s" % ("", limit))
            lines.append("%38s source: %s" % ("", source))
        checked = [row for row in self.rows if row[0] != "info"]
        lines.append("%d passed, %d failed" % (len(checked) - len(self.failed()), len(self.failed())))
        return "\n".join(lines) + "\n"


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def overlap(a0, a1, b0, b1):
    return a0 < b1 - EPS and a1 > b0 + EPS


def merged_length(bands, low, high):
    total, reach = 0.0, low
    for b0, b1 in sorted(bands):
        b0, b1 = max(b0, reach), min(b1, high)
        if b1 > b0:
            total += b1 - b0
            reach = b1
    return total


# partition utilization and outline
def utilization(results, plan, level, layout, lef):
    block = plan["blocks"][level]
    x0, y0, x1, y1 = layout.die
    outline = (x1 - x0) * (y1 - y0)
    areas = {"logic": 0.0, "tap": 0.0, "endcap": 0.0, "fill": 0.0, "block": 0.0}
    for master, _, _, _ in layout.components.values():
        width, height = lef.size(master)
        areas[lef.kind(master)] += width * height
    if areas["block"] >= outline:
        raise InputError("macros fill the outline")
    source = relative(layout.path)
    results.add("info", "outline", level, "%.3f x %.3f um, %.1f um2" % (x1 - x0, y1 - y0, outline), "", source)
    counted = areas["logic"] + areas["tap"] + areas["endcap"]
    free = counted / (outline - areas["block"])
    whole = (counted + areas["block"]) / outline
    limit = block["util_max"]
    breakdown = "logic %.1f, taps %.1f, end caps %.1f um2 counted, fill and decaps %.1f um2 not" % (
        areas["logic"], areas["tap"], areas["endcap"], areas["fill"])
    for name, value, text in (
            ("utilization", free, "%.1f%% of the outline less macros (%.1f um2 free); %s" % (
                100 * free, outline - areas["block"], breakdown)),
            ("util+macros", whole, "%.1f%% of the outline with the macros (%.1f um2) counted" % (
                100 * whole, areas["block"]))):
        aim = "on target" if UTIL_TARGET[0] <= value <= UTIL_TARGET[1] else "off target"
        results.add("ok" if value <= limit else "FAIL", name, level, "%s, %s" % (text, aim),
                    "target %.0f to %.0f%%, at most %.0f%% (util_max)" % (100 * UTIL_TARGET[0], 100 * UTIL_TARGET[1], 100 * limit),
                    source)


# SLVT share
def slvt(results, plan, level, layout, lef):
    count = area = slvt_count = slvt_area = 0.0
    for master, _, _, _ in layout.components.values():
        if lef.kind(master) != "logic":
            continue
        width, height = lef.size(master)
        count += 1
        area += width * height
        if master.endswith("_SL"):
            slvt_count += 1
            slvt_area += width * height
    if not count:
        raise InputError("no standard cells")
    limit = plan["slvt_share_max"]
    by_count, by_area = slvt_count / count, slvt_area / area
    results.add("ok" if max(by_count, by_area) <= limit else "FAIL", "slvt", level,
                "%d of %d cells (%.1f%%), %.1f of %.1f um2 (%.1f%%); fill, decaps, taps and end caps left out" % (
                    slvt_count, count, 100 * by_count, slvt_area, area, 100 * by_area),
                "at most %.0f%% by count and by area (slvt_share_max)" % (100 * limit), relative(layout.path))


# M6 bands of a partition
def partition_bands(results, plan, level, layout):
    block = plan["blocks"][level]
    x0, y0, x1, y1 = layout.die
    height = y1 - y0
    reserved = block["m6_reserved"]
    share = merged_length(reserved, y0, y1) / height
    problems = []
    for b0, b1 in reserved:
        if not any(layer == "M6" and bx0 <= x0 + EPS and bx1 >= x1 - EPS and by0 <= b0 + EPS and by1 >= b1 - EPS
                   for layer, bx0, by0, bx1, by1 in layout.blockages):
            problems.append("band %.3f..%.3f is no M6 blockage over the full width" % (b0, b1))
        inside = [shape for shape in layout.shapes if overlap(shape[5], shape[7], b0, b1)]
        if inside:
            net, _, _, kind, sx0, sy0, sx1, sy1 = inside[0]
            problems.append("band %.3f..%.3f holds %d M6 shapes, first %s %s at (%.3f, %.3f)" % (
                b0, b1, len(inside), net, kind, sx0, sy0))
    minimum = plan["m6_reserved_share_min"]
    if share < minimum:
        problems.append("less than %.2f%% of the height" % (100 * minimum))
    if not layout.routed_signals:
        problems.append("no signal net is routed")
    ok = share >= minimum and not problems
    results.add("ok" if ok else "FAIL", "m6_reserved", level,
                "%d bands, %.3f of %.3f um high (%.1f%%), %d M6 shapes checked%s" % (
                    len(reserved), share * height, height, 100 * share, len(layout.shapes),
                    ": " + "; ".join(problems[:3]) if problems else ""),
                "at least %.2f%% of the height (m6_reserved_share_min), no M6 metal in a band" % (100 * minimum),
                relative(layout.path))


# top die, channels and M6 bands
def instance_boxes(layout, lef, plan):
    boxes = []
    for name, (master, x, y, orient) in sorted(layout.components.items()):
        if master not in plan["blocks"]:
            continue
        width, height = lef.size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    if not boxes:
        raise InputError("%s places no partition" % layout.path)
    return boxes


def top_die(results, layout):
    x0, y0, x1, y1 = layout.die
    results.add("info", "die", "bank_group", "%.3f x %.3f um, %.1f um2, aspect ratio %.3f" % (
        x1 - x0, y1 - y0, (x1 - x0) * (y1 - y0), (x1 - x0) / (y1 - y0)), "", relative(layout.path))


def channels(results, plan, layout, lef):
    boxes = instance_boxes(layout, lef, plan)
    top = plan["blocks"]["bank_group"]
    die_x0, die_y0, die_x1, die_y1 = layout.die
    column = top["column"]
    limit = plan["channel_max"]
    gaps = []
    for name, x0, y0, x1, y1 in boxes:
        across_x = [b for b in boxes if b[0] != name and overlap(b[2], b[4], y0, y1)]
        across_y = [b for b in boxes if b[0] != name and overlap(b[1], b[3], x0, x1)]
        north = min([(b[2] - y1, b[0]) for b in across_y if b[2] >= y1 - EPS] + [(die_y1 - y1, "die edge")])
        south = min([(y0 - b[4], b[0]) for b in across_y if b[4] <= y0 + EPS] + [(y0 - die_y0, "die edge")])
        east = min([(b[1] - x1, b[0]) for b in across_x if b[1] >= x1 - EPS] + [(die_x1 - x1, "die edge")])
        west_edge = column[2] if overlap(column[1], column[3], y0, y1) else die_x0
        west = min([(x0 - b[3], b[0]) for b in across_x if b[3] <= x0 + EPS] +
                   [(x0 - west_edge, "column" if west_edge == column[2] else "die edge")])
        for side, (gap, other) in (("north", north), ("south", south), ("east", east), ("west", west)):
            gaps.append((gap, name, side, other))
    bad = [g for g in gaps if g[0] < -EPS or g[0] > limit + EPS]
    widest = max(gaps)
    text = "widest %.3f um (%s, %s to %s), narrowest %.3f um" % (widest[0], widest[1], widest[2], widest[3], min(gaps)[0])
    if bad:
        text += ": " + "; ".join("%s %s to %s %.3f um" % (g[1], g[2], g[3], g[0]) for g in bad[:4])
    results.add("FAIL" if bad else "ok", "channels", "bank_group", text,
                "at most %.1f um (channel_max), no overlap; the west column is not a channel" % limit, relative(layout.path))


def top_bands(results, plan, layout, lef):
    top = plan["blocks"]["bank_group"]
    boxes = instance_boxes(layout, lef, plan)
    crossing = [s for s in layout.shapes if any(overlap(s[5], s[7], b0, b1) for b0, b1 in top["m6_reserved"])]
    outside = []
    for shape in layout.shapes:
        net, use, special, kind, sx0, sy0, sx1, sy1 = shape
        if special or use in ("POWER", "GROUND"):
            continue
        for name, x0, y0, x1, y1 in boxes:
            if not (overlap(sx0, sx1, x0, x1) and overlap(sy0, sy1, y0, y1)):
                continue
            low, high = max(sy0, y0), min(sy1, y1)
            if not any(b0 - EPS <= low and high <= b1 + EPS for b0, b1 in top["m6_top_band"]):
                outside.append((shape, name))
                break
    problems = []
    if not layout.routed_signals:
        problems.append("no signal net is routed")
    if crossing:
        net, _, _, kind, sx0, sy0, sx1, sy1 = crossing[0]
        problems.append("%d M6 shapes in reserved bands, first %s %s at y %.3f..%.3f" % (len(crossing), net, kind, sy0, sy1))
    if outside:
        (net, _, _, kind, sx0, sy0, sx1, sy1), name = outside[0]
        problems.append("%d M6 signal shapes over a partition outside the top band, first %s %s over %s at y %.3f..%.3f" % (
            len(outside), net, kind, name, sy0, sy1))
    results.add("FAIL" if problems else "ok", "m6_top", "bank_group",
                "%d top M6 shapes, %d routed signal nets%s" % (len(layout.shapes), layout.routed_signals,
                                                        ": " + "; ".join(problems) if problems else ""),
                "none in %d reserved bands (m6_reserved); signals over partitions only in %d top bands (m6_top_band)" % (
                    len(top["m6_reserved"]), len(top["m6_top_band"])),
                relative(layout.path))


# IR drop
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def ir_drops(folder, level, layout_path):
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    # The figures count only for the layout measured here, so a report of an older route fails.
    hashes = [value for key, value in report.get("inputs", {}).items() if key.endswith("/%s/9_eco.def" % level)]
    if not hashes:
        raise InputError("%s names no routed DEF of %s among its inputs" % (report_path, level))
    if digest(layout_path) not in hashes:
        raise InputError("%s is of another layout than %s" % (report_path, relative(layout_path)))
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise InputError("%s has no ir check" % report_path)
    items = {item["name"]: item for item in checks["ir"].get("items", [])}
    logs = {}
    for rail in RAILS:
        path = os.path.join(folder, "ir", rail + ".log")
        with open(path) as handle:
            text = handle.read()
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
        if not supply or not worst:
            raise InputError("%s has no IR report" % path)
        logs[rail] = (float(supply.group(1)), float(worst.group(1)))
    nominal = logs["VDD"][0]
    if nominal <= 0:
        raise InputError("%s: VDD supply %.3f V" % (folder, nominal))
    drops = {}
    for rail in RAILS:
        item = items.get("drop/" + rail)
        if item is None:
            raise InputError("%s: no drop/%s in its ir check" % (report_path, rail))
        figure = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not figure:
            raise InputError("%s: drop/%s reads %r" % (report_path, rail, item.get("text")))
        percent = float(figure.group(1))
        from_log = 100 * logs[rail][1] / nominal
        # The log prints three digits, so allow its rounding.
        if abs(from_log - percent) > 0.006 * max(percent, from_log) + 1e-4:
            raise InputError("%s: drop/%s %.4f%% in report.json, %.4f%% in ir/%s.log" % (folder, rail, percent, from_log, rail))
        drops[rail] = percent
    return drops


def ir_budget(results, folders, defs):
    drops = {}
    sources = []
    for level in LEVELS:
        folder = folders[level]
        sources.append(relative(folder))
        try:
            drops[level] = ir_drops(folder, level, defs[level])
        except (InputError, OSError, ValueError, KeyError, TypeError) as err:
            results.add("FAIL", "ir_drop", level, "could not run: %s" % err, "", relative(folder))
    for level in LEVELS:
        if level in drops:
            results.add("info", "ir_drop", level, "VDD %.4f%%, VSS %.4f%%" % (drops[level]["VDD"], drops[level]["VSS"]),
                        "", relative(folders[level]))
    for rail in RAILS:
        if not all(level in drops for level in LEVELS):
            results.add("FAIL", "ir_sum", rail, "no sum: a level's figures are missing", "", ", ".join(sources))
            continue
        sums = [(drops[p][rail] + drops["bank_group"][rail], p) for p in PARTITIONS]
        worst = max(sums)
        results.add("ok" if worst[0] <= IR_BUDGET_PCT else "FAIL", "ir_sum", rail,
                    "%s; worst %.4f%% (%s)" % (", ".join("%s + top %.4f%%" % (p, s) for s, p in sums), worst[0], worst[1]),
                    "at most %.1f%% (1%% in each partition, 2%% at the top)" % IR_BUDGET_PCT, ", ".join(sources))


# bench
def bench(results, path):
    with open(path) as handle:
        figures = json.load(handle).get("figures")
    if not isinstance(figures, dict):
        raise InputError("%s has no figures" % path)
    for name, limit, high, wording in (("bench_lookup_latency_max", LATENCY_MAX, True, "at most %g cycles"),
                                       ("bench_lookup_rate", RATE_MIN, False, "at least %g per cycle")):
        if name not in figures:
            raise InputError("%s has no %s" % (path, name))
        value = float(figures[name])
        spread = name.replace("bench_", "")
        runs = [figures.get("bench_min_" + spread), figures.get("bench_max_" + spread)]
        text = "%g in the workload run" % value
        if None not in runs:
            text += ", %g to %g over all runs" % tuple(runs)
        miss = value > limit if high else value < limit
        results.add("FAIL" if miss else "ok", spread, "bank_group", text, wording % limit, relative(path))


# main
def pairs(values, option):
    table = {}
    for value in values or []:
        if "=" not in value:
            raise SystemExit("%s takes LEVEL=PATH, got %r" % (option, value))
        level, path = value.split("=", 1)
        if level not in LEVELS:
            raise SystemExit("%s: unknown level %r" % (option, level))
        table[level] = path
    return table


def parser():
    options = argparse.ArgumentParser(description=__doc__)
    options.add_argument("--build", default=os.path.join(ROOT, "build"))
    options.add_argument("--plan", default=os.path.join(ROOT, "flow", "plan.json"))
    options.add_argument("--def", dest="defs", action="append", metavar="LEVEL=PATH",
                         help="routed DEF of a level (default BUILD/LEVEL/9_eco.def)")
    options.add_argument("--signoff", action="append", metavar="LEVEL=DIR",
                         help="sign-off output of a level (default BUILD/signoff/LEVEL)")
    options.add_argument("--views", help="partition LEFs (default BUILD/views)")
    options.add_argument("--lef-dir", default=os.path.join(PLATFORM, "lef"))
    options.add_argument("--lef", action="append", default=[], help="another LEF to read")
    options.add_argument("--bench", help="report.json with the bench figures (default BUILD/signoff/bank_group/report.json)")
    options.add_argument("--out", help="also write the result here")
    options.add_argument("--selftest", metavar="DIR")
    return options


def run(args):
    results = Results()
    defs = {level: os.path.join(args.build, level, "9_eco.def") for level in LEVELS}
    defs.update(pairs(args.defs, "--def"))
    folders = {level: os.path.join(args.build, "signoff", level) for level in LEVELS}
    folders.update(pairs(args.signoff, "--signoff"))
    views = args.views or os.path.join(args.build, "views")
    bench_path = args.bench or os.path.join(args.build, "signoff", "bank_group", "report.json")
    state = {}

    def setup():
        with open(args.plan) as handle:
            state["plan"] = json.load(handle)
        state["lef"] = load_lef(args.lef_dir, views, args.lef)
    results.guard("setup", "", "%s, %s, %s" % (relative(args.plan), args.lef_dir, relative(views)), setup)
    if "lef" in state:
        plan, lef = state["plan"], state["lef"]
        for level in LEVELS:
            loaded = []
            results.guard("def", level, relative(defs[level]), lambda: loaded.append(Def(defs[level], lef)))
            if not loaded:
                continue
            layout = loaded[0]
            source = relative(layout.path)
            if level in PARTITIONS:
                results.guard("utilization", level, source, lambda: utilization(results, plan, level, layout, lef))
                results.guard("m6_reserved", level, source, lambda: partition_bands(results, plan, level, layout))
            else:
                results.guard("die", level, source, lambda: top_die(results, layout))
                results.guard("channels", level, source, lambda: channels(results, plan, layout, lef))
                results.guard("m6_top", level, source, lambda: top_bands(results, plan, layout, lef))
            results.guard("slvt", level, source, lambda: slvt(results, plan, level, layout, lef))
    results.guard("ir_sum", "", ", ".join(relative(f) for f in folders.values()), lambda: ir_budget(results, folders, defs))
    results.guard("bench", "bank_group", relative(bench_path), lambda: bench(results, bench_path))
    return results


def selftest(folder):
    with open(os.path.join(folder, "cases.json")) as handle:
        table = json.load(handle)
    all_ok = True
    for case in table["cases"]:
        words = shlex.split(table["common"]) + shlex.split(case["args"])
        words = [word.replace("{case}", folder) for word in words]
        results = run(parser().parse_args(words))
        failed = {(row[1], row[2]) for row in results.failed()}
        expected = {tuple(item.split(":")) for item in case["expect"]}
        missed = expected - failed
        extra = failed - expected
        # The command line must give the same verdict through its exit status.
        status = subprocess.run([sys.executable, os.path.abspath(__file__)] + words, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=300).returncode
        if (status == 0) != (not expected):
            all_ok = False
            print("SELFTEST FAIL %s: the command exits with %d" % (case["name"], status))
        elif missed or extra:
            all_ok = False
            print("SELFTEST FAIL %s: missed %s, unexpected %s" % (case["name"], sorted(missed), sorted(extra)))
            sys.stdout.write(results.text("  results of %s" % case["name"]))
        else:
            print("SELFTEST ok %s: exit %d, %s" % (case["name"], status, "failed on " + ", ".join(sorted(case["expect"]))
                                                   if expected else "passed"))
            for row in results.failed():
                print("    %s %s: %s" % (row[1], row[2], row[3][:150]))
    return all_ok


def main():
    args = parser().parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.selftest) else 1)
    results = run(args)
    text = results.text("bank_group targets (plan %s)" % relative(args.plan))
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(1 if results.failed() else 0)


if __name__ == "__main__":
    main()
