#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist, and the netlist copies of the reset check."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_TEMPLATE = os.path.join(ROOT, "tests", "scan", "scan_tb.sv.in")

# Shift at 100 MHz on both clocks
PERIOD_NS = 10

# Cells without pins, left out of simulation
EMPTY_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
# The platform's models cover RVT only. LVT and SLVT cells have the same logic, so they are renamed.
FLAVOUR = re.compile(r"^(\s*)(\w+_ASAP7_75t)_(?:L|SL)(?=\s)", re.M)

TOKEN = re.compile(r"""\s*(?:
    (\\\S+)                                   # escaped identifier
  | ([A-Za-z_][\w$]*)                         # identifier
  | (\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+) # sized constant
  | (\d+)                                     # number
  | (//[^\n]*|/\*.*?\*/)                      # comment
  | (\S)                                      # punctuation
)""", re.S | re.X)


class NetlistError(Exception):
    pass


# Structural netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []


class Cell:
    __slots__ = ("kind", "name", "pins", "span")

    def __init__(self, kind, name, pins, span):
        self.kind = kind
        self.name = name
        self.pins = pins
        self.span = span


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, ident, const, number, comment, punct = match.groups()
        if comment:
            continue
        if escaped:
            yield ("id", escaped, match.start(1))
        elif ident:
            yield ("id", ident, match.start(2))
        elif const:
            yield ("const", const.replace(" ", ""), match.start(3))
        elif number:
            yield ("num", number, match.start(4))
        elif punct:
            yield ("p", punct, match.start(6))


def parse_netlist(text):
    stream = list(tokens(text))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("eof", "", len(text))

    def take(value=None):
        nonlocal position
        token = peek()
        if token[0] == "eof" or (value is not None and token[1] != value):
            raise NetlistError("expected %r, found %r at offset %d" % (value, token[1], token[2]))
        position += 1
        return token

    def expression():
        token = peek()
        if token[1] == "{" and token[0] == "p":
            take("{")
            parts = []
            while True:
                parts.append(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return ("cat", parts)
        if token[0] == "const":
            take()
            return ("const", token[1])
        if token[0] == "num":
            take()
            return ("const", token[1])
        name = take()[1]
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
            take("]")
            return ("ref", name, high, low)
        return ("ref", name, None, None)

    while peek()[0] != "eof":
        take("module")
        module = Module(take()[1])
        take("(")
        while peek()[1] != ")":
            token = take()
            if token[1] != ",":
                module.ports.append(token[1])
        take(")")
        take(";")
        while True:
            token = peek()
            word = token[1]
            if word == "endmodule":
                take()
                break
            if word in ("input", "output", "inout", "wire"):
                take()
                bits = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    bits = (high, low)
                while True:
                    name = take()[1]
                    if word != "wire":
                        module.directions[name] = word
                    if bits:
                        module.ranges[name] = bits
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                continue
            if word == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right))
                continue
            kind = take()[1]
            start = token[2]
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression() if peek()[1] != ")" else None
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            end = take(";")[2] + 1
            module.cells.append(Cell(kind, name, pins, (start, end)))
        modules[module.name] = module
    return modules


def expand(module, expr):
    """Bits of an expression, most significant first."""
    if expr is None:
        return []
    if expr[0] == "cat":
        bits = []
        for part in expr[1]:
            bits.extend(expand(module, part))
        return bits
    if expr[0] == "const":
        return ["const:" + expr[1]]
    _, name, high, low = expr
    if high is None:
        if name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def pin_bits(module, cell, pin):
    """Bits of a cell pin, indexed from bit 0."""
    return list(reversed(expand(module, cell.pins.get(pin))))


# Cell classes along a chain
def base_kind(kind):
    return re.sub(r"_ASAP7_75t_\w+$", "", kind)


def cell_class(kind, partitions):
    if kind in partitions:
        return "partition"
    base = base_kind(kind)
    if base.startswith("SDF"):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


SCAN_INPUT = {"buffer": "A", "inverter": "A", "flop": "SI", "partition": "scan_in"}


class Connectivity:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.parent = {}
        self.drivers = None
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.union(a, b)
        self.sinks = {}
        for cell in module.cells:
            kind = cell_class(cell.kind, partitions)
            if kind == "other":
                continue
            pin = SCAN_INPUT[kind]
            for index, bit in enumerate(pin_bits(module, cell, pin)):
                self.sinks.setdefault(self.find(bit), []).append((cell, kind, pin, index))

    def clock_source(self, bit):
        """Input port that clocks a net through buffers, inverters and clock gates."""
        if self.drivers is None:
            self.drivers = {}
            for cell in self.module.cells:
                base = base_kind(cell.kind)
                if base.startswith(("BUF", "HB", "INV", "CKINV")):
                    pins = ("Y", "A")
                elif base.startswith("ICG"):
                    pins = ("GCLK", "CLK")
                else:
                    continue
                out, source = pin_bits(self.module, cell, pins[0]), pin_bits(self.module, cell, pins[1])
                if out and source:
                    self.drivers[self.find(out[0])] = self.find(source[0])
        root = self.find(bit)
        for _ in range(1000):
            if root in self.drivers:
                root = self.drivers[root]
                continue
            if self.module.directions.get(root) == "input":
                return root
            return None
        return None

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        if a.startswith("const:") or b.startswith("const:"):
            return
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def next_stage(self, net, outputs):
        """The one scan input that a net reaches through buffers and inverters."""
        found = []
        frontier = [(self.find(net), 0)]
        seen = set()
        while frontier:
            root, inversions = frontier.pop()
            if root in seen:
                continue
            seen.add(root)
            if root in outputs:
                found.append(("out", outputs[root], None, inversions))
            for cell, kind, pin, index in self.sinks.get(root, []):
                if kind in ("buffer", "inverter"):
                    out = pin_bits(self.module, cell, "Y")
                    if out:
                        frontier.append((self.find(out[0]), inversions + (kind == "inverter")))
                elif kind == "flop":
                    found.append(("flop", cell, None, inversions))
                else:
                    found.append(("partition", cell, index, inversions))
        return found


def trace_chains(module, partitions, partition_chains):
    """Flops and inversions of every chain from scan_in[i] to scan_out[i]."""
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise NetlistError("%s has no scan_in/scan_out bus" % module.name)
    net = Connectivity(module, partitions)
    width = module.ranges["scan_in"][0] + 1
    outputs = {net.find("scan_out[%d]" % index): index for index in range(width)}
    chains = []
    for index in range(width):
        chain = {"index": index, "flops": 0, "inversions": 0, "hops": [], "cells": [], "members": set(),
                 "clocks": set(), "error": None}
        current = "scan_in[%d]" % index
        while True:
            found = net.next_stage(current, outputs)
            if len(found) != 1:
                names = ", ".join("%s %s" % (kind, cell if kind == "out" else cell.name) for kind, cell, _, _ in found[:4])
                chain["error"] = "stage %d reaches %d scan inputs (%s)" % (chain["flops"] + 1, len(found), names or "none")
                break
            kind, cell, pin_index, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "out":
                if cell != index:
                    chain["error"] = "ends at scan_out[%d]" % cell
                break
            if kind == "flop":
                if cell.name in chain["members"]:
                    chain["error"] = "loop at %s" % cell.name
                    break
                chain["flops"] += 1
                chain["inversions"] += 1
                chain["cells"].append(cell.name)
                chain["members"].add(cell.name)
                clock = pin_bits(module, cell, "CLK")
                chain["clocks"].add(net.clock_source(clock[0]) if clock else None)
                outs = pin_bits(module, cell, "QN")
                if not outs:
                    chain["error"] = "flop %s has no QN" % cell.name
                    break
                current = outs[0]
            else:
                inner = partition_chains.get(cell.kind, {}).get(pin_index)
                if inner is None or inner["error"]:
                    chain["error"] = "%s chain %d is not traced" % (cell.name, pin_index)
                    break
                chain["hops"].append({"instance": cell.name, "module": cell.kind, "chain": pin_index})
                clock = pin_bits(module, cell, "clk")
                chain["clocks"].add(net.clock_source(clock[0]) if clock else None)
                chain["inversions"] += inner["inversions"]
                outs = pin_bits(module, cell, "scan_out")
                if len(outs) <= pin_index:
                    chain["error"] = "%s scan_out[%d] is open" % (cell.name, pin_index)
                    break
                current = outs[pin_index]
        chains.append(chain)
    return chains


def read_report(path):
    """Chains of a scan_chains.txt as {index: (domain, length)}."""
    if not os.path.isfile(path):
        raise NetlistError("missing chain report %s" % path)
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
                raise NetlistError("%s:%d: unparsed line %r" % (path, number, line))
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        raise NetlistError("no chains in %s" % path)
    return chains


def prepare_text(path):
    if not os.path.isfile(path):
        raise NetlistError("missing netlist %s" % path)
    kept = []
    with open(path) as handle:
        for line in handle:
            if not EMPTY_CELL.match(line):
                kept.append(line)
    return FLAVOUR.sub(r"\1\2_R", "".join(kept))


def single_module(modules, path):
    if len(modules) != 1:
        raise NetlistError("%s holds %d modules, expected one" % (path, len(modules)))
    return next(iter(modules.values()))


# Bench and expectations
def write_bench(module, chain_count, cycles, path):
    declarations = []
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        high, low = module.ranges.get(port, (0, 0))
        width = "[%d:%d] " % (high, low) if port in module.ranges else ""
        if port in ("clk", "ring_clk"):
            connections.append(".%s(shift_clk)" % port)
        elif port in ("rst_n", "ring_rst_n", "scan_en", "test_mode"):
            connections.append(".%s(1'b1)" % port)
        elif port == "scan_in":
            connections.append(".scan_in(chain_in)")
        elif port == "scan_out":
            connections.append(".scan_out(chain_out)")
        elif direction == "input":
            connections.append(".%s('0)" % port)
        else:
            declarations.append("  wire %s%s;" % (width, "open_" + port))
            connections.append(".%s(%s)" % (port, "open_" + port))
    with open(SCAN_TEMPLATE) as handle:
        text = handle.read()
    text = (text.replace("@DUT@", module.name)
            .replace("@CHAINS@", str(chain_count))
            .replace("@CYCLES@", str(cycles))
            .replace("@HALF_PERIOD@", str(PERIOD_NS / 2))
            .replace("@OUTPUTS@", "\n".join(declarations))
            .replace("@CONNECTIONS@", ",\n    ".join(connections)))
    with open(path, "w") as handle:
        handle.write(text)


def command_prepare(args):
    os.makedirs(args.work, exist_ok=True)
    partitions = {}
    for item in args.partition:
        name, netlist, report = item.split(":")
        partitions[name] = (netlist, report)

    files = []
    partition_chains = {}
    partition_reports = {}
    for name, (netlist, report) in partitions.items():
        text = prepare_text(netlist)
        module = single_module(parse_netlist(text), netlist)
        if module.name != name:
            raise NetlistError("%s defines %s, expected %s" % (netlist, module.name, name))
        out = os.path.join(args.work, name + ".v")
        with open(out, "w") as handle:
            handle.write(text)
        files.append(out)
        partition_chains[name] = {chain["index"]: chain for chain in trace_chains(module, set(), {})}
        partition_reports[name] = read_report(report)
        del text, module

    text = prepare_text(args.netlist)
    module = single_module(parse_netlist(text), args.netlist)
    if module.name != args.level:
        raise NetlistError("%s defines %s, expected %s" % (args.netlist, module.name, args.level))
    out = os.path.join(args.work, args.level + ".v")
    with open(out, "w") as handle:
        handle.write(text)
    files.insert(0, out)
    report = read_report(args.chains)
    traced = trace_chains(module, set(partitions), partition_chains)

    chains = []
    for chain in traced:
        index = chain["index"]
        expected = {"index": index, "flops": chain["flops"], "polarity": None, "length": None,
                    "traced": None, "hops": chain["hops"], "problems": []}
        if chain["error"]:
            expected["problems"].append("trace: " + chain["error"])
        if index in report:
            expected["domain"] = report[index][0]
            expected["length"] = report[index][1]
        for hop in chain["hops"]:
            inner = partition_reports[hop["module"]].get(hop["chain"])
            if inner is None:
                expected["problems"].append("%s chain %d is missing from its report" % (hop["module"], hop["chain"]))
                continue
            expected["domain"] = inner[0]
            expected["length"] = chain["flops"] + inner[1]
        if expected["length"] is None:
            expected["problems"].append("missing from the chain report")
        clocks = sorted(str(clock) for clock in chain["clocks"])
        if expected.get("domain") and clocks and clocks != [expected["domain"]]:
            expected["problems"].append("clocked from %s, report %s" % (" and ".join(clocks), expected["domain"]))
        if not chain["error"]:
            expected["polarity"] = chain["inversions"] % 2
            expected["traced"] = chain["flops"] + sum(
                partition_chains[hop["module"]][hop["chain"]]["flops"] for hop in chain["hops"])
            if expected["length"] is not None and expected["traced"] != expected["length"]:
                expected["problems"].append("netlist has %d flops, report %d" % (expected["traced"], expected["length"]))
        chains.append(expected)
    extra = sorted(set(report) - set(range(len(traced))))
    if extra:
        raise NetlistError("report lists chains %s beyond scan_in" % extra)

    longest = max(chain["length"] or chain["flops"] for chain in chains)
    cycles = 2 * longest + 64
    write_bench(module, len(chains), cycles, os.path.join(args.work, "scan_tb.sv"))
    with open(os.path.join(args.work, "netlists.f"), "w") as handle:
        handle.write("--timescale 1ns/1ps\n" + "\n".join(files) + "\n")
    with open(os.path.join(args.work, "expect.json"), "w") as handle:
        json.dump({"level": args.level, "cycles": cycles, "chains": chains}, handle, indent=1)
    print("scan bench for %s: %d chains, %d shift cycles, longest chain %d" % (args.level, len(chains), cycles, longest))
    return 0


# Checker
def seen_delay(inputs, outputs):
    """Smallest delay and polarity that explain every output bit after it."""
    count = len(outputs)
    # A delay needs 32 compared bits at least, to avoid a match by chance.
    for delay in range(0, count - 32):
        for polarity in "01":
            flip = polarity == "1"
            good = True
            for cycle in range(delay, count):
                bit = outputs[cycle]
                if bit not in "01" or (bit != inputs[cycle - delay]) != flip:
                    good = False
                    break
            if good:
                return delay, int(polarity)
    return None, None


def command_check(args):
    with open(args.expect) as handle:
        expect = json.load(handle)
    if not os.path.isfile(args.log):
        print("SCAN FAIL: no simulation log %s" % args.log)
        return 1
    samples = []
    finished = False
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["SCAN_SAMPLE"]:
                if len(fields) != 4 or int(fields[1]) != len(samples):
                    print("SCAN FAIL: unparsed sample line %r" % line.strip())
                    return 1
                samples.append((fields[2].lower(), fields[3].lower()))
            elif fields[:1] == ["SCAN_END"]:
                finished = True
    chains = expect["chains"]
    if not finished or len(samples) != expect["cycles"]:
        print("SCAN FAIL: %d of %d shift cycles in %s" % (len(samples), expect["cycles"], args.log))
        return 1
    if any(len(data_in) != len(chains) or len(data_out) != len(chains) for data_in, data_out in samples):
        print("SCAN FAIL: sample width differs from %d chains" % len(chains))
        return 1

    failed = 0
    print("%5s %8s %7s %7s %5s %9s %7s  %s" % ("chain", "domain", "report", "seen", "pol", "compared", "errors", "result"))
    for chain in chains:
        column = len(chains) - 1 - chain["index"]
        inputs = "".join(sample[0][column] for sample in samples)
        outputs = "".join(sample[1][column] for sample in samples)
        problems = list(chain["problems"])
        length = chain["length"]
        polarity = chain["polarity"]
        delay, seen_polarity = seen_delay(inputs, outputs)
        compared = errors = 0
        if length is not None:
            unknown = sum(1 for bit in outputs[length:] if bit not in "01")
            if unknown:
                first = next(c for c in range(length, len(outputs)) if outputs[c] not in "01")
                problems.append("%d unknown bits after the flush, first at shift cycle %d" % (unknown, first))
            # Without a traced polarity the better of the two is compared.
            counts = []
            for flip in [polarity] if polarity is not None else [0, 1]:
                mismatches = [cycle for cycle in range(length, len(outputs))
                              if outputs[cycle] != "01"[int(inputs[cycle - length]) ^ flip]]
                counts.append((len(mismatches), mismatches[:1]))
            errors, first = min(counts)
            compared = len(outputs) - length
            if errors:
                problems.append("%d mismatches at scan_out, first at shift cycle %d" % (errors, first[0]))
            if compared < length:
                problems.append("only %d bits compared" % compared)
            if delay != length:
                problems.append("length seen %s, report %d" % ("none" if delay is None else delay, length))
            elif polarity is not None and seen_polarity != polarity:
                problems.append("polarity seen %d, netlist %d" % (seen_polarity, polarity))
        shown = ["-" if value is None else value for value in (length, delay, polarity)]
        print("%5d %8s %7s %7s %5s %9d %7d  %s" % (
            chain["index"], chain.get("domain", "-"), shown[0], shown[1], shown[2],
            compared, errors, "FAIL" if problems else "ok"))
        for problem in problems:
            print("SCAN FAIL chain %d: %s" % (chain["index"], problem))
        failed += bool(problems)
    if failed:
        print("SCAN FAIL: %s, %d of %d chains failed" % (expect["level"], failed, len(chains)))
        return 1
    print("SCAN PASS: %s, %d chains, %d shift cycles" % (expect["level"], len(chains), expect["cycles"]))
    return 0


# Broken copies for the self-tests
def replace_pin(text, cell, pin, net):
    start, end = cell.span
    body = text[start:end]
    changed, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, net), body, count=1)
    if count != 1:
        raise NetlistError("no pin %s on %s" % (pin, cell.name))
    return text[:start] + changed + text[end:]


def net_text(bit):
    return bit + " " if bit.startswith("\\") else bit


def command_break_chain(args):
    with open(args.netlist) as handle:
        text = handle.read()
    module = single_module(parse_netlist(text), args.netlist)
    chain = trace_chains(module, set(), {})[args.chain]
    if chain["error"] or chain["flops"] < 4:
        raise NetlistError("chain %d cannot be broken: %s" % (args.chain, chain["error"]))
    cells = {cell.name: cell for cell in module.cells}
    stage = chain["flops"] // 2
    previous = cells[chain["cells"][stage - 1]]
    victim = cells[chain["cells"][stage]]
    source = pin_bits(module, previous, "SI")[0]
    text = replace_pin(text, victim, "SI", net_text(source))
    with open(args.out, "w") as handle:
        handle.write(text)
    print("chain %d: scan input of stage %d (%s) now taken from stage %d's" % (args.chain, stage + 1, victim.name, stage))
    return 0


def command_copy(args):
    with open(args.out, "w") as handle:
        handle.write(prepare_text(args.netlist))
    return 0


def command_break_reset(args):
    with open(args.netlist) as handle:
        text = handle.read()
    module = single_module(parse_netlist(text), args.netlist)
    net = Connectivity(module, set())
    drivers = {}
    for cell in module.cells:
        for pin in ("Y", "QN", "Q"):
            for bit in pin_bits(module, cell, pin):
                drivers[net.find(bit)] = (cell, pin)
    bit = net.find(args.port)
    while True:
        if bit not in drivers:
            raise NetlistError("no register found behind %s" % args.port)
        cell, pin = drivers[bit]
        base = base_kind(cell.kind)
        if base.startswith(("BUF", "HB", "INV")):
            bit = net.find(pin_bits(module, cell, "A")[0])
            continue
        if not base.startswith("DFF"):
            raise NetlistError("%s is driven by %s, not a register" % (args.port, cell.kind))
        break
    if pin != "QN":
        raise NetlistError("register %s has no QN" % cell.name)
    # The register reloads its own value, so it keeps the unknown start value.
    hold = "reset_selftest_hold"
    text = replace_pin(text, cell, "D", hold)
    inverter = "  wire %s;\n  INVx1_ASAP7_75t_R reset_selftest_inverter (.A(%s), .Y(%s));\n" % (
        hold, net_text(pin_bits(module, cell, "QN")[0]), hold)
    end = text.rindex("endmodule")
    text = text[:end] + inverter + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s: register %s now holds its start value" % (args.port, cell.name))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare", help="netlists, bench and expected chains")
    prepare.add_argument("--level", required=True)
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--chains", required=True)
    prepare.add_argument("--partition", action="append", default=[], metavar="MODULE:NETLIST:CHAINS")
    prepare.add_argument("--work", required=True)

    check = commands.add_parser("check", help="compare the shifted bits")
    check.add_argument("--expect", required=True)
    check.add_argument("--log", required=True)

    chain = commands.add_parser("break-chain", help="rewire one scan input")
    chain.add_argument("--netlist", required=True)
    chain.add_argument("--chain", type=int, default=1)
    chain.add_argument("--out", required=True)

    copy = commands.add_parser("copy", help="netlist for the platform's models")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--out", required=True)

    reset = commands.add_parser("break-reset", help="take the reset off one output register")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--port", required=True)
    reset.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"prepare": command_prepare, "check": command_check,
                "break-chain": command_break_chain, "break-reset": command_break_reset, "copy": command_copy}
    try:
        return handlers[args.command](args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print("%s: %s" % ("SCAN FAIL" if args.command in ("prepare", "check") else "FAIL", error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
