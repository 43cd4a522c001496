#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal5_moved.py    Layout DEF with one signal wire moved on Metal5
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--offset", type=int, default=840, help="shift in database units")
args = parser.parse_args()

# The first horizontal Metal5 segment of the nets section moves up by two
# tracks, as a router that moved a neighbour would leave it
text = Path(args.def_file).read_text()
start = text.index("\nNETS ")
segment = re.compile(r"(NEW|ROUTED) Metal5 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)")
match = segment.search(text, start)
if not match:
    raise SystemExit(f"metal5_moved.py: no horizontal Metal5 segment in {args.def_file}")
y = int(match[3]) + args.offset
moved = f"{match[1]} Metal5 ( {match[2]} {y} ) ( {match[4]} * )"
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:match.start()] + moved + text[match.end():])
print(f"metal5_moved.py: Metal5 segment at y = {int(match[3])} moved to {y} in {args.out}")
