#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# insertion_delay.py    Clock insertion delay at the leaf registers
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path
from statistics import mean

PIN_LINE = re.compile(r"^PIN (register|memory|gate) (\S+) (\S+) (\S+) (\S+) (\S+)$")
TIME = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


def fail(message):
    print(f"insertion_delay.py: {message}")
    print("INSERTION DELAY FAIL")
    sys.exit(1)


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
        tail = "\n".join([line for line in text.splitlines() if not line.startswith("PIN ")][-15:])
        fail(f"timer ended with status {status} and without its last line, see {log}\n{tail}")
    return text


def read_report(text):
    """Sinks, parasitics, clock states and tree size from the timer's lines."""
    sinks = []
    clocks = {}
    parasitics = tree = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("PIN", "PARASITICS", "CLOCK", "TREE"):
            continue
        if words[0] == "PARASITICS" and len(words) == 2:
            parasitics = words[1]
        elif words[0] == "CLOCK" and len(words) == 3:
            clocks[words[1]] = words[2] == "1"
        elif words[0] == "TREE" and len(words) == 2 and words[1].isdigit():
            tree = int(words[1])
        elif words[0] == "PIN" and (match := PIN_LINE.match(line)) \
                and TIME.match(match[3]) and TIME.match(match[4]):
            sinks.append({"kind": match[1], "clock": match[2], "late": float(match[3]),
                          "early": float(match[4]), "gate": match[5], "pin": match[6]})
        else:
            fail(f"unparsed line: {line[:120]}")
    return sinks, clocks, parasitics, tree


def row(name, clock, count, values):
    return (f"{name:<34}{clock:<9}{count:>6}{min(values):>9.3f}{mean(values):>9.3f}"
            f"{max(values):>9.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="", help="empty: parasitics estimated from placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="slow corner views")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer RC of the placement estimate")
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--limit-ns", type=float, default=2.7)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Inputs
    spef = args.spef.strip()
    for path in [args.def_file, args.sdc, args.rc] + args.lef + args.lib + ([spef] if spef else []):
        if not Path(path).is_file():
            fail(f"no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Timer run
    environment = dict(os.environ, DEF_FILE=args.def_file, SPEF_FILE=spef, SDC_FILE=args.sdc,
                       RC_FILE=args.rc, LEF_FILES=" ".join(args.lef), LIB_FILES=" ".join(args.lib))
    script = Path(__file__).with_suffix(".tcl")
    text = run(args.timer, script, environment, work / "insertion_delay.log", args.timeout)
    sinks, clocks, parasitics, tree = read_report(text)

    # Every clock propagated through a built tree
    for clock in args.clocks:
        if clock not in clocks:
            fail(f"clock {clock} is not defined by {args.sdc}")
        if not clocks[clock]:
            fail(f"clock {clock} is not propagated")
    if parasitics is None or tree is None:
        fail("the timer's log lacks the parasitics or the tree size")
    if tree == 0:
        fail(f"no clock tree in {args.def_file}: no buffer or inverter drives a clock")
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    early = [sink for sink in sinks if sink["kind"] != "register"]
    if not registers:
        fail("no register clock pins found")
    for kind in ("memory", "gate"):
        if not any(sink["kind"] == kind for sink in early):
            fail(f"no {kind} clock pins found")
    stray = [sink for sink in registers if sink["clock"] not in args.clocks]
    if stray:
        fail(f"{len(stray)} register clock pins on no listed clock, first {stray[0]['pin']} "
             f"({stray[0]['clock']})")

    source = f"SPEF {spef}" if parasitics == "spef" else "estimated from placement, no SPEF given"
    print(f"Clock insertion delay of {args.def_file}")
    print(f"Slow corner, late arrival with the SDC's derates, propagated clocks; parasitics {source}; "
          f"{tree} tree buffers and inverters")
    print()

    # Leaf registers by subtree
    print(f"{'Leaf registers':<34}{'Clock':<9}{'Pins':>6}{'Min ns':>9}{'Mean ns':>9}{'Max ns':>9}")
    for clock in args.clocks:
        members = [sink for sink in registers if sink["clock"] == clock]
        if not members:
            fail(f"no register clock pins on {clock}")
        for gate in sorted({sink["gate"] for sink in members}):
            values = [sink["late"] for sink in members if sink["gate"] == gate]
            print(row(f"  {gate}", clock, len(values), values))
        print(row("  all", clock, len(members), [sink["late"] for sink in members]))
    print()

    # Early branch
    print(f"{'Early branch pin':<52}{'Clock':<9}{'Arrival ns':>11}")
    for sink in sorted(early, key=lambda sink: (sink["kind"], sink["pin"])):
        print(f"{sink['pin']:<52}{sink['clock']:<9}{sink['late']:>11.3f}")
    print()

    worst = max(registers, key=lambda sink: sink["late"])
    values = [sink["late"] for sink in registers]
    print(f"Worst register {worst['pin']} ({worst['clock']}, {worst['gate']}) at {worst['late']:.3f} ns")
    summary = (f"{max(values):.3f} ns at most, {min(values):.3f} ns at least, mean {mean(values):.3f} ns "
               f"over {len(values)} registers, limit {args.limit_ns:g} ns, {Path(args.def_file).name}")
    if max(values) > args.limit_ns:
        print(f"INSERTION DELAY FAIL: {summary}")
        sys.exit(1)
    print(f"INSERTION DELAY PASS: {summary}")


if __name__ == "__main__":
    main()
