#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_on_wrong_edge.py    Placed DEF with one source pin moved east
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="s_axis_tdata[0]")
args = parser.parse_args()

text = Path(args.def_file).read_text()
width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text)[1])

# The pin keeps its height and layer and moves to the east edge
entry = re.compile(r"(- " + re.escape(args.pin) + r" \+ NET .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)", re.S)
match = entry.search(text)
if not match:
    raise SystemExit(f"pin_on_wrong_edge.py: no placed pin {args.pin}")
half = width - int(match[2]) if int(match[2]) > width // 2 else int(match[2])
moved = f"{match[1]}{width - half} {match[3]}{match[4]}{match[5]}"
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:match.start()] + moved + text[match.end():])
print(f"pin_on_wrong_edge.py: {args.pin} moved to x = {(width - half) / 1000:.2f} um in {args.out}")
