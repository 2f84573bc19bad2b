#!/usr/bin/env python3
"""Floorplan check of a placed level against flow/plan.json."""
import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "E": "R90", "W": "R270", "FE": "MXR90", "FW": "MYR90"}


# ---------------------------------------------------------------------------------- DEF
class Def:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        d = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in d.groups()]
        self.comps = {}
        self.pins = {}
        self.blockages = []
        self.special = []  # (net, layer, x0, y0, x1, y1) in um
        self.nets = {}
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        m = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return m.group(1) if m else ""

    @staticmethod
    def _statements(body):
        return [s.strip() for s in body.split(";") if s.strip().startswith("-")]

    def _components(self, body):
        for st in self._statements(body):
            m = re.match(r"-\s+(\S+)\s+(\S+)", st)
            p = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", st)
            self.comps[m.group(1)] = {
                "master": m.group(2),
                "status": p.group(1) if p else "UNPLACED",
                "x": int(p.group(2)) / self.units if p else None,
                "y": int(p.group(3)) / self.units if p else None,
                "orient": p.group(4) if p else None,
            }

    def _pins(self, body):
        for st in self._statements(body):
            name = re.match(r"-\s+(\S+)", st).group(1)
            use = re.search(r"\+ USE (\w+)", st)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", st)
            p = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", st)
            net = re.search(r"\+ NET (\S+)", st)
            direction = re.search(r"\+ DIRECTION (\w+)", st)
            self.pins[name] = {
                "dir": direction.group(1) if direction else None,
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "layers": [l[0] for l in layers],
                "x": int(p.group(2)) / self.units if p else None,
                "y": int(p.group(3)) / self.units if p else None,
            }

    def _blockages(self, body):
        for st in self._statements(body):
            m = re.match(r"-\s+LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", st, re.S)
            if m:
                self.blockages.append((m.group(1),) + tuple(int(v) / self.units for v in m.groups()[1:]))

    def _special(self, body):
        for st in self._statements(body):
            net = re.match(r"-\s+(\S+)", st).group(1)
            for m in re.finditer(r"(?:NEW|ROUTED|FIXED|SHIELD) (M\d) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*)", st):
                layer, w, x0, y0, x1, y1 = m.groups()
                x0, y0, w = int(x0), int(y0), int(w)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                h = w / 2
                u = self.units
                if y0 == y1:
                    box = (min(x0, x1) / u, (y0 - h) / u, max(x0, x1) / u, (y0 + h) / u)
                else:
                    box = ((x0 - h) / u, min(y0, y1) / u, (x0 + h) / u, max(y0, y1) / u)
                self.special.append((net, layer) + box)

    def _nets(self, body):
        for st in self._statements(body):
            name = re.match(r"-\s+(\S+)", st).group(1)
            conns = re.findall(r"\( (\S+) (\S+) \)", st)
            self.nets[name] = conns


def macro_sizes(build=None):
    """Sizes of the cells and blocks, from the platform's LEFs (and the views, if built)."""
    sizes = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
    files += glob.glob(os.path.join(build or os.path.join(ROOT, "build"), "views", "*.lef"))
    for f in files:
        name = None
        for line in open(f, errors="replace"):
            m = re.match(r"\s*MACRO (\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes


# ---------------------------------------------------------------------------------- checks
class Checker:
    def __init__(self, plan, level, d, build=None):
        self.plan = plan
        self.level = level
        self.bp = plan["blocks"][level]
        self.d = d
        self.build = build
        self.sizes = macro_sizes(build)
        self.results = []

    def item(self, check, ok, text):
        self.results.append((check, ok, text))

    def is_block(self, master):
        return master.startswith("fakeram") or master in self.plan["blocks"]

    def std_cells(self):
        return {n: c for n, c in self.d.comps.items() if not self.is_block(c["master"])}

    # utilization: standard cells (taps included) over the core less the macros, the density
    # that placement and routing have to live with; the figure with macros is reported too.
    def utilization(self):
        w, h = self.bp["size"]
        cells = blocks = 0.0
        missing = set()
        for c in self.d.comps.values():
            s = self.sizes.get(c["master"])
            if s is None:
                missing.add(c["master"])
                continue
            if self.is_block(c["master"]):
                blocks += s[0] * s[1]
            else:
                cells += s[0] * s[1]
        util = cells / (w * h - blocks)
        ok = util <= self.bp["util_max"] and not missing
        self.item("utilization", ok, "cells %.1f%% of the core outside macros (limit %.0f%%); %.1f%% with macros%s" % (
            100 * util, 100 * self.bp["util_max"], 100 * (cells + blocks) / (w * h),
            "; no size for %s" % sorted(missing)[:5] if missing else ""))

    # keep-outs
    def keepouts(self):
        halo = self.bp.get("macro_halo")
        if halo is None:
            return
        boxes = []
        for n, c in self.d.comps.items():
            if c["master"].startswith("fakeram"):
                w, h = self.sizes[c["master"]]
                if ORIENT.get(c["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
                    w, h = h, w
                boxes.append((n, c["x"] - halo, c["y"] - halo, c["x"] + w + halo, c["y"] + h + halo))
        bad = []
        for n, c in self.std_cells().items():
            if c["x"] is None:
                continue
            w, h = self.sizes.get(c["master"], (0, 0))
            for m, x0, y0, x1, y1 in boxes:
                if c["x"] < x1 - 1e-6 and c["x"] + w > x0 + 1e-6 and c["y"] < y1 - 1e-6 and c["y"] + h > y0 + 1e-6:
                    bad.append("%s in the keep-out of %s" % (n, m))
                    break
        self.item("keepouts", not bad, "%d cells within %.2f um of a macro%s" % (len(bad), halo, ": " + "; ".join(bad[:3]) if bad else ""))

    # pins
    def edge_of(self, pin):
        w, h = self.bp["size"]
        x, y = pin["x"], pin["y"]
        tol = 0.5
        if y is None:
            return None
        if abs(y - h) < tol:
            return "N"
        if abs(y) < tol:
            return "S"
        if abs(x) < tol:
            return "W"
        if abs(x - w) < tol:
            return "E"
        return "inside"

    def pins(self):
        left = sorted(n for n, p in self.d.pins.items() if p["use"] not in ("POWER", "GROUND"))
        bad = []
        for g in self.bp.get("pins", []):
            pats = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in g["ports"]]
            names = [n for n in left if any(p.match(n.replace("\\", "")) for p in pats)]
            left = [n for n in left if n not in names]
            edges = g["edge"].split("+")
            for n in names:
                p = self.d.pins[n]
                e = self.edge_of(p)
                if e not in edges:
                    bad.append("%s on %s, planned %s" % (n, e, g["edge"]))
                if g["layer"] not in p["layers"]:
                    bad.append("%s on %s, planned %s" % (n, p["layers"], g["layer"]))
        if left:
            bad.append("pins with no place in the plan: %s" % left[:5])
        self.item("pins", not bad, "%d misplaced%s" % (len(bad), ": " + "; ".join(bad[:4]) if bad else ""))

    def pins_face(self, pair_def):
        """The parity partition's pair-bus pins at the same die height as the pairs' pins."""
        top = self.plan["blocks"]["bank_group"]
        me = [e for e in top["instances"] if e["block"] == self.level][0]
        ph = self.plan["blocks"]["bank_pair"]["size"][1]
        bad = 0
        worst = 0.0
        n = 0
        for e in top["instances"]:
            if "bus_slice" not in e:
                continue
            s = e["bus_slice"]
            for i in range(512):
                pp = pair_def.pins.get("pair_bus[%d]" % i)
                qp = self.d.pins.get("pair_bus[%d]" % (s * 512 + i))
                if not pp or not qp:
                    bad += 1
                    continue
                y = pp["y"]
                die_pair = e["origin"][1] + (y if e["orient"] in ("R0", "MY") else ph - y)
                die_par = me["origin"][1] + qp["y"]
                off = abs(die_pair - die_par)
                worst = max(worst, off)
                n += 1
                if off > 0.05:
                    bad += 1
        self.item("pins_face", bad == 0, "%d of %d pair-bus pins off their pair's pin (worst %.3f um)" % (bad, n, worst))

    # macros
    def macros(self):
        bad = []
        if self.level == "bank_group":
            for e in self.bp["instances"]:
                c = self.d.comps.get(e["name"])
                if not c:
                    bad.append("%s missing" % e["name"])
                    continue
                if ORIENT.get(c["orient"]) != e["orient"]:
                    bad.append("%s %s, planned %s" % (e["name"], ORIENT.get(c["orient"]), e["orient"]))
                if abs(c["x"] - e["origin"][0]) > 1e-3 or abs(c["y"] - e["origin"][1]) > 1e-3:
                    bad.append("%s at %s %s, planned %s" % (e["name"], c["x"], c["y"], e["origin"]))
                if c["status"] not in ("FIXED", "COVER"):
                    bad.append("%s %s" % (e["name"], c["status"]))
        else:
            macros = {n: c for n, c in self.d.comps.items() if c["master"] == self.bp["macro_master"]}
            if len(macros) != self.bp["macro_count"]:
                bad.append("%d macros, planned %d" % (len(macros), self.bp["macro_count"]))
            slots = {(s["x"], s["y"]): s["orient"] for s in self.bp["macro_slots"]}
            for n, c in macros.items():
                o = ORIENT.get(c["orient"])
                if o not in ("R0", "MY"):
                    bad.append("%s %s: macros keep R0 or MY" % (n, o))
                key = (round(c["x"], 3), round(c["y"], 3))
                if key not in slots:
                    bad.append("%s at %s: no planned slot" % (n, key))
                elif slots[key] != o:
                    bad.append("%s %s, its slot is %s" % (n, o, slots[key]))
                if c["status"] not in ("FIXED", "COVER"):
                    bad.append("%s %s" % (n, c["status"]))
        self.item("macros", not bad, "%s" % ("; ".join(bad[:4]) if bad else "all in their planned places and orientations"))

    # layers
    def layers(self):
        top = self.bp["route_layers"][1]
        limit = LAYER_ORDER.index(top)
        bad = set()
        for n, p in self.d.pins.items():
            for l in p["layers"]:
                if l in LAYER_ORDER and LAYER_ORDER.index(l) > limit and p["use"] not in ("POWER", "GROUND"):
                    bad.add("pin %s on %s" % (n, l))
        if self.level != "bank_group":
            for s in self.d.special:
                if s[1] in LAYER_ORDER and LAYER_ORDER.index(s[1]) > limit:
                    bad.add("supply %s on %s" % (s[0], s[1]))
        self.item("layers", not bad, "top layer %s%s" % (top, ": " + "; ".join(sorted(bad)[:4]) if bad else ""))

    # M6 bands
    def m6_bands(self):
        bad = []
        w, h = self.bp["size"]
        res = self.bp["m6_reserved"]
        own = self.bp["m6_top_band"]
        tr = self.plan["tracks"]["M6"]
        for b0, b1 in res:
            for t0, t1 in own:
                if b0 < t1 and t0 < b1:
                    bad.append("top band %s overlaps reserved band %s" % ([t0, t1], [b0, b1]))
        if self.level != "bank_group":
            ntr = int((h - tr["offset"]) / tr["pitch"]) + 1
            inband = sum(1 for k in range(ntr) if any(b0 <= tr["offset"] + k * tr["pitch"] <= b1 for b0, b1 in res))
            share = inband / ntr
            if share < self.plan["m6_reserved_share_min"]:
                bad.append("reserved %.1f%% of the M6 tracks, less than a third" % (100 * share))
            for b0, b1 in res + own:
                if not any(abs(h - b1 - c0) < 1e-3 and abs(h - b0 - c1) < 1e-3 for c0, c1 in res + own):
                    bad.append("band %s has no mirror about the centre line" % [b0, b1])
            # The same die coordinates for every copy.
            top = self.plan["blocks"]["bank_group"]
            die_bands = sorted(map(tuple, top["m6_reserved"]))
            for e in top["instances"]:
                if e["block"] != self.level:
                    continue
                y0 = e["origin"][1]
                mapped = sorted((round(y0 + (b0 if e["orient"] in ("R0", "MY") else h - b1), 3),
                                 round(y0 + (b1 if e["orient"] in ("R0", "MY") else h - b0), 3)) for b0, b1 in res)
                missing = [b for b in mapped if b not in die_bands]
                if missing:
                    bad.append("%s: bands %s off the die's bands" % (e["name"], missing[:2]))
            share_txt = "%.1f%% of M6 tracks reserved" % (100 * share)
        else:
            share_txt = "%d die bands" % len(res)
            # Over each partition the top keeps off M6 but for its own band.
            for e in self.bp["instances"]:
                bw, bh = self.plan["blocks"][e["block"]]["size"]
                x0, y0 = e["origin"]
                y = y0 + 0.032
                uncovered = 0
                while y < y0 + bh:
                    if not any(t0 <= y <= t1 for t0, t1 in own):
                        if not any(bl[0] == "M6" and bl[1] <= x0 + 1e-3 and bl[3] >= x0 + bw - 1e-3 and bl[2] <= y <= bl[4]
                                   for bl in self.d.blockages):
                            uncovered += 1
                    y += tr["pitch"]
                if uncovered:
                    bad.append("%s: %d M6 tracks over it open to the top outside its own band" % (e["name"], uncovered))
        # Obstructed in the DEF, over the full width, and free of supply straps.
        full = [bl for bl in self.d.blockages if bl[0] == "M6" and bl[1] <= 1e-3 and bl[3] >= w - 1e-3]
        for b0, b1 in res:
            if not any(bl[2] <= b0 + 1e-3 and bl[4] >= b1 - 1e-3 for bl in full):
                bad.append("band %s not obstructed on M6 over the full width" % [b0, b1])
        # The top's band in a partition may leave a gap in its middle for one pair of straps.
        gap = self.bp.get("m6_band_strap_gap", 0.0)
        for b0, b1 in ([] if self.level == "bank_group" else own):
            middle = (b0 + b1) / 2
            lower = any(bl[2] <= b0 + 1e-3 and bl[4] >= middle - gap / 2 - 1e-3 for bl in full)
            upper = any(bl[2] <= middle + gap / 2 + 1e-3 and bl[4] >= b1 - 1e-3 for bl in full)
            if not (lower and upper):
                bad.append("band %s not obstructed on M6 over the full width, but for %.2f um in its middle" % ([b0, b1], gap))
        for s in self.d.special:
            if s[1] != "M6":
                continue
            for b0, b1 in res:
                if s[3] < b1 - 1e-3 and s[5] > b0 + 1e-3:
                    bad.append("%s strap at y %.3f..%.3f in reserved band %s" % (s[0], s[3], s[5], [b0, b1]))
                    break
        self.item("m6_bands", not bad, "%s%s" % (share_txt, ": " + "; ".join(bad[:4]) if bad else ""))

    # channels (top)
    def channels(self):
        if self.level != "bank_group":
            return
        bad = []
        boxes = []
        for e in self.bp["instances"]:
            w, h = self.plan["blocks"][e["block"]]["size"]
            x, y = e["origin"]
            boxes.append((e["name"], x, y, x + w, y + h))
        W, H = self.bp["size"]
        col = self.bp["column"]
        limit = self.plan["channel_max"]
        gaps = []
        for n, x0, y0, x1, y1 in boxes:
            # to the die's north and south edges, and across to the nearest neighbour
            up = min([b[2] - y1 for b in boxes if b[2] >= y1 - 1e-6 and b[1] < x1 and b[3] > x0] + [H - y1])
            down = min([y0 - b[4] for b in boxes if b[4] <= y0 + 1e-6 and b[1] < x1 and b[3] > x0] + [y0])
            right = min([b[1] - x1 for b in boxes if b[1] >= x1 - 1e-6 and b[2] < y1 and b[4] > y0] + [W - x1])
            left = min([x0 - b[3] for b in boxes if b[3] <= x0 + 1e-6 and b[2] < y1 and b[4] > y0] + [x0 - col[2]])
            for side, g in (("north", up), ("south", down), ("east", right), ("west", left)):
                gaps.append(g)
                if g < -1e-6:
                    bad.append("%s overlaps to the %s (%.3f)" % (n, side, g))
                elif g > limit + 1e-6:
                    bad.append("%s: %s channel %.2f um" % (n, side, g))
        self.item("channels", not bad, "widest %.2f um (limit %.0f)%s" % (max(gaps), limit, ": " + "; ".join(bad[:4]) if bad else ""))

    # SLVT
    def slvt(self):
        cells = [c for c in self.std_cells().values() if not c["master"].startswith("TAPCELL")]
        sl = sum(1 for c in cells if c["master"].endswith("_SL"))
        share = sl / max(1, len(cells))
        self.item("slvt", share <= self.plan["slvt_share_max"], "%d of %d cells SLVT (%.1f%%, limit %.0f%%)" % (
            sl, len(cells), 100 * share, 100 * self.plan["slvt_share_max"]))

    # scan
    def scan(self):
        flops = {n for n, c in self.d.comps.items() if c["master"].startswith("SDF")}
        if not flops:
            self.item("scan", False, "no scan flop in the design")
            return
        pin_nets = {}
        for net, conns in self.d.nets.items():
            for inst, pin in conns:
                pin_nets[(inst, pin)] = net
        net_sis = {}
        for net, conns in self.d.nets.items():
            net_sis[net] = [inst for inst, pin in conns if pin == "SI" and inst in flops]
        port_net = {n: p["net"] for n, p in self.d.pins.items()}
        net_of_port = {}
        for net, conns in self.d.nets.items():
            for inst, pin in conns:
                if inst == "PIN":
                    net_of_port[pin] = net
        sc = self.bp["scan_chains"]
        ids = list(range(sc)) if isinstance(sc, int) else [i for v in sc.values() for i in v]
        seen = set()
        lengths = {}
        bad = []
        # Drivers: output pins of the kit's cells (and macros' outputs are never flops).
        OUT = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
        driver = {}
        for net, conns in self.d.nets.items():
            for inst, pin in conns:
                if inst == "PIN" or pin in OUT:
                    if inst == "PIN" and self.d.pins.get(pin, {}).get("dir") != "INPUT":
                        continue
                    driver[net] = (inst, pin)

        def back(net, through):
            """Follow a net back through cells whose masters match 'through' (pin name map)."""
            for _ in range(64):
                drv = driver.get(net)
                if not drv:
                    return None
                inst, pin = drv
                if inst == "PIN":
                    return drv
                m = self.d.comps[inst]["master"]
                nxt = [ip for pat, ip in through if re.match(pat, m)]
                if not nxt:
                    return drv
                net = pin_nets.get((inst, nxt[0]))
            return None

        clock_cells = [(r"ICG", "CLK"), (r"(BUF|INV|HB|CKINV|CKBUF)", "A")]
        data_cells = [(r"(BUF|INV|HB)", "A")]
        domain_of = {}

        def domain(inst):
            if inst not in domain_of:
                drv = back(pin_nets.get((inst, "CLK")), clock_cells)
                domain_of[inst] = drv[1] if drv and drv[0] == "PIN" else None
            return domain_of[inst]

        asyncs = set(self.plan.get("async_inputs", []))
        # Buffers and inverters that repair put on a chain's nets are passed through.
        passes = {}
        for net, conns in self.d.nets.items():
            for inst, pin in conns:
                c = self.d.comps.get(inst)
                if c and pin == "A" and re.match(r"(BUF|INV|HB)", c["master"]):
                    out = pin_nets.get((inst, "Y"))
                    if out:
                        passes.setdefault(net, []).append(out)

        def reach(net):
            """Nets reached from net through buffers and inverters."""
            found, todo = [], [net]
            while todo:
                n = todo.pop()
                if n in found:
                    continue
                found.append(n)
                todo.extend(passes.get(n, []))
            return found


        loads = {}
        for net, conns in self.d.nets.items():
            for inst, pin in conns:
                loads.setdefault(inst, []).append((pin, net))

        def feeds_one_flop(f, depth=2):
            """QN reaches (through up to 'depth' levels of logic) one flop's D and nothing else
            but scan inputs: the next stage of a synchronizer."""
            sinks, todo, seen = set(), [(pin_nets.get((f, "QN")), 0)], set()
            while todo:
                net, level = todo.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.d.nets.get(net, []):
                    if inst == "PIN":
                        return False
                    if inst == f or pin == "SI" or pin in OUT:
                        continue
                    m = self.d.comps[inst]["master"]
                    if re.match(r"(SDF|DFF)", m):
                        if pin != "D":
                            return False
                        sinks.add(inst)
                    elif self.is_block(m) or level >= depth:
                        return False
                    else:
                        for p, n in loads.get(inst, []):
                            if p in OUT:
                                todo.append((n, level + 1))
            return len(sinks) == 1

        def first_stage(f, depth=4):
            """A synchronizer's first stage: D reads (within a few levels of logic) a flop of
            another domain or an asynchronous input, and QN feeds the next stage alone."""
            if not feeds_one_flop(f):
                return False
            todo, seen = [(pin_nets.get((f, "D")), 0)], set()
            while todo:
                net, level = todo.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                drv = driver.get(net)
                if not drv:
                    continue
                inst, pin = drv
                if inst == "PIN":
                    if pin in asyncs:
                        return True
                    continue
                m = self.d.comps[inst]["master"]
                if re.match(r"(SDF|DFF)", m):
                    if domain(inst) not in (None, domain(f)):
                        return True
                    continue
                if self.is_block(m) or level >= depth:
                    continue
                for p, n in loads.get(inst, []):
                    if p not in OUT:
                        todo.append((n, level + 1))
            return False

        for i in ids:
            net = net_of_port.get("scan_in[%d]" % i)
            out_net = net_of_port.get("scan_out[%d]" % i)
            chain = []
            ended = False
            while net is not None:
                nets = reach(net)
                nxt = sorted({s for n in nets for s in net_sis.get(n, []) if s not in seen})
                if not nxt and out_net in nets:
                    ended = True
                    break
                if len(nxt) != 1:
                    bad.append("chain %d: %d next flops after net %s" % (i, len(nxt), net))
                    break
                f = nxt[0]
                seen.add(f)
                chain.append(f)
                net = pin_nets.get((f, "QN"))
            if not ended:
                bad.append("chain %d does not reach scan_out[%d]" % (i, i))
            lengths[i] = len(chain)
            if chain and first_stage(chain[-1]):
                bad.append("chain %d ends on a synchronizer's first stage, %s" % (i, chain[-1]))
            doms = {domain(f) for f in chain}
            if len(doms) > 1:
                bad.append("chain %d mixes clocks %s" % (i, sorted(map(str, doms))))
        if seen != flops:
            bad.append("%d scan flops in no chain" % len(flops - seen))
        if lengths and min(lengths.values()) > 0:
            by = {}
            groups = {"clk": ids} if isinstance(sc, int) else sc
            for dom, gids in groups.items():
                ls = [lengths[g] for g in gids]
                if max(ls) > 1.1 * min(ls) + 2:
                    bad.append("%s chains unbalanced: %s" % (dom, ls))
        firsts = sum(1 for f in flops if first_stage(f))
        self.item("scan", not bad, "%d chains, lengths %s, %d synchronizer first stages, none at a chain's end%s" % (
            len(lengths), [lengths[i] for i in ids], firsts, ": " + "; ".join(bad[:4]) if bad else ""))

    # settings
    def settings(self):
        txt = open(os.path.join(ROOT, "tools", "tools.mk")).read()
        m = re.search(r"^THREADS \?= (\d+)", txt, re.M)
        ok = bool(m) and m.group(1) in ("4", "8")
        self.item("settings", ok, "threads %s" % (m.group(1) if m else "not pinned"))

    def run(self, pair_def=None, stage="5_dplace"):
        # Before detailed placement cells are not legal yet (keep-outs), and before the
        # stitch there are no chains.
        legal = stage >= "5_dplace"
        stitched = stage >= "4_stitch"
        checks = [self.utilization, self.pins, self.macros, self.layers, self.m6_bands,
                  self.channels, self.slvt, self.settings]
        if legal:
            checks.insert(1, self.keepouts)
        for check in checks:
            try:
                check()
            except Exception as err:  # a check that can't run fails
                self.item(check.__name__, False, "could not run: %r" % err)
        if self.level == "parity_bank" and pair_def is not None:
            self.pins_face(pair_def)
        if stitched and self.d.nets and any(c["master"].startswith("SDF") for c in self.d.comps.values()):
            try:
                self.scan()
            except Exception as err:
                self.item("scan", False, "could not run: %r" % err)
        return self.results


def report(results, title):
    failed = [r for r in results if not r[1]]
    print("check_floorplan %s" % title)
    for check, ok, text in results:
        print("  %-12s %s  %s" % (check, "ok  " if ok else "FAIL", text))
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return not failed


def selftest(folder):
    """Each case folder holds case.json {level, def, expect: [checks that must fail]}."""
    plan = json.load(open(os.path.join(ROOT, "flow", "plan.json")))
    all_ok = True
    for case in sorted(glob.glob(os.path.join(folder, "*", "case.json"))):
        spec = json.load(open(case))
        base = os.path.dirname(case)
        d = Def(os.path.join(base, spec["def"]))
        results = Checker(plan, spec["level"], d).run()
        report(results, "case %s" % os.path.basename(base))
        failed = {c for c, ok, _ in results if not ok}
        missing = set(spec["expect"]) - failed
        if missing:
            print("SELFTEST FAIL %s: the check missed %s" % (base, sorted(missing)))
            all_ok = False
        else:
            print("SELFTEST ok %s: caught %s" % (base, sorted(spec["expect"])))
    return all_ok


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--level")
    ap.add_argument("--build", default=os.path.join(ROOT, "build"))
    ap.add_argument("--stage", default="5_dplace")
    ap.add_argument("--def", dest="deffile")
    ap.add_argument("--plan", default=os.path.join(ROOT, "flow", "plan.json"))
    ap.add_argument("--selftest")
    args = ap.parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.selftest) else 1)
    plan = json.load(open(args.plan))
    path = args.deffile or os.path.join(args.build, args.level, args.stage + ".def")
    d = Def(path)
    pair_def = None
    if args.level == "parity_bank":
        pp = os.path.join(args.build, "bank_pair", args.stage + ".def")
        if os.path.exists(pp):
            pair_def = Def(pp)
    results = Checker(plan, args.level, d, args.build).run(pair_def, args.stage)
    ok = report(results, "%s (%s)" % (args.level, path))
    if args.build and not args.deffile:
        with open(os.path.join(args.build, args.level, "check_floorplan_%s.json" % args.stage), "w") as f:
            json.dump([{"check": c, "ok": o, "text": t} for c, o, t in results], f, indent=1)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
