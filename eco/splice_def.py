#!/usr/bin/env python3
"""Splice the routed touched nets into the layout that holds every other net's wires"""

import argparse
import re
import sys


def sections(path):
    """The DEF's lines, and for each section its first and last line index"""
    lines = open(path).read().split("\n")
    bounds = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|VIAS)\s+\d+\s*;", line)
        if match:
            bounds[match.group(1)] = [index, None]
        match = re.match(r"^END (NETS|SPECIALNETS|VIAS)\s*$", line)
        if match and match.group(1) in bounds:
            bounds[match.group(1)][1] = index
    return lines, bounds


def entries(lines, first, last):
    """Entries of a section by name, each its lines up to the one that ends with ';'"""
    found = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        stripped = line.strip()
        if current is None:
            match = re.match(r"^-\s+(\S+)", stripped)
            if not match:
                if stripped:
                    raise SystemExit("splice_def: unparsed line outside an entry: " + stripped[:100])
                continue
            current = match.group(1)
            found[current] = []
            order.append(current)
        found[current].append(line)
        if stripped.endswith(";"):
            current = None
    if current is not None:
        raise SystemExit("splice_def: entry %s does not end" % current)
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("held", help="layout with the touched nets unrouted and every other net's wires")
    parser.add_argument("routed", help="layout with the touched nets routed and the others held")
    parser.add_argument("touched", help="list of the touched nets")
    parser.add_argument("out", help="spliced layout")
    args = parser.parse_args()

    # Read both layouts
    touched = [name for name in open(args.touched).read().split() if name]
    held_lines, held_bounds = sections(args.held)
    routed_lines, routed_bounds = sections(args.routed)
    for name, bounds in (("held", held_bounds), ("routed", routed_bounds)):
        if "NETS" not in bounds or bounds["NETS"][1] is None:
            raise SystemExit("splice_def: no NETS section in the %s layout" % name)
    held_nets, held_order = entries(held_lines, *held_bounds["NETS"])
    routed_nets, _ = entries(routed_lines, *routed_bounds["NETS"])

    # Take each touched net's entry from the routed layout
    replaced = 0
    for name in touched:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in held_nets else name
        if key not in held_nets:
            continue
        if key not in routed_nets:
            raise SystemExit("splice_def: touched net %s is not among the routed layout's nets" % name)
        held_nets[key] = routed_nets[key]
        replaced += 1

    # Add the vias that the routed layout defines and the held one lacks
    via_lines = []
    if "VIAS" in routed_bounds:
        routed_vias, routed_via_order = entries(routed_lines, *routed_bounds["VIAS"])
        held_vias = entries(held_lines, *held_bounds["VIAS"])[0] if "VIAS" in held_bounds else {}
        for name in routed_via_order:
            if name not in held_vias:
                via_lines.extend(routed_vias[name])
    if via_lines and held_bounds["VIAS"][0] > held_bounds["NETS"][0]:
        raise SystemExit("splice_def: the VIAS section follows NETS, which this splice does not expect")
    if via_lines and "VIAS" not in held_bounds:
        raise SystemExit("splice_def: the held layout has no VIAS section to add %d lines to" % len(via_lines))

    # Write the spliced layout
    first, last = held_bounds["NETS"]
    body = []
    for name in held_order:
        body.extend(held_nets[name])
    out_lines = held_lines[:first + 1] + body + held_lines[last:]
    if via_lines:
        via_first, via_last = held_bounds["VIAS"]
        count = len(entries(held_lines, via_first, via_last)[0]) + sum(1 for line in via_lines if line.strip().startswith("- "))
        header = re.sub(r"\d+", str(count), held_lines[via_first], count=1)
        out_lines = out_lines[:via_first] + [header] + out_lines[via_first + 1:via_last] + via_lines + out_lines[via_last:]
    open(args.out, "w").write("\n".join(out_lines))
    print("splice_def: %d touched nets taken from the routed layout, %d via lines added, wrote %s"
          % (replaced, len(via_lines), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
