#!/usr/bin/env python3
# Abstract obstructions against the die

import argparse
import re
from pathlib import Path

import checklib

ROUTE_LAYER = re.compile(r"(?:\+ ROUTED|\bNEW|\+ FIXED|\+ COVER|\+ SHIELD \S+|\+ LAYER|\+ RECT|\+ POLYGON)\s+(\w+)")


def to_dbu(check, text, dbu, where):
    value = float(text) * dbu
    if abs(value - round(value)) > 1e-6:
        check.fail(f"{where}: {text} is off the {1 / dbu} um grid")
    return round(value)


def read_lef(check, path):
    """Strict reader for the abstract that write_abstract_lef gives: one statement a line."""
    lines = checklib.need_file(check, path, "abstract").read_text().splitlines()
    dbu = None
    macros = {}
    macro = pin = None
    state = ["top"]
    layer = None
    ended = False
    for number, raw in enumerate(lines, 1):
        line = " ".join(raw.split("#", 1)[0].split())
        where = f"{path}:{number}"
        if not line:
            continue
        words = line.split()
        scope = state[-1]
        if ended:
            check.fail(f"{where}: text after END LIBRARY")
        if scope == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
                continue
            if line == "UNITS":
                state.append("units")
            elif words[0] == "MACRO" and len(words) == 2:
                if dbu is None:
                    check.fail(f"{where}: MACRO before the UNITS section")
                macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}, "obs": {}, "obs_sections": 0}
                if words[1] in macros:
                    check.fail(f"{where}: macro {words[1]} is defined twice")
                macros[words[1]] = macro
                state.append("macro")
            elif line == "END LIBRARY":
                ended = True
            else:
                check.fail(f"{where}: cannot read {raw.strip()!r}")
        elif scope == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
            if match:
                dbu = int(match.group(1))
            elif line == "END UNITS":
                state.pop()
            else:
                check.fail(f"{where}: cannot read {raw.strip()!r} in UNITS")
        elif scope == "macro":
            if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
            if match:
                macro["size"] = (to_dbu(check, match.group(1), dbu, where), to_dbu(check, match.group(2), dbu, where))
                continue
            match = re.fullmatch(r"ORIGIN (\S+) (\S+) ;", line)
            if match:
                macro["origin"] = (to_dbu(check, match.group(1), dbu, where), to_dbu(check, match.group(2), dbu, where))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                state.append("pin")
            elif line == "OBS":
                macro["obs_sections"] += 1
                layer = None
                state.append("obs")
            elif line == f"END {macro['name']}":
                state.pop()
            else:
                check.fail(f"{where}: cannot read {raw.strip()!r} in macro {macro['name']}")
        elif scope == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE") and words[-1] == ";":
                continue
            if line == "PORT":
                layer = None
                state.append("port")
            elif line == f"END {pin}":
                state.pop()
            else:
                check.fail(f"{where}: cannot read {raw.strip()!r} in pin {pin}")
        elif scope in ("port", "obs"):
            match = re.fullmatch(r"LAYER (\S+) ;", line)
            rect = re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                layer = match.group(1)
            elif rect:
                if layer is None:
                    check.fail(f"{where}: RECT before any LAYER")
                box = tuple(to_dbu(check, value, dbu, where) for value in rect.groups())
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                target = macro["pins"] if scope == "port" else macro["obs"]
                target.setdefault(layer, []).append(box)
            elif scope == "port" and re.fullmatch(r"VIA \S+ \S+ \S+ ;", line):
                # A via in a pin only adds pin area, and pin area only relaxes the check
                layer = None
            elif line == "END":
                state.pop()
            else:
                check.fail(f"{where}: cannot read {raw.strip()!r} in {'a pin port' if scope == 'port' else 'OBS'}")
    if not ended:
        check.fail(f"{path} has no END LIBRARY line")
    if state != ["top"]:
        check.fail(f"{path} ends inside a {state[-1]} section")
    if not macros:
        check.fail(f"{path} holds no MACRO")
    return dbu, macros


def read_def(check, path, dbu):
    """The die box and every layer that the DEF's pins, special nets and nets put a shape on."""
    die = None
    units = None
    section = None
    seen = set()
    layers = {}
    with open(checklib.need_file(check, path, "DEF")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    units = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) != 2:
                        check.fail(f"{path}:{number}: the die is not a rectangle ({text})")
                    die = [int(value) for point in points for value in point]
                else:
                    match = re.match(r"(PINS|SPECIALNETS|NETS) \d+ ;", text)
                    if match:
                        section = match.group(1)
                        seen.add(section)
                continue
            if text == f"END {section}":
                section = None
                continue
            for name in ROUTE_LAYER.findall(text):
                layers[name] = layers.get(name, 0) + 1
    if units is None or die is None:
        check.fail(f"{path} has no {'UNITS' if units is None else 'DIEAREA'} line")
    missing = {"PINS", "SPECIALNETS", "NETS"} - seen
    if missing:
        check.fail(f"{path} has no {' or '.join(sorted(missing))} section")
    if section is not None:
        check.fail(f"{path} ends inside its {section} section")
    if not layers:
        check.fail(f"{path} routes nothing")
    if any(value * dbu % units for value in die):
        check.fail(f"the die {die} in 1/{units} um is off the LEF grid of 1/{dbu} um")
    die = [value * dbu // units for value in die]
    die = (min(die[0], die[2]), min(die[1], die[3]), max(die[0], die[2]), max(die[1], die[3]))
    return die, layers


def uncovered(area, rects):
    """Rectangles of area that no rectangle of rects covers, as vertical slabs merged where they line up."""
    x0, y0, x1, y1 = area
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects
               if a < x1 and c > x0 and b < y1 and d > y0]
    edges = sorted({x0, x1} | {box[0] for box in clipped} | {box[2] for box in clipped})
    gaps = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        bottom = y0
        for low, high in spans:
            if low > bottom:
                gaps.append([left, bottom, right, low])
            bottom = max(bottom, high)
        if bottom < y1:
            gaps.append([left, bottom, right, y1])
    merged = []
    for gap in sorted(gaps, key=lambda box: (box[1], box[3], box[0])):
        if merged and merged[-1][1] == gap[1] and merged[-1][3] == gap[3] and merged[-1][2] == gap[0]:
            merged[-1][2] = gap[2]
        else:
            merged.append(gap)
    return [tuple(gap) for gap in merged]


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract written by flow/handoff_physical.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
    parser.add_argument("--macro", default="xcopy_engine")
    parser.add_argument("--report")
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)

    # Read the abstract and the layout
    check.say(f"reading {options.lef}")
    dbu, macros = read_lef(check, options.lef)
    if options.macro not in macros:
        check.fail(f"{options.lef} has no macro {options.macro} (found {' '.join(macros)})")
    macro = macros[options.macro]
    check.say(f"reading {options.def_file}")
    die, def_layers = read_def(check, options.def_file, dbu)

    def um(value):
        return f"{value / dbu:g}"

    check.note(f"die_um {' '.join(um(value) for value in die)}")
    check.note(f"def_layers {' '.join(f'{name}:{count}' for name, count in sorted(def_layers.items()))}")

    # Compare the footprint with the die
    problems = []
    if macro["size"] is None:
        check.fail(f"macro {options.macro} has no SIZE")
    if macro["obs_sections"] != 1:
        check.fail(f"macro {options.macro} has {macro['obs_sections']} OBS sections, expected one")
    width, height = die[2] - die[0], die[3] - die[1]
    check.note(f"size_um {um(macro['size'][0])} {um(macro['size'][1])}")
    if macro["size"] != (width, height):
        problems.append(f"SIZE {um(macro['size'][0])} x {um(macro['size'][1])} um differs from the die "
                        f"{um(width)} x {um(height)} um")
    if macro["origin"] != (0, 0) or die[:2] != (0, 0):
        problems.append(f"the die starts at ({um(die[0])}, {um(die[1])}) and ORIGIN is "
                        f"({um(macro['origin'][0])}, {um(macro['origin'][1])}); the check expects both at 0 0")
    check.say(f"SIZE {um(macro['size'][0])} x {um(macro['size'][1])} um, die {um(width)} x {um(height)} um")

    # Find what each occupied layer leaves open to a parent router
    occupied = sorted(set(macro["obs"]) | set(macro["pins"]) | set(def_layers),
                      key=lambda name: (name not in def_layers, name))
    open_layers = []
    for layer in occupied:
        obstructions = macro["obs"].get(layer, [])
        pins = macro["pins"].get(layer, [])
        outside = [box for box in obstructions
                   if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
        if outside:
            problems.append(f"{layer}: an obstruction reaches outside the die ({' '.join(um(v) for v in outside[0])})")
        gaps = [piece for gap in uncovered(die, obstructions) for piece in uncovered(gap, pins)]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in gaps) / dbu ** 2
        rectangles = "" if not obstructions else f", {len(obstructions)} rectangles"
        check.note(f"layer {layer} obs_rects {len(obstructions)} pin_rects {len(pins)} open_um2 {area:.6f}")
        for box in gaps[:20]:
            check.note(f"open {layer} {' '.join(um(value) for value in box)}")
        if gaps:
            largest = max(gaps, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
            state = "no obstruction" if not obstructions else f"{area:.3f} um2 open in {len(gaps)} pieces"
            check.say(f"{layer}: {state}{rectangles}, largest from ({um(largest[0])}, {um(largest[1])}) "
                      f"to ({um(largest[2])}, {um(largest[3])})")
            open_layers.append((layer, state, largest))
        else:
            check.say(f"{layer}: no opening outside the pins{rectangles}")
    if open_layers:
        layer, state, largest = open_layers[0]
        problems.append(f"{len(open_layers)} of {len(occupied)} occupied layers leave part of the die open, "
                        f"first {layer} ({state}, largest from ({um(largest[0])}, {um(largest[1])}) "
                        f"to ({um(largest[2])}, {um(largest[3])}))")
    for problem in problems:
        check.say(problem)
        check.note(f"problem {problem}")
    if problems:
        check.finish(False, "; ".join(problems))
    check.finish(True, f"all {len(occupied)} occupied layers blocked over the {um(width)} x {um(height)} um die, "
                       f"SIZE equal to the die")


if __name__ == "__main__":
    checklib.Check("check_abstract").run(main)
