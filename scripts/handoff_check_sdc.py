#!/usr/bin/env python3
# Stand-alone hand-off constraints against the block's own

import argparse
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import checklib
from check_timing_model import read_slacks

TOLERANCE_PS = 0.5


def port_slacks(check, side, corner, sdc, options, work):
    """Port slacks of the routed block under one set of constraints, read as sign-off reads them."""
    out = work / f"{side}.txt"
    out.unlink(missing_ok=True)
    check.say(f"port slacks under the {side} constraints at {corner}")
    checklib.run_tool(check, ["openroad", "-exit", "-no_init", "-threads", str(options.threads),
                              checklib.ROOT / "scripts" / "port_slacks.tcl"],
                      work / f"{side}.log", options.timeout,
                      env={"CHECK_SIDE": "flat", "CHECK_VIEW": "signoff", "CHECK_CORNER": corner,
                           "CHECK_OUT": str(out), "CHECK_SDC": str(sdc),
                           "CHECK_INPUTS": f"{options.database} {options.spef}",
                           "CHECK_DB": str(options.database), "CHECK_SPEF": str(options.spef),
                           "FLOW_BUILD": str(work), "FLOW_THREADS": str(options.threads)})
    return read_slacks(check, out)


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("handoff", help="folder with xcopy_engine_MODE_CORNER.sdc")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--report")
    parser.add_argument("--work", default=str(checklib.BUILD / "handoff_sdc"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)
    options.database = checklib.need_file(check, options.database, "database").resolve()
    options.spef = checklib.need_file(check, options.spef, "parasitics").resolve()

    problems, figures = [], []
    for mode in options.modes.split(","):
        project = checklib.need_file(check, checklib.ROOT / "constraints" / f"{mode}.sdc", "constraints").resolve()
        for corner in options.corners.split(","):
            alone = checklib.need_file(check, Path(options.handoff) / f"xcopy_engine_{mode}_{corner}.sdc",
                                       "stand-alone constraints").resolve()
            work = Path(options.work).resolve() / f"{mode}_{corner}"
            work.mkdir(parents=True, exist_ok=True)

            # Time the block under both sets of constraints
            with ThreadPoolExecutor(max_workers=options.jobs) as pool:
                runs = {side: pool.submit(port_slacks, check, side, corner, sdc, options, work)
                        for side, sdc in (("project", project), ("standalone", alone))}
                slacks = {side: run.result() for side, run in runs.items()}
            block, standalone = slacks["project"], slacks["standalone"]
            if set(block) != set(standalone):
                check.fail(f"{mode} {corner}: the project constraints time {len(block)} port bits "
                           f"and the stand-alone ones {len(standalone)}")

            # Compare each timed port bit
            worst, timed = 0.0, 0
            for port in sorted(block):
                for index, kind in enumerate(("setup", "hold")):
                    first, second = block[port][index], standalone[port][index]
                    if first is None and second is None:
                        continue
                    if first is None or second is None:
                        problems.append(f"{mode} {corner} {kind} at {port}: timed under one set only "
                                        f"(project {first}, stand-alone {second})")
                        continue
                    timed += 1
                    difference = second - first
                    check.note(f"{mode} {corner} {kind} {port} project {first:.2f} standalone {second:.2f}")
                    worst = max(worst, abs(difference))
                    if abs(difference) > options.tolerance:
                        problems.append(f"{mode} {corner} {kind} at {port}: stand-alone {second:.2f} ps, "
                                        f"project {first:.2f} ps")
            if not timed:
                check.fail(f"{mode} {corner}: no port slack is timed")
            check.say(f"{mode} {corner}: {timed} port slacks, largest difference {worst:.2f} ps")
            figures.append(f"{mode} {corner} {worst:.2f} ps")

    check.note(f"tolerance_ps {options.tolerance:g}")
    for problem in problems[:20]:
        check.say(problem)
        check.note(f"problem {problem}")
    figure = f"largest stand-alone minus project port slack: {', '.join(figures)} (tolerance {options.tolerance:g} ps)"
    if problems:
        figure = f"{len(problems)} port slacks differ by more than {options.tolerance:g} ps; {figure}"
    check.finish(not problems, figure)


if __name__ == "__main__":
    checklib.Check("handoff_check_sdc").run(main)
