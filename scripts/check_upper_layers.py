#!/usr/bin/env python3
# Shapes above M7 in the GDS

import argparse
import os
import re
from pathlib import Path

import checklib

UPPER_NAMES = ("V7", "M8", "V8", "M9", "V9")


def read_kit_map(check, path):
    """'NAME : layer/datatype' lines of the derived kit's map."""
    entries = {}
    for number, line in enumerate(checklib.need_file(check, path, "layer map").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if not match:
            check.fail(f"{path}:{number}: cannot read {line!r}")
        entries[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return entries


def read_platform_map(check, path):
    """The LEF/DEF layer map of the platform's KLayout technology."""
    text = checklib.need_file(check, path, "KLayout technology").read_text()
    entries = {}
    for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for entry in re.findall(r"'([^']*)'", body):
            match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if not match:
                check.fail(f"{path}: cannot read the layer map entry {entry!r}")
            entries[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not entries:
        check.fail(f"{path} has no layer map entries")
    return entries


def read_pdk_map(check, path):
    """Columns name, purpose, layer, datatype of the PDK's layer map."""
    entries = []
    for number, line in enumerate(checklib.need_file(check, path, "PDK layer map").read_text().splitlines(), 1):
        parts = line.split()
        if not parts or line.lstrip().startswith("#"):
            continue
        if len(parts) < 4 or not parts[-2].isdigit() or not parts[-1].isdigit():
            check.fail(f"{path}:{number}: cannot read {line!r}")
        entries.append((parts[0], parts[1], int(parts[-2]), int(parts[-1])))
    return entries


def main(check):
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="xcopy_engine")
    parser.add_argument("--kit-map", default=str(checklib.ROOT / "build" / "kit" / "asap7_7m.map"))
    parser.add_argument("--platform-lyt", default=str(checklib.PLATFORM / "KLayout" / "asap7.lyt"))
    parser.add_argument("--pdk-map", default=str(pdk_root / "asap7" / "cdslib" / "asap7_TechLib_10" / "asap7_fromAPR.layermap"))
    parser.add_argument("--report")
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)
    try:
        import klayout.db as kdb
    except ImportError:
        check.fail("the klayout module is missing; run this with $PYTHON_EXE")

    # Find the GDS layer numbers above M7
    kit = read_kit_map(check, options.kit_map)
    platform = read_platform_map(check, options.platform_lyt)
    pdk = read_pdk_map(check, options.pdk_map)
    removed = {name: number for name, number in platform.items() if name not in kit}
    upper = {layer for name, (layer, _) in removed.items()}
    upper |= {layer for name, purpose, layer, _ in pdk if name in UPPER_NAMES or purpose.startswith("Pad/")}
    named = sorted({name.split(".")[0] for name in removed} | {name for name, _, _, _ in pdk if name in UPPER_NAMES}
                   | {"Pad" for _, purpose, _, _ in pdk if purpose.startswith("Pad/")})
    if "M7" not in kit or "M8" in kit or "M9" in kit:
        check.fail(f"the derived map {options.kit_map} does not end at M7")
    if not {"M8", "M9", "V7"} <= set(named):
        check.fail(f"the layer maps do not name M8, M9 and V7 (found {named})")
    clash = {layer for layer, _ in kit.values()} & upper
    if clash:
        check.fail(f"layers {sorted(clash)} are both in the derived kit and above M7")
    check.say(f"layers above M7: {' '.join(named)} on GDS layers {' '.join(map(str, sorted(upper)))}, any datatype")
    check.note(f"upper_layer_names {' '.join(named)}")
    check.note(f"upper_gds_layers {' '.join(map(str, sorted(upper)))}")

    # Count the shapes, flattened under the top cell and in every cell of the file
    gds = checklib.need_file(check, options.gds, "GDS")
    check.say(f"reading {gds}")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(options.top)
    if top is None:
        check.fail(f"{gds} has no cell {options.top}; top cells are {[cell.name for cell in layout.top_cells()][:5]}")
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in upper]
    flat = 0
    for index in indexes:
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec(index)
        count = 0
        while not iterator.at_end():
            count += 1
            iterator.next()
        flat += count
        check.note(f"placed_shapes {info.layer}/{info.datatype} {count}")
        check.say(f"layer {info.layer}/{info.datatype}: {count} shapes under {options.top}")
    stray = []
    for cell in layout.each_cell():
        for index in indexes:
            count = cell.shapes(index).size()
            if count:
                info = layout.get_info(index)
                stray.append(f"{cell.name} {info.layer}/{info.datatype} {count}")
    for line in stray[:50]:
        check.note(f"cell_shapes {line}")
    layers = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()})
    check.note(f"layers_in_file {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
    check.note(f"cells_in_file {layout.cells()}")
    check.say(f"{layout.cells()} cells, {len(layers)} layers in the file; {flat} shapes above M7 under {options.top}, "
              f"{len(stray)} cells with such shapes")
    figure = f"{flat} shapes above M7 under {options.top}, {len(stray)} cells of the file hold any"
    check.finish(flat == 0 and not stray, figure)


if __name__ == "__main__":
    checklib.Check("check_upper_layers").run(main)
