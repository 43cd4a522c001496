#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_def.py    Routed nets of a scratch DEF spliced into a layout DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"splice_def.py: no {name} section")
    return start, end


def entries(body):
    found = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$\n?", body, re.M | re.S):
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF with every net, the changed ones unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = open(args.layout).read()
    routed = open(args.routed).read()
    names = open(args.nets).read().split()

    # Nets
    start, end = sections(layout, "NETS")
    body = layout[start.end():end.start()]
    nets, order = entries(body)
    new_start, new_end = sections(routed, "NETS")
    new_nets, _ = entries(routed[new_start.end():new_end.start()])
    for name in names:
        if name not in nets:
            sys.exit(f"splice_def.py: {name} is not in {args.layout}")
        pins = re.findall(r"\( (\S+) (\S+) \)", nets[name].split("+")[0])
        if name not in new_nets or (len(pins) > 1 and "+ ROUTED" not in new_nets[name]):
            sys.exit(f"splice_def.py: {name} has no wiring in {args.routed}")
        new_pins = re.findall(r"\( (\S+) (\S+) \)", new_nets[name].split("+")[0])
        if sorted(pins) != sorted(new_pins):
            sys.exit(f"splice_def.py: {name} has other pins in {args.routed}")
        nets[name] = new_nets[name]
    spliced = "".join(nets[name] for name in order)
    layout = layout[:start.end()] + spliced + layout[end.start():]

    # Vias that the router made for the changed nets
    via_start, via_end = sections(layout, "VIAS")
    vias, via_order = entries(layout[via_start.end():via_end.start()])
    routed_start, routed_end = sections(routed, "VIAS")
    new_vias, new_order = entries(routed[routed_start.end():routed_end.start()])
    added = [name for name in new_order if name not in vias]
    for name in added:
        vias[name] = new_vias[name]
        via_order.append(name)
    if added:
        text = "".join(vias[name] for name in via_order)
        layout = (layout[:via_start.start()] + f"VIAS {len(via_order)} ;\n" + text
                  + layout[via_end.start():])

    open(args.out, "w").write(layout)
    print(f"splice_def.py: {len(names)} nets spliced, {len(added)} vias added")


if __name__ == "__main__":
    main()
