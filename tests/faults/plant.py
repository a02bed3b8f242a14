#!/usr/bin/env python3
# Bad inputs planted in a copy of the project

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "scripts"))
import selftest

# Relative paths only: a build folder that is a link is copied with the project,
# and an absolute path would damage the original. Each level has its own final views and
# synthesis; the ECO level keeps release 1.0's floorplan and placement before the tree, whose
# reports its own checks read, and both levels read the same constraints.
LEVELS = {
    "xcopy_engine": {"flow": Path("build/flow"), "synth": Path("build/flow/synth.v")},
    "xcopy_engine_eco1": {"flow": Path("build/eco1/flow"), "synth": Path("build/eco1/synth/synth.v")},
}
FLOW = LEVELS["xcopy_engine"]["flow"]
SYNTH = LEVELS["xcopy_engine"]["synth"]
FLOORPLAN_REPORT = Path("build/flow/reports/floorplan.rpt")
HELD_FLOP = "u_host_cmd_slice.skid_valid$_SDFFE_PP0P_"


def say(message):
    print(f"plant: {message}", flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"plant: missing or empty {path}")
    return path


def run(command, env=None):
    say("running " + " ".join(str(part) for part in command))
    process = subprocess.run([str(part) for part in command], env={**os.environ, **(env or {})})
    if process.returncode != 0:
        raise SystemExit(f"plant: {Path(str(command[0])).name} exited with {process.returncode}")


def scan_enable():
    netlist = need(FLOW / "final.v")
    return selftest.tie_scan_enable(netlist, need(FLOW / "scan_chains.txt"), netlist)


def reset_x():
    netlist = need(SYNTH)
    return selftest.hold_flop(netlist, HELD_FLOP, netlist)


def slvt_share():
    database = need(FLOW / "final.odb")
    run(["openroad", "-exit", "-no_init", "-threads", "1", "tests/faults/swap_to_slvt.tcl"],
        env={"PLANT_DB": str(database)})
    return f"every second R and L logic cell of {database} swapped to SLVT"


def clock_tree():
    database = need(FLOW / "final.odb")
    run(["openroad", "-exit", "-no_init", "-threads", "1", "tests/scripts/cut_clock_sink.tcl"],
        env={"CUT_DB": str(database), "CUT_OUT": str(database)})
    return f"one scan flip-flop's clock pin cut in {database}"


def upper_layers():
    gds = need(FLOW / "final.gds")
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise SystemExit("plant: PYTHON_EXE is not set, and the GDS needs the klayout module")
    run([python, "tests/faults/add_m8_shape.py", gds])
    return f"one M8 shape added to {gds}"


def utilization():
    report = need(FLOORPLAN_REPORT)
    lines = report.read_text().splitlines()
    garbled = [line for line in lines if line.split()[:1] == ["utilization_pct"]]
    if len(garbled) != 1:
        raise SystemExit(f"plant: {report} has {len(garbled)} utilization_pct lines, expected one")
    report.write_text("\n".join("utilization_pct n/a" if line in garbled else line for line in lines) + "\n")
    return f"utilization_pct of {report} made unreadable"


def clock_slew():
    sdc = need(Path("constraints/func.sdc"))
    limit = need(Path("tests/scripts/tight_clock_slew.sdc"))
    sdc.write_text(sdc.read_text() + "\n" + limit.read_text())
    return f"a 5 ps clock-path slew limit added to {sdc}"


def abstract():
    lef = need(FLOW / "handoff" / "xcopy_engine.lef")
    lines = lef.read_text().splitlines()
    # Every obstruction that reaches the north edge of the die stops 0.469 um short of it, as the
    # abstract of release 1.0 did
    inside = False
    cut = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and len(words) == 6 and words[0] == "RECT" and words[4] == "201.96":
            words[4] = "201.491"
            lines[number] = "     " + " ".join(words)
            cut += 1
    if cut == 0:
        raise SystemExit(f"plant: no obstruction of {lef} reaches y = 201.96 um")
    lef.write_text("\n".join(lines) + "\n")
    return f"{cut} obstructions of {lef} cut back to y = 201.491 um"


PLANTS = {"scan_enable": scan_enable, "reset_x": reset_x, "slvt_share": slvt_share, "clock_tree": clock_tree,
          "upper_layers": upper_layers, "utilization": utilization, "clock_slew": clock_slew,
          "abstract": abstract}


def main():
    global FLOW, SYNTH
    arguments = sys.argv[1:]
    level = "xcopy_engine"
    if arguments[:1] == ["--level"] and len(arguments) >= 2:
        level = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1 or arguments[0] not in PLANTS or level not in LEVELS:
        raise SystemExit(f"usage: plant.py [--level {'|'.join(LEVELS)}] {'|'.join(PLANTS)}")
    FLOW = LEVELS[level]["flow"]
    SYNTH = LEVELS[level]["synth"]
    os.chdir(ROOT)
    say(f"level {level}")
    say(PLANTS[arguments[0]]())


if __name__ == "__main__":
    main()
