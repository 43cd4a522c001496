#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py    Idle to full-load standard-cell power of the workload
# ----------------------------------------------------------------------------

import argparse
import json
import mmap
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP = "gbr_tb"
HARNESS_TOP = "gbr_power_tb"
BENCH_INSTANCE = "bench"
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
ANNOTATION_LINE = re.compile(r"^([a-z]+)\s+(\d+)$")
TIMESCALE = re.compile(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
UNIT_SECONDS = {b"s": 1.0, b"ms": 1e-3, b"us": 1e-6, b"ns": 1e-9, b"ps": 1e-12, b"fs": 1e-15}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
COMPONENTS = ("internal", "switching", "leakage", "total")
ANNOTATED_SHARE = 0.95


def fail(message):
    print(f"idle_power.py: {message}")
    print("IDLE POWER FAIL")
    sys.exit(1)


def run(command, log, timeout, what, last_line, cwd=None, environment=None):
    try:
        with open(log, "w") as output:
            status = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=environment, timeout=timeout).returncode
    except FileNotFoundError as error:
        fail(f"{what} not found: {error.filename}")
    except subprocess.TimeoutExpired:
        fail(f"{what} did not end within {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if status != 0 or last_line not in text.splitlines():
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"{what} ended with status {status} and without '{last_line}', see {log}\n{tail}")
    return text


def simulate(args, root, work, name, top, extra):
    """The workload run of the netlist, and the figures that it prints."""
    sources = [str(path) for path in args.bench] + [str(Path(args.netlist).resolve())] + extra
    listing = work / f"{name}.f"
    listing.write_text("\n".join(sources + args.workload.split()) + "\n")
    command = args.simulator.format(top=top, list=listing)
    text = run(command, work / f"{name}.log", args.timeout, "simulator", "BENCH PASS", cwd=root)
    return {match[1]: int(match[2]) for line in text.splitlines()
            if (match := FIGURE_LINE.match(line.strip()))}


def write_harness(path, vcd, windows, timescale):
    """The bench unchanged, with the cell pins of its design dumped in each window."""
    lines = [f"`timescale {timescale}", "", f"module {HARNESS_TOP};", "",
             f"  {BENCH_TOP} {BENCH_INSTANCE} ();", "",
             "  initial begin", f'    $dumpfile("{vcd}");', f"    $dumpvars(2, {BENCH_INSTANCE}.dut);",
             "    $dumpoff;"]
    now = 0
    for start, end in sorted(windows.values()):
        lines += [f"    #{start - now}ns $dumpon;", f"    #{end - start}ns $dumpoff;"]
        now = end
    path.write_text("\n".join(lines + ["  end", "", "endmodule", ""]))


def stamp(text, position):
    """Time of the last time line before a position of a VCD."""
    line = text.rfind(b"\n#", 0, position) + 1
    return line, int(text[line + 1:text.find(b"\n", line)])


def cut_windows(path, windows, work):
    """One VCD a window: the values at $dumpon, then the changes up to $dumpoff."""
    with open(path, "rb") as source, mmap.mmap(source.fileno(), 0, access=mmap.ACCESS_READ) as text:
        body = text.find(b"\n", text.find(b"$enddefinitions")) + 1
        match = TIMESCALE.search(text[:body])
        if body == 0 or not match:
            fail(f"{path} has no readable $timescale or $enddefinitions")
        tick_ns = int(match[1]) * UNIT_SECONDS[match[2]] / 1e-9
        position = body
        for name, (start, end) in sorted(windows.items(), key=lambda item: item[1]):
            dump_on = text.find(b"\n$dumpon\n", position)
            dump_off = text.find(b"\n$dumpoff\n", max(dump_on, 0))
            if dump_on < 0 or dump_off < 0:
                fail(f"{path} has no $dumpon and $dumpoff for window {name}")
            values_end = text.find(b"\n$end\n", dump_on) + 1
            _, on_time = stamp(text, dump_on)
            off_line, off_time = stamp(text, dump_off)
            if round(on_time * tick_ns) != start or round(off_time * tick_ns) != end:
                fail(f"{path} dumps window {name} from {on_time * tick_ns:.0f} to "
                     f"{off_time * tick_ns:.0f} ns, not {start} to {end} ns")
            with open(work / f"{name}.vcd", "wb") as window:
                window.write(text[:body])
                window.write(b"#%d\n$dumpvars\n" % on_time)
                window.write(text[dump_on + len(b"\n$dumpon\n"):values_end])
                window.write(text[values_end:off_line])
                window.write(b"#%d\n" % off_time)
            position = dump_off + 1
        if text.find(b"\n$dumpon\n", position) >= 0:
            fail(f"{path} dumps more windows than {', '.join(windows)}")


def read_power(path):
    """Each group's internal, switching, leakage and total power in mW."""
    if not path.is_file():
        fail(f"no power report {path}")
    try:
        report = json.loads(path.read_text())
        return {group: {part: float(report[group][part]) * 1e3 for part in COMPONENTS}
                for group in CELL_GROUPS + ("Macro", "Pad", "Total")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"unreadable power report {path}: {error!r}")


def read_annotation(text, windows):
    """Pins annotated from the VCD and pins not annotated, for each window."""
    counts = {}
    window = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["WINDOW"] and len(words) == 2:
            window = words[1]
            counts[window] = {}
        elif window and (match := ANNOTATION_LINE.match(line.strip())):
            counts[window][match[1]] = int(match[2])
    for name in windows:
        if "vcd" not in counts.get(name, {}) or "unannotated" not in counts[name]:
            fail(f"no activity annotation report for window {name}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="", help="empty: parasitics estimated from placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="views of the corner")
    parser.add_argument("--corner", required=True, help="name of the corner of the views and parasitics")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer RC of the placement estimate")
    parser.add_argument("--design", required=True)
    parser.add_argument("--test", default="workload", help="the run whose windows are taken")
    parser.add_argument("--full-window", default="full", help="FIGURE NAME_start_ns and NAME_end_ns")
    parser.add_argument("--idle-window", default="idle")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--report-only", action="store_true",
                        help="give the windows' power with no idle limit, as for a run other than the workload")
    parser.add_argument("--simulator", required=True, help="command with {top} and {list}")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Inputs
    spef = args.spef.strip()
    if not Path(args.design).is_file():
        fail(f"no file {args.design}")
    # Paths count from the project's root, as in sign-off
    root = Path.cwd()
    bench = json.loads(Path(args.design).read_text())["bench"]
    args.bench = [Path(name).resolve() for name in bench["files"]]
    # The design's own run of that test, with its period where it names one
    workloads = [entry for entry in bench["plusargs"] if entry.split()[0] == f"+test={args.test}"]
    if len(workloads) != 1:
        fail(f"{args.design} lists {len(workloads)} {args.test} runs, not one")
    args.workload = workloads[0]
    for path in [Path(name) for name in [args.netlist, args.def_file, args.sdc, args.rc]
                 + args.lef + args.lib + ([spef] if spef else [])] + args.bench:
        if not path.is_file():
            fail(f"no file {path}")
    if args.full_window == args.idle_window:
        fail(f"the full-load and idle windows are both {args.full_window}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.vcd"):
        stale.unlink()
    clock = time.monotonic()

    # Windows of the workload run
    figures = simulate(args, root, work, "workload", BENCH_TOP, [])
    windows = {}
    for name in (args.full_window, args.idle_window):
        for edge in ("start", "end"):
            if f"{name}_{edge}_ns" not in figures:
                fail(f"the {args.test} run printed no FIGURE {name}_{edge}_ns")
        windows[name] = (figures[f"{name}_start_ns"], figures[f"{name}_end_ns"])
        if windows[name][1] <= windows[name][0]:
            fail(f"window {name} is empty: {windows[name][0]} to {windows[name][1]} ns")
    first, second = sorted(windows.values())
    if second[0] < first[1]:
        fail(f"the windows overlap: {windows}")

    # The same run again, dumped in its windows. It must print the same figures,
    # so the windows are those of the run that is dumped.
    vcd = work / "workload.vcd"
    harness = work / f"{HARNESS_TOP}.sv"
    write_harness(harness, vcd, windows, bench.get("timescale", "1ns/1ps"))
    again = simulate(args, root, work, "dumped", HARNESS_TOP, [str(harness)])
    if again != figures:
        fail(f"the dumped run printed other figures: {again}, not {figures}")
    if not vcd.is_file() or not vcd.stat().st_size:
        fail(f"the dumped run wrote no VCD {vcd}")
    cut_windows(vcd, windows, work)
    vcd.unlink()
    simulated = time.monotonic() - clock

    # Power of each window
    environment = dict(os.environ, DEF_FILE=args.def_file, SPEF_FILE=spef, SDC_FILE=args.sdc,
                       RC_FILE=args.rc, LEF_FILES=" ".join(args.lef), LIB_FILES=" ".join(args.lib),
                       WORK=str(work), WINDOWS=" ".join(windows),
                       VCD_SCOPE=f"{HARNESS_TOP}/{BENCH_INSTANCE}/dut")
    for name in windows:
        (work / f"{name}.json").unlink(missing_ok=True)
    script = Path(__file__).with_suffix(".tcl")
    text = run(f"{args.timer} {script}", work / "power.log", args.timeout, "timer", "DONE",
               environment=environment)
    tree = re.search(r"^TREE (\d+)$", text, re.M)
    parasitics = re.search(r"^PARASITICS (spef|placement)$", text, re.M)
    if not tree or not parasitics:
        fail(f"the timer's log lacks the tree size or the parasitics, see {work / 'power.log'}")
    annotation = read_annotation(text, windows)
    power = {name: read_power(work / f"{name}.json") for name in windows}
    analysed = time.monotonic() - clock - simulated

    # Standard cells are all but macros and pads
    cells = {}
    for name in windows:
        counts = annotation[name]
        share = counts["vcd"] / (counts["vcd"] + counts["unannotated"])
        if share < ANNOTATED_SHARE:
            fail(f"window {name}: the VCD gives the activity of {100 * share:.1f}% of the pins, fewer "
                 f"than {100 * ANNOTATED_SHARE:.0f}%; is {args.netlist} the netlist of {args.def_file}?")
        cells[name] = {part: sum(power[name][group][part] for group in CELL_GROUPS) for part in COMPONENTS}
        rest = power[name]["Total"]["total"] - power[name]["Macro"]["total"] - power[name]["Pad"]["total"]
        if abs(rest - cells[name]["total"]) > 1e-3 * max(rest, 1e-9):
            fail(f"window {name}: the groups add up to {cells[name]['total']:.4f} mW, "
                 f"the total less macros and pads to {rest:.4f} mW")

    source = f"SPEF {spef}" if parasitics[1] == "spef" else "estimated from placement, no SPEF given"
    clocks = "propagated clocks" if int(tree[1]) else "ideal clocks (no tree)"
    print(f"Standard-cell power of the {args.test} run of {args.netlist}")
    print(f"Corner {args.corner}, layout {args.def_file}, parasitics {source}, {clocks}")
    print()
    print(f"{'Window':<8}{'From ns':>9}{'To ns':>9}{'Internal':>10}{'Switching':>11}{'Leakage':>10}"
          f"{'Cells':>9}{'Clock':>9}{'Clock %':>9}{'Macros':>9}{'Pins annotated':>17}")
    for name, (start, end) in windows.items():
        part = cells[name]
        clock_power = power[name]["Clock"]["total"]
        counts = annotation[name]
        pins = f"{counts['vcd']}/{counts['vcd'] + counts['unannotated']}"
        print(f"{name:<8}{start:>9}{end:>9}{part['internal']:>10.3f}{part['switching']:>11.3f}"
              f"{part['leakage']:>10.4f}{part['total']:>9.3f}{clock_power:>9.3f}"
              f"{100 * clock_power / part['total']:>9.1f}{power[name]['Macro']['total']:>9.3f}{pins:>17}")
    print("Power in mW. Cells is every group but macros and pads, Clock the tree's buffers and gates.")
    print(f"Simulation {simulated:.0f} s, power analysis {analysed:.0f} s.")
    print()

    full, idle = cells[args.full_window]["total"], cells[args.idle_window]["total"]
    if args.report_only:
        macros = power[args.full_window]["Macro"]["total"]
        print(f"POWER REPORT PASS: {args.full_window} {full:.3f} mW of cells and {macros:.3f} mW of macros, "
              f"{full + macros:.3f} mW in all; {args.idle_window} {idle:.3f} mW of cells, {args.corner} corner, "
              f"{Path(args.netlist).name}")
        return
    ratio = 100 * idle / full
    summary = (f"idle {idle:.3f} mW is {ratio:.1f}% of full load {full:.3f} mW, limit {args.limit_pct:g}%, "
               f"{args.corner} corner, {Path(args.netlist).name}")
    if ratio > args.limit_pct:
        print(f"IDLE POWER FAIL: {summary}")
        sys.exit(1)
    print(f"IDLE POWER PASS: {summary}")


if __name__ == "__main__":
    main()
