#!/usr/bin/env python3
# core_clk insertion delay and skew

import argparse
import re
from pathlib import Path

import checklib

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0


def read_arrivals(check, path):
    path = checklib.need_file(check, path, "arrival list")
    counts = {}
    sinks = {}
    unclocked = []
    listed = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if parts == ["end"]:
            ended = True
        elif len(parts) == 2 and parts[0] in ("registers", "sequential_instances"):
            counts[parts[0]] = int(parts[1])
        elif len(parts) == 3 and parts[0] == "clock":
            listed[parts[1]] = int(parts[2])
            sinks.setdefault(parts[1], [])
        elif len(parts) == 2 and parts[0] == "unclocked":
            unclocked.append(parts[1])
        elif len(parts) == 6 and parts[0] == "sink":
            clock, pin, master, late, early = parts[1:]
            if late == "none" or early == "none":
                sinks[clock].append((pin, master, None, None))
                continue
            try:
                sinks[clock].append((pin, master, float(late), float(early)))
            except ValueError:
                check.fail(f"{path}:{number}: cannot read {line!r}")
        else:
            check.fail(f"{path}:{number}: cannot read {line!r}")
    if not ended or set(counts) != {"registers", "sequential_instances"}:
        check.fail(f"{path} is incomplete")
    for clock, count in listed.items():
        if len(sinks[clock]) != count:
            check.fail(f"{path}: {clock} lists {count} sinks but gives {len(sinks[clock])}")
    return counts, sinks, unclocked


def read_annotation(check, path):
    """Drivers without parasitics, from report_parasitic_annotation."""
    text = checklib.need_file(check, path, "annotation report").read_text()
    found = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    if len(found) != 2:
        check.fail(f"cannot read {path}")
    return {kind: int(count) for count, kind in found}


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("--sdc", default=str(checklib.ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_PS)
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--report")
    parser.add_argument("--work", default=str(checklib.BUILD / "clock_tree"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    database = checklib.need_file(check, options.database, "database").resolve()
    spef = checklib.need_file(check, options.spef, "parasitics").resolve()
    sdc = checklib.need_file(check, options.sdc, "constraints").resolve()

    # Time the layout
    arrivals = work / "arrivals.txt"
    arrivals.unlink(missing_ok=True)
    Path(f"{arrivals}.annotation").unlink(missing_ok=True)
    check.say(f"timing {database.name} with {spef.name} at {options.corner}, propagated clocks")
    checklib.run_tool(check, ["openroad", "-exit", "-no_init", "-threads", str(options.threads),
                              checklib.ROOT / "scripts" / "clock_arrivals.tcl"],
                      work / "openroad.log", options.timeout,
                      env={"CHECK_DB": str(database), "CHECK_SPEF": str(spef), "CHECK_SDC": str(sdc),
                           "CHECK_CORNER": options.corner, "CHECK_OUT": str(arrivals),
                           "FLOW_BUILD": str(work), "FLOW_THREADS": str(options.threads)})
    counts, sinks, unclocked = read_arrivals(check, arrivals)
    annotation = read_annotation(check, Path(f"{arrivals}.annotation"))
    check.say(f"{annotation['unannotated']} drivers without parasitics, {annotation['partially unannotated']} partly without")
    check.note(f"unannotated_drivers {annotation['unannotated']} partly {annotation['partially unannotated']}")

    # Every register must be a sink of one clock
    problems = []
    found = sum(len(pins) for pins in sinks.values())
    check.say(f"{counts['sequential_instances']} flip-flops and macros in the database, "
              f"{counts['registers']} registers in the timer, {found} clock sinks")
    check.note(f"sequential_instances {counts['sequential_instances']}")
    check.note(f"registers {counts['registers']}")
    if not (counts["sequential_instances"] == counts["registers"] == found):
        problems.append(f"{counts['sequential_instances']} flip-flops and macros but {found} clock sinks"
                        + (f", no clock at {' '.join(unclocked[:3])}" if unclocked else ""))
    for clock, pins in sinks.items():
        blind = [pin for pin, _, late, _ in pins if late is None]
        if blind:
            problems.append(f"{len(blind)} {clock} sinks have no arrival, for example {blind[:3]}")

    # Insertion and skew
    # Skew is the spread of the late arrivals over the sinks. The spread down to the earliest
    # early arrival, which adds the derates, is written beside it for information.
    figures = {}
    for clock in ("core_clk", "apb_clk"):
        timed = [(late, early, pin, master) for pin, master, late, early in sinks.get(clock, []) if late is not None]
        if not timed:
            check.fail(f"no timed sink on {clock}")
        latest = max(timed)
        earliest = min(timed)
        earliest_early = min(timed, key=lambda item: item[1])
        macros = sum(1 for *_, master in timed if master in checklib.MACRO_MASTERS)
        skew = latest[0] - earliest[0]
        figures[clock] = (latest[0], skew)
        check.say(f"{clock}: {len(timed)} sinks ({macros} macro clock pins), insertion {latest[0]:.1f} ps at {latest[2]}, "
                  f"earliest {earliest[0]:.1f} ps at {earliest[2]}, skew {skew:.1f} ps")
        check.note(f"{clock}_sinks {len(timed)}")
        check.note(f"{clock}_macro_sinks {macros}")
        check.note(f"{clock}_insertion_ps {latest[0]:.1f} {latest[2]}")
        check.note(f"{clock}_earliest_ps {earliest[0]:.1f} {earliest[2]}")
        check.note(f"{clock}_skew_ps {skew:.1f}")
        check.note(f"{clock}_earliest_early_ps {earliest_early[1]:.1f} {earliest_early[2]}")
    insertion, skew = figures["core_clk"]
    check.note(f"insertion_limit_ps {options.insertion_limit:g}")
    check.note(f"skew_limit_ps {options.skew_limit:g}")
    if insertion > options.insertion_limit:
        problems.append(f"core_clk insertion {insertion:.1f} ps is over {options.insertion_limit:g} ps")
    if skew > options.skew_limit:
        problems.append(f"core_clk skew {skew:.1f} ps is over {options.skew_limit:g} ps")
    figure = (f"core_clk insertion {insertion:.1f} ps (limit {options.insertion_limit:g}), "
              f"skew {skew:.1f} ps (limit {options.skew_limit:g}) at {options.corner}")
    for problem in problems:
        check.say(problem)
        check.note(f"problem {problem}")
    check.finish(not problems, figure if not problems else f"{problems[0]}; {figure}")


if __name__ == "__main__":
    checklib.Check("check_clock_tree").run(main)
