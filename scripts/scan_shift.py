#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    Shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

LEAD_BITS = 32
SAMPLE_LINE = re.compile(r"^SHIFT (\S+) (\d+) ([01xzXZ]+)$")


def fail(message):
    print(f"scan_shift.py: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_chains(path):
    """Flop names of every chain, in shift order from scan_in."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in words]
        if not words:
            continue
        if words[0] != "chain" or len(words) < 3:
            fail(f"unparsed line in {path}: {line[:80]}")
        index, length, flops = int(words[1]), int(words[2]), words[3:]
        if length != len(flops):
            fail(f"chain {index} of {path} gives {length} flops and names {len(flops)}")
        chains[index] = [flop.replace("\\", "") for flop in flops]
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains of {path} are not numbered from 0 without gaps: {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


def read_netlist(path):
    """Scan flop instances of a flat netlist and the width of its scan ports."""
    text = Path(path).read_text()
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.M)
        widths[port] = int(match[1]) + 1 if match else 0
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    flops = {match[2].lstrip("\\") for match in instance.finditer(text) if ".SCD(" in match[3]}
    return flops, widths


def chain_clocks(domains, count):
    """Clock of every chain, from clock=count words in stitching order."""
    clocks = []
    for word in domains:
        clock, number = word.split("=")
        clocks += [clock] * int(number)
    if len(clocks) != count:
        fail(f"the clock domains name {len(clocks)} chains and the chain file has {count}")
    return clocks


def pattern(chain, length):
    """A one at the chain's own place in a lead of zeros, then alternating bits."""
    bits = [1 if position == chain else 0 for position in range(LEAD_BITS)]
    return bits + [(position + 1) % 2 for position in range(length - LEAD_BITS)]


def write_bench(path, clocks, patterns, edges, period, ports):
    half = period / 2
    lines = ["`timescale 1ns/1ps", "", "module gbr_scan_tb;", ""]
    for clock in dict.fromkeys(clocks):
        lines.append(f"  logic {clock} = 1'b0;")
    lines += [f"  logic [{ports - 1}:0] scan_in = '0;", f"  wire  [{ports - 1}:0] scan_out;", ""]
    for chain, bits in enumerate(patterns):
        literal = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam logic [{len(bits) - 1}:0] PATTERN_{chain} = {len(bits)}'b{literal};")
    lines += [
        "",
        "  gbr dut (",
        "    .clk (clk), .rst_n (1'b1), .cfg_clk (cfg_clk), .cfg_rst_n (1'b1),",
        "    .s_axis_tdata ('0), .s_axis_tvalid (1'b0), .s_axis_tlast (1'b0), .s_axis_tuser (1'b0),",
        "    .s_axis_tready (), .m_dose_data (), .m_dose_valid (), .m_dose_stop (1'b0),",
        "    .cfg_req (1'b0), .cfg_write (1'b0), .cfg_addr ('0), .cfg_wdata ('0), .cfg_ack (), .cfg_rdata (),",
        "    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)",
        "  );",
        "",
    ]

    # One task a clock. Every clock after the first stops for three periods
    # more than the one before, just after the lead, so that a chain on the
    # wrong clock loses or repeats bits.
    for order, clock in enumerate(dict.fromkeys(clocks)):
        members = [chain for chain, owner in enumerate(clocks) if owner == clock]
        lines += [f"  task automatic shift_{clock};",
                  f"    for (int step = 0; step < {edges[clock]}; step++) begin"]
        if order:
            lines.append(f"      if (step == {LEAD_BITS + 8}) #{3 * order * period:.3f};")
        for chain in members:
            bits = len(patterns[chain])
            lines.append(f"      scan_in[{chain}] = step < {bits} ? PATTERN_{chain}[step] : 1'b0;")
        sampled = ", ".join(f"scan_out[{chain}]" for chain in members)
        lines += [f"      #{half:.3f} {clock} = 1'b1;", f"      #{half:.3f} {clock} = 1'b0;",
                  f'      $display("SHIFT {clock} %0d %b", step + 1, {{{sampled}}});',
                  "    end", "  endtask", ""]

    lines += ["  initial begin", "    fork"]
    lines += [f"      shift_{clock}();" for clock in dict.fromkeys(clocks)]
    lines += ["    join", '    $display("SHIFT DONE");', "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run(command, work, timeout):
    log = work / "sim.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except FileNotFoundError as error:
        fail(f"simulator not found: {error.filename}")
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if status != 0 or "SHIFT DONE" not in text:
        tail = "\n".join([line for line in text.splitlines() if not line.startswith("SHIFT ")][-15:])
        fail(f"simulation ended with status {status} and without its last line, see {log}\n{tail}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock=chains, in stitching order")
    parser.add_argument("--simulator", required=True, help="command with {top} and {list}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Chains against the netlist
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"no file {path}")
    chains = read_chains(args.chains)
    clocks = chain_clocks(args.clocks, len(chains))
    flops, widths = read_netlist(args.netlist)
    if widths["scan_in"] != len(chains) or widths["scan_out"] != len(chains):
        fail(f"{len(chains)} chains, but the netlist has {widths['scan_in']} scan inputs "
             f"and {widths['scan_out']} scan outputs")
    for index, chain in enumerate(chains):
        absent = [flop for flop in chain if flop not in flops]
        if absent:
            fail(f"chain {index}: {len(absent)} flops not in the netlist, first {absent[0]}")
    unchained = len(flops) - sum(len(chain) for chain in chains)
    if unchained:
        fail(f"{unchained} scan flops of the netlist are in no chain")

    # Bench and run
    length = max(len(chain) for chain in chains) + LEAD_BITS
    patterns = [pattern(index, length) for index in range(len(chains))]
    edges = {clock: max(len(chains[i]) for i, owner in enumerate(clocks) if owner == clock) + length
             for clock in clocks}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "gbr_scan_tb.sv"
    write_bench(bench, clocks, patterns, edges, args.period_ns, len(chains))
    (work / "sources.f").write_text(f"{bench.resolve()}\n{Path(args.netlist).resolve()}\n")
    text = run(args.simulator.format(top="gbr_scan_tb", list=work / "sources.f"), work, args.timeout)

    # Samples of every chain after each edge of its clock
    samples = {index: [] for index in range(len(chains))}
    for line in text.splitlines():
        match = SAMPLE_LINE.match(line.strip())
        if not match:
            continue
        members = [index for index, owner in enumerate(clocks) if owner == match[1]]
        if len(members) != len(match[3]):
            fail(f"unparsed sample: {line.strip()}")
        for index, bit in zip(members, match[3]):
            samples[index].append(bit.lower())

    # Each chain shows its pattern after exactly its length in edges
    print(f"{'chain':<7}{'clock':<9}{'flops':>6}{'edges':>7}{'first known':>13}  result")
    failures = 0
    for index, chain in enumerate(chains):
        seen = samples[index]
        flop_count = len(chain)
        if len(seen) != edges[clocks[index]]:
            result = f"missing: {len(seen)} of {edges[clocks[index]]} samples"
        else:
            expected = patterns[index] + [0] * (len(seen) + 1 - flop_count - length)
            result = "pass"
            for step in range(flop_count, len(seen) + 1):
                want, got = str(expected[step - flop_count]), seen[step - 1]
                if got != want:
                    kind = "unknown" if got in "xz" else "mismatch"
                    result = f"{kind} after edge {step}: {got}, expected {want}"
                    break
        known = next((step for step, bit in enumerate(seen, 1) if bit in "01"), None)
        failures += result != "pass"
        print(f"{index:<7}{clocks[index]:<9}{flop_count:>6}{len(seen):>7}{known or '--':>13}  {result}")

    shortest = min(len(chain) for chain in chains)
    longest = max(len(chain) for chain in chains)
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {len(chains)} chains, {Path(args.netlist).name}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {len(chains)} chains of {shortest} to {longest} flops, "
          f"{length}-bit patterns at {args.period_ns:g} ns, {Path(args.netlist).name}")


if __name__ == "__main__":
    main()
