#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_moved.py    Layout DEF with one spare cell moved along its row
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", default="spare_00_nand2_0")
parser.add_argument("--sites", type=int, default=1)
args = parser.parse_args()

# Site width from the rows, so the cell stays on the site grid
text = Path(args.def_file).read_text()
unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)[1])

entry = re.compile(r"(^\s*- " + re.escape(args.cell) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )",
                   re.M)
match = entry.search(text)
if not match:
    raise SystemExit(f"spare_moved.py: no placed cell {args.cell} in {args.def_file}")
x = int(match[2]) + step * args.sites
moved = f"{match[1]}{x} {match[3]}{match[4]}"
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:match.start()] + moved + text[match.end():])
print(f"spare_moved.py: {args.cell} moved by {args.sites} site(s) of {step / unit:.2f} um "
      f"from x = {int(match[2]) / unit:.3f} to {x / unit:.3f} um in {args.out}")
