#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_input_untied.py    Layout DEF with one spare input off its tie
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", default="spare_00_nand2_0")
parser.add_argument("--pin", default="A")
parser.add_argument("--net", default="rst_n", help="signal net that takes the input")
args = parser.parse_args()

text = Path(args.def_file).read_text()
start = re.search(r"^NETS \d+ ;$", text, re.M)
if not start:
    raise SystemExit(f"spare_input_untied.py: no NETS section in {args.def_file}")

# Off the tie net
term = re.compile(r" \( " + re.escape(args.cell) + r" " + re.escape(args.pin) + r" \)")
found = term.search(text, start.end())
if not found:
    raise SystemExit(f"spare_input_untied.py: {args.cell} {args.pin} is on no net")
tie = re.findall(r"^\s*- (\S+)", text[start.end():found.start()], re.M)[-1]
text = text[:found.start()] + text[found.end():]

# Onto the other net, ahead of its first pin
head = re.compile(r"^(\s*- " + re.escape(args.net) + r")( |$)", re.M)
match = head.search(text, start.end())
if not match:
    raise SystemExit(f"spare_input_untied.py: no net {args.net}")
text = text[:match.end(1)] + f" ( {args.cell} {args.pin} )" + text[match.end(1):]
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
print(f"spare_input_untied.py: {args.cell} {args.pin} moved from {tie} to {args.net} in {args.out}")
