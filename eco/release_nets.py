#!/usr/bin/env python3
"""Held nets to reroute with the touched ones: those in or beside the router's violations

A route round leaves violations where the touched nets could not find room among the held
wires. The nets that the next round routes again are the held nets that the violations name,
and the held nets with a wire on the violation's layer within a margin of it, so that the
router may move them too. Clock nets stay held, so that the clock tree keeps release 1.0's wires. The
list only grows from round to round. Names are the database's, escapes and all.

A repair round (--repair) reads the layout that the rounds so far spliced together, in which
every net is regular, and lists afresh every net that the violations name or that has a wire
beside them, routed by an earlier round or held, clock nets apart. Nets given with --also (the
held nets that lie on the new cells, from eco/conflict_nets.py) are listed too, clock nets among
them, since a wire that crosses a cell must move whatever it carries.
"""

import argparse
import re
import sys

# Layers whose held wires are released near a violation, and the layers that a cut's
# violation stands for
LOWER_LAYERS = ("M1", "M2", "M3", "M4", "M5")
CUT_LAYERS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4"), "V4": ("M4", "M5")}


def read_markers(path):
    """Violations as (nets, layer, box in um)"""
    text = open(path).read()
    markers = []
    pattern = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                         r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    for match in pattern.finditer(text):
        nets = [s[4:] for s in match.group(2).split() if s.startswith("net:")]
        box = tuple(float(match.group(i)) for i in range(3, 7))
        markers.append((nets, match.group(7), box))
    if text.count("violation type") != len(markers):
        raise SystemExit("release_nets: %d violations in %s, %d parsed" % (text.count("violation type"), path, len(markers)))
    return markers


def wire_boxes(def_path, clocks, regular):
    """Boxes of the regular wires of each net on the lower layers, in um; clock nets apart"""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    boxes = {}
    regular.clear()
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        name = entry.group(1)
        regular.add(name)
        if re.search(r"\+\s*USE\s+CLOCK\b", entry.group(2)):
            clocks.add(name)
            continue
        for part in re.split(r"\b(?:ROUTED|FIXED|NEW)\b", entry.group(2))[1:]:
            words = part.split()
            if not words or words[0] not in LOWER_LAYERS:
                continue
            layer = words[0]
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x / units, y / units))
            if points:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                boxes.setdefault(name, []).append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc", help="the router's violations after the round")
    parser.add_argument("held", help="layout of the round with the held nets' wires (DEF)")
    parser.add_argument("routed", help="nets that the round routed")
    parser.add_argument("out", help="held nets to reroute next round, with the earlier rounds' ones")
    parser.add_argument("--margin", type=float, default=0.2, help="um round a violation")
    parser.add_argument("--repair", action="store_true",
                        help="list routed and held nets alike, afresh, for a repair round")
    parser.add_argument("--also", help="nets to list as well (those that eco/conflict_nets.py found)")
    args = parser.parse_args()

    markers = read_markers(args.drc)
    also = set(open(args.also).read().split()) if args.also else set()
    if not markers and not also:
        raise SystemExit("release_nets: no violations in %s and no other nets, so nothing to release" % args.drc)
    routed = set() if args.repair else set(open(args.routed).read().split())
    released = set()
    if not args.repair:
        try:
            released = set(open(args.out).read().split())
        except FileNotFoundError:
            pass
    # Supply nets are special nets, never released
    named = {net for nets, _, _ in markers for net in nets if net not in routed}
    near = set()
    clocks = set()
    regular = set()
    boxes = wire_boxes(args.held, clocks, regular)
    for name, shapes in boxes.items():
        if name in routed or name in named:
            continue
        for nets, layer, (x1, y1, x2, y2) in markers:
            layers = CUT_LAYERS.get(layer, (layer,))
            if any(on in layers and a <= x2 + args.margin and c >= x1 - args.margin and b <= y2 + args.margin
                   and d >= y1 - args.margin for on, a, b, c, d in shapes):
                near.add(name)
                break
    before = len(released)
    kept_clocks = named & clocks
    named = (named - clocks) & regular
    released |= named | near | also
    with open(args.out, "w") as out:
        out.write("\n".join(sorted(released)) + "\n")
    print("release_nets: %d violations, %d held nets named by them (%d clock nets among them stay held), %d more "
          "within %.1f um, %d listed besides; %d released in all (%d before)"
          % (len(markers), len(named), len(kept_clocks), len(near), args.margin, len(also), len(released), before))
    return 0


if __name__ == "__main__":
    sys.exit(main())
