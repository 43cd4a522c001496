#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_timing.py    Hand-off timing views against the block's sign-off
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Corner of each view: sign-off folder, supply in V and temperature in C
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}
# Name of each mode's models before the corner
MODES = {"func": "gbr_", "shift": "gbr_shift_"}
TOP = "gbr_top"
BLOCK = "gbr"
TOP_LINE = re.compile(r"^(FIGURE|PORT) (\S+) (setup|hold|arrival|input|output) (\S+)$")
REACH_LINE = re.compile(r"^REACH (\S+) (\S+)$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
CHECK_NAMES = {"setup": "setup", "hold": "hold", "arrival": "clock-to-output"}


def fail(message):
    print(f"view_timing.py: {message}")
    print("VIEW TIMING FAIL")
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def run(command, script, environment, log, timeout):
    try:
        with open(log, "w") as output:
            status = subprocess.run(shlex.split(command) + [str(script)], stdout=output,
                                    stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout).returncode
    except FileNotFoundError as error:
        fail(f"timer not found: {error.filename}")
    except subprocess.TimeoutExpired:
        fail(f"timer did not end within {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if status != 0 or "DONE" not in text.splitlines():
        tail = "\n".join([line for line in text.splitlines() if line.split(" ")[0] not in ("FIGURE", "REACH")][-15:])
        fail(f"timer ended with status {status} and without its last line, see {log}\n{tail}")
    return text


# ============================================================================
# Views
# ============================================================================

def lef_pins(text):
    """Signal pins of the block's abstract, with their directions."""
    macro = re.search(rf"^MACRO {BLOCK}\s*$(.*?)^END {BLOCK}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"the abstract has no macro {BLOCK}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro[1], re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        if not direction:
            fail(f"pin {name} of the abstract has no direction")
        pins[name] = direction[1].lower()
    return pins


def model_facts(text):
    """Pins, supply and temperature of the timing model."""
    cell = re.search(rf'^\s*cell\s*\(\s*"?{BLOCK}"?\s*\)', text, re.M)
    if not cell:
        fail(f"the model has no cell {BLOCK}")
    pins = {name: direction for name, direction in
            re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[cell.end():], re.M)}
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)\s*;", text, re.M)
    if not pins or not voltage or not temperature:
        fail("the model lacks pins, nom_voltage or nom_temperature")
    return pins, float(voltage[1]), float(temperature[1])


def top_netlist(pins):
    """A top that ties each pin of the block to a port of its own."""
    widths = {}
    for name, direction in pins.items():
        match = BIT.match(name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        widths.setdefault(base, (direction, []))[1].append(bit)
    lines = [f"module {TOP} ({', '.join(widths)});"]
    for base, (direction, bits) in widths.items():
        span = f" [{max(bits)}:{min(bits)}]" if bits[0] is not None else ""
        lines.append(f"  {direction}{span} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in widths)
    lines += ["", f"  {BLOCK} u_{BLOCK} (", connections, "  );", "endmodule", ""]
    return "\n".join(lines)


# ============================================================================
# Sign-off tables
# ============================================================================

def signoff_figures(folder, inputs, outputs, reach):
    """Port figures of one mode and corner, and the references they count from.

    An input's figure is a range. Sign-off keeps each endpoint's worst path
    only, so the port's own paths give its upper end, and the endpoints that
    it reaches but whose worst path starts elsewhere can lower it.
    """
    path = folder / "sta.tsv"
    rows = [line.split("\t") for line in read_text(path, "sign-off table").splitlines()]
    reference = {row[1]: float(row[3]) for row in rows if row[0] == "reference" and len(row) == 4}
    derate = {row[2]: float(row[3]) for row in rows
              if row[:2] == ["sdc", "set_timing_derate"] and len(row) == 4}
    period = {row[3]: float(row[5]) for row in rows if row[:2] == ["sdc", "create_clock"] and len(row) >= 6}
    uncertainty = {row[4]: float(row[3]) for row in rows
                   if row[:3] == ["sdc", "set_clock_uncertainty", "-setup"] and len(row) == 5}
    for clock in set(inputs.values()) | set(outputs.values()):
        if clock not in reference or clock not in period or clock not in uncertainty:
            fail(f"{path} holds no reference, period or setup uncertainty of {clock}")
    if set(derate) != {"-early", "-late"}:
        fail(f"{path} holds no single early and late derate")

    output_delay = {}
    for row in rows:
        if row[:2] == ["sdc", "set_output_delay"] and "-max" in row and row[-1].startswith("ports:"):
            clock = row[row.index("-clock") + 1].removeprefix("clocks:")
            output_delay[row[-1].removeprefix("ports:")] = (clock, float(row[2]))

    ends = {}
    for row in rows:
        if row[0] == "slack" and len(row) == 7 and row[2] in ("setup", "hold", "output setup"):
            ends[(row[5], row[2])] = (float(row[4]), row[6])
    if not ends:
        fail(f"{path} holds no setup or hold slack")

    # Moved to the edge at the block's clock pin by the reference's arrival
    late = {clock: value * derate["-late"] for clock, value in reference.items()}
    early = {clock: value * derate["-early"] for clock, value in reference.items()}
    figures = {}
    for port, clock in inputs.items():
        for check, shift in (("setup", late[clock]), ("hold", -early[clock])):
            own = [slack for (end, role), (slack, start) in ends.items() if role == check and start == port]
            other = [ends[(end, check)][0] for end in reach.get(port, ())
                     if (end, check) in ends and ends[(end, check)][1] != port]
            if own or other:
                top = min(own) + shift if own else None
                floor = min(own + other) + shift
                figures[(port, check)] = (min(own) if own else None, top, floor)
    for port, clock in outputs.items():
        if (port, "output setup") not in ends:
            continue
        if port not in output_delay:
            fail(f"{path} has no output delay on {port}")
        slack = ends[(port, "output setup")][0]
        delay_clock, delay = output_delay[port]
        arrival = period[delay_clock] - uncertainty[delay_clock] + late[delay_clock] - delay - slack
        figures[(port, "setup")] = (slack, slack - late[delay_clock], slack - late[delay_clock])
        figures[(port, "arrival")] = (arrival, arrival, arrival)
    return figures, reference, derate


# ============================================================================
# Comparison
# ============================================================================

def group_of(port):
    match = BIT.match(port)
    return match[1] if match else port


def elmore(body, port):
    """Elmore delay in ns from an input port to its farthest pin, by the net's RC tree."""
    ground = {}
    for line in body.split("*CAP", 1)[1].split("*RES", 1)[0].strip().splitlines():
        words = line.split()
        # A coupling capacitance counts as grounded at this net's node
        ground[words[1]] = ground.get(words[1], 0.0) + float(words[-1])
    links = {}
    for line in (body.split("*RES", 1)[1].split("*END", 1)[0] if "*RES" in body else "").strip().splitlines():
        _, a, b, ohms = line.split()[:4]
        links.setdefault(a, []).append((b, float(ohms)))
        links.setdefault(b, []).append((a, float(ohms)))
    sinks = re.findall(r"^\*I (\S+) I", body, re.M)

    # Tree from the port, downstream capacitance, then delay to each node
    parent, order, stack = {port: (None, 0.0)}, [], [port]
    while stack:
        node = stack.pop()
        order.append(node)
        for other, ohms in links.get(node, []):
            if other not in parent:
                parent[other] = (node, ohms)
                stack.append(other)
    downstream = {node: ground.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {port: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    missing = [sink for sink in sinks if sink not in delay]
    if missing or not sinks:
        fail(f"the RC tree of {port} does not reach {', '.join(missing) or 'any pin'}")
    return max(delay[sink] for sink in sinks) / 1000


def port_wires(path):
    """Elmore delay of each input port's net, in ns."""
    text = read_text(path, "parasitics")
    units = re.search(r"^\*C_UNIT 1 PF$", text, re.M) and re.search(r"^\*R_UNIT 1 OHM$", text, re.M)
    if not units:
        fail(f"{path} is not in units of 1 PF and 1 OHM")
    wires = {}
    for block in text.split("*D_NET ")[1:]:
        body = block.partition("\n")[2]
        port = re.search(r"^\*P (\S+) I", body, re.M)
        if port:
            wires[port[1].replace("\\", "")] = elmore(body, port[1])
    if not wires:
        fail(f"no input port net in {path}")
    return wires


def compare(view, model, signoff, tolerance, wires):
    """Table entries by port group and check, and the faults found."""
    faults = []
    groups = {}
    for (port, check), value in sorted(model.items()):
        # The model lumps an input's wire into its pin, which moves its arcs
        # by up to the wire's own delay to its farthest pin.
        limit = tolerance / 1000 + wires.get(port, 0.0)
        name = CHECK_NAMES[check]
        if value is None:
            faults.append(f"{view}: the model gives no {name} path at {port}")
            continue
        if (port, check) not in signoff:
            faults.append(f"{view}: sign-off holds no {name} figure at {port}")
            continue
        raw, top, floor = signoff[(port, check)]
        exact = top is not None and abs(top - floor) < 1e-9
        difference = value - top if top is not None else None
        groups.setdefault((group_of(port), check), []).append((port, value, raw, top, floor, exact, difference))
        if exact and abs(difference) > limit:
            faults.append(f"{view}: {name} at {port} differs by {difference * 1000:+.1f} ps")
        elif not exact and (value < floor - limit or top is not None and value > top + limit):
            upper = f"{top:.4f}" if top is not None else "open"
            faults.append(f"{view}: {name} at {port} is {value:.4f} ns, outside sign-off's "
                          f"{floor:.4f} to {upper} ns")
    return groups, faults


def table(groups):
    lines = [f"{'Port':<16}{'Check':<17}{'Bits':>5}{'Model':>10}{'Sign-off':>10}{'At pin':>10}"
             f"{'Diff ps':>9}{'Ranged':>8}  Largest at"]
    for (group, check), entries in sorted(groups.items()):
        worst = max if check == "arrival" else min
        model = worst(entry[1] for entry in entries)
        raws = [entry[2] for entry in entries if entry[2] is not None]
        tops = [entry[3] for entry in entries if entry[3] is not None]
        exact = [entry for entry in entries if entry[5]]
        ranged = len(entries) - len(exact)
        raw = f"{worst(raws):>10.4f}" if raws else f"{'-':>10}"
        top = f"{worst(tops):>10.4f}" if tops else f"{'-':>10}"
        if exact:
            largest = max(exact, key=lambda entry: abs(entry[6]))
            difference, where = f"{largest[6] * 1000:>+9.1f}", largest[0]
        else:
            difference, where = f"{'-':>9}", ""
        lines.append(f"{group:<16}{CHECK_NAMES[check]:<17}{len(entries):>5}{model:>10.4f}{raw}{top}"
                     f"{difference}{ranged:>8}  {where}")
    return lines


def timer_lines(args, work, name, environment, pattern):
    text = run(args.timer, Path(__file__).with_suffix(".tcl"), environment, work / f"{name}.log",
               args.timeout)
    return [match for line in text.splitlines() if (match := pattern.match(line))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with gbr.lef, gbr.v and the models of each mode")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--cell-libs", required=True, help="folder of the cells' Liberty")
    parser.add_argument("--reach-libs", nargs="+", required=True, help="cell and SRAM Liberty of one corner")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder, with one folder a mode")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--clk-period-ns", type=float, default=7.27, help="functional period of clk")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    views = Path(args.views)
    block_lef = views / f"{BLOCK}.lef"
    block_netlist = views / f"{BLOCK}.v"
    for path in args.lef + args.reach_libs + [block_lef, block_netlist]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pins = lef_pins(read_text(block_lef, "abstract"))
    netlist = work / f"{TOP}.v"
    netlist.write_text(top_netlist(pins))

    # Register inputs behind each input port
    environment = dict(os.environ, STEP="reach", LEF_FILES=" ".join(args.lef), LIB_FILES=" ".join(args.reach_libs),
                       NETLIST_FILE=str(block_netlist), TOP=BLOCK)
    reach = {}
    for match in timer_lines(args, work, "reach", environment, REACH_LINE):
        reach.setdefault(match[1].replace("\\", ""), set()).add(match[2].replace("\\", ""))
    if not reach:
        fail(f"no input port of {block_netlist} reaches a register")

    print(f"Port timing of the views in {views} at a top, against sign-off in {args.signoff}")
    print("Budgets count from the clock edge at the block's pin. Sign-off's own slack counts from the")
    print("reference register of each clock, and is moved to the pin by that register's derated arrival.")
    print("An input whose endpoints have worse paths from elsewhere is judged against the range that")
    print(f"sign-off leaves it (Ranged). Tolerance {args.tolerance_ps:g} ps, and each input's wire delay.")
    faults = []
    compared = 0
    for mode, prefix in MODES.items():
        for corner, (signoff_name, voltage, temperature) in CORNERS.items():
            view = f"{mode} {corner}"
            model_file = views / f"{prefix}{corner}.lib"
            cell_lib = Path(args.cell_libs) / f"sg13g2_stdcell_{signoff_name}.lib"
            for path in (model_file, cell_lib):
                if not path.is_file():
                    fail(f"no file {path}")

            # The model must match the abstract and its corner
            model_pins, model_voltage, model_temperature = model_facts(read_text(model_file, "model"))
            if abs(model_voltage - voltage) > 1e-6 or abs(model_temperature - temperature) > 1e-6:
                fail(f"{model_file} is at {model_voltage:g} V and {model_temperature:g} C, not the {corner} "
                     f"corner's {voltage:g} V and {temperature:g} C")
            mismatched = [f"{view}: pin {name} of the abstract is missing from the model"
                          for name in sorted(pins.keys() - model_pins.keys())]
            mismatched += [f"{view}: pin {name} of the model is missing from the abstract"
                           for name in sorted(model_pins.keys() - pins.keys())]
            mismatched += [f"{view}: {name} is an {pins[name]} in the abstract and an {model_pins[name]} "
                           f"in the model" for name in sorted(pins.keys() & model_pins.keys())
                           if pins[name] != model_pins[name]]
            if mismatched:
                faults += mismatched
                continue

            # Top in a session of the model's own
            environment = dict(os.environ, STEP="top", MODE=mode, CLK_PERIOD_NS=str(args.clk_period_ns),
                               LEF_FILES=" ".join(args.lef + [str(block_lef)]),
                               LIB_FILES=f"{cell_lib} {model_file}", NETLIST_FILE=str(netlist), TOP=TOP)
            log = f"{mode}_{corner}"
            model = {}
            inputs = {}
            outputs = {}
            for match in timer_lines(args, work, log, environment, TOP_LINE):
                if match[1] == "PORT":
                    (inputs if match[3] == "input" else outputs)[match[2]] = match[4]
                elif match[4] == "none":
                    model[(match[2], match[3])] = None
                else:
                    try:
                        model[(match[2], match[3])] = float(match[4])
                    except ValueError:
                        fail(f"unparsed figure of {match[2]}: {match[4]}")
            if not model or not inputs or not outputs:
                fail(f"the timer gave no port figure, see {work / f'{log}.log'}")

            # Sign-off of the same mode and corner
            folder = Path(args.signoff) / mode / signoff_name
            signoff, reference, derate = signoff_figures(folder, inputs, outputs, reach)
            wires = port_wires(views / f"{BLOCK}_{corner}.spef")
            groups, found = compare(view, model, signoff, args.tolerance_ps, wires)
            widest = max(wires, key=wires.get)
            faults += found
            compared += sum(len(entries) for entries in groups.values())

            print()
            print(f"{mode.capitalize()} mode, {corner} corner, {voltage:g} V and {temperature:g} C: "
                  f"{model_file.name} against {folder}")
            print("Sign-off references: " + ", ".join(f"{clock} {value:.4f} ns" for clock, value in
                                                       sorted(reference.items()))
                  + f", derated by {derate['-early']:g} and {derate['-late']:g}")
            print(f"Input wires: up to {wires[widest] * 1000:.1f} ps of Elmore delay at {widest}, allowed "
                  f"on top of the tolerance")
            print()
            for line in table(groups):
                print(line)

    print()
    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  and {len(faults) - 40} more")
        print(f"VIEW TIMING FAIL: {len(faults)} faults, {compared} figures compared, tolerance "
              f"{args.tolerance_ps:g} ps")
        sys.exit(1)
    print(f"VIEW TIMING PASS: {compared} figures in {len(MODES)} modes at {len(CORNERS)} corners within "
          f"{args.tolerance_ps:g} ps of sign-off, with each input's wire delay")


if __name__ == "__main__":
    main()
