#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_decisions.py    Asynchronously cleared crossings decided by one flop
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import re
import subprocess
import sys
import time
from pathlib import Path

FLOPS = {"$dff", "$adff", "$aldff", "$dffsr"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
SELECTORS = {"$mux", "$pmux", "$bmux", "$demux"}
WORDWISE = {"$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
            "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
            "$eqx", "$nex", "$ge", "$gt", "$logic_not", "$logic_and", "$logic_or",
            "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
            "$bweqx", "$bwmux"}
IGNORED = {"$scopeinfo"}
TABLE_ROW = re.compile(r"^\s*\\(\S+)\s+\S+\s+\S+\s+([01xz]+)\s*$")

errors = []


def fail(message):
    print(f"reset_decisions: FAIL {message}")
    sys.exit(1)


def run_yosys(script, log, timeout):
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=timeout).returncode
    except FileNotFoundError:
        fail("yosys is not installed")
    except subprocess.TimeoutExpired:
        fail(f"yosys did not end within {timeout} s, see {log}")
    if status != 0:
        text = log.read_text() if log.exists() else ""
        reasons = [line for line in text.splitlines() if "ERROR" in line or "error:" in line]
        fail(f"yosys ended with status {status}: {' | '.join(reasons[-3:])} (see {log})")


def binary(value):
    return format(value, "032b")


def ranges(indices):
    indices = sorted(indices)
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append(f"{previous}:{start}" if previous != start else str(start))
        if index is not None:
            start = previous = index
    return ",".join(reversed(parts))


# ============================================================================
# Liberty clock pins
# ============================================================================

def block_after(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    return text[start:]


def liberty_clock_pins(libraries, cell):
    header = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{")
    for text in libraries:
        match = header.search(text)
        if not match:
            continue
        body = block_after(text, match.start())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
            group = block_after(body, pin.start())
            flags = set()
            if re.search(r"(?<!\w)clock\s*:\s*\"?true", group):
                flags.add("clock")
            if re.search(r"\bclock_gate_clock_pin\s*:\s*\"?true", group):
                flags.add("gate_clock")
            if re.search(r"\bclock_gate_out_pin\s*:\s*\"?true", group):
                flags.add("gate_out")
            pins[pin.group(1)] = flags
        return pins
    return None


# ============================================================================
# Netlist graph
# ============================================================================

def dependencies(kind, ports, inputs):
    y = ports.get("Y", [])
    if kind in BITWISE and all(len(ports[name]) == len(y) for name in inputs):
        return [([y[i]], [ports[name][i] for name in inputs]) for i in range(len(y))]
    if kind == "$mux" and len(ports["A"]) == len(y):
        return [([y[i]], [ports["A"][i], ports["B"][i]] + ports["S"]) for i in range(len(y))]
    if kind == "$pmux":
        width = len(y)
        return [([y[i]], [ports["A"][i]] + ports["B"][i::width] + ports["S"]) for i in range(width)]
    if kind == "$bmux":
        width = len(y)
        return [([y[i]], ports["A"][i::width] + ports["S"]) for i in range(width)]
    if kind == "$demux":
        width = len(ports["A"])
        return [(y[i::width], [ports["A"][i]] + ports["S"]) for i in range(width)]
    return [([bit for name in ports if name not in inputs for bit in ports[name]],
             [bit for name in inputs for bit in ports[name]])]


class Netlist:
    def __init__(self, path, top, clocks, libraries):
        design = json.load(open(path))
        module = design["modules"].get(top)
        if module is None:
            fail(f"no module {top} in {path}")
        boxes = {name for name, body in design["modules"].items()
                 if body.get("attributes", {}).get("blackbox")}
        self.names = module["netnames"]
        self.ports = module["ports"]
        self.driver = {}
        self.groups = []
        self.fanout = collections.defaultdict(list)
        self.flops = {}
        self.boxes = {}
        self.cells = {}

        # Ports
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
            elif port["direction"] != "output":
                errors.append(f"port {name} is {port['direction']}")

        # Cells
        for name, cell in module["cells"].items():
            kind = cell["type"]
            ports = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in IGNORED:
                continue
            if kind in FLOPS:
                self.add_flop(name, kind, ports)
            elif kind in BITWISE or kind in SELECTORS or kind in WORDWISE:
                if set(directions) != set(ports):
                    errors.append(f"cell {name} ({kind}) has no port directions")
                    continue
                self.cells[name] = cell
                inputs = [port for port in ports if directions[port] == "input"]
                for outs, ins in dependencies(kind, ports, inputs):
                    number = len(self.groups)
                    self.groups.append((name, outs, ins))
                    for bit in outs:
                        self.driver[bit] = ("cell", number)
                    for bit in ins:
                        if not isinstance(bit, str):
                            self.fanout[bit].append(number)
            elif kind in boxes:
                pins = liberty_clock_pins(libraries, kind)
                if pins is None:
                    errors.append(f"black box {kind} ({name}) is in no Liberty file given")
                    continue
                self.boxes[name] = (kind, ports, directions, pins)
                for pin, bits in ports.items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            self.driver[bit] = ("box", name, pin, index)
            else:
                errors.append(f"cell {name} has the unknown type {kind}")

        self.clock_of_reset = {reset: clock for clock, reset in clocks}
        self.clock_ports = {clock for clock, reset in clocks}
        self.reset_ports = set(self.clock_of_reset)

    def add_flop(self, name, kind, ports):
        width = len(ports["Q"])
        asynchronous = [[] for _ in range(width)]
        if kind == "$adff":
            asynchronous = [ports["ARST"] for _ in range(width)]
        elif kind == "$aldff":
            if any(bit not in ("0", "1") for bit in ports["AD"]):
                errors.append(f"flop {name} loads a signal asynchronously")
            asynchronous = [ports["ALOAD"] for _ in range(width)]
        elif kind == "$dffsr":
            asynchronous = [[ports["SET"][i], ports["CLR"][i]] for i in range(width)]
        self.flops[name] = {"clock": ports["CLK"][0], "D": ports["D"], "Q": ports["Q"],
                            "asynchronous": asynchronous}
        for index, bit in enumerate(ports["Q"]):
            self.driver[bit] = ("flop", name, index)

    def input_bits(self, name):
        port = self.ports.get(name)
        if port is None or port["direction"] != "input":
            return []
        return port["bits"]

    # Names
    def register_name(self, cell):
        if cell.startswith("$driver$"):
            return cell[len("$driver$"):]
        bit = self.flops[cell]["Q"][0]
        return self.bit_name(bit).split("[")[0]

    def bit_name(self, bit):
        best = None
        for name, net in self.names.items():
            if bit in net["bits"] and (best is None or (net.get("hide_name", 0), len(name))
                                       < (self.names[best].get("hide_name", 0), len(best))):
                best = name
        if best is None:
            return f"bit{bit}"
        net = self.names[best]
        if len(net["bits"]) == 1:
            return best
        return f"{best}[{net['bits'].index(bit) + net.get('offset', 0)}]"

    def flop_label(self, cell, index):
        name = self.register_name(cell)
        width = len(self.flops[cell]["Q"])
        offset = self.names.get(name, {}).get("offset", 0)
        return (name, index + offset if width > 1 else None)

    # Tracing
    def trace(self, bit, wanted, kind):
        roots = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                if source[1] in wanted:
                    roots.add(source[1])
            elif source[0] == "cell":
                stack.extend(self.groups[source[1]][2])
            elif source[0] == "flop" and kind == "reset":
                stack.extend(self.flops[source[1]]["asynchronous"][source[2]])
            elif source[0] == "box" and kind == "clock":
                _, ports, _, pins = self.boxes[source[1]]
                if "gate_out" in pins.get(source[2], ()):
                    for pin, flags in pins.items():
                        if "gate_clock" in flags:
                            stack.extend(ports.get(pin, []))
        return roots

    def clock_root(self, bits, what):
        roots = set()
        for bit in bits:
            roots |= self.trace(bit, self.clock_ports, "clock")
        if len(roots) != 1:
            errors.append(f"clock of {what} comes from {sorted(roots) or 'no clock pin'}")
            return None
        return roots.pop()

    def reset_root(self, bits, what):
        live = [bit for bit in bits if not isinstance(bit, str)]
        if not live:
            return None
        roots = set()
        for bit in live:
            roots |= self.trace(bit, self.reset_ports, "reset")
        if len(roots) != 1:
            origin = sorted(roots) or "no reset pin"
            errors.append(f"asynchronous clear of {what} comes from {origin}")
            return None
        return roots.pop()


# ============================================================================
# Domains, sources and destinations
# ============================================================================

class Endpoint:
    def __init__(self, key, word, index, data, clock, reset):
        self.key = key
        self.word = word
        self.index = index
        self.data = data
        self.clock = clock
        self.reset = reset

    def label(self):
        return self.word if self.index is None else f"{self.word}[{self.index}]"


def endpoints(netlist):
    flop_bits = {}
    for cell, flop in netlist.flops.items():
        word, _ = netlist.flop_label(cell, 0)
        clock = netlist.clock_root([flop["clock"]], word)
        width = len(flop["Q"])
        for index in range(width):
            _, number = netlist.flop_label(cell, index)
            end = Endpoint(("flop", cell, index), word, number, flop["D"][index], clock, None)
            end.reset = netlist.reset_root(flop["asynchronous"][index], end.label())
            flop_bits[(cell, index)] = end

    box_pins = []
    for cell, (kind, ports, directions, pins) in netlist.boxes.items():
        clock_pins = [pin for pin, flags in pins.items() if "clock" in flags and pin in ports]
        if not clock_pins:
            errors.append(f"black box {cell} ({kind}) has no clock pin in its Liberty file")
            continue
        clock = netlist.clock_root([bit for pin in clock_pins for bit in ports[pin]], cell)
        for pin, bits in ports.items():
            if directions.get(pin) != "input" or pin in clock_pins:
                continue
            for index, bit in enumerate(bits):
                box_pins.append(Endpoint(("box", cell, pin, index), f"{cell}.{pin}",
                                         index if len(bits) > 1 else None, bit,
                                         clock, None))
    return flop_bits, box_pins


# A destination cleared by the source's own reset is cleared at the same
# instant, so it cannot take the source's fall as data.
def crossing(source_reset, clock_of_reset, destination):
    if destination.reset == source_reset:
        return False
    if destination.clock != clock_of_reset[source_reset]:
        return True
    return destination.reset is not None


def reach(netlist, bit, by_data):
    found = []
    seen_bits = {bit}
    seen_groups = set()
    queue = [bit]
    while queue:
        bit = queue.pop()
        found.extend(by_data.get(bit, ()))
        for number in netlist.fanout.get(bit, ()):
            if number in seen_groups:
                continue
            seen_groups.add(number)
            for out in netlist.groups[number][1]:
                if not isinstance(out, str) and out not in seen_bits:
                    seen_bits.add(out)
                    queue.append(out)
    return found


# ============================================================================
# Miter of one source
# ============================================================================

# Two copies of the destinations' input logic share every flop output, pin
# and black box output, and differ only in the source, 0 in one and 1 in the
# other. A pair output is 1 where two destinations both follow the source.
class Miter:
    def __init__(self, netlist, source_bit, destinations):
        self.netlist = netlist
        self.source_bit = source_bit
        self.next_id = 2
        self.cells = {}
        self.netnames = {}
        self.shared = {}
        self.copies = ({}, {})
        self.leaves = []

        cone = []
        in_cone = set()
        seen = set()
        stack = [end.data for end in destinations]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            source = netlist.driver.get(bit)
            if source is not None and source[0] == "cell":
                name = netlist.groups[source[1]][0]
                if name not in in_cone:
                    in_cone.add(name)
                    cone.append(name)
                    cell = netlist.cells[name]
                    for port, bits in cell["connections"].items():
                        if cell["port_directions"][port] == "input":
                            stack.extend(bits)
            else:
                self.add_leaf(bit, source)

        for name in cone:
            cell = netlist.cells[name]
            undefined = {}
            for copy in (0, 1):
                connections = {}
                for port, bits in cell["connections"].items():
                    mapped = []
                    for index, bit in enumerate(bits):
                        if bit in ("x", "z"):
                            mapped.append(undefined.setdefault((port, index), self.new_id()))
                        else:
                            mapped.append(self.signal(copy, bit))
                    connections[port] = mapped
                self.cells[f"copy{copy}_{len(self.cells)}"] = {
                    "type": cell["type"], "parameters": cell["parameters"],
                    "port_directions": cell["port_directions"], "connections": connections}

        self.difference = []
        for end in destinations:
            bit = self.new_id()
            self.add_cell("$xor", {"A": [self.signal(0, end.data)],
                                   "B": [self.signal(1, end.data)]}, {"Y": [bit]})
            self.difference.append(bit)
        self.netnames["diff"] = {"bits": self.difference, "hide_name": 0}

        self.words = collections.OrderedDict()
        for number, end in enumerate(destinations):
            self.words.setdefault(end.word, []).append(number)
        # Widest pairs first, so that their models also cover the narrow ones
        names = list(self.words)
        candidates = [(names[first], names[second]) for first in range(len(names))
                      for second in range(first, len(names))
                      if first != second or len(self.words[names[first]]) > 1]
        candidates.sort(key=lambda pair: -len(self.words[pair[0]]) - len(self.words[pair[1]]))
        self.pairs = []
        for first, second in candidates:
            self.add_pair(first, second)

    def new_id(self):
        self.next_id += 1
        return self.next_id

    def signal(self, copy, bit):
        if isinstance(bit, str):
            return bit
        if bit == self.source_bit:
            return str(copy)
        if bit in self.shared:
            return self.shared[bit]
        return self.copies[copy].setdefault(bit, self.new_id())

    def add_leaf(self, bit, source):
        if bit in self.shared:
            return
        if source is None:
            bits, label = [bit], "undriven"
        elif source[0] == "flop":
            bits = self.netlist.flops[source[1]]["Q"]
            label = self.netlist.register_name(source[1])
        elif source[0] == "port":
            bits = self.netlist.input_bits(source[1])
            label = source[1]
        else:
            bits = self.netlist.boxes[source[1]][1][source[2]]
            label = f"{source[1]}.{source[2]}"
        wire = f"leaf{len(self.leaves)}"
        ids = []
        for member in bits:
            self.shared[member] = self.new_id()
            ids.append(self.shared[member])
        self.netnames[wire] = {"bits": ids, "hide_name": 0}
        self.leaves.append((wire, label, bits))

    def add_cell(self, kind, inputs, outputs):
        parameters = {}
        for port, bits in inputs.items():
            parameters[f"{port}_SIGNED"] = binary(0)
            parameters[f"{port}_WIDTH"] = binary(len(bits))
        parameters["Y_WIDTH"] = binary(len(outputs["Y"]))
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        self.cells[f"check_{len(self.cells)}"] = {
            "type": kind, "parameters": parameters, "port_directions": directions,
            "connections": dict(inputs, **outputs)}

    def any_of(self, bits):
        out = self.new_id()
        self.add_cell("$reduce_or", {"A": bits}, {"Y": [out]})
        return out

    def add_pair(self, first, second):
        bits = [self.difference[number] for number in self.words[first]]
        out = self.new_id()
        if first == second:
            # x & (x - 1) is nonzero when two or more bits of x are set
            lower = [self.new_id() for _ in bits]
            masked = [self.new_id() for _ in bits]
            self.add_cell("$sub", {"A": bits, "B": ["1"]}, {"Y": lower})
            self.add_cell("$and", {"A": bits, "B": lower}, {"Y": masked})
            self.add_cell("$reduce_or", {"A": masked}, {"Y": [out]})
        else:
            others = [self.difference[number] for number in self.words[second]]
            self.add_cell("$and", {"A": [self.any_of(bits)], "B": [self.any_of(others)]},
                          {"Y": [out]})
        wire = f"pair{len(self.pairs)}"
        self.netnames[wire] = {"bits": [out], "hide_name": 0}
        self.pairs.append((wire, first, second))

    def write(self, path):
        module = {"ports": {}, "cells": self.cells, "netnames": self.netnames}
        json.dump({"modules": {"check": module}}, open(path, "w"))


# ============================================================================
# Witness
# ============================================================================

def show_value(bits, text, source_bit):
    value = list(text)
    marked = False
    for position, bit in enumerate(reversed(bits)):
        if bit == source_bit:
            value[position] = "S"
            marked = True
    if marked or len(value) <= 8:
        return f"{len(value)}'b{''.join(value)}"
    return f"{len(value)}'h{int(''.join(value), 2):0{(len(value) + 3) // 4}x}"


def parse_model(text):
    model = {}
    for line in text.splitlines():
        row = TABLE_ROW.match(line)
        if row:
            model[row.group(1)] = row.group(2)
    return model


def describe(miter, destinations, model):
    difference = model.get("diff", "")
    if len(difference) != len(destinations):
        return None, None
    deciding = [end for number, end in enumerate(destinations) if difference[-1 - number] == "1"]
    state = []
    for wire, label, bits in miter.leaves:
        value = model.get(wire)
        if value is None or len(value) != len(bits):
            return None, None
        if bits == [miter.source_bit]:
            continue
        state.append(f"{label}={show_value(bits, value, miter.source_bit)}")
    return deciding, state


def group_labels(ends):
    words = collections.OrderedDict()
    for end in ends:
        words.setdefault(end.word, []).append(end.index)
    parts = []
    for word, indices in words.items():
        if indices == [None]:
            parts.append(word)
        else:
            parts.append(f"{word}[{ranges(indices)}]")
    return parts


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="RTL in reading order")
    parser.add_argument("--clock", action="append", required=True,
                        help="clock pin and the reset pin of its domain, as clock:reset")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file of black box cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=60, help="seconds per SAT problem")
    args = parser.parse_args()

    began = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    clocks = []
    for pair in args.clock:
        if pair.count(":") != 1:
            fail(f"--clock {pair} is not clock:reset")
        clocks.append(tuple(pair.split(":")))
    for path in args.files + args.liberty:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    # Elaboration
    netlist_json = work / "netlist.json"
    script = work / "netlist.ys"
    # Assertions are skipped, because the frontend does not take all of their SVA
    lines = [f"read_liberty -lib {path}" for path in args.liberty]
    lines += [f"read_slang --ignore-assertions --top {args.top} " + " ".join(args.files),
              f"hierarchy -top {args.top}",
              "proc",
              "flatten",
              "memory",
              "dffunmap",
              "opt_clean",
              f"write_json {netlist_json}"]
    script.write_text("\n".join(lines) + "\n")
    run_yosys(script, work / "netlist.log", 600)

    libraries = [open(path, errors="replace").read() for path in args.liberty]
    netlist = Netlist(netlist_json, args.top, clocks, libraries)
    for clock, reset in clocks:
        for pin in (clock, reset):
            if len(netlist.input_bits(pin)) != 1:
                errors.append(f"{pin} is not a one-bit input of {args.top}")
    flop_bits, box_pins = endpoints(netlist)
    if errors:
        for message in errors:
            print(f"error: {message}")
        fail(f"{len(errors)} errors before the domain check")

    # Sources and destinations
    by_data = collections.defaultdict(list)
    for end in list(flop_bits.values()) + box_pins:
        if not isinstance(end.data, str):
            by_data[end.data].append(end)
    # The reset pins count as sources too, because a test bypass can pass a
    # pin on as data.
    sources = []
    for pin in sorted(netlist.reset_ports):
        for bit in netlist.input_bits(pin):
            sources.append((pin, bit, pin, f"reset pin of {netlist.clock_of_reset[pin]}"))
    cleared = 0
    for end in sorted(flop_bits.values(), key=lambda end: end.label()):
        if end.reset is not None:
            cleared += 1
            cell, index = end.key[1], end.key[2]
            sources.append((end.label(), netlist.flops[cell]["Q"][index], end.reset,
                            f"clocked by {end.clock}, cleared by {end.reset}"))
    findings = []
    for label, bit, reset, where in sources:
        destinations = [end for end in reach(netlist, bit, by_data)
                        if crossing(reset, netlist.clock_of_reset, end)]
        unique = collections.OrderedDict((end.key, end) for end in destinations)
        if unique:
            ordered = sorted(unique.values(), key=lambda end: (end.word, end.index or 0))
            findings.append((label, bit, reset, where, ordered))

    # Miters
    solve = work / "solve.ys"
    lines = []
    plans = []
    for number, (label, bit, reset, where, destinations) in enumerate(findings):
        if len(destinations) < 2:
            plans.append(None)
            continue
        miter = Miter(netlist, bit, destinations)
        path = work / f"miter_{number}.json"
        miter.write(path)
        shown = ",".join([wire for wire, _, _ in miter.leaves] + ["diff"])
        lines += ["design -reset", f"read_json {path}"]
        logs = []
        for pair, (wire, _, _) in enumerate(miter.pairs):
            log = work / f"sat_{number}_{pair}.log"
            if log.exists():
                log.unlink()
            lines.append(f"tee -q -o {log} sat -timeout {args.timeout} "
                         f"-prove {wire} 0 -show {shown}")
            logs.append(log)
        plans.append((miter, logs))
    problems = sum(len(plan[1]) for plan in plans if plan)
    if problems:
        solve.write_text("\n".join(lines) + "\n")
        run_yosys(solve, work / "solve.log", 120 + problems * args.timeout)

    # Verdicts
    failed = []
    undecided = []
    print(f"reset_decisions: {cleared} asynchronously cleared flop bits in {args.top}, "
          f"{len(findings)} signals reach another domain")
    for (label, bit, reset, where, destinations), plan in zip(findings, plans):
        domains = collections.OrderedDict()
        for end in destinations:
            domain = end.clock + (f"/{end.reset}" if end.reset else "")
            domains.setdefault(domain, []).append(end)
        targets = "; ".join(f"{domain}: {' '.join(group_labels(ends))}"
                            for domain, ends in domains.items())
        head = f"source {label} ({where}) -> {len(destinations)} " \
               f"{'flop' if len(destinations) == 1 else 'flops'} in {targets}"
        if plan is None:
            print(f"{head}: PASS (one destination)")
            continue
        miter, logs = plan
        witnesses = []
        verdict = "PASS"
        for (wire, first, second), log in zip(miter.pairs, logs):
            text = log.read_text() if log.exists() else ""
            if "no model found: SUCCESS!" in text:
                continue
            if "model found: FAIL!" not in text:
                reason = "TIMEOUT" if "TIMEOUT" in text else "no result"
                undecided.append(f"{label} ({first} with {second}: {reason})")
                verdict = "UNDECIDED"
                continue
            deciding, state = describe(miter, destinations, parse_model(text))
            if not deciding or len(deciding) < 2:
                undecided.append(f"{label} ({first} with {second}: unreadable model in {log})")
                verdict = "UNDECIDED"
                continue
            if verdict == "PASS":
                verdict = "FAIL"
            witnesses.append((first, second, deciding, state))
        print(f"{head}: {verdict}")

        covered = set()
        for first, second, deciding, state in witnesses:
            words = [end.word for end in deciding]
            pairs = {(a, b) for a in words for b in words if a < b}
            pairs |= {(word, word) for word in words if words.count(word) > 1}
            if pairs <= covered:
                continue
            covered |= pairs
            # Control flops are named ahead of data words
            ranked = sorted(deciding, key=lambda end: (len(miter.words[end.word]), end.word,
                                                       end.index or 0))
            one, two, others = ranked[0], ranked[1], ranked[2:]
            also = f" (also {' '.join(group_labels(others))})" if others else ""
            print(f"  witness: {one.label()} and {two.label()}{also} both follow {label} at "
                  + " ".join(sorted(state)))
            failed.append(f"{label}: {one.label()} with {two.label()}")

    seconds = time.time() - began
    if failed or undecided:
        parts = []
        if failed:
            parts.append(f"{len(failed)} split decisions: {'; '.join(failed)}")
        if undecided:
            parts.append(f"{len(undecided)} undecided: {'; '.join(undecided)}")
        fail(" and ".join(parts) + f" ({seconds:.0f} s)")
    print(f"reset_decisions: PASS {len(findings)} signals, each decides at most one flop "
          f"at a time ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
