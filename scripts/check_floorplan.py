#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed layout against the floorplan and scan plan
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from floorplan import lef_sizes, read_settings  # noqa: E402

EDGE_OF_INTERFACE = {"s_axis_": "west", "m_dose_": "east"}
ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
FANOUT_LIMIT = 8
SITE_WIDTH_UM = 0.48


def lef_pins(paths):
    """Direction of every pin of every LEF macro."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                pins[macro][pin] = words[1]
    return pins


def frozen_pins(path):
    """Layer, center and size in um of each pin of a pin placement script."""
    pins = {}
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+)\s+-location \{(\S+) (\S+)\}"
                         r" -pin_size \{(\S+) (\S+)\}")
    for line in Path(path).read_text().splitlines():
        if line.startswith("place_pin"):
            match = pattern.match(line)
            if not match:
                sys.exit(f"check_floorplan.py: unread line in {path}: {line}")
            pins[match[1]] = (match[2], *(float(v) for v in match.groups()[2:]))
    if not pins:
        sys.exit(f"check_floorplan.py: no pins in {path}")
    return pins


def read_def(path):
    """Die, components, pins, nets, blockages and supply layers of a DEF file."""
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "pin_shapes": {}, "nets": {}, "blockages": [], "supply_layers": set()}
    design["unit"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    design["rows"] = [tuple(int(v) for v in match) for match in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match[1] if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        elif entry.strip():
            name, master = entry.split()[1:3]
            design["components"][name] = (master, "UNPLACED", 0, 0, "N")

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        design["pins"][match[1]] = (match[2], layer[1] if layer else None,
                                    tuple(int(v) for v in place.groups()) if place else None, special)
        design["pin_shapes"][match[1]] = tuple(int(v) for v in layer.groups()[1:]) if layer else None

    for entry in section("NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            # The pins come before the first option, where a routed DEF's
            # wires begin
            pins = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            design["nets"][match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)

    for match in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section("BLOCKAGES")):
        design["blockages"].append(tuple(int(v) for v in match.groups()))

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section("SPECIALNETS")))
    return design


class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, value, target, passed):
        self.rows.append((name, value, target, passed))

    def show(self):
        widths = [max(len(row[i]) for row in self.rows + [("check", "value", "target")]) + 2 for i in range(3)]
        print("".join(f"{word:<{width}}" for word, width in zip(("check", "value", "target"), widths)) + "result")
        for name, value, target, passed in self.rows:
            result = "not judged" if passed is None else "pass" if passed else "FAIL"
            print("".join(f"{word:<{width}}" for word, width in zip((name, value, target), widths)) + result)
        return all(row[3] is not False for row in self.rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", help="pin placement script that the pins must follow")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = lef_sizes(args.lef)
    directions = lef_pins(args.lef)
    design = read_def(args.def_file)
    unit = design["unit"]
    components = design["components"]
    report = Report()
    row_height = sizes["CoreSite"][1]

    def um(value):
        return value / unit

    def box(name):
        master, _, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * unit), y + round(height * unit))

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    die = tuple(round(float(v) * unit) for v in settings["DIE_AREA"].split())
    core = tuple(round(float(v) * unit) for v in settings["CORE_AREA"].split())
    report.add("die", " ".join(f"{um(v):.2f}" for v in design["die"]), "DIE_AREA, frozen", design["die"] == die)
    rows = [(x, y, x + count_x * step_x, y + count_y * step_y + round(row_height * unit))
            for x, y, count_x, count_y, step_x, step_y in design["rows"]]
    placed_core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)) \
        if rows else None
    report.add("core", " ".join(f"{um(v):.2f}" for v in placed_core) if rows else "no rows",
               "CORE_AREA, frozen", placed_core == core)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    target_aspect = float(settings["CORE_ASPECT_TARGET"])
    report.add("core aspect", f"{aspect:.2f}", f"{target_aspect} +- 0.1", abs(aspect - target_aspect) <= 0.1)

    unknown = sorted({c[0] for c in components.values()} - sizes.keys())
    if unknown:
        sys.exit(f"check_floorplan.py: no LEF size for {', '.join(unknown)}")
    macros = [name for name, c in components.items() if sizes[c[0]][1] > row_height]
    # Fill cells of a finished layout take no part
    fill = set(settings.get("FILL_CELLS", "").split())
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values() if c[0] not in fill)
    utilization = 100 * used / (um(core[2] - core[0]) * um(core[3] - core[1]))
    # A finished layout also holds the clock tree and the repairs' cells, so
    # the target is judged at placement only.
    # A level whose window the specification derives from its own synthesis
    # names a tolerance and a ceiling of its own.
    target = float(settings["CORE_UTILIZATION_TARGET"])
    tolerance = float(settings.get("CORE_UTILIZATION_TOLERANCE", "2"))
    ceiling = float(settings.get("CORE_UTILIZATION_CEILING", "100"))
    finished = any(c[0] in fill for c in components.values())
    window = f"{target:g}% +- {tolerance:g} at placement" + (f", at most {ceiling:g}%" if ceiling < 100 else "")
    report.add("utilization", f"{utilization:.1f}% of the core", window,
               None if finished else abs(utilization - target) <= tolerance and utilization <= ceiling)
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    report.add("placed cells", f"{len(components) - len(unplaced)} of {len(components)}", "all", not unplaced)

    # ------------------------------------------------------------------------
    # Macro stack
    # ------------------------------------------------------------------------

    stack = []
    for entry, space in zip(settings["STACK_ORDER"].split(), settings["STACK_SPACE_BELOW"].split()):
        key, orientation = entry.split(":")
        found = [name for name in macros if re.search(rf"(^|[./]){key}[./]", name)]
        stack.append((key, orientation, float(space), found))
    matched = all(len(found) == 1 for *_, found in stack) and len(stack) == len(macros)
    report.add("macros", f"{len(macros)} in the stack plan", "each matched once", matched)
    if matched:
        wrong = [key for key, orientation, _, found in stack if ORIENTATION.get(components[found[0]][4]) != orientation]
        report.add("macro orientation", ", ".join(wrong) or "as planned", "STACK_ORDER", not wrong)
        short = []
        for (_, _, _, lower), (key, _, space, upper) in zip(stack, stack[1:]):
            gap = um(box(upper[0])[1] - box(lower[0])[3])
            if gap < space - 1e-6:
                short.append(f"{key} {gap:.2f}")
        report.add("macro order, channels", ", ".join(short) or "south to north as planned",
                   "STACK_SPACE_BELOW", not short)
        # The two macro widths differ by a fraction of a site, so centers may
        # differ by up to one site width.
        centers = [um(box(found[0])[0] + box(found[0])[2]) / 2 for *_, found in stack]
        spread = max(centers) - min(centers)
        off_grid = [name for name in macros if components[name][2] % 5 or components[name][3] % 5]
        report.add("macro alignment", f"centers at x {min(centers):.2f} to {max(centers):.2f} um",
                   f"one column within {SITE_WIDTH_UM} um, 5 nm grid",
                   spread <= SITE_WIDTH_UM and not off_grid
                   and all(components[m][1] in ("FIXED", "FIRM") for m in macros))

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------

    halo_x = round(float(settings["MACRO_HALO_X"]) * unit)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * unit)
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in map(box, macros)]
    keepouts += design["blockages"]
    intruders = []
    for name, component in components.items():
        if name in macros or component[1] == "UNPLACED":
            continue
        cell = box(name)
        if any(cell[0] < k[2] and k[0] < cell[2] and cell[1] < k[3] and k[1] < cell[3] for k in keepouts):
            intruders.append(name)
    report.add("keep-outs", f"{len(intruders)} cells inside" + (f", e.g. {intruders[0]}" if intruders else ""),
               "none in halos or blockages", not intruders)

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    width, height = design["die"][2], design["die"][3]
    misplaced = []
    signal_layers = []
    for name, (_, layer, place, special) in design["pins"].items():
        if special:
            continue
        if place is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = place
        edge = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
        wanted = next((side for prefix, side in EDGE_OF_INTERFACE.items() if name.startswith(prefix)), "south")
        if edge != wanted:
            misplaced.append(f"{name} {edge}")
        signal_layers.append(layer)
    report.add("pin edges", ", ".join(misplaced[:3]) or f"{len(signal_layers)} pins as planned",
               "s_axis west, m_dose east, rest south", not misplaced)

    # A speed grade keeps every pin of the release at its place, layer and size
    if args.pins:
        wanted = frozen_pins(args.pins)
        moved = []
        for name, (_, layer, place, special) in design["pins"].items():
            if special:
                continue
            shape = design["pin_shapes"][name]
            if name not in wanted:
                moved.append(f"{name} not in the script")
            elif place is None or shape is None:
                moved.append(f"{name} unplaced")
            else:
                center = (um(place[0] + (shape[0] + shape[2]) / 2), um(place[1] + (shape[1] + shape[3]) / 2))
                size = (um(shape[2] - shape[0]), um(shape[3] - shape[1]))
                if layer != wanted[name][0] or any(abs(a - b) > 0.0015 for a, b in
                                                   zip(center + size, wanted[name][1:])):
                    moved.append(f"{name} moved")
        missing = sorted(set(wanted) - {n for n, p in design["pins"].items() if not p[3]})
        moved += [f"{name} missing" for name in missing]
        report.add("pin places", ", ".join(moved[:3]) or f"{len(wanted)} pins as in {Path(args.pins).name}",
                   "place, layer and size of the release", not moved)

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------

    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    levels = {f"Metal{i}": i for i in range(1, 6)}
    layers_ok = low == "Metal1" and high == "Metal5" and all(layer in levels for layer in signal_layers)
    report.add("signal layers", f"{low}..{high}, pins on {','.join(sorted(set(signal_layers)))}",
               "Metal1..Metal5", layers_ok)
    report.add("supply layers", ",".join(sorted(design["supply_layers"])), "Metal1..Metal5, TopMetal1",
               design["supply_layers"] <= SUPPLY_LAYERS | set(levels))

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    loads = collections.defaultdict(list)
    driver = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                if design["pins"].get(pin, (None, None, None, False))[0] == net:
                    driver.setdefault(net, ("PIN", pin))
                continue
            net_of[instance, pin] = net
            if directions[components[instance][0]].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def repeater_output(instance):
        """Output pin of a buffer or inverter, with 1 for an inversion."""
        master = components[instance][0]
        if re.match(r"sg13g2_buf_", master):
            return "X", 0
        if re.match(r"sg13g2_inv_", master):
            return "Y", 1
        if re.match(r"sg13g2_dlygate", master):
            return "X", 0
        return None, 0

    def reach(net, inverted=0):
        """Scan data pins and output ports reached through buffers and inverter pairs."""
        found = []
        for instance, pin in loads[net]:
            output, flip = repeater_output(instance)
            if pin == "SCD" and not inverted:
                found.append(instance)
            elif output and (instance, output) in net_of:
                found += reach(net_of[instance, output], inverted ^ flip)
        if not inverted:
            found += [f"PIN {name}" for name, pin in design["pins"].items() if pin[0] == net and not pin[3]]
        return found

    def clock_port(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 50:
            return None
        if source[0] == "PIN":
            return source[1]
        for pin in ("CLK", "A"):
            if (source[0], pin) in net_of:
                return clock_port(net_of[source[0], pin], depth + 1)
        return None

    flops = {name for name, c in components.items() if "SCD" in directions[c[0]]}
    chains = []
    problems = []
    for index in range(int(settings["SCAN_CHAINS_CLK"]) + int(settings["SCAN_CHAINS_CFG_CLK"])):
        start = design["pins"].get(f"scan_in[{index}]")
        chain = []
        next_pins = reach(start[0]) if start else []
        while True:
            flops_next = [p for p in next_pins if not p.startswith("PIN ")]
            if f"PIN scan_out[{index}]" in next_pins and not flops_next:
                break
            if len(flops_next) != 1 or flops_next[0] in chain:
                problems.append(f"chain {index} breaks after {len(chain)} flops")
                break
            chain.append(flops_next[0])
            next_pins = reach(net_of.get((flops_next[0], "Q"), ""))
        chains.append(chain)

    clocks = [{clock_port(net_of.get((flop, "CLK"), "")) for flop in chain} for chain in chains]
    expected = ["clk"] * int(settings["SCAN_CHAINS_CLK"]) + ["cfg_clk"] * int(settings["SCAN_CHAINS_CFG_CLK"])
    for index, (domain, wanted) in enumerate(zip(clocks, expected)):
        if domain != {wanted}:
            problems.append(f"chain {index} on {sorted(map(str, domain))}")
    ends = [index for index, chain in enumerate(chains) if chain and "meta_q" in chain[-1]]
    if ends:
        problems.append(f"chains {ends} end on a synchronizer's first stage")
    stitched = [flop for chain in chains for flop in chain]
    if len(set(stitched)) != len(flops):
        problems.append(f"{len(flops) - len(set(stitched))} scan flops in no chain")
    lengths = [len(chain) for chain in chains[:int(settings["SCAN_CHAINS_CLK"])]]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"clk chains of {min(lengths)} to {max(lengths)} flops")
    report.add("scan chains", f"{len(chains)} chains, {len(stitched)} of {len(flops)} flops",
               "8 on clk, 1 on cfg_clk, balanced", not problems)
    for problem in problems[:4]:
        print(f"check_floorplan.py: {problem}")

    # scan_en reaches every flop through buffers within the fanout limit
    tree = [(design["pins"]["scan_en"][0], 0)]
    widest = 0
    reached = 0
    while tree:
        net, inverted = tree.pop()
        widest = max(widest, len(loads[net]))
        for instance, pin in loads[net]:
            output, flip = repeater_output(instance)
            if output and (instance, output) in net_of:
                tree.append((net_of[instance, output], inverted ^ flip))
            elif pin == "SCE" and not inverted:
                reached += 1
    report.add("scan_en buffering", f"{reached} enables, widest net {widest}",
               f"all flops, fanout {FANOUT_LIMIT} at most", reached >= len(flops) and widest <= FANOUT_LIMIT)

    sys.exit(0 if report.show() else 1)


if __name__ == "__main__":
    main()
