#!/usr/bin/env python3
# Utilization of the final layout

import argparse
import re
from pathlib import Path

import checklib

START_PERCENT = 46.0


def union_area(boxes):
    """Area covered by a few rectangles, by compressed coordinates."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def measure(check, listing, halo_um):
    """Cell and macro areas of one layout, in um2."""
    unit = listing.dbu ** 2
    core = listing.core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit
    halo = round(halo_um * listing.dbu)
    cells = taps = 0.0
    counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
    macro_area = 0.0
    keep_outs = []
    for name, master, kind, status, width, height, box in listing.cells:
        area = width * height / unit
        if kind == "BLOCK":
            counts["macros"] += 1
            macro_area += area
            keep_outs.append((max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                              min(box[2] + halo, core[2]), min(box[3] + halo, core[3])))
        elif kind == "CORE_SPACER":
            counts["fill"] += 1
        elif kind == "CORE_WELLTAP":
            counts["taps"] += 1
            taps += area
        elif kind.startswith("CORE"):
            counts["cells"] += 1
            cells += area
        else:
            check.fail(f"{name} has master {master} of class {kind}, which is neither a cell nor a macro")
    if not counts["cells"] or not counts["macros"]:
        check.fail("the layout lacks cells or macros")
    keep_out_area = union_area(keep_outs) / unit
    return {
        "core_area": core_area, "cell_area": cells, "tap_area": taps, "macro_area": macro_area,
        "keep_out_area": keep_out_area, "counts": counts,
        "floorplan_pct": 100 * (cells + taps + macro_area) / core_area,
        "free_pct": 100 * (cells + taps) / (core_area - keep_out_area),
    }


def read_start(check, path):
    """utilization_pct of the floorplan report."""
    text = checklib.need_file(check, path, "floorplan report").read_text()
    match = re.search(r"^utilization_pct\s+(\S+)\s*$", text, re.M)
    if not match:
        check.fail(f"{path} has no utilization_pct line")
    try:
        return float(match.group(1))
    except ValueError:
        check.fail(f"{path}: cannot read utilization_pct {match.group(1)!r}")


def read_halo(check):
    settings = checklib.need_file(check, checklib.ROOT / "flow" / "settings.tcl", "flow settings")
    match = re.search(r"^set macro_halo (\S+)\s*$", settings.read_text(), re.M)
    if not match:
        check.fail(f"{settings} does not set macro_halo")
    return float(match.group(1))


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("final", help="final database (.odb) or its cell list")
    parser.add_argument("--placed", help="placed database (.odb) or its cell list")
    parser.add_argument("--floorplan-report", help="reports/floorplan.rpt of the flow")
    parser.add_argument("--report")
    parser.add_argument("--work", default=str(checklib.BUILD / "utilization"))
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    halo = read_halo(check)
    check.say(f"macro halo {halo:g} um, as the floorplan sets it")

    stages = [("final", options.final)]
    if options.placed:
        stages.append(("placed", options.placed))
    results = {}
    for stage, source in stages:
        figures = measure(check, checklib.cell_list(check, source, work), halo)
        results[stage] = figures
        counts = figures["counts"]
        check.say(f"{stage}: core {figures['core_area']:.1f} um2, {counts['cells']} cells {figures['cell_area']:.1f} um2, "
                  f"{counts['taps']} taps {figures['tap_area']:.1f} um2, {counts['macros']} macros "
                  f"{figures['macro_area']:.1f} um2 ({figures['keep_out_area']:.1f} um2 with halos), "
                  f"{counts['fill']} fill and decap cells left out")
        check.say(f"{stage}: {figures['floorplan_pct']:.2f} % of the core (cells, taps and macros), "
                  f"{figures['free_pct']:.2f} % of the core outside the macros and halos (cells and taps)")
        for key in ("core_area", "cell_area", "tap_area", "macro_area", "keep_out_area"):
            check.note(f"{stage}_{key}_um2 {figures[key]:.1f}")
        check.note(f"{stage}_cells {counts['cells']} taps {counts['taps']} macros {counts['macros']} "
                   f"fill_and_decap_left_out {counts['fill']}")
        check.note(f"{stage}_utilization_pct {figures['floorplan_pct']:.2f}")
        check.note(f"{stage}_free_area_density_pct {figures['free_pct']:.2f}")
    if options.floorplan_report:
        start = read_start(check, options.floorplan_report)
        check.say(f"floorplan: {start:.2f} % from its report, against the target of {START_PERCENT:g} %")
        check.note(f"floorplan_utilization_pct {start:.2f}")
    check.note(f"start_target_pct {START_PERCENT:g}")
    check.note("meaning the 46 % target sized the core from the synthesized cells with scan and the macros; "
               "the tree, repair and hold buffers raise the later figures, and no limit applies to them")
    final = results["final"]
    figure = (f"utilization {final['floorplan_pct']:.1f} % (target at the floorplan {START_PERCENT:g} %"
              + (f", placed {results['placed']['floorplan_pct']:.1f} %" if "placed" in results else "")
              + f"), {final['free_pct']:.1f} % of the area outside the macros and halos")
    check.finish(True, figure)


if __name__ == "__main__":
    checklib.Check("check_utilization").run(main)
