#!/usr/bin/env python3
"""List the nets whose release 1.0 wires lie on the shapes of the ECO's new or changed cells.

A round of the ECO route holds every net that it does not route by its FIXED wires, and the
detailed router reports nothing between two fixed objects: a held wire of release 1.0 that
crosses a pin or obstruction of a cell that the patch placed where fill had been is neither
moved nor reported. Such a wire is a short or a spacing violation in the layout (the first
spliced layout had 15 shorts in sign-off's trace of the GDS, all of this kind).

This script reads release 1.0's final DEF (the start), the spliced layout and the cells' LEF,
and lists every net that no round has routed (its wires are release 1.0's) with an M1, V1 or M2
shape closer than the margin to an M1, V1 or M2 shape of a changed cell, unless that shape is a
pin of the same net. A changed cell is a cell of the layout, fill, decap and tap cells apart,
with no cell of the same footprint, place and orientation in the start (so that a swap of
threshold flavour, or a cell that the patch only renamed, is not a change). Names are the DEF's, escapes and all.
"""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("M1", "V1", "M2")
FILL = re.compile(r"^(DECAP|FILLER|TAPCELL|TAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BIN = 1000  # database units (1 um) per spatial bin


def footprint(master):
    return FLAVOUR.sub("", master)


def read_components(text):
    """name -> (master, x, y, orient) of every placed component"""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry.group(3))
        if place:
            cells[entry.group(1)] = (entry.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    return cells


def read_lef_macros(paths, wanted):
    """master -> (width, height, [(pin or None, layer, x1, y1, x2, y2)]) in um, for wanted masters"""
    macros = {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name = block.group(1)
            if name not in wanted:
                continue
            body = block.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            shapes = []
            if "POLYGON" in body:
                raise SystemExit("conflict_nets: %s has polygons, which this script does not read" % name)
            sections = [(pin.group(1), pin.group(2)) for pin in
                        re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)]
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
            if obs:
                sections.append((None, obs.group(1)))
            for pin, part in sections:
                layer = None
                for statement in part.split(";"):
                    words = statement.split()
                    if not words:
                        continue
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer in LAYERS:
                        x1, y1, x2, y2 = map(float, words[1:5])
                        shapes.append((pin, layer, x1, y1, x2, y2))
            macros[name] = (float(size.group(1)), float(size.group(2)), shapes)
    missing = wanted - set(macros)
    if missing:
        raise SystemExit("conflict_nets: no LEF for %s" % ", ".join(sorted(missing)))
    return macros


def place_box(box, x, y, orient, width, height):
    """A macro box (um, macro frame) placed at (x, y) in database units with the DEF orientation"""
    x1, y1, x2, y2 = box
    if orient == "N":
        pass
    elif orient == "FS":
        y1, y2 = height - y2, height - y1
    elif orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "S":
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    else:
        raise SystemExit("conflict_nets: orientation %s is not read" % orient)
    return (x + round(x1 * 1000), y + round(y1 * 1000), x + round(x2 * 1000), y + round(y2 * 1000))


def read_vias(lef_text, def_text):
    """via name -> [(layer, x1, y1, x2, y2)] in database units, for M1, V1 and M2"""
    vias = {}
    for block in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", lef_text, re.M | re.S):
        shapes = []
        layer = None
        for statement in block.group(2).split(";"):
            words = statement.split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer in LAYERS:
                shapes.append((layer,) + tuple(round(float(v) * 1000) for v in words[1:5]))
        vias[block.group(1)] = shapes
    start = def_text.find("\nVIAS ")
    if start >= 0:
        end = def_text.index("\nEND VIAS", start)
        for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", def_text[start:end], re.M | re.S):
            shapes = []
            for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    entry.group(2)):
                if rect.group(1) in LAYERS:
                    shapes.append((rect.group(1),) + tuple(int(rect.group(i)) for i in range(2, 6)))
            if "VIARULE" in entry.group(2):
                shapes = None  # generated by a rule: only the supply grid uses these
            vias[entry.group(1)] = shapes
    return vias


def net_shapes(body, vias, half_width, name):
    """(layer, x1, y1, x2, y2) in database units of a regular net's wiring, M1, V1 and M2 only"""
    shapes = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", body)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                px = points[-1][0] if values[0] == "*" else int(values[0])
                py = points[-1][1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((px, py, ext))
                index = close + 1
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                if layer in LAYERS and points:
                    px, py = points[-1][:2]
                    dx1, dy1, dx2, dy2 = map(int, values)
                    shapes.append((layer, px + dx1, py + dy1, px + dx2, py + dy2))
                index += 7
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
                index += 2
            else:
                via = vias.get(token, "missing")
                if via == "missing":
                    if re.match(r"^-?\d+$", token):
                        index += 1
                        continue
                    raise SystemExit("conflict_nets: net %s uses via %s, which neither the LEF nor the DEF defines"
                                     % (name, token))
                if via is None:
                    raise SystemExit("conflict_nets: net %s uses the rule-generated via %s" % (name, token))
                px, py = points[-1][:2]
                for vlayer, x1, y1, x2, y2 in via:
                    shapes.append((vlayer, px + x1, py + y1, px + x2, py + y2))
                index += 1
        if layer in LAYERS and layer in half_width and len(points) >= 2:
            w = half_width[layer]
            for (ax, ay, aext), (bx, by, bext) in zip(points, points[1:]):
                ea = w if aext is None else aext
                eb = w if bext is None else bext
                if ay == by:
                    left, right = (ax, bx) if ax <= bx else (bx, ax)
                    el, er = (ea, eb) if ax <= bx else (eb, ea)
                    shapes.append((layer, left - el, ay - w, right + er, ay + w))
                else:
                    low, high = (ay, by) if ay <= by else (by, ay)
                    el, eh = (ea, eb) if ay <= by else (eb, ea)
                    shapes.append((layer, ax - w, low - el, ax + w, high + eh))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("start", help="release 1.0's final DEF")
    parser.add_argument("layout", help="the spliced layout (DEF)")
    parser.add_argument("routed", help="nets that any round of the route has routed")
    parser.add_argument("out", help="nets to reroute")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--margin", type=float, default=0.036, help="um between a held wire and a cell's shape")
    args = parser.parse_args()

    start_text = open(args.start).read()
    start = read_components(start_text)
    del start_text
    text = open(args.layout).read()
    layout = read_components(text)
    routed = set(open(args.routed).read().split())
    if not layout:
        raise SystemExit("conflict_nets: no components in %s" % args.layout)

    # A cell that the patch renamed keeps its place: it is the same cell under another name
    placed = {(footprint(master), x, y, orient) for master, x, y, orient in start.values()}
    changed = {}
    for name, (master, x, y, orient) in layout.items():
        if FILL.match(master) or (footprint(master), x, y, orient) in placed:
            continue
        changed[name] = (master, x, y, orient)
    macros = read_lef_macros(args.lef[1:], {master for master, _, _, _ in changed.values()})

    tech = open(args.lef[0]).read()
    half_width = {}
    for layer in ("M1", "M2"):
        block = re.search(r"^LAYER\s+%s\b(.*?)^END\s+%s\b" % (layer, layer), tech, re.M | re.S)
        half_width[layer] = round(float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", block.group(1), re.M).group(1)) * 500)
    vias = read_vias(tech, text)

    # Pins of the changed cells, by net, from the layout's connections
    start_nets = text.index("\nNETS ")
    end_nets = text.index("\nEND NETS", start_nets)
    entries = list(re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start_nets:end_nets], re.M | re.S))
    pin_net = {}
    for entry in entries:
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2).split("+")[0]):
            if inst in changed:
                pin_net[(inst, pin)] = entry.group(1)

    margin = round(args.margin * 1000)
    grid = defaultdict(list)
    count = 0
    for name, (master, x, y, orient) in changed.items():
        width, height, shapes = macros[master]
        for pin, layer, *box in shapes:
            x1, y1, x2, y2 = place_box(box, x, y, orient, width, height)
            owner = pin_net.get((name, pin)) if pin else None
            item = (layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin, name, pin, owner)
            for bx in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
                for by in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
                    grid[(bx, by)].append(item)
            count += 1

    conflicts = {}
    checked = 0
    for entry in entries:
        name = entry.group(1)
        body = entry.group(2)
        if name in routed or "ROUTED" not in body:
            continue
        checked += 1
        for layer, x1, y1, x2, y2 in net_shapes(body, vias, half_width, name):
            hit = None
            for bx in range(x1 // BIN, x2 // BIN + 1):
                for by in range(y1 // BIN, y2 // BIN + 1):
                    for clayer, cx1, cy1, cx2, cy2, cell, pin, owner in grid.get((bx, by), ()):
                        if clayer == layer and owner != name and cx1 < x2 and cx2 > x1 and cy1 < y2 and cy2 > y1:
                            hit = "%s %s %s at %.3f %.3f" % (layer, cell, pin or "obstruction", x1 / 1000, y1 / 1000)
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                conflicts[name] = hit
                break

    with open(args.out, "w") as out:
        for name in sorted(conflicts):
            out.write(name + "\n")
    print("conflict_nets: %d changed cells (%d shapes), %d nets with release 1.0's wires checked, %d lie on a changed "
          "cell within %.3f um" % (len(changed), count, checked, len(conflicts), args.margin))
    for name in sorted(conflicts)[:20]:
        print("conflict_nets: %s: %s" % (name, conflicts[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
