#!/usr/bin/env python3
# Clock insertion delay at SS, TT and FF

import argparse
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ("core_clk", "apb_clk")
SINK_KINDS = ("pin_load", "latest", "earliest", "earliest_early", "macro_latest", "macro_earliest", "reference")


def fail(message):
    print(f"clock_insertion: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"clock_insertion: {message}", flush=True)


def need_file(path, what):
    path = Path(path).resolve()
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {what} {path}")
    return path


def run_corner(corner, options, work):
    """One OpenROAD session with the one corner loaded."""
    out = work / f"insertion_{corner}.txt"
    log = work / f"insertion_{corner}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ, INSERTION_DB=str(options.database), INSERTION_SPEF=str(options.spef),
               INSERTION_SDC=str(options.sdc), INSERTION_CORNER=corner, INSERTION_OUT=str(out),
               FLOW_BUILD=str(work / "flow"), FLOW_THREADS="1")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts" / "clock_insertion.tcl")]
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            return corner, f"timed out after {options.timeout} s (log {log})"
    if process.returncode != 0:
        tail = " | ".join(log.read_text(errors="replace").strip().splitlines()[-3:])
        return corner, f"openroad exited with {process.returncode} (log {log}): {tail}"
    say(f"{corner} done in {time.time() - started:.0f} s")
    return corner, None


def read_figures(path, corner):
    """The figures of one corner; every line must be understood."""
    if not path.is_file():
        fail(f"{corner}: no figures in {path}")
    figures = {clock: {} for clock in CLOCKS}
    header = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        where = f"{path}:{number}"
        try:
            if not parts or line.startswith("#"):
                continue
            if parts == ["end"]:
                ended = True
            elif parts[0] in ("corner", "database", "spef", "sdc") and len(parts) == 2:
                header[parts[0]] = parts[1]
            elif parts[0] == "annotation" and len(parts) == 3:
                header["unannotated"] = int(parts[1])
                header["partial"] = int(parts[2])
            elif parts[0] == "clock" and len(parts) == 4 and parts[1] in CLOCKS:
                figures[parts[1]]["registers"] = int(parts[2])
                figures[parts[1]]["macros"] = int(parts[3])
            elif parts[0] in SINK_KINDS and len(parts) == 5 and parts[1] in CLOCKS:
                figures[parts[1]][parts[0]] = (parts[2], float(parts[3]), float(parts[4]))
            elif parts[0] == "mean" and len(parts) == 3 and parts[1] in CLOCKS:
                figures[parts[1]]["mean"] = float(parts[2])
            else:
                fail(f"{where}: cannot read {line!r}")
        except ValueError:
            fail(f"{where}: cannot read {line!r}")
    if not ended:
        fail(f"{path} has no end line")
    if header.get("corner") != corner:
        fail(f"{path} is for corner {header.get('corner')}, not {corner}")
    for clock, found in figures.items():
        needed = ["registers", "macros", "mean", "pin_load", "latest", "earliest", "earliest_early", "reference"]
        if found.get("macros"):
            needed += ["macro_latest", "macro_earliest"]
        missing = [key for key in needed if key not in found]
        if missing:
            fail(f"{path}: {clock} lacks {' '.join(missing)}")
        if found["registers"] == 0:
            fail(f"{path}: {clock} reaches no register")
    return header, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--work", default=str(ROOT / "build" / "integ" / "clock_insertion"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--out")
    options = parser.parse_args()
    options.database = need_file(options.database, "database")
    options.spef = need_file(options.spef, "parasitics")
    options.sdc = need_file(options.sdc, "constraints")
    if not shutil.which("openroad"):
        fail("openroad is not on the PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # One session a corner, each on one thread
    say(f"timing {options.database} with {options.spef.name} under {options.sdc.name} at "
        f"{' '.join(options.corners)}, {options.jobs} sessions at a time")
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda corner: run_corner(corner, options, work), options.corners))
    errors = [f"{corner}: {error}" for corner, error in results if error]
    if errors:
        fail("; ".join(errors))

    # Tabulate
    lines = [f"# Generated by scripts/clock_insertion.py from {options.database} and {options.spef}, "
             f"constraints {options.sdc.name}",
             "# late and early rising arrivals in ps; latest and earliest registers by the late arrival",
             "corner clock registers macros pin_load_late latest_late earliest_late earliest_early "
             "macro_latest_late macro_earliest_late mean reference_late reference_early unannotated_drivers"]
    for corner in options.corners:
        header, figures = read_figures(work / f"insertion_{corner}.txt", corner)
        for clock in CLOCKS:
            found = figures[clock]
            macro = [f"{found[key][1]:.1f}" if key in found else "-" for key in ("macro_latest", "macro_earliest")]
            lines.append(" ".join([corner, clock, str(found["registers"]), str(found["macros"]),
                                   f"{found['pin_load'][1]:.1f}", f"{found['latest'][1]:.1f}",
                                   f"{found['earliest'][1]:.1f}", f"{found['earliest_early'][2]:.1f}",
                                   *macro, f"{found['mean']:.1f}", f"{found['reference'][1]:.2f}",
                                   f"{found['reference'][2]:.2f}", str(header["unannotated"])]))
        for clock in CLOCKS:
            found = figures[clock]
            say(f"{corner} {clock}: latest {found['latest'][1]:.1f} ps at {found['latest'][0]}, "
                f"earliest {found['earliest'][1]:.1f} ps at {found['earliest'][0]}, reference {found['reference'][0]}")
    text = "\n".join(lines) + "\n"
    if options.out:
        Path(options.out).write_text(text)
        say(f"wrote {options.out}")
    print(text, end="", flush=True)


if __name__ == "__main__":
    main()
