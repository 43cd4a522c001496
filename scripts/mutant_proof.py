#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proof.py    Sequential proof that a drawn mutant changes no output
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# ============================================================================
# Arguments
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--mutated", required=True, help="mutated.v of a mutant draw")
parser.add_argument("--number", required=True, type=int, help="mutant number")
parser.add_argument("--out", required=True)
parser.add_argument("--reset-steps", type=int, default=12)
parser.add_argument("--reset-rule", action="store_true",
                    help="a reset is held low for the interface's 120 ns")
parser.add_argument("--counts", action="store_true",
                    help="count memory bits that no lane reads are free in each copy")
parser.add_argument("--seconds", type=int, default=1800)
parser.add_argument("--frames", type=int, default=80)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
text = open(args.mutated).read()

# ============================================================================
# Mutant select
# ============================================================================

start = text.index("module signoff_select(")
end = text.index("endmodule", start) + len("endmodule")
width = int(re.search(r"output \[(\d+):0\] on", text[start:end]).group(1)) + 1
design = text[:start] + text[end:]


def select_module(name, number):
    value = f"{width}'d1 << {number}" if number < width else f"{width}'d0"
    return f"module {name}(output [{width - 1}:0] on);\n  assign on = {value};\nendmodule\n"


# ============================================================================
# Macros cut at their pins
# ============================================================================

# Each SRAM instance becomes ports of the design: its output bus an input,
# every input pin an output. Both copies share the read data, and the miter
# requires both to drive the pins alike, so that equal pins give equal data.
macro_re = re.compile(r"\n  (RM_IHPSG13_1P_\w+) (\\\S+|\w+)\s+\((.*?)\n  \);", re.S)
pin_re = re.compile(r"\.(\w+)\((.*?)\)(?:,\s*|\s*$)", re.S)

macros = []
widths = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 64, "RM_IHPSG13_1P_256x48_c2_bm_bist": 48}


def cut(match):
    cell, instance, body = match.groups()
    number = len(macros)
    pins = dict((pin, net.strip()) for pin, net in pin_re.findall(body.strip()))
    macros.append((cell, instance, pins))
    lines = [f"\n  // cut {instance} ({cell})"]
    for pin, net in sorted(pins.items()):
        if pin == "A_DOUT":
            lines.append(f"  assign {net} = cut{number}_A_DOUT;")
        else:
            lines.append(f"  assign cut{number}_{pin} = {net};")
    return "\n".join(lines)


design = macro_re.sub(cut, design)
if len(macros) != 6:
    sys.exit(f"expected 6 SRAM instances, found {len(macros)}")


def pin_width(cell, pin):
    data = widths[cell]
    return {"A_ADDR": 8, "A_BIST_ADDR": 8, "A_DIN": data, "A_BM": data, "A_BIST_DIN": data,
            "A_BIST_BM": data, "A_DOUT": data}.get(pin, 1)


ports = []
declarations = []
for number, (cell, instance, pins) in enumerate(macros):
    for pin in sorted(pins):
        bits = pin_width(cell, pin)
        name = f"cut{number}_{pin}"
        ports.append(name)
        direction = "input" if pin == "A_DOUT" else "output"
        declarations.append(f"  {direction} [{bits - 1}:0] {name};")

header = re.search(r"module gbr\((.*?)\);", design, re.S)
design = (design[:header.start()] + "module gbr(" + header.group(1) + ", " + ", ".join(ports)
          + ");\n" + "\n".join(declarations) + design[header.end():])

# ============================================================================
# Clock gate
# ============================================================================

# The gate's latch is open while CLK is low, so at a rising edge of CLK it
# holds the enable of the step before. Written that way on the global clock,
# the gated clock has no path back through the logic that it clocks.
cells = """
module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE);
  reg held = 1'b0;
  always @($global_clock)
    held <= CLK ? held : (GATE | SCE);
  assign GCLK = CLK & held;
endmodule
"""

# ============================================================================
# Miter
# ============================================================================

port_list = re.search(r"module gbr\((.*?)\);", design, re.S).group(1)
names = [name.strip() for name in port_list.split(",")]
directions = {}
for found in re.finditer(r"\n\s*(input|output)\s*(\[(\d+):0\])?\s*(\\?\S+);", design):
    directions[found.group(4)] = (found.group(1), int(found.group(3) or 0) + 1)

# The lanes read the low six bits of each 11-bit count. The other bits of the
# count memories are then read data of their own in each copy, and their
# write data is not compared.
unshared = {}
if args.counts:
    free = set(range(44, 48))
    for count in range(4):
        free.update(range(11 * count + 6, 11 * count + 11))
    for instance in ("u_band_store.u_count_even.u_macro", "u_band_store.u_count_odd.u_macro"):
        unshared[instance] = free

held = {"test_mode": "1'b0", "scan_en": "1'b0"}
miter = ["module miter(output bad, input clk, input cfg_clk);"]
gold_pins = []
gate_pins = []
checks = []
for name in names:
    direction, bits = directions[name]
    vector = f"[{bits - 1}:0] " if bits > 1 else ""
    if name in ("clk", "cfg_clk"):
        gold_pins.append(f".{name}({name})")
        gate_pins.append(f".{name}({name})")
    elif name in held:
        gold_pins.append(f".{name}({held[name]})")
        gate_pins.append(f".{name}({held[name]})")
    elif direction == "input" and name.startswith("cut"):
        number = int(re.match(r"cut(\d+)_", name).group(1))
        free = unshared.get(macros[number][1].lstrip("\\"), set())
        mask = sum(1 << bit for bit in free)
        miter.append(f"  (* anyseq *) wire {vector}{name};")
        miter.append(f"  (* anyseq *) wire {vector}{name}_other;")
        miter.append(f"  wire {vector}{name}_gate = ({name} & ~{bits}'d{mask}) | ({name}_other & {bits}'d{mask});")
        gold_pins.append(f".{name}({name})")
        gate_pins.append(f".{name}({name}_gate)")
    elif direction == "input":
        miter.append(f"  (* anyseq *) wire {vector}{name};")
        gold_pins.append(f".{name}({name})")
        gate_pins.append(f".{name}({name})")
    else:
        miter.append(f"  wire {vector}gold_{name};")
        miter.append(f"  wire {vector}gate_{name};")
        gold_pins.append(f".{name}(gold_{name})")
        gate_pins.append(f".{name}(gate_{name})")
        if not name.startswith("cut"):
            checks.append(f"(gold_{name} != gate_{name})")

# Pins of each macro: enable always, address and read/write only while
# enabled, data and mask only in a write, bits that no copy reads not at all
for number, (cell, instance, pins) in enumerate(macros):
    bits = widths[cell]
    free = unshared.get(instance.lstrip("\\"), set())
    keep = ((1 << bits) - 1) & ~sum(1 << bit for bit in free)
    g = lambda pin: f"gold_cut{number}_{pin}"
    t = lambda pin: f"gate_cut{number}_{pin}"
    for pin in sorted(pins):
        if pin in ("A_DOUT", "A_ADDR", "A_REN", "A_WEN", "A_DIN", "A_BM"):
            continue
        checks.append(f"({g(pin)} != {t(pin)})")
    enabled = f"{g('A_MEN')}"
    writing = f"({g('A_MEN')} & {g('A_WEN')})"
    checks.append(f"({enabled} & (({g('A_ADDR')} != {t('A_ADDR')}) | ({g('A_REN')} != {t('A_REN')}) | ({g('A_WEN')} != {t('A_WEN')})))")
    checks.append(f"({writing} & ((({g('A_BM')} ^ {t('A_BM')}) & {bits}'d{keep}) != 0))")
    checks.append(f"({writing} & ((({g('A_DIN')} ^ {t('A_DIN')}) & {g('A_BM')} & {bits}'d{keep}) != 0))")

# Both copies start in reset: the resets are forced low for the first steps
# and are free inputs from then on. Under the reset rule a reset that falls
# stays low for the interface's 120 ns, that is for at least 16 rising edges
# of clk at its longest period and 6 of cfg_clk.
miter.append(f"  reg [7:0] steps = 8'd0;")
miter.append(f"  always @($global_clock) if (steps != 8'd{args.reset_steps}) steps <= steps + 8'd1;")
miter.append(f"  wire started = steps == 8'd{args.reset_steps};")
miter.append("  reg clk_before = 1'b0, cfg_clk_before = 1'b0;")
miter.append("  always @($global_clock) begin clk_before <= clk; cfg_clk_before <= cfg_clk; end")
miter.append("  wire clk_rise = clk & ~clk_before, cfg_clk_rise = cfg_clk & ~cfg_clk_before;")
clk_edges, cfg_edges = (16, 6) if args.reset_rule else (0, 0)
for name in ("rst_n", "cfg_rst_n"):
    miter.append(f"  reg [4:0] {name}_clk_edges = 5'd0, {name}_cfg_edges = 5'd0;")
    miter.append(f"  wire {name}_held = ({name}_clk_edges != 5'd0) | ({name}_cfg_edges != 5'd0);")
    miter.append(f"  wire {name}_low = ~started | ~{name} | {name}_held;")
    miter.append(f"  always @($global_clock) begin")
    miter.append(f"    if (started & ~{name} & ~{name}_held) begin")
    miter.append(f"      {name}_clk_edges <= 5'd{clk_edges}; {name}_cfg_edges <= 5'd{cfg_edges};")
    miter.append(f"    end else begin")
    miter.append(f"      if (clk_rise & {name}_clk_edges != 5'd0) {name}_clk_edges <= {name}_clk_edges - 5'd1;")
    miter.append(f"      if (cfg_clk_rise & {name}_cfg_edges != 5'd0) {name}_cfg_edges <= {name}_cfg_edges - 5'd1;")
    miter.append(f"    end")
    miter.append(f"  end")
    index = [i for i, pin in enumerate(gold_pins) if pin.startswith(f".{name}(")][0]
    gold_pins[index] = f".{name}(~{name}_low)"
    gate_pins[index] = f".{name}(~{name}_low)"
miter.append("  gbr_gold gold (" + ", ".join(gold_pins) + ");")
miter.append("  gbr_gate gate (" + ", ".join(gate_pins) + ");")
miter.append("  assign bad = " + " |\n    ".join(checks) + ";")
miter.append("endmodule")

gold = design.replace("module gbr(", "module gbr_gold(", 1).replace("signoff_select signoff_select", "select_gold signoff_select")
gate = design.replace("module gbr(", "module gbr_gate(", 1).replace("signoff_select signoff_select", "select_gate signoff_select")
with open(os.path.join(args.out, "miter.v"), "w") as file:
    file.write(cells + select_module("select_gold", width) + select_module("select_gate", args.number)
               + gold + "\n" + gate + "\n" + "\n".join(miter) + "\n")

# ============================================================================
# Model and proof
# ============================================================================

script = """
read_verilog -formal miter.v
hierarchy -top miter
proc
flatten
memory_collect
memory_map
opt_clean
setundef -undriven -anyseq
clk2fflogic
zinit -all
opt_expr
opt_clean
techmap
setundef -zero
opt_clean
aigmap
write_aiger -zinit miter.aig
stat
"""
with open(os.path.join(args.out, "miter.ys"), "w") as file:
    file.write(script)
model = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=args.out)
if model.returncode != 0:
    sys.exit("PROOF FAIL: model not built")

# A complete proof first. Where it ends undecided, a bounded search for a
# difference tells a mutant that changes an output from one left open.
log_path = os.path.join(args.out, "proof.log")
command = "read_aiger miter.aig; print_stats; dprove -v; print_stats"
with open(log_path, "w") as log:
    proof = subprocess.run(["timeout", str(args.seconds), "yosys-abc", "-c", command],
                           cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
lines = open(log_path).read().splitlines()
if proof.returncode == 0 and any(line.startswith("Networks are equivalent") for line in lines):
    print(f"PROOF PASS: mutant {args.number} changes no output")
    sys.exit(0)

search_path = os.path.join(args.out, "search.log")
command = f"read_aiger miter.aig; &get; &scorr; &put; bmc3 -F {args.frames}"
with open(search_path, "w") as log:
    subprocess.run(["timeout", str(args.seconds), "yosys-abc", "-c", command],
                   cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
found = [line for line in open(search_path).read().splitlines() if "was asserted in frame" in line]
if found:
    step = re.search(r"frame (\d+)", found[-1]).group(1)
    sys.exit(f"PROOF FAIL: mutant {args.number} changes an output at step {step}")
if proof.returncode == 124:
    sys.exit(f"PROOF FAIL: mutant {args.number} undecided after {args.seconds} s, "
             f"no difference in {args.frames} steps")
sys.exit(f"PROOF FAIL: mutant {args.number} undecided, no difference in {args.frames} steps")
