#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# broken_scan_link.py    Scan netlist with one chain link left open
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--link", type=int, default=200, help="flop of the chain, counted from scan_in")
args = parser.parse_args()

# Flop at the link, named as in the netlist
line = next(line for line in Path(args.chains).read_text().splitlines() if line.startswith(f"chain {args.chain} "))
flops = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)][3:]
flop = flops[args.link].replace("\\", "")

# Its scan input is disconnected and floats
text = Path(args.netlist).read_text()
instance = re.compile(r"(\\" + re.escape(flop) + r"\s+\(.*?\.SCD\()([^)]*)(\))", re.S)
match = instance.search(text)
if not match or ";" in match[1]:
    raise SystemExit(f"broken_scan_link.py: no scan input of {flop} in {args.netlist}")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:match.start(2)] + text[match.end(2):])
print(f"broken_scan_link.py: SCD of {flop} (chain {args.chain}, flop {args.link + 1} of {len(flops)}) "
      f"left open, was {match[2].strip()}, in {args.out}")
