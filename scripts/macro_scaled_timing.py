#!/usr/bin/env python3
# SRAM macro paths with corner-scaled macro views

import argparse
import concurrent.futures
import gzip
import re
import statistics
import sys
import time
from pathlib import Path

import checklib

LIB_DIR = checklib.PLATFORM / "lib" / "NLDM"
INVBUF_STAMP = "220122"
RATIO_FLAVOURS = ("RVT", "LVT", "SLVT")
RATIO_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
MODES = ("func", "shift")
VIEWS = ("scaled", "kit")

# Setup is timed at SS with the late derate and hold at FF with the early one, as sign-off judges them
CORNER_CHECKS = (("SS", "setup", "max", 1.10), ("FF", "hold", "min", 0.90))
GROUPS = ("read", "addr_in", "wd_in", "we_in", "ce_in")


class Failed(Exception):
    pass


class Run:
    """Progress lines and failures, in the shape that checklib.need_file and run_tool expect."""

    name = "macro_scaled_timing"

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        raise Failed(message)


# Liberty tables

def liberty_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"missing Liberty file {path}")
    if path.suffix == ".gz":
        return gzip.decompress(path.read_bytes()).decode()
    return path.read_text()


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


def table_groups(text, kinds):
    """Each (kind, start, end) of a table group whose name is in kinds, end being its closing brace."""
    found = []
    for match in re.finditer(r"\b(%s)\s*\(\s*[\w.]*\s*\)\s*\{" % "|".join(kinds), text):
        end = text.find("}", match.end())
        if end < 0 or "{" in text[match.end():end]:
            raise Failed(f"table {match.group(1)} at offset {match.start()} does not close before a new group")
        found.append((match.group(1), match.start(), end))
    return found


def table_parts(body, where):
    values = re.search(r"\bvalues\s*\((.*?)\)\s*;?", body, re.S)
    if not values:
        raise Failed(f"{where}: a table without values")
    indices = {key: tuple(numbers(value)) for key, value in re.findall(r"\b(index_[12])\s*\((.*?)\)", body, re.S)}
    return indices, numbers(values.group(1)), values


def cell_tables(path, cell_pattern):
    """{(cell, pin, related pin, kind): (indices, values)} of the delay and transition tables."""
    text = liberty_text(path)
    cells = [(match.group(1), match.start()) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
    if not cells:
        raise Failed(f"{path}: no cell found")
    tables = {}
    bounds = [start for _, start in cells[1:]] + [len(text)]
    for (cell, start), end in zip(cells, bounds):
        if not re.fullmatch(cell_pattern, cell):
            continue
        body = text[start:end]
        pin, related = None, None
        position = 0
        for kind, table_start, table_end in table_groups(body, RATIO_TABLES):
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\brelated_pin\s*:\s*\"?(\w+)\"?", body[position:table_start]):
                if match.group(1):
                    pin = match.group(1)
                else:
                    related = match.group(2)
            position = table_start
            if pin is None or related is None:
                raise Failed(f"{path}: {cell} has a {kind} table outside a pin's timing group")
            indices, values, _ = table_parts(body[table_start:table_end], f"{path}: {cell}/{pin} {kind}")
            tables[(cell, pin, related, kind)] = (indices, values)
    return tables


def measure_ratios(run):
    """Element by element SS/TT and FF/TT ratios of the INV and BUF tables in three flavours."""
    ratios = {"SS": [], "FF": []}
    by_key = {}
    cells = set()
    for flavour in RATIO_FLAVOURS:
        views = {}
        for corner in ("TT", "SS", "FF"):
            path = LIB_DIR / f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_{INVBUF_STAMP}.lib.gz"
            views[corner] = cell_tables(path, r"(INV|BUF)x\w+")
        for key, (indices, typical) in views["TT"].items():
            cells.add(key[0])
            for corner in ("SS", "FF"):
                if key not in views[corner]:
                    raise Failed(f"{flavour} {corner}: no table for {' '.join(key)}")
                other_indices, other = views[corner][key]
                if other_indices != indices or len(other) != len(typical):
                    raise Failed(f"{flavour} {corner}: the table of {' '.join(key)} has other indices than at TT")
                found = [late / early for late, early in zip(other, typical) if early > 0]
                ratios[corner] += found
                by_key.setdefault((corner, flavour, key[3]), []).extend(found)
    if not ratios["SS"] or not ratios["FF"]:
        raise Failed("no INV or BUF table was read")
    run.say(f"ratios from {len(cells)} INV and BUF cells, {len(ratios['SS'])} table entries a corner")
    return ratios, by_key, len(cells)


def first_row(path, cell, kind):
    tables = cell_tables(path, cell)
    for (name, pin, related, table_kind), (indices, values) in tables.items():
        if table_kind == kind:
            return values[:len(indices["index_2"])]
    raise Failed(f"{path}: no {kind} table for {cell}")


def write_ratios(run, out, ratios, by_key, cell_count):
    lines = ["# Generated by scripts/macro_scaled_timing.py",
             "# element by element ratios of cell_rise, cell_fall, rise_transition and fall_transition",
             f"# of the {cell_count} INVx and BUFx cells in asap7sc7p5t_INVBUF_{{RVT,LVT,SLVT}}_CORNER_nldm_{INVBUF_STAMP}"]
    chosen = {}
    for corner in ("SS", "FF"):
        values = sorted(ratios[corner])
        chosen[corner] = statistics.median(values)
        low, high = values[len(values) // 20], values[len(values) * 19 // 20]
        lines.append(f"ratio {corner} {chosen[corner]:.4f} entries {len(values)} p5 {low:.4f} p95 {high:.4f} "
                     f"min {values[0]:.4f} max {values[-1]:.4f}")
        run.say(f"{corner}/TT median {chosen[corner]:.4f} over {len(values)} entries (5 to 95 %: {low:.3f} to {high:.3f})")
    for (corner, flavour, kind), values in sorted(by_key.items()):
        lines.append(f"part {corner} {flavour} {kind} {statistics.median(values):.4f}")
    for corner in ("TT", "SS", "FF"):
        row = first_row(LIB_DIR / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_{INVBUF_STAMP}.lib.gz", "BUFx2_ASAP7_75t_R", "cell_rise")
        lines.append(f"check BUFx2_ASAP7_75t_R cell_rise first_row {corner} {row[0]:.1f} {row[-1]:.1f}")
    out.write_text("\n".join(lines) + "\n")
    return chosen


# Scaled macro views

def scale_library(run, master, corner, ratio, out):
    """A copy of the kit's macro view with every delay, transition and check table times ratio."""
    source = LIB_DIR / f"{master}.lib"
    text = liberty_text(source)
    groups = table_groups(text, RATIO_TABLES + CHECK_TABLES)
    if not groups:
        raise Failed(f"{source}: no delay, transition or check table")
    pieces = []
    position = 0
    counts = {}
    for kind, start, end in groups:
        _, values, match = table_parts(text[start:end], f"{source} {kind}")
        if not values:
            raise Failed(f"{source}: an empty {kind} table")
        body = text[start:end]
        scaled = re.sub(r'"([^"]*)"', lambda item: '"' + ", ".join(f"{value * ratio:.5f}" for value in numbers(item.group(1))) + '"',
                        match.group(1))
        pieces.append(text[position:start + match.start(1)])
        pieces.append(scaled)
        position = start + match.end(1)
        counts[kind] = counts.get(kind, 0) + 1
    pieces.append(text[position:])
    copy = "".join(pieces)
    copy, renamed = re.subn(rf"^library\s*\(\s*{master}\s*\)", f"library ({master}_{corner}_scaled)", copy, count=1, flags=re.M)
    if not renamed:
        raise Failed(f"{source}: no library group named {master}")
    header = (f"/* Generated by scripts/macro_scaled_timing.py from {source}: delay, transition and\n"
              f"   setup/hold tables times {ratio:.4f}, the kit's INV/BUF {corner}/TT ratio. Not a characterized view. */\n")
    out.write_text(header + copy)

    # Read the copy back and hold every table to the source times the ratio
    again = table_groups(copy, RATIO_TABLES + CHECK_TABLES)
    if len(again) != len(groups):
        raise Failed(f"{out}: {len(again)} tables after scaling, {len(groups)} before")
    for (kind, start, end), (_, old_start, old_end) in zip(again, groups):
        _, new, _ = table_parts(copy[start:end], f"{out} {kind}")
        _, old, _ = table_parts(text[old_start:old_end], f"{source} {kind}")
        if len(new) != len(old) or any(abs(a - b * ratio) > 1e-5 for a, b in zip(new, old)):
            raise Failed(f"{out}: a {kind} table is not the source times {ratio:.4f}")
    run.say(f"wrote {out.name}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    return counts


def macro_values(path):
    """The read delay and the setup (or hold) value of a macro view, in ps, from its flat tables."""
    text = liberty_text(path)
    found = {}
    for kind, start, end in table_groups(text, ("cell_rise",) + CHECK_TABLES):
        _, values, _ = table_parts(text[start:end], f"{path} {kind}")
        check = re.findall(r"timing_type\s*:\s*(\w+)", text[:start])
        key = "read" if kind == "cell_rise" else check[-1].split("_")[0]
        found.setdefault(key, set()).update(round(value * 1000.0, 3) for value in values)
    for key, values in found.items():
        if len(values) != 1:
            raise Failed(f"{path}: the {key} tables are not flat ({sorted(values)}), so no single value can be checked")
    return {key: values.pop() for key, values in found.items()}


# Timing sessions

def session_name(mode, corner, view):
    return f"{mode}_{corner}_{view}"


def run_session(run, options, work, mode, corner, delay, view, libs):
    name = session_name(mode, corner, view)
    report = work / "reports" / f"{name}.rpt"
    report.unlink(missing_ok=True)
    env = {"MACRO_DB": str(options.odb), "MACRO_PARASITICS": str(options.spef) if options.spef else "placement",
           "MACRO_SDC": str(checklib.ROOT / "constraints" / f"{mode}.sdc"), "MACRO_CORNER": corner,
           "MACRO_DELAY": delay, "MACRO_LIBS": " ".join(str(lib) for lib in libs), "MACRO_OUT": str(report),
           "FLOW_BUILD": str(work), "FLOW_THREADS": str(options.threads)}
    if options.kit_dir:
        env["KIT_DIR"] = str(options.kit_dir)
    checklib.run_tool(run, ["openroad", "-exit", "-no_init", "-threads", str(options.threads),
                            checklib.ROOT / "scripts" / "macro_scaled_timing.tcl"],
                      work / "logs" / f"{name}.log", options.timeout, env=env)
    return checklib.need_file(run, report, f"report of session {name}")


# Report reading

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PIN_LINE = re.compile(r"^[\s\d.-]*?(-?\d+\.\d+) +(-?\d+\.\d+) ([v^]) (\S+) \((\w+)\)$")
# The crossings' bounds between core_clk and apb_clk leave the two clocks without a common period
KNOWN_WARNING = re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks core_clk and apb_clk\.$")
CHECK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library (setup|hold) time\s*$")


def read_paths(lines, where):
    """Paths of one report_checks output: start, end, slack, the lines, macro arcs and check values."""
    paths = []
    current = None
    for line in lines:
        if KNOWN_WARNING.match(line):
            continue
        if line.startswith("Startpoint: "):
            current = {"start": PATH_START.match(line).group(1), "lines": [], "arcs": [], "checks": []}
            paths.append(current)
        if current is None:
            if line.strip() and line.strip() != "No paths found.":
                raise Failed(f"{where}: cannot read {line!r}")
            continue
        current["lines"].append(line)
        if line.startswith("Endpoint: "):
            current["end"] = PATH_END.match(line).group(1)
        pin = PIN_LINE.match(line.rstrip())
        if pin and pin.group(5) in checklib.MACRO_MASTERS:
            current["arcs"].append((pin.group(4), pin.group(5), float(pin.group(1))))
        check = CHECK_LINE.match(line)
        if check:
            current["checks"].append((check.group(3), float(check.group(1))))
        slack = SLACK.match(line)
        if slack:
            if "slack" in current:
                raise Failed(f"{where}: two slack lines in one path")
            current["slack"] = float(slack.group(1))
    for path in paths:
        if "slack" not in path or "end" not in path:
            raise Failed(f"{where}: a path from {path['start']} without an endpoint or a slack line")
    return paths


def read_report(path):
    """{section: [paths]} of a session report, with the annotation and the worst slack lines."""
    text = Path(path).read_text()
    if not text.startswith("# Generated by scripts/macro_scaled_timing.tcl"):
        raise Failed(f"{path}: not a report of scripts/macro_scaled_timing.tcl")
    if not re.search(r"^end report$", text, re.M):
        raise Failed(f"{path} is truncated (no end line)")
    sections = {}
    facts = {}
    current = None
    body = []
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("# ") or line == "end report":
            continue
        if current is None:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "group" and len(parts) == 4:
                current, body = tuple(parts[1:]), []
            elif parts[0] in ("session", "annotation", "macro", "worst") and len(parts) >= 2:
                facts.setdefault(parts[0], []).append(parts[1:])
            else:
                raise Failed(f"{where}: cannot read {line!r}")
        elif line == "end group":
            if current in sections:
                raise Failed(f"{where}: group {' '.join(current)} twice")
            sections[current] = read_paths(body, f"{path}, group {' '.join(current)}")
            current = None
        else:
            body.append(line)
    if current is not None:
        raise Failed(f"{path}: group {' '.join(current)} does not end")
    return sections, facts


def judge_session(run, report, view_values, derate, check):
    """Worst path of each macro group, with the macro's own arc and check held to the loaded view."""
    sections, facts = read_report(report)
    macros = {parts[0]: parts[1] for parts in facts.get("macro", []) if len(parts) == 2}
    if len(macros) != 11:
        raise Failed(f"{report}: {len(macros)} macro instances listed, the block has 11")
    for parts in facts.get("annotation", []):
        if len(parts) != 2 or not all(part.isdigit() for part in parts):
            raise Failed(f"{report}: cannot read the annotation line {parts}")
    if "annotation" not in facts:
        raise Failed(f"{report}: no annotation line")
    worst = {}
    for (instance, master, group), paths in sections.items():
        if instance != "design" and macros.get(instance) != master:
            raise Failed(f"{report}: group {instance} {group} names master {master}, the database {macros.get(instance)}")
        if not paths:
            worst[(instance, master, group)] = None
            continue
        path = min(paths, key=lambda item: item["slack"])
        worst[(instance, master, group)] = path
        if instance == "design":
            continue
        values = view_values[master]
        # Hold the macro's own arc and check to the view: the late or early derate on the read, none on the check
        if group == "read":
            arcs = [arc for arc in path["arcs"] if arc[0].startswith(f"{instance}/rd_out")]
            if not arcs:
                raise Failed(f"{report}: the read path of {instance} shows no rd_out arc")
            expected = values["read"] * derate
            if any(abs(arc[2] - expected) > 0.015 for arc in arcs):
                raise Failed(f"{report}: {instance} read arc {arcs[0][2]} ps, the view and derate give {expected:.2f} ps")
        else:
            checks = [value for kind, value in path["checks"] if kind == check]
            if len(checks) != 1 or abs(abs(checks[0]) - values[check]) > 0.015:
                raise Failed(f"{report}: {instance} {group} library {check} time {checks}, the view gives {values[check]:.2f} ps")
    # Hold the whole design's worst path to the timer's own worst slack
    stated = [parts for parts in facts.get("worst", []) if len(parts) == 2]
    design = worst.get(("design", "all", "all"))
    if len(stated) != 1 or design is None or abs(float(stated[0][1]) - design["slack"]) > 0.015:
        raise Failed(f"{report}: the worst slack line {stated} does not match the design's worst path")
    expected_groups = {(instance, master, group) for instance, master in macros.items() for group in GROUPS}
    missing = expected_groups - set(worst)
    if missing:
        raise Failed(f"{report}: no group for {' '.join(sorted(missing)[0])}")
    return worst, facts


def fmt(slack):
    return "none" if slack is None else f"{slack:+.1f}"


def summary_lines(results):
    """Worst slack per master and group kind, and per instance, for each session."""
    lines = []
    kinds = {"read": "read", "addr_in": "address", "wd_in": "data", "we_in": "enables", "ce_in": "enables"}
    for (mode, corner, check), views in results.items():
        for view, worst in views.items():
            by_master = {}
            for (instance, master, group), path in worst.items():
                slack = None if path is None else path["slack"]
                key = ("design", "all") if instance == "design" else (master, kinds[group])
                held = by_master.get(key)
                if held is None or (slack is not None and (held[0] is None or slack < held[0])):
                    by_master[key] = (slack, instance, path)
                if instance != "design":
                    lines.append(f"instance {mode} {corner} {check} {view} {instance} {group} {fmt(slack)}")
            for (master, kind), (slack, instance, path) in sorted(by_master.items()):
                start = path["start"] if path else "-"
                end = path["end"] if path else "-"
                lines.append(f"worst {mode} {corner} {check} {view} {master} {kind} {fmt(slack)} {start} {end}")
    return lines


def table_lines(results):
    """Scaled against kit view, per master and group kind, in the run record's layout."""
    rows = {}
    for line in summary_lines(results):
        parts = line.split()
        if parts[0] != "worst":
            continue
        mode, corner, check, view, master, kind, slack = parts[1:8]
        rows.setdefault((master, kind), {})[(mode, corner, check, view)] = slack
    head = ["master", "paths"]
    columns = []
    for mode in MODES:
        for corner, check, _, _ in CORNER_CHECKS:
            for view in ("kit", "scaled"):
                columns.append((mode, corner, check, view))
                head.append(f"{mode}_{check}_{corner}_{view}")
    lines = [" ".join(head)]
    order = ("read", "address", "data", "enables", "all")
    for (master, kind), values in sorted(rows.items(), key=lambda item: (item[0][0] == "design", item[0][0], order.index(item[0][1]))):
        lines.append(" ".join([master, kind] + [values.get(column, "-") for column in columns]))
    return lines


def main(run):
    parser = argparse.ArgumentParser(description="Time the SRAM macro paths with the macro views scaled like the kit's cells")
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--spef", type=Path, help="the routed extraction; without it, placement estimates (trial runs only)")
    parser.add_argument("--kit-dir", type=Path, help="the kit views with set_rc.tcl, for placement estimates")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--level", default="xcopy_engine")
    parser.add_argument("--read-only", action="store_true", help="read the reports of an earlier run in --out again")
    parser.add_argument("--views-only", action="store_true", help="write the ratios and the scaled views, and time nothing")
    options = parser.parse_args()
    started = time.time()
    if options.views_only:
        work = options.out.resolve()
        (work / "liberty").mkdir(parents=True, exist_ok=True)
        ratios, by_key, cell_count = measure_ratios(run)
        chosen = write_ratios(run, work / "ratios.txt", ratios, by_key, cell_count)
        for corner, *_ in CORNER_CHECKS:
            for master in checklib.MACRO_MASTERS:
                scale_library(run, master, corner, chosen[corner], work / "liberty" / f"{master}_{corner}_scaled.lib")
        return 0
    if options.odb is None:
        raise Failed("--odb is needed unless --views-only")
    options.odb = checklib.need_file(run, options.odb, "database").resolve()
    if options.spef:
        options.spef = checklib.need_file(run, options.spef, "extraction").resolve()
        if b"*D_NET" not in options.spef.read_bytes()[:50_000_000]:
            raise Failed(f"{options.spef} holds no net")
    elif not options.kit_dir or not (options.kit_dir / "set_rc.tcl").is_file():
        raise Failed("without --spef, --kit-dir must hold set_rc.tcl for the placement estimates")
    if options.kit_dir:
        options.kit_dir = options.kit_dir.resolve()
    work = options.out.resolve()
    for folder in ("liberty", "reports", "logs"):
        (work / folder).mkdir(parents=True, exist_ok=True)
    run.say(f"{options.level}: {options.odb} with {options.spef or 'placement estimates'}, out {work}")

    # Measure the kit's corner ratios
    ratios, by_key, cell_count = measure_ratios(run)
    chosen = write_ratios(run, work / "ratios.txt", ratios, by_key, cell_count)

    # Write the scaled macro views
    libs = {("kit", corner): [LIB_DIR / f"{master}.lib" for master in checklib.MACRO_MASTERS] for corner, *_ in CORNER_CHECKS}
    for corner, *_ in CORNER_CHECKS:
        libs[("scaled", corner)] = []
        for master in checklib.MACRO_MASTERS:
            out = work / "liberty" / f"{master}_{corner}_scaled.lib"
            scale_library(run, master, corner, chosen[corner], out)
            libs[("scaled", corner)].append(out)
    values = {key: {master: macro_values(lib) for master, lib in zip(checklib.MACRO_MASTERS, files)}
              for key, files in libs.items()}
    for key, by_master in values.items():
        for master, found in by_master.items():
            if set(found) != {"read", "setup", "hold"}:
                raise Failed(f"{master} {key}: expected a read delay, a setup and a hold value, found {sorted(found)}")

    # Time every mode, corner and view in a session of its own
    jobs = [(mode, corner, delay, derate, check, view) for mode in MODES for corner, check, delay, derate in CORNER_CHECKS
            for view in VIEWS]
    reports = {}
    if options.read_only:
        run.say(f"reading the reports of an earlier run in {work / 'reports'}")
        for job in jobs:
            reports[job] = checklib.need_file(run, work / "reports" / f"{session_name(job[0], job[1], job[5])}.rpt", "report")
    else:
        run.say(f"{len(jobs)} sessions, {options.jobs} at a time on {options.threads} threads each")
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_session, run, options, work, mode, corner, delay, view, libs[(view, corner)]):
                   (mode, corner, delay, derate, check, view) for mode, corner, delay, derate, check, view in jobs
                   if not options.read_only}
        errors = []
        for future in concurrent.futures.as_completed(futures):
            try:
                reports[futures[future]] = future.result()
            except Failed as error:
                errors.append(str(error))
        if errors:
            raise Failed("; ".join(errors))

    # Read the reports
    results = {}
    notes = []
    for job in jobs:
        mode, corner, delay, derate, check, view = job
        worst, facts = judge_session(run, reports[job], values[(view, corner)], derate, check)
        results.setdefault((mode, corner, check), {})[view] = worst
        annotation = facts["annotation"][-1]
        notes.append(f"session {session_name(mode, corner, view)} unannotated_drivers {annotation[0]} partly {annotation[1]}")
        design = worst[("design", "all", "all")]
        macro = [path["slack"] for key, path in worst.items() if key[0] != "design" and path is not None]
        run.say(f"{mode} {check} at {corner}, {view} view: worst macro path {min(macro):+.1f} ps, "
                f"whole design {fmt(design and design['slack'])} ps")

    lines = ["# Generated by scripts/macro_scaled_timing.py", f"level {options.level}", f"odb {options.odb}",
             f"parasitics {options.spef or 'placement estimates'}",
             f"ratio SS {chosen['SS']:.4f}", f"ratio FF {chosen['FF']:.4f}"]
    for key, by_master in sorted(values.items()):
        for master, found in by_master.items():
            lines.append(f"view {key[0]} {key[1]} {master} read {found['read']:.3f} setup {found['setup']:.3f} "
                         f"hold {found['hold']:.3f}")
    lines += notes + summary_lines(results)
    lines.append(f"run_time_s {time.time() - started:.0f}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    table = table_lines(results)
    (work / "table.txt").write_text("# Generated by scripts/macro_scaled_timing.py: worst slack in ps\n" + "\n".join(table) + "\n")

    # Write the worst paths' own lines
    worst_paths = []
    for (mode, corner, check), views in results.items():
        for view, worst in views.items():
            for kind in ("macro", "design"):
                candidates = [(key, path) for key, path in worst.items() if path and (key[0] == "design") == (kind == "design")]
                key, path = min(candidates, key=lambda item: item[1]["slack"])
                worst_paths.append(f"== {mode} {check} at {corner}, {view} view, worst {kind} path ({' '.join(key)})")
                worst_paths += path["lines"] + [""]
    (work / "worst_paths.txt").write_text("# Generated by scripts/macro_scaled_timing.py\n" + "\n".join(worst_paths) + "\n")

    for line in table:
        print(line)
    scaled = [path["slack"] for (mode, corner, check), views in results.items()
              for key, path in views["scaled"].items() if key[0] != "design" and path]
    missing = [key for views in results.values() for worst in views.values() for key, path in worst.items() if path is None]
    if missing:
        run.say(f"{len(missing)} groups without a timed path, first {' '.join(missing[0])}")
    misses = sum(1 for slack in scaled if slack < 0)
    run.say(f"summary in {work / 'summary.txt'}, table in {work / 'table.txt'}, paths in {work / 'worst_paths.txt'}")
    print(f"DONE {run.name}: {options.level}, worst macro path with scaled views {min(scaled):+.1f} ps, "
          f"{misses} of {len(scaled)} macro groups miss", flush=True)
    if missing:
        raise Failed(f"{len(missing)} macro groups have no timed path")


if __name__ == "__main__":
    job = Run()
    try:
        main(job)
    except Failed as error:
        print(f"FAIL {job.name}: {error}", flush=True)
        sys.exit(1)
