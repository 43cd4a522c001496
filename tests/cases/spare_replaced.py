#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_replaced.py    Layout DEF with a used spare replaced by a new cell
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", default="spare_19_nand2_0")
parser.add_argument("--name", default="eco_nand2_0")
args = parser.parse_args()

# The new cell takes the spare's master, place and nets, as an ECO that
# adds a cell beside an unused spare would
text = Path(args.def_file).read_text()
component = re.compile(r"^(\s*- )" + re.escape(args.cell) + r"( \S+ )", re.M)
if not component.search(text):
    raise SystemExit(f"spare_replaced.py: no cell {args.cell} in {args.def_file}")
text = component.sub(lambda m: m[1] + args.name + m[2], text, count=1)
pins = re.compile(r"\( " + re.escape(args.cell) + r" (\S+) \)")
text, count = pins.subn(lambda m: f"( {args.name} {m[1]} )", text)
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
print(f"spare_replaced.py: {args.cell} replaced by new cell {args.name} on {count} pins in {args.out}")
