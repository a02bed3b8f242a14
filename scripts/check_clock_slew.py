#!/usr/bin/env python3
# Clock-path slew against the SDC's limit

import argparse
import concurrent.futures
import re
import shlex
from pathlib import Path

import checklib

CORNERS = ("SS", "TT", "FF")


def statements(check, path, seen):
    """Statements of an SDC and of the files it sources, with the file each came from."""
    path = Path(path).resolve()
    if path in seen:
        return []
    seen.add(path)
    text = checklib.need_file(check, path, "constraints").read_text()
    text = re.sub(r"\\\n", " ", text)
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found.append((path, number, line))
        if line.startswith("source "):
            target = line.split(None, 1)[1].strip()
            target = target.replace("$constraints_dir", str(path.parent))
            target = target.replace("[file dirname [info script]]", str(path.parent))
            if "$" in target or "[" in target:
                check.fail(f"{path}:{number}: cannot resolve the sourced file in {line!r}")
            found += statements(check, target, seen)
    return found


def clock_limits(check, files):
    """{(clock or '*', edge): limit in ps} of every set_max_transition -clock_path."""
    limits = {}
    seen = set()
    for sdc in files:
        for path, number, line in statements(check, sdc, seen):
            if "set_max_transition" not in line:
                continue
            words = line.split(None, 1)
            if words[0] != "set_max_transition":
                check.fail(f"{path}:{number}: set_max_transition inside another command, which this check can't read: {line!r}")
            match = re.match(r"set_max_transition\s+(.*?)\s+(\[.*\]|\S+)\s*(;.*)?$", line)
            options = shlex.split(match.group(1)) if match else []
            values = [word for word in options if not word.startswith("-")]
            if not match or len(values) != 1:
                check.fail(f"{path}:{number}: cannot read {line!r}")
            try:
                value = float(values[0])
            except ValueError:
                check.fail(f"{path}:{number}: the limit {values[0]!r} is not a number")
            flags = {word for word in options if word.startswith("-")}
            unknown = flags - {"-clock_path", "-data_path", "-rise", "-fall"}
            if unknown:
                check.fail(f"{path}:{number}: unknown options {sorted(unknown)}")
            if "-clock_path" not in flags and "-data_path" in flags:
                continue
            objects = match.group(2)
            if objects == "[all_clocks]":
                clocks = ["*"]
            elif re.fullmatch(r"\[get_clocks\s+\{?([\w\s]+)\}?\]", objects):
                clocks = re.fullmatch(r"\[get_clocks\s+\{?([\w\s]+)\}?\]", objects).group(1).split()
            elif "-clock_path" in flags:
                check.fail(f"{path}:{number}: cannot tell which clocks {objects!r} names")
            else:
                # A limit on ports or the design without -clock_path is no clock-path limit
                continue
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
            for clock in clocks:
                for edge in edges:
                    key = (clock, edge)
                    limits[key] = min(value, limits.get(key, value))
            check.say(f"{path.name}:{number}: clock-path slew limit {value:g} ps on {' '.join(clocks)} ({'/'.join(edges)})")
    check.say(f"read {' '.join(path.name for path in seen)}")
    return limits


def read_slews(check, path):
    path = checklib.need_file(check, path, "slew list")
    pins = []
    listed = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if parts == ["end"]:
            ended = True
        elif len(parts) == 3 and parts[0] == "clock":
            listed[parts[1]] = int(parts[2])
        elif len(parts) == 6 and parts[0] == "pin":
            clock, kind, name, rise, fall = parts[1:]
            if rise == "none" or fall == "none":
                check.fail(f"{path}:{number}: {name} has no slew")
            try:
                pins.append((clock, kind, name, float(rise), float(fall)))
            except ValueError:
                check.fail(f"{path}:{number}: cannot read {line!r}")
        else:
            check.fail(f"{path}:{number}: cannot read {line!r}")
    if not ended:
        check.fail(f"{path} is incomplete")
    for clock, count in listed.items():
        if sum(1 for pin in pins if pin[0] == clock) != count:
            check.fail(f"{path}: the pin count of {clock} does not match")
    return pins


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--mode", action="append", required=True,
                        help="NAME=SDC[,SDC...], once for each mode")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF, once for each corner")
    parser.add_argument("--report")
    parser.add_argument("--work", default=str(checklib.BUILD / "clock_slew"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    modes = {}
    for entry in options.mode:
        name, _, files = entry.partition("=")
        if not name or not files:
            check.fail(f"cannot read --mode {entry!r}")
        modes[name] = [checklib.need_file(check, path, "constraints").resolve() for path in files.split(",")]
    parasitics = {}
    for entry in options.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS:
            check.fail(f"unknown corner in --spef {entry!r}")
        parasitics[corner] = checklib.need_file(check, path, "parasitics").resolve()
    missing = [corner for corner in CORNERS if corner not in parasitics]
    if missing:
        check.fail(f"no parasitics given for {' '.join(missing)}")
    database = checklib.need_file(check, options.database, "database").resolve()

    # Read the limits that each mode's SDC sets
    limited = {}
    for mode, files in modes.items():
        limits = clock_limits(check, files)
        if limits:
            limited[mode] = limits
        else:
            check.say(f"{mode}: no clock-path slew limit is set in {', '.join(path.name for path in files)}")
        check.note(f"mode {mode} sdc {' '.join(str(path) for path in files)} "
                   f"limits {' '.join(f'{clock}/{edge}={value:g}' for (clock, edge), value in sorted(limits.items())) or 'none'}")
    if not limited:
        check.finish(True, "no clock-path slew limit is set in the SDC, so there is nothing to measure")

    # Measure every clock tree pin at each corner of each limited mode
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        for mode in limited:
            for corner in CORNERS:
                spef = parasitics[corner]
                out = work / f"{mode}_{corner}.slews"
                out.unlink(missing_ok=True)
                env = {"CHECK_DB": str(database), "CHECK_SPEF": str(spef), "CHECK_CORNER": corner, "CHECK_OUT": str(out),
                       "CHECK_SDC": " ".join(str(path) for path in modes[mode]), "FLOW_BUILD": str(work),
                       "FLOW_THREADS": "1"}
                command = ["openroad", "-exit", "-no_init", "-threads", "1", checklib.ROOT / "scripts" / "clock_slews.tcl"]
                jobs[(mode, corner)] = (out, pool.submit(checklib.run_tool, check, command,
                                                         work / f"{mode}_{corner}.log", options.timeout, env))
        for key, (out, future) in jobs.items():
            future.result()

    problems = []
    for (mode, corner), (out, _) in sorted(jobs.items()):
        pins = read_slews(check, out)
        limits = limited[mode]
        worst = {}
        over = []
        for clock, kind, name, rise, fall in pins:
            for edge, slew in (("rise", rise), ("fall", fall)):
                limit = limits.get((clock, edge), limits.get(("*", edge)))
                if limit is None:
                    continue
                if clock not in worst or slew > worst[clock][0]:
                    worst[clock] = (slew, name, edge, limit)
                if slew > limit:
                    over.append((slew - limit, name, edge, slew, limit))
        for clock, (slew, name, edge, limit) in sorted(worst.items()):
            check.say(f"{mode} {corner} {clock}: worst slew {slew:.1f} ps ({edge}) at {name}, limit {limit:g} ps")
            check.note(f"worst {mode} {corner} {clock} {slew:.1f} {edge} {name} limit {limit:g}")
        check.note(f"pins {mode} {corner} {len(pins)} over {len(over)}")
        if over:
            over.sort(reverse=True)
            problems.append(f"{mode} {corner}: {len(over)} clock pin slews over the limit, worst {over[0][3]:.1f} ps "
                            f"at {over[0][1]} against {over[0][4]:g} ps")
            for excess, name, edge, slew, limit in over[:20]:
                check.note(f"over {mode} {corner} {name} {edge} {slew:.1f} limit {limit:g}")
    for problem in problems:
        check.say(problem)
    if problems:
        check.finish(False, problems[0] + (f" (and {len(problems) - 1} more corners)" if len(problems) > 1 else ""))
    check.finish(True, "every clock pin is within the SDC's clock-path slew limit in every limited mode and corner")


if __name__ == "__main__":
    checklib.Check("check_clock_slew").run(main)
