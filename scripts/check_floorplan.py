#!/usr/bin/env python3
# Floorplan and scan check

import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the floorplan and scan plan
UTILIZATION = 0.46
# Fixed outline and the band of starting utilization on it (plan, Floorplan, fixed outline)
CORE = (279.936, 199.800)
UTILIZATION_BAND = (0.44, 0.48)
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
CHANNEL_RANGE = (16.0, 20.0)
PORT_STRIP = 20.0
PORT_STRIP_TOLERANCE = 2.0
MIN_ROW_LENGTH = 14.0
ORIENTATIONS = {"R0", "MY", "MX", "R180"}
TOP_LAYER = "M7"
SIDE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
CLOCK_CORNER_DISTANCE = 10.0
APB_CLOCK_DISTANCE = 2.0
SCAN_CHAINS = 8
CORE_CHAINS = range(0, 7)
APB_CHAIN = 7
STRAP_SHARES = {"M5": 0.15, "M6": 0.20, "M7": 0.20}
V6_CUT_PITCH = 0.077
FLUSH = 0.05

failures = []


def report(name, problems):
    if problems:
        failures.append(name)
        print(f"check_floorplan: {name}: FAIL")
        for problem in problems[:12]:
            print(f"check_floorplan:   {problem}")
        if len(problems) > 12:
            print(f"check_floorplan:   and {len(problems) - 12} more")
    else:
        print(f"check_floorplan: {name}: ok")


def stop(message):
    print(f"check_floorplan: error: {message}")
    print("check_floorplan: FAIL")
    sys.exit(1)


def read_settings(path):
    """Plain 'set name value' lines of the flow settings, lists in braces kept as text."""
    if not path.is_file():
        stop(f"missing settings {path}")
    text = path.read_text()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{(?:[^{}]|\{[^{}]*\})*\}|\S+)\s*$", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].strip() if value.startswith("{") else value
    return settings


def need(settings, name, kind=str):
    if name not in settings:
        stop(f"the flow settings lack {name}")
    try:
        return kind(settings[name])
    except ValueError:
        stop(f"cannot read the setting {name} = {settings[name]!r}")


def read_pairs(path):
    if not path.is_file():
        stop(f"missing report {path}")
    pairs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2:
            stop(f"{path}:{number}: cannot read {line!r}")
        pairs[parts[0]] = parts[1]
    return pairs


def main():
    if len(sys.argv) != 2:
        stop("usage: openroad -python -exit scripts/check_floorplan.py DATABASE")
    try:
        import odb
    except ImportError:
        stop("run this under openroad -python, which provides the odb module")

    database = Path(sys.argv[1])
    build = Path(os.environ.get("FLOW_BUILD", database.parent))
    if not database.is_file():
        stop(f"missing database {database}")
    print(f"check_floorplan: reading {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{database} holds no design")
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDefUnits()

    def um(value):
        return value / dbu

    settings = read_settings(ROOT / "flow/settings.tcl")
    floorplan = read_pairs(build / "reports/floorplan.rpt")
    shares = build / "reports/pdn_share.rpt"
    chain_file = build / "scan_chains.txt"
    synchronizer_file = build / "synchronizers.txt"
    for path in (shares, chain_file, synchronizer_file):
        if not path.is_file():
            stop(f"missing {path}")

    # Settings against the targets
    problems = []
    if abs(need(settings, "core_utilization", float) - UTILIZATION) > 1e-9:
        problems.append(f"core_utilization is {settings['core_utilization']}, the target is {UTILIZATION}")
    if abs(need(settings, "aspect_ratio", float) - ASPECT_RATIO) > 1e-9:
        problems.append(f"aspect_ratio is {settings['aspect_ratio']}, the target is {ASPECT_RATIO}")
    fixed = (need(settings, "core_width", float), need(settings, "core_height", float))
    if max(abs(a - b) for a, b in zip(fixed, CORE)) > 1e-6:
        problems.append(f"the core in the settings is {fixed[0]} x {fixed[1]} um, the fixed outline {CORE[0]} x {CORE[1]} um")
    band = [float(value) / 100 for value in need(settings, "utilization_band").split()]
    if len(band) != 2 or abs(band[0] - UTILIZATION_BAND[0]) > 1e-9 or abs(band[1] - UTILIZATION_BAND[1]) > 1e-9:
        problems.append(f"utilization_band is {settings['utilization_band']}, the plan's band is "
                        f"{100 * UTILIZATION_BAND[0]:.0f} to {100 * UTILIZATION_BAND[1]:.0f} %")
    channel = need(settings, "channel_width", float)
    if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
        problems.append(f"channel_width {channel} lies outside {CHANNEL_RANGE}")
    if need(settings, "min_row_length", float) < MIN_ROW_LENGTH:
        problems.append(f"min_row_length is under {MIN_ROW_LENGTH} um")
    if need(settings, "signal_max_layer") != TOP_LAYER:
        problems.append(f"signal_max_layer is {settings['signal_max_layer']}, not {TOP_LAYER}")
    if need(settings, "scan_chains", int) != SCAN_CHAINS or need(settings, "apb_chain", int) != APB_CHAIN:
        problems.append("the scan settings are not eight chains with chain 7 on apb_clk")
    cut_pitch = [float(value) for value in need(settings, "m6_m7_cut_pitch").split()]
    if len(cut_pitch) != 2 or min(cut_pitch) < V6_CUT_PITCH:
        problems.append(f"m6_m7_cut_pitch {cut_pitch} is under {V6_CUT_PITCH} um")
    limits = need(settings, "strap_share_limit").split()
    for layer, limit in zip(limits[0::2], limits[1::2]):
        if float(limit) > STRAP_SHARES.get(layer, 0):
            problems.append(f"the strap share limit of {layer} is {limit}, above {STRAP_SHARES.get(layer)}")
    report("settings", problems)

    # Outline and utilization
    problems = []
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width, core_height = um(core.xMax() - core.xMin()), um(core.yMax() - core.yMin())
    for key in ("core_width_um", "core_height_um", "utilization_pct"):
        if key not in floorplan:
            stop(f"the floorplan report lacks {key}")
    if abs(float(floorplan["core_width_um"]) - core_width) > 0.01 or abs(float(floorplan["core_height_um"]) - core_height) > 0.01:
        problems.append("the core in the database differs from the floorplan report")
    if abs(core_width - CORE[0]) > 0.001 or abs(core_height - CORE[1]) > 0.001:
        problems.append(f"core {core_width:.3f} x {core_height:.3f} um is not the fixed outline {CORE[0]} x {CORE[1]} um")
    if abs(core_width / core_height - ASPECT_RATIO) > ASPECT_TOLERANCE:
        problems.append(f"core {core_width:.2f} x {core_height:.2f} um is {core_width / core_height:.3f}:1, not {ASPECT_RATIO}:1")
    start_utilization = float(floorplan["utilization_pct"]) / 100
    if not UTILIZATION_BAND[0] <= start_utilization <= UTILIZATION_BAND[1]:
        problems.append(f"utilization at the floorplan is {100 * start_utilization:.2f} %, outside "
                        f"{100 * UTILIZATION_BAND[0]:.0f} to {100 * UTILIZATION_BAND[1]:.0f} %")
    placed = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts())
    print(f"check_floorplan: core {core_width:.3f} x {core_height:.3f} um, utilization {100 * start_utilization:.1f} % "
          f"at the floorplan and {100 * placed / (core_width * core_height):.1f} % now")
    report("outline", problems)

    # Macros
    problems = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    expected = {"fakeram_256x128": 8, "fakeram7_64x256": 1, "fakeram7_128x64": 2}
    for master, count in expected.items():
        if len(by_master.get(master, [])) != count:
            problems.append(f"{len(by_master.get(master, []))} instances of {master}, expected {count}")
    if set(by_master) - set(expected):
        problems.append(f"unexpected macros {sorted(set(by_master) - set(expected))}")
    if problems:
        report("macros", problems)
        stop("the macro set is wrong, so the placement checks cannot run")

    grid = tech.getManufacturingGrid() or 1
    m4 = tech.findLayer("M4")
    m4_tracks = block.findTrackGrid(m4).getGridY()
    m4_origin, m4_step = m4_tracks[0], m4_tracks[1] - m4_tracks[0]
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() not in ORIENTATIONS:
            problems.append(f"{name} has orientation {inst.getOrient()}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{name} lies outside the core")
        if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid:
            problems.append(f"{name} is off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is not fixed ({inst.getPlacementStatus()})")
        for other, other_box in boxes:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                problems.append(f"{name} overlaps {other}")
        boxes.append((name, box))

        # Signal pins on M4 tracks
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            if ((box.yMin() + box.yMax()) // 2 - m4_origin) % m4_step:
                problems.append(f"{name}/{iterm.getMTerm().getName()} is off the M4 tracks")
    report("macro legality", [problem for problem in problems if "tracks" not in problem][:50]
           + sorted({problem.split("/")[0] + " has pins off the M4 tracks" for problem in problems if "tracks" in problem}))

    # Staging columns
    problems = []
    pattern = re.compile(need(settings, "staging_name_pattern"))
    staging = {}
    for inst in by_master["fakeram_256x128"]:
        match = pattern.search(inst.getName())
        if not match:
            stop(f"cannot read bank and half from {inst.getName()}")
        staging[(int(match.group(1)), match.group(2))] = inst
    columns = [((0, "low"), (1, "low"), "MY", "R180"), ((0, "high"), (1, "high"), "R0", "MX"),
               ((2, "low"), (3, "low"), "MY", "R180"), ((2, "high"), (3, "high"), "R0", "MX")]
    spans = []
    for number, (north_key, south_key, north_orient, south_orient) in enumerate(columns, 1):
        if north_key not in staging or south_key not in staging:
            problems.append(f"column {number} lacks bank {north_key} or {south_key}")
            continue
        north, south = staging[north_key], staging[south_key]
        if north.getOrient() != north_orient or south.getOrient() != south_orient:
            problems.append(f"column {number}: {north.getName()} {north.getOrient()} and {south.getName()} {south.getOrient()}, "
                            f"expected {north_orient} and {south_orient}")
        north_box, south_box = north.getBBox(), south.getBBox()
        if um(core.yMax() - north_box.yMax()) > FLUSH:
            problems.append(f"column {number}: {north.getName()} is {um(core.yMax() - north_box.yMax()):.3f} um below the core's north edge")
        if north_box.yMin() < south_box.yMax() or um(north_box.yMin() - south_box.yMax()) > FLUSH or north_box.xMin() != south_box.xMin():
            problems.append(f"column {number}: {south.getName()} does not sit right below {north.getName()}")
        spans.append((um(north_box.xMin()), um(north_box.xMax())))
    if len(spans) == 4:
        for first, second in ((0, 1), (2, 3)):
            gap = spans[second][0] - spans[first][1]
            if not CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1]:
                problems.append(f"the channel between columns {first + 1} and {second + 1} is {gap:.2f} um")
        if abs(spans[2][0] - spans[1][1]) > 0.01:
            problems.append("columns 2 and 3 do not abut")
        strip = um(core.xMax()) - spans[3][1]
        if abs(strip - PORT_STRIP) > PORT_STRIP_TOLERANCE:
            problems.append(f"the east port strip is {strip:.2f} um")
        print(f"check_floorplan: staging columns at x = {', '.join(f'{low:.2f}' for low, _ in spans)} um")
    report("staging columns", problems)

    # Token table and segment queue on the north edge
    problems = []
    for inst in by_master["fakeram7_64x256"]:
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, its pins must face the parser to the west (R0)")
        if um(core.yMax() - inst.getBBox().yMax()) > FLUSH:
            problems.append(f"{inst.getName()} is not on the north edge")
    queue = sorted(by_master["fakeram7_128x64"], key=lambda inst: -inst.getBBox().yMax())
    if um(core.yMax() - queue[0].getBBox().yMax()) > FLUSH:
        problems.append(f"{queue[0].getName()} is not on the north edge")
    if queue[0].getBBox().xMin() != queue[1].getBBox().xMin() or um(queue[0].getBBox().yMin() - queue[1].getBBox().yMax()) > FLUSH:
        problems.append("the segment queue macros do not form one column")
    staging_west = min(inst.getBBox().xMin() for inst in by_master["fakeram_256x128"])
    for inst in by_master["fakeram7_64x256"] + queue:
        if inst.getBBox().xMax() > staging_west:
            problems.append(f"{inst.getName()} lies east of the staging block")
    report("token and queue macros", problems)

    # Keep-outs and rows
    problems = []
    halo = round(need(settings, "macro_halo", float) * dbu)
    keep_outs = [(inst.getName(), odb.Rect(inst.getBBox().xMin() - halo, inst.getBBox().yMin() - halo,
                                           inst.getBBox().xMax() + halo, inst.getBBox().yMax() + halo)) for inst in macros]
    for row in block.getRows():
        box = row.getBBox()
        if um(box.xMax() - box.xMin()) < MIN_ROW_LENGTH - 1e-6:
            problems.append(f"row {row.getName()} is {um(box.xMax() - box.xMin()):.2f} um long")
        for name, keep_out in keep_outs:
            if box.xMin() < keep_out.xMax() and keep_out.xMin() < box.xMax() and box.yMin() < keep_out.yMax() and keep_out.yMin() < box.yMax():
                problems.append(f"row {row.getName()} enters the keep-out of {name}")
    row_heights = {row.getBBox().yMin() for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all(inst.getBBox().yMin() in row_heights for inst in cells)
    tapped = set()
    for inst in cells:
        box = inst.getBBox()
        if inst.getMaster().getType() == "CORE_WELLTAP":
            tapped.add((box.yMin(), box.xMin()))
            continue
        if not legal:
            continue
        for name, keep_out in keep_outs:
            if box.xMin() < keep_out.xMax() and keep_out.xMin() < box.xMax() and box.yMin() < keep_out.yMax() and keep_out.yMin() < box.yMax():
                problems.append(f"{inst.getName()} lies in the keep-out of {name}")
    if not legal:
        print("check_floorplan: note: cells are not legalized yet, so cells in keep-outs are judged on the placed database only")
    for row in block.getRows():
        box = row.getBBox()
        if not any(y == box.yMin() and box.xMin() <= x < box.xMax() for y, x in tapped):
            problems.append(f"row {row.getName()} has no tap")
    report("keep-outs and rows", problems)

    # Pins by side, layer and bit order
    problems = []
    edges = {}
    text = re.search(r"set pin_edges \{(.*?)\n\}", (ROOT / "flow/settings.tcl").read_text(), re.S)
    if not text:
        stop("the flow settings lack pin_edges")
    for side, prefixes in re.findall(r"(\w+) \{([^}]*)\}", text.group(1)):
        edges[side] = prefixes.split()
    if set(edges) != set(SIDE_LAYERS):
        stop(f"pin_edges names the sides {sorted(edges)}")
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for side, prefixes in edges.items() for prefix in prefixes if name.startswith(prefix)), None)
        pins = bterm.getBPins()
        if side is None:
            problems.append(f"{name} belongs to no side")
            continue
        if len(pins) != 1 or not pins[0].getBoxes():
            problems.append(f"{name} has {len(pins)} pins")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(), "south": box.yMin() == die.yMin()}
        if not touches[side]:
            problems.append(f"{name} is not on the {side} edge")
        if layer != SIDE_LAYERS[side]:
            problems.append(f"{name} is on {layer}, not {SIDE_LAYERS[side]}")
        along = (box.xMin() + box.xMax()) / 2 if side == "south" else (box.yMin() + box.yMax()) / 2
        positions[name] = (side, along)
    buses = {}
    for name, (side, along) in positions.items():
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), along))
    for bus, bits in buses.items():
        ordered = [along for _, along in sorted(bits)]
        if ordered != sorted(ordered):
            problems.append(f"{bus} is not in bit order")
    if "core_clk" not in positions or positions["core_clk"][0] != "south" or um(positions["core_clk"][1] - core.xMin()) > CLOCK_CORNER_DISTANCE:
        problems.append("core_clk is not at the southwest corner")
    apb = [along for name, (side, along) in positions.items() if name.startswith("apb_p")]
    if "apb_clk" not in positions or not apb or min(abs(along - positions["apb_clk"][1]) for along in apb) > APB_CLOCK_DISTANCE * dbu:
        problems.append("apb_clk is not beside the APB pins")
    report("pins", problems)

    # Routing layers
    problems = []
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    if routing != [f"M{index}" for index in range(1, 8)]:
        problems.append(f"the technology routes on {routing}, not M1 to M7")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() not in routing:
                    problems.append(f"{net.getName()} has a strap on {shape.getTechLayer().getName()}")
    for number, line in enumerate(shares.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 5:
            stop(f"{shares}:{number}: cannot read {line!r}")
        if float(parts[4]) > STRAP_SHARES[parts[0]]:
            problems.append(f"{parts[0]} straps take {100 * float(parts[4]):.1f} % of the tracks over {parts[1]}")
    report("routing layers and grid", problems)

    # Scan chains
    problems = []
    synchronizers = [line for line in synchronizer_file.read_text().split() if line]

    def loads(net, seen=None):
        """Pins that a net reaches through buffers and inverter pairs that repair may add."""
        found = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                continue
            if inst.getMaster().getName().startswith("BUF"):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    found += loads(output.getNet())
            else:
                found.append(iterm)
        return found

    def ports(net):
        found = [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and inst.getMaster().getName().startswith("BUF"):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    found += ports(output.getNet())
        return found

    def clock_of(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(50):
            if net is None:
                return None
            inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if inputs:
                return inputs[0]
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return None
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            pin = "CLK" if master.startswith("ICG") else "A"
            if not (master.startswith("ICG") or master.startswith("BUF") or master.startswith("CLKBUF")):
                return None
            net = driver.findITerm(pin).getNet()
        return None

    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    for prefix in synchronizers:
        if not any(inst.getName().startswith(prefix + ".") and "DFF" in inst.getMaster().getName() for inst in block.getInsts()):
            problems.append(f"no flop of the synchronizer {prefix} is found by its name")
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("DFFHQN") and not any(inst.getName().startswith(prefix + ".") for prefix in synchronizers):
            problems.append(f"{inst.getName()} is a plain flop outside the synchronizers")
    chained = {}
    listed = {}
    for number, line in enumerate(chain_file.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 4:
            stop(f"{chain_file}:{number}: cannot read {line!r}")
        listed.setdefault(int(parts[0]), []).append(parts[3])
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"scan_in[{chain}] is missing or unconnected")
            continue
        order = []
        net = scan_in.getNet()
        while True:
            targets = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SI"]
            if f"scan_out[{chain}]" in ports(net):
                break
            if len(targets) != 1:
                problems.append(f"chain {chain} breaks after {len(order)} flops")
                break
            inst = targets[0].getInst()
            if inst.getName() in chained:
                problems.append(f"chain {chain} reaches {inst.getName()} of chain {chained[inst.getName()]}")
                break
            chained[inst.getName()] = chain
            order.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"{inst.getName()}/QN is unconnected")
                break
        clocks = {clock_of(inst) for inst in order}
        want = "apb_clk" if chain == APB_CHAIN else "core_clk"
        if clocks != {want}:
            problems.append(f"chain {chain} holds flops of {sorted(map(str, clocks))}, not only {want}")
        if [inst.getName() for inst in order] != listed.get(chain, []):
            problems.append(f"chain {chain} differs from the written chain order")
        for inst in order:
            if any(inst.getName().startswith(prefix + ".") for prefix in synchronizers):
                problems.append(f"chain {chain} holds the synchronizer flop {inst.getName()}")
        print(f"check_floorplan: chain {chain} on {want}, {len(order)} flops")
    missed = sorted(set(scan_flops) - set(chained))
    if missed:
        problems.append(f"{len(missed)} scan flops are on no chain, for example {missed[:3]}")
    report("scan chains", problems)

    if failures:
        print(f"check_floorplan: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
