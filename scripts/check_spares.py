#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py    Spare cell islands of a placed or routed layout
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import heapq
import math
import re
import sys
from pathlib import Path

ORIENTATION = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
               "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
SPARE_NAME = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)$")
TIE = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")
FLOP_PINS = ("D", "CLK", "RESET_B", "SCE", "SCD")


def fail(message):
    sys.exit(f"check_spares.py: {message}")


def kind_of(master):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    """Class, size and signal pin directions of every LEF macro and site."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF file {path}")
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            # A macro's own SITE line ends in a semicolon and opens nothing
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name, pin = words[1], None
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif not name:
                continue
            elif words[:1] == ["CLASS"] and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                macros[name]["pins"].pop(pin, None)
            elif words[:2] == ["END", pin]:
                pin = None
    return macros


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    if not start:
        fail(f"no {name} section in {path}")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{name} section of {path} is not closed")
    return text[start.end():end]


def read_def(path):
    """Units, rows, components, ports and net connections of a DEF file."""
    if not Path(path).is_file():
        fail(f"no DEF file {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no units in {path}")
    design = {"unit": int(units[1]), "components": {}, "ports": {}, "nets": {}}
    design["rows"] = [(match[0], *(int(v) for v in match[1:])) for match in
                      re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    if not design["rows"]:
        fail(f"no rows in {path}")

    placed = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            fail(f"unread component in {path}: {entry.strip()[:80]}")
        match = placed.search(entry)
        if match:
            design["components"][words[1]] = (words[2], match[1], int(match[2]), int(match[3]), match[4])
        else:
            design["components"][words[1]] = (words[2], "UNPLACED", 0, 0, "N")

    for entry in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if match:
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            design["ports"][match[1]] = (match[2], direction[1] if direction else None)

    # A routed net's wires follow its first option, and their points look
    # like pins, so only the lines ahead of it are read.
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net = None
    for line in section(text, "NETS", path).splitlines():
        words = line.split(None, 2)
        if not words:
            continue
        if words[0] == "-":
            net = words[1]
            design["nets"][net] = []
            line = words[2] if len(words) > 2 else ""
        elif words[0] != "(" or net is None:
            net = None if ";" in line or words[0].startswith("+") else net
            continue
        head = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
        design["nets"][net] += pin.findall(head[0])
        if len(head) > 1:
            net = None
    return design


def read_list(path):
    """Master, place in um and orientation of every inserted spare."""
    if not Path(path).is_file():
        fail(f"no spare list {path}")
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            name, master, x, y, orient = words
            spares[name] = (master, float(x), float(y), ORIENTATION.get(orient, orient))
        except ValueError:
            fail(f"unread line {number} of {path}: {line}")
    if not spares:
        fail(f"no spares in {path}")
    return spares


def read_chains(path):
    """Index and flop names of every scan chain, from scan_in onwards."""
    if not Path(path).is_file():
        fail(f"no scan chain file {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if len(words) < 3 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit() \
                or int(words[2]) != len(words) - 3:
            fail(f"unread line {number} of {path}")
        chains[int(words[1])] = words[3:]
    if not chains:
        fail(f"no chains in {path}")
    return chains


def read_used(names, path):
    used = set(filter(None, re.split(r"[\s,]+", names or "")))
    if path:
        if not Path(path).is_file():
            fail(f"no used spare file {path}")
        for line in Path(path).read_text().splitlines():
            used.update(filter(None, re.split(r"[\s,]+", line.split("#")[0])))
    return used


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.rows = []
        self.notes = []

    def add(self, name, value, target, passed, problems=()):
        self.rows.append((name, value, target, passed))
        self.notes += [f"{name}: {problem}" for problem in list(problems)[:4]]

    def show(self):
        widths = [max(len(row[i]) for row in self.rows + [("check", "value", "target")]) + 2 for i in range(3)]
        print("".join(f"{word:<{width}}" for word, width in zip(("check", "value", "target"), widths)) + "result")
        for name, value, target, passed in self.rows:
            result = "not judged" if passed is None else "pass" if passed else "FAIL"
            print("".join(f"{word:<{width}}" for word, width in zip((name, value, target), widths)) + result)
        for note in self.notes:
            print(f"check_spares.py: {note}")
        return all(row[3] is not False for row in self.rows)


def summary(problems, fine):
    return f"{len(problems)} wrong, e.g. {problems[0].split(':')[0]}" if problems else fine


# ============================================================================
# Distance to the islands
# ============================================================================

def island_distances(core, obstacles, sources, grid):
    """Shortest path length in um over a grid of the core round the
    obstacles, from the nearest source, and the source's label."""
    x0, y0, x1, y1 = core
    columns = max(1, math.ceil((x1 - x0) / grid))
    lines = max(1, math.ceil((y1 - y0) / grid))
    blocked = bytearray(columns * lines)
    for bx0, by0, bx1, by1 in obstacles:
        first_i = max(0, math.floor((bx0 - x0) / grid - 0.5))
        last_i = min(columns - 1, math.ceil((bx1 - x0) / grid - 0.5))
        first_j = max(0, math.floor((by0 - y0) / grid - 0.5))
        last_j = min(lines - 1, math.ceil((by1 - y0) / grid - 0.5))
        for j in range(first_j, last_j + 1):
            center_y = y0 + (j + 0.5) * grid
            if not by0 < center_y < by1:
                continue
            for i in range(first_i, last_i + 1):
                if bx0 < x0 + (i + 0.5) * grid < bx1:
                    blocked[j * columns + i] = 1

    def node_center(node):
        return x0 + (node % columns + 0.5) * grid, y0 + (node // columns + 0.5) * grid

    def nearby_free(x, y):
        """Free nodes around a point with the straight distance to each."""
        i = min(columns - 1, max(0, int((x - x0) / grid)))
        j = min(lines - 1, max(0, int((y - y0) / grid)))
        if not blocked[j * columns + i]:
            nodes = [j * columns + i]
        else:
            nodes = [jj * columns + ii for jj in range(j - 2, j + 3) for ii in range(i - 2, i + 3)
                     if 0 <= ii < columns and 0 <= jj < lines and not blocked[jj * columns + ii]]
        return [(node, math.dist((x, y), node_center(node))) for node in nodes]

    distance = [math.inf] * (columns * lines)
    label = [None] * (columns * lines)
    heap = []
    for x, y, name in sources:
        for node, offset in nearby_free(x, y):
            if offset < distance[node]:
                distance[node] = offset
                label[node] = name
                heap.append((offset, node))
    heapq.heapify(heap)

    diagonal = math.sqrt(2) * grid
    steps = [(1, 0, grid), (-1, 0, grid), (0, 1, grid), (0, -1, grid),
             (1, 1, diagonal), (1, -1, diagonal), (-1, 1, diagonal), (-1, -1, diagonal)]
    while heap:
        reached, node = heapq.heappop(heap)
        if reached > distance[node]:
            continue
        i, j = node % columns, node // columns
        for step_i, step_j, length in steps:
            ii, jj = i + step_i, j + step_j
            if not (0 <= ii < columns and 0 <= jj < lines):
                continue
            neighbour = jj * columns + ii
            if blocked[neighbour]:
                continue
            # A diagonal step may not cut the corner of an obstacle
            if step_i and step_j and (blocked[j * columns + ii] or blocked[jj * columns + i]):
                continue
            if reached + length < distance[neighbour]:
                distance[neighbour] = reached + length
                label[neighbour] = label[node]
                heapq.heappush(heap, (reached + length, neighbour))

    def lookup(x, y):
        best = (math.inf, None)
        for node, offset in nearby_free(x, y):
            best = min(best, (distance[node] + offset, label[node]), key=lambda item: item[0])
        return best
    return lookup


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Spare cell islands of a placed or routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", help="insertion list, spare_cells.txt beside the DEF unless given")
    parser.add_argument("--chains", help="scan chain file, scan_chains.txt beside the DEF unless given")
    parser.add_argument("--distance-um", type=float, required=True,
                        help="longest path allowed from a standard cell to an island")
    parser.add_argument("--grid-um", type=float, default=2.0)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--area-percent", type=float, default=0.4, help="largest spare area in percent of the core")
    parser.add_argument("--reset-like", default="u_regs.done_q*", help="flops whose reset the spare flops share")
    parser.add_argument("--used", help="spares taken by a metal-only change, separated by commas")
    parser.add_argument("--used-file", help="file of spares taken by a metal-only change")
    args = parser.parse_args()

    folder = Path(args.def_file).parent
    spares = read_list(args.list or folder / "spare_cells.txt")
    chains = read_chains(args.chains or folder / "scan_chains.txt")
    used = read_used(args.used, args.used_file)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    unit = design["unit"]
    components = design["components"]
    report = Report()

    unknown = sorted({c[0] for c in components.values()} - lef.keys())
    if unknown:
        fail(f"no LEF macro {', '.join(unknown[:5])}")
    unsized = sorted({c[0] for c in components.values() if lef[c[0]]["size"] is None})
    if unsized:
        fail(f"no LEF size of {', '.join(unsized[:5])}")
    strangers = sorted(used - spares.keys())
    if strangers:
        fail(f"used spares not in the spare list: {', '.join(strangers[:5])}")

    def box(name):
        master, _, x, y, orient = components[name]
        width, height = lef[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / unit, y / unit, x / unit + width, y / unit + height)

    sites = sorted({row[0] for row in design["rows"]} - {name for name in lef if lef[name]["size"]})
    if sites:
        fail(f"no LEF size of site {', '.join(sites)}")
    rows = [(x, y, x + count_x * step_x, y + count_y * step_y + round(lef[site]["size"][1] * unit))
            for site, x, y, count_x, count_y, step_x, step_y in design["rows"]]
    core = tuple(v / unit for v in (min(r[0] for r in rows), min(r[1] for r in rows),
                                    max(r[2] for r in rows), max(r[3] for r in rows)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # ------------------------------------------------------------------------
    # Places and kinds
    # ------------------------------------------------------------------------

    moved = []
    for name, (master, x, y, orient) in spares.items():
        if name not in components:
            moved.append(f"{name}: not in the DEF")
            continue
        def_master, status, def_x, def_y, def_orient = components[name]
        if def_master != master:
            moved.append(f"{name}: {def_master}, listed as {master}")
        if (def_x, def_y) != (round(x * unit), round(y * unit)):
            moved.append(f"{name}: at {def_x / unit:.3f} {def_y / unit:.3f}, listed at {x:.3f} {y:.3f}")
        if ORIENTATION.get(def_orient) != orient:
            moved.append(f"{name}: {def_orient}, listed as {orient}")
        if status != "FIXED":
            moved.append(f"{name}: {status}, inserted as locked")
    report.add("spare places", summary(moved, f"{len(spares)} as listed"),
               "master, place, orientation, fixed", not moved, moved)

    named = []
    for name, (master, *_) in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match[2] != kind_of(master):
            named.append(f"{name}: a {master}")
    strays = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    named += [f"{name}: not in the list" for name in strays]
    report.add("spare names", summary(named, "all listed, kind in name"), "spare_<island>_<kind>_<n>",
               not named, named)

    present = [name for name in spares if name in components]
    kinds = collections.Counter(kind_of(spares[name][0]) for name in present)
    islands = {SPARE_NAME.match(name)[1] for name in present if SPARE_NAME.match(name)}
    area = sum(lef[spares[name][0]]["size"][0] * lef[spares[name][0]]["size"][1] for name in present)
    percent = 100 * area / core_area
    report.add("spare cells", f"{len(present)} in {len(islands)} islands", "in the DEF", bool(present))
    report.add("spare area", f"{area:.1f} um2, {percent:.3f}% of the core", f"{args.area_percent}% at most",
               percent <= args.area_percent)

    # ------------------------------------------------------------------------
    # Reach of the islands
    # ------------------------------------------------------------------------

    macros = [name for name, c in components.items() if lef[c[0]]["class"].startswith("BLOCK")]
    spacer = re.compile(r"SPACER|WELLTAP|ENDCAP")
    cells = [name for name, c in components.items()
             if name not in spares and not name.startswith("spare_") and name not in macros
             and not spacer.search(lef[c[0]]["class"]) and not re.match(r"sg13g2_(fill|decap|tap)", c[0])]
    unplaced = [name for name in cells + macros if components[name][1] == "UNPLACED"]
    sources = []
    for name in present:
        x_low, y_low, x_high, y_high = box(name)
        sources.append(((x_low + x_high) / 2, (y_low + y_high) / 2, SPARE_NAME.match(name)[1]
                        if SPARE_NAME.match(name) else name))
    if not sources or not cells or unplaced:
        report.add("island reach", f"{len(unplaced)} cells unplaced" if unplaced else "no islands or no cells",
                   f"{args.distance_um:g} um at most", False, [f"{name}: unplaced" for name in unplaced])
    else:
        lookup = island_distances(core, [box(name) for name in macros], sources, args.grid_um)
        farthest = (-1.0, None, None)
        for name in cells:
            x_low, y_low, x_high, y_high = box(name)
            reached, island = lookup((x_low + x_high) / 2, (y_low + y_high) / 2)
            if reached > farthest[0]:
                farthest = (reached, name, island)
        reached, name, island = farthest
        x_low, y_low, *_ = box(name)
        where = f"{name} at {x_low:.1f} {y_low:.1f} um"
        value = f"{reached:.1f} um, {where}, from island {island}" if math.isfinite(reached) \
            else f"none reaches {where}"
        report.add("island reach", value, f"{args.distance_um:g} um at most, round the macros, "
                   f"{args.grid_um:g} um grid", reached <= args.distance_um)

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------

    ports = design["ports"]
    net_of = {}
    driver = {}
    loads = collections.defaultdict(list)
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                if ports.get(pin, (None, None))[1] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if instance not in components:
                fail(f"net {net} names no component {instance}")
            net_of[instance, pin] = net
            if lef[components[instance][0]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master(instance):
        return components[instance][0] if instance in components else ""

    def diode(instance):
        return "ANTENNACELL" in lef.get(master(instance), {}).get("class", "")

    def trace_back(net):
        """First source of a net that is no buffer or inverter, and whether an
        odd number of inverters lies on the way."""
        inverted = 0
        for _ in range(200):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return source, inverted
            cell = master(source[0])
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return source, inverted
            inverted ^= bool(INVERTER.match(cell))
            net = net_of.get((source[0], "A"))
            if net is None:
                return (source[0], "A"), inverted
        return None, inverted

    def describe(source, inverted):
        if source is None:
            return "no driver"
        text = f"port {source[1]}" if source[0] == "PIN" else f"{source[0]} {source[1]} ({master(source[0])})"
        return text + (", inverted" if inverted else "")

    def reach_forward(net):
        """Loads of a net through buffers and inverter pairs, diodes left out."""
        found = []
        stack = [(net, 0)]
        while stack:
            net, inverted = stack.pop()
            for instance, pin in loads[net]:
                cell = master(instance)
                if instance != "PIN" and diode(instance):
                    continue
                if instance != "PIN" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = net_of.get((instance, "X" if BUFFER.match(cell) else "Y"))
                    if output:
                        stack.append((output, inverted ^ bool(INVERTER.match(cell))))
                    continue
                found.append((instance, pin, inverted))
        return found

    def open_pin(instance, pin):
        net = net_of.get((instance, pin))
        return net is None or len(design["nets"][net]) == 1

    checked = [name for name in present if name not in used]
    flops = [name for name in checked if "SCD" in lef[master(name)]["pins"]]
    ties = [name for name in checked if master(name) == TIE]

    # Tie inputs and tie fanout
    untied = []
    inputs = 0
    for name in checked:
        cell = master(name)
        if cell == TIE or name in flops:
            continue
        if "ANTENNACELL" in lef[cell]["class"]:
            continue
        for pin, direction in sorted(lef[cell]["pins"].items()):
            if direction != "INPUT":
                continue
            inputs += 1
            net = net_of.get((name, pin))
            source = driver.get(net)
            if net is None:
                untied.append(f"{name} {pin}: open")
            elif source is None or master(source[0]) != TIE or not source[0].startswith("spare_") \
                    or source[1] != TIE_OUTPUT:
                untied.append(f"{name} {pin}: on {net}, driven by {describe(source, 0)}")
    report.add("tied inputs", summary(untied, f"{inputs} gate inputs on spare tie cells"),
               f"{TIE} {TIE_OUTPUT} of a spare", not untied, untied)

    crowded = []
    widest = 0
    for name in ties:
        net = net_of.get((name, TIE_OUTPUT))
        # Diodes added by the antenna repair are no gate inputs
        count = len([load for load in loads.get(net, []) if load[0] == "PIN" or not diode(load[0])])
        widest = max(widest, count)
        if count > args.tie_fanout:
            crowded.append(f"{name}: {count} loads on {net}")
        strange = [f"{load[0]} {load[1]}" for load in loads.get(net, [])
                   if not load[0].startswith("spare_") and not diode(load[0])]
        if strange:
            crowded.append(f"{name}: {net} also drives {strange[0]}")
    report.add("tie fanout", summary(crowded, f"{len(ties)} ties, widest {widest} loads"),
               f"{args.tie_fanout} spare inputs at most", bool(ties) and not crowded, crowded)

    # Open outputs
    driving = []
    outputs = 0
    for name in checked:
        cell = master(name)
        if cell == TIE:
            continue
        if "ANTENNACELL" in lef[cell]["class"]:
            pins = [pin for pin in lef[cell]["pins"]]
        elif name in flops:
            pins = ["Q_N"]
        else:
            pins = [pin for pin, direction in lef[cell]["pins"].items() if direction == "OUTPUT"]
        for pin in pins:
            outputs += 1
            if not open_pin(name, pin):
                net = net_of[name, pin]
                driving.append(f"{name} {pin}: on {net} with {len(design['nets'][net]) - 1} more pins")
    report.add("open outputs", summary(driving, f"{outputs} outputs and diode pins open"),
               "no other pin on the net", not driving, driving)

    # Spare flops
    references = sorted(name for name in components
                        if fnmatch.fnmatchcase(name, args.reset_like) and not name.startswith("spare_"))
    reset_sources = {trace_back(net_of.get((name, "RESET_B"))) for name in references}
    wrong = collections.defaultdict(list)
    if len(reset_sources) != 1 or None in {source for source, _ in reset_sources}:
        wrong["reset"].append(f"{args.reset_like}: {len(references)} flops with "
                              f"{len(reset_sources)} reset sources")
    reset_source = next(iter(reset_sources)) if len(reset_sources) == 1 else None

    position = {}
    for index, chain in chains.items():
        for place, flop in enumerate(chain):
            position[flop] = (index, place)

    for name in flops:
        missing = [pin for pin in FLOP_PINS if (name, pin) not in net_of]
        if missing:
            wrong["pins"].append(f"{name}: {' '.join(missing)} open")

        source = driver.get(net_of.get((name, "D")))
        if source is None or master(source[0]) != TIE or not source[0].startswith("spare_"):
            wrong["data"].append(f"{name} D: driven by {describe(source, 0)}")

        source, inverted = trace_back(net_of.get((name, "CLK")))
        if source != ("PIN", "clk") or inverted:
            gate = source and CLOCK_GATE.match(master(source[0]))
            wrong["clock"].append(f"{name} CLK: {'gated by ' if gate else 'from '}{describe(source, inverted)}")

        source = trace_back(net_of.get((name, "RESET_B")))
        if reset_source and source != reset_source:
            wrong["reset"].append(f"{name} RESET_B: from {describe(*source)}, reference from {describe(*reset_source)}")

        source, inverted = trace_back(net_of.get((name, "SCE")))
        if source != ("PIN", "scan_en") or inverted:
            wrong["enable"].append(f"{name} SCE: from {describe(source, inverted)}")

        if name not in position:
            wrong["chain"].append(f"{name}: in no chain")
            continue
        index, place = position[name]
        chain = chains[index]
        previous = ("PIN", f"scan_in[{index}]") if place == 0 else (chain[place - 1], "Q")
        source, inverted = trace_back(net_of.get((name, "SCD")))
        if source != previous or inverted:
            wrong["chain"].append(f"{name} SCD: from {describe(source, inverted)}, "
                                  f"chain {index} has {describe(previous, 0)}")
        following = ("PIN", f"scan_out[{index}]") if place == len(chain) - 1 else (chain[place + 1], "SCD")
        reached = reach_forward(net_of.get((name, "Q"), ""))
        others = [f"{instance} {pin}" for instance, pin, inverted in reached
                  if (instance, pin) != following or inverted]
        if others or not reached:
            wrong["chain"].append(f"{name} Q: drives {others[0] if others else 'nothing'}, "
                                  f"chain {index} has {describe(following, 0)}")

    found = [name for name in spares if name in components and "SCD" in lef[spares[name][0]]["pins"]]
    report.add("spare flops", f"{len(flops)} checked, {len(found) - len(flops)} used", "in the DEF",
               bool(found) and not wrong["pins"], wrong["pins"])
    report.add("flop data", summary(wrong["data"], "on spare tie cells"), f"{TIE} of a spare",
               bool(found) and not wrong["data"], wrong["data"])
    report.add("flop clock", summary(wrong["clock"], "from port clk"), "buffers and inverters only, no clock gate",
               bool(found) and not wrong["clock"], wrong["clock"])
    shown = describe(*reset_source) if reset_source else "not found"
    report.add("flop reset", summary(wrong["reset"], f"from {shown}"), f"as {args.reset_like}, through buffers",
               bool(found) and bool(references) and not wrong["reset"], wrong["reset"])
    report.add("flop scan enable", summary(wrong["enable"], "from port scan_en"), "through buffers",
               bool(found) and not wrong["enable"], wrong["enable"])
    report.add("flop scan chain", summary(wrong["chain"], f"all in {len(chains)} chains"),
               "SCD from the flop ahead, Q to the next", bool(found) and not wrong["chain"], wrong["chain"])
    if used:
        report.add("used spares", f"{len(used & set(present))} of {len(used)} in the DEF",
                   "kind and place kept, wiring not judged", used <= set(present))

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print("kind          cells  area um2")
    for kind in sorted(kinds):
        size = next(lef[spares[name][0]]["size"] for name in present if kind_of(spares[name][0]) == kind)
        print(f"{kind:<12}  {kinds[kind]:>5}  {kinds[kind] * size[0] * size[1]:>8.1f}")
    print(f"{'all':<12}  {sum(kinds.values()):>5}  {area:>8.1f}")
    print()
    sys.exit(0 if report.show() else 1)


if __name__ == "__main__":
    main()
