#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py    Synthesized area against the frozen core
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys
from pathlib import Path

SKIPPED_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_settings(*paths):
    """Plain assignments of make files and those they include; values that
    refer to others stay as text."""
    settings = {}
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            included = re.match(r"\s*include\s+(\S+)\s*$", line)
            if included:
                settings.update(read_settings(included[1]))
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
            if match:
                settings[match[1]] = " ".join(match[2].split())
    return settings


def lef_sizes(paths):
    """Width and height of every macro and site in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path):
    """Master and instance name of every cell of a flat netlist."""
    cells = []
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match[1] not in SKIPPED_WORDS:
            cells.append((match[1], match[2].lstrip("\\")))
    return cells


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    site_width, row_height = sizes["CoreSite"]
    scan_twin = dict(pair.split(":") for pair in settings["SCAN_FLOPS"].split())

    unknown = sorted({master for master, _ in cells} - sizes.keys())
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(unknown)}")

    # Areas by unit, with each flop counted as its scan twin
    units = collections.defaultdict(lambda: [0, 0.0])
    cell_area = macro_area = 0.0
    macros = {}
    for master, name in cells:
        width, height = sizes[scan_twin.get(master, master)]
        if height > row_height:
            macro_area += width * height
            macros[name] = master
            continue
        cell_area += width * height
        unit = units[name.split(".")[0] if "." in name else "(top)"]
        unit[1] += width * height
        if not re.match(r"sg13g2_(buf|tie)", master):
            unit[0] += 1

    # Utilization of the frozen core
    die = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    width = core[2] - core[0]
    height = core[3] - core[1]
    reached = 100 * (cell_area + macro_area) / (width * height)
    low = float(settings["CORE_UTILIZATION_MIN"])
    high = float(settings["CORE_UTILIZATION_MAX"])

    # The macro stack must fit with room for the south strip
    stack = 0.0
    for entry, space in zip(settings["STACK_ORDER"].split(), settings["STACK_SPACE_BELOW"].split()):
        key = entry.split(":")[0]
        found = [master for name, master in macros.items() if re.search(rf"(^|[./]){key}[./]", name)]
        if len(found) != 1:
            sys.exit(f"floorplan.py: '{key}' matches {len(found)} macros")
        stack += snap(float(space), row_height) + snap(sizes[found[0]][1], row_height)

    print(f"{'unit':<28}{'cells':>8}{'area um2':>14}")
    for unit, (count, area) in sorted(units.items()):
        print(f"{unit:<28}{count:>8}{area:>14.0f}")
    print(f"{'standard cells':<28}{sum(u[0] for u in units.values()):>8}{cell_area:>14.0f}")
    print(f"{'macros':<28}{len(macros):>8}{macro_area:>14.0f}")
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {width:.2f} x {height:.2f} um, aspect {width / height:.2f}, stack {stack:.2f} um")
    print(f"utilization {reached:.1f}% of the core (range {low:.0f} to {high:.0f}%)")

    failed = []
    if not low <= reached <= high:
        failed.append(f"utilization {reached:.1f}% outside {low:.0f} to {high:.0f}%")
    if height < stack + 100.0:
        failed.append(f"macro stack of {stack:.2f} um leaves less than 100 um in a core of {height:.2f} um")
    for problem in failed:
        print(f"floorplan.py: {problem}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
