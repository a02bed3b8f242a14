#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
from pathlib import Path

import checklib

LIMIT_PERCENT = 32.0
PHYSICAL_KINDS = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="database (.odb) or cell list from scripts/cell_list.tcl")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    parser.add_argument("--report")
    parser.add_argument("--work", default=str(checklib.BUILD / "slvt_share"))
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    listing = checklib.cell_list(check, options.source, work)
    area_unit = listing.dbu ** 2

    # Count the logic cells by flavour; taps, fill and decap are left out
    counts = {}
    areas = {}
    physical = 0
    for name, master, kind, _, width, height, _ in listing.cells:
        if kind == "BLOCK":
            continue
        if kind in PHYSICAL_KINDS or kind.startswith("ENDCAP"):
            physical += 1
            continue
        if not kind.startswith("CORE"):
            check.fail(f"{name} has master {master} of class {kind}, which is neither a cell nor a macro")
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            check.fail(f"cannot tell the threshold flavour of {master} ({name})")
        flavour = match.group(1)
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0) + width * height / area_unit
    total = sum(counts.values())
    total_area = sum(areas.values())
    if not total:
        check.fail("no standard cell found")
    for flavour in ("L", "R", "SL"):
        count = counts.get(flavour, 0)
        area = areas.get(flavour, 0.0)
        check.say(f"{flavour}VT: {count} cells ({100 * count / total:.2f} %), {area:.1f} um2 ({100 * area / total_area:.2f} %)")
        check.note(f"flavour_{flavour} {count} {100 * count / total:.2f} % {area:.1f} um2 {100 * area / total_area:.2f} %")
    check.note(f"cells {total}")
    check.note(f"cell_area_um2 {total_area:.1f}")
    check.note(f"left_out_taps_fill_decap {physical}")
    share = 100 * counts.get("SL", 0) / total
    area_share = 100 * areas.get("SL", 0.0) / total_area
    check.note(f"slvt_share_pct {share:.2f}")
    check.note(f"slvt_area_share_pct {area_share:.2f}")
    check.note(f"limit_pct {options.limit:g} (on the cell count)")
    figure = (f"SLVT {share:.2f} % of {total} cells (limit {options.limit:g} % of the count), "
              f"{area_share:.2f} % of the cell area")
    check.finish(share <= options.limit, figure)


if __name__ == "__main__":
    checklib.Check("check_slvt_share").run(main)
