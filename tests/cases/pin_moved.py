#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_moved.py    Placed DEF with one source pin moved along its edge
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="s_axis_tdata[0]")
parser.add_argument("--tracks", type=int, default=2)
args = parser.parse_args()

# Two Metal3 tracks of 0.42 um keep the pin on the west edge and on the
# track grid, so only its place differs from the release
text = Path(args.def_file).read_text()
entry = re.compile(r"(- " + re.escape(args.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )", re.S)
match = entry.search(text)
if not match:
    raise SystemExit(f"pin_moved.py: no placed pin {args.pin}")
y = int(match[3]) + 420 * args.tracks
moved = f"{match[1]}{match[2]} {y}{match[4]}"
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:match.start()] + moved + text[match.end():])
print(f"pin_moved.py: {args.pin} moved to y = {y / 1000:.2f} um in {args.out}")
