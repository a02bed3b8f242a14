#!/usr/bin/env python3
# Stand-alone hand-off constraints

import argparse
import re
import sys
from pathlib import Path

SECTIONS = [
    ("Clocks", ["create_clock", "set_propagated_clock"]),
    ("Clock uncertainty", ["set_clock_uncertainty"]),
    ("Case analysis", ["set_case_analysis"]),
    ("On-chip variation", ["set_timing_derate"]),
    ("Input drivers", ["set_driving_cell"]),
    ("Output loads", ["set_load"]),
    ("Input budgets", ["set_input_delay"]),
    ("Output budgets", ["set_output_delay"]),
    ("Clock domain crossings", ["set_max_delay", "set_false_path"]),
]
PORTS_A_LINE = 6


def fail(message):
    sys.exit(f"handoff_sdc: error: {message}")


def say(message):
    print(f"handoff_sdc: {message}", flush=True)


def commands(path):
    """The commands of an SDC file, continuation lines joined, with their line numbers."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    pending, start = "", None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending, first, start = "", start, None
        if text and not text.startswith("#"):
            yield first, text
    if pending:
        fail(f"{path} ends inside a continued line")


def words(text, where):
    """Split a command into Tcl words, keeping braced and bracketed groups whole."""
    result, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(text) and (depth or not text[index].isspace()):
            if text[index] in "[{":
                depth += 1
            elif text[index] in "]}":
                depth -= 1
                if depth < 0:
                    fail(f"{where}: unbalanced brackets")
            index += 1
        if depth:
            fail(f"{where}: unbalanced brackets")
        result.append(text[start:index])
    return result


def object_names(word, kind, where):
    match = re.fullmatch(rf"\[{kind} \{{(.*)\}}\]", word)
    if not match:
        fail(f"{where}: expected [{kind} {{...}}], found {word}")
    return match.group(1).split()


def read_arrivals(path):
    """{clock: (reference pin, late arrival, early arrival)} in ps."""
    if not path.is_file():
        fail(f"missing {path}")
    found, ended = {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if parts == ["end"]:
            ended = True
        elif len(parts) == 5 and parts[0] == "reference":
            try:
                found[parts[1]] = (parts[2], float(parts[3]), float(parts[4]))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line!r}")
        else:
            fail(f"{path}:{number}: cannot read {line!r}")
    if not ended or not found:
        fail(f"{path} is incomplete")
    return found


def budget(parts, arrivals, where):
    """A port budget with its reference pin replaced by the arrival there, one command for each of -max and -min."""
    command = parts[0]
    options, objects, index = {}, [], 1
    value = None
    while index < len(parts):
        word = parts[index]
        if word in ("-clock", "-reference_pin"):
            options[word] = parts[index + 1]
            index += 2
            continue
        if word.startswith("-"):
            options[word] = None
        elif value is None:
            value = word
        else:
            objects.append(word)
        index += 1
    unknown = set(options) - {"-clock", "-reference_pin", "-min", "-max", "-add_delay"}
    if unknown:
        fail(f"{where}: option {' '.join(sorted(unknown))} is not handled")
    if value is None or len(objects) != 1 or "-clock" not in options:
        fail(f"{where}: cannot read {' '.join(parts)}")
    try:
        delay = float(value)
    except ValueError:
        fail(f"{where}: the delay {value} is not a number")
    clock = object_names(options["-clock"], "get_clocks", where)
    if len(clock) != 1:
        fail(f"{where}: expected one clock")
    sides = [side for side in ("-max", "-min") if side in options] or ["-max", "-min"]
    # The session read the budgets without input drivers, which can move the reference pin, so
    # only the clock is taken from it and the arrival from the pin found with the drivers
    if "-reference_pin" not in options:
        fail(f"{where}: the budget has no reference pin, so the clock tree was not taken as built")
    if clock[0] not in arrivals:
        fail(f"{where}: no clock arrival for {clock[0]}")
    _, late, early = arrivals[clock[0]]
    result = []
    for side in sides:
        arrival = late if side == "-max" else early
        number = delay + arrival if command == "set_input_delay" else delay - arrival
        flags = " -add_delay" if "-add_delay" in options else ""
        result.append((f"{command} {number:.4f} -clock {clock[0]} {side}{flags}", objects[0]))
    return result


def port_lines(head, names):
    """One command over many ports, wrapped."""
    if len(names) == 1:
        return [f"{head} [get_ports {{{names[0]}}}]"]
    rows = [" ".join(names[start:start + PORTS_A_LINE]) for start in range(0, len(names), PORTS_A_LINE)]
    return [f"{head} [get_ports {{ \\"] + [f"  {row} \\" for row in rows] + ["}]"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="write_sdc output of the hand-off session")
    parser.add_argument("arrivals", help="reference pins and their clock arrivals")
    parser.add_argument("out")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    options = parser.parse_args()
    raw, out = Path(options.raw), Path(options.out)
    arrivals = read_arrivals(Path(options.arrivals))

    # Sort the commands into sections, and gather the ports of equal commands
    order = {command: position for position, (_, names) in enumerate(SECTIONS) for command in names}
    groups, plain = {}, []
    count = 0
    for number, text in commands(raw):
        where = f"{raw}:{number}"
        parts = words(text, where)
        if parts[0] == "current_design":
            continue
        if parts[0] not in order:
            fail(f"{where}: {parts[0]} is not handled")
        count += 1
        if parts[0] in ("set_input_delay", "set_output_delay"):
            entries = budget(parts, arrivals, where)
        elif parts[-1].startswith("[get_ports "):
            entries = [(" ".join(parts[:-1]), parts[-1])]
        else:
            plain.append((order[parts[0]], " ".join(parts)))
            continue
        for head, target in entries:
            key = (order[parts[0]], head)
            groups.setdefault(key, []).extend(object_names(target, "get_ports", where))
    if not count:
        fail(f"{raw} holds no constraint")
    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if not any(needed in head for _, head in groups) and not any(text.startswith(needed) for _, text in plain):
            fail(f"{raw} has no {needed}")

    # Write the file
    mode_name = {"func": "functional mode", "shift": "scan shift mode"}.get(options.mode, f"mode {options.mode}")
    lines = [f"# Stand-alone constraints, {mode_name} at {options.corner}",
             f"# Generated by flow/handoff_sdc.py from constraints/{options.mode}.sdc on the routed block; do not edit.",
             "#",
             "# The port budgets count from the mean clock arrival of the routed block at this corner, taken",
             "# at the register nearest it. An input delay adds that arrival and an output delay subtracts it,",
             "# late for -max and early for -min:"]
    for clock, (pin, late, early) in sorted(arrivals.items()):
        lines.append(f"#   {clock}: {pin}, late {late:.4f} ps, early {early:.4f} ps")
    lines += ["", "current_design xcopy_engine"]
    entries = [(section, head, names) for (section, head), names in groups.items()]
    entries += [(section, text, None) for section, text in plain]
    for position, (title, _) in enumerate(SECTIONS):
        chosen = [(head, names) for section, head, names in entries if section == position]
        if not chosen:
            continue
        lines += ["", f"# {title}"]
        for head, names in chosen:
            lines += [head] if names is None else port_lines(head, names)
    out.write_text("\n".join(lines) + "\n")
    say(f"wrote {out} from {count} commands, {len(groups)} with ports")


if __name__ == "__main__":
    main()
