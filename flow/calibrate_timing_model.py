#!/usr/bin/env python3
# Timing model margins from the routed block

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ROUNDS = 8
CLOSE_PS = 0.5

# Each round adds this much beyond the optimism it found. Without it the shift views of route 9
# at TT and FF still read 0.5 to 0.6 ps better after four rounds, closing in on the bar from above.
OVERSHOOT_PS = 0.1


def say(message):
    print(f"calibrate_timing_model: {message}", flush=True)


def port_slacks(side, corner, out, log, env):
    """Run scripts/port_slacks.tcl and read {port: (direction, setup, hold)}."""
    out.unlink(missing_ok=True)
    full_env = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_OUT=str(out), **env)
    command = ["openroad", "-exit", "-no_init", "-threads", env["FLOW_THREADS"], str(ROOT / "scripts" / "port_slacks.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=full_env).returncode
    if status:
        sys.exit(f"calibrate_timing_model: openroad exited with {status} (log {log})")
    slacks, count, ended = {}, None, False
    for line in out.read_text().splitlines():
        parts = line.split()
        if parts == ["end"]:
            ended = True
        elif len(parts) == 2 and parts[0] == "ports":
            count = int(parts[1])
        elif len(parts) == 5 and parts[0] == "port":
            slacks[parts[1]] = (parts[2], *(None if value == "none" else float(value) for value in parts[3:]))
        else:
            sys.exit(f"calibrate_timing_model: cannot read {line!r} in {out}")
    if not ended or count != len(slacks):
        sys.exit(f"calibrate_timing_model: {out} is incomplete")
    return slacks


def optimism(block, model):
    """{(port, setup or hold): model slack minus block slack}, where the model reads better."""
    found = {}
    for port, (_, *block_slacks) in block.items():
        for kind, block_slack, model_slack in zip(("setup", "hold"), block_slacks, model[port][1:]):
            if block_slack is not None and model_slack is not None and model_slack > block_slack:
                found[port, kind] = model_slack - block_slack
    return found


def shift_values(text, tables, delta):
    """Add delta to every value of the named tables in one timing group."""
    def shifted(match):
        numbers = [f"{float(value) + delta:.5f}" for value in match.group(2).split(",")]
        return f'{match.group(1)}values("{",".join(numbers)}")'
    pattern = rf'((?:{"|".join(tables)})\([^)]*\)\s*\{{\s*(?:index_1\("[^"]*"\);\s*)?)values\("([^"]*)"\)'
    return re.sub(pattern, shifted, text)


def write_model(raw, out, margins, view):
    """The raw model with margins, {(port, kind): ps}, for the late (max) or early (min) view."""
    lines = raw.read_text().splitlines(keepends=True)
    result, pin, index = [], None, 0
    while index < len(lines):
        line = lines[index]
        if index == 0 and view == "min":
            line = re.sub(r"^library \((\S+)\)", r"library (\1_min)", line)
        if found := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = found.group(1)
        if line.strip() != "timing() {":
            result.append(line)
            index += 1
            continue

        # Collect one timing group
        depth, group = 0, []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        text = "".join(group)
        kind = re.search(r"timing_type : (\w+);", text).group(1)
        setup, hold = margins.get((pin, "setup"), 0.0), margins.get((pin, "hold"), 0.0)
        if kind.startswith("setup_"):
            text = shift_values(text, ["rise_constraint", "fall_constraint"], setup)
        elif kind.startswith("hold_"):
            text = shift_values(text, ["rise_constraint", "fall_constraint"], hold)
        elif kind in ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"):
            # One table holds only the slowest path, so the early view takes the fastest.
            # In shift mode the test bypass of the reset synchronizers gives port-to-port arcs.
            text = shift_values(text, ["cell_rise", "cell_fall"], setup if view == "max" else -hold)
        result.append(text)
    out.write_text("".join(result))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="model from write_timing_model")
    parser.add_argument("out")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    options = parser.parse_args()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    raw, out = Path(options.raw).resolve(), Path(options.out).resolve()

    # Parent netlist that holds the model alone
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_timing_model
    import checklib
    parent = work / "parent.v"
    check_timing_model.parent_netlist(checklib.Check("calibrate_timing_model"), options.netlist, parent)

    env = {"CHECK_SDC": str(Path(options.sdc).resolve()), "CHECK_DB": str(Path(options.database).resolve()),
           "CHECK_SPEF": str(Path(options.spef).resolve()), "CHECK_LEF": str(Path(options.abstract).resolve()),
           "CHECK_PARENT": str(parent), "FLOW_BUILD": str(work), "FLOW_THREADS": str(options.threads)}

    # Time the block once
    say(f"port slacks of the routed block at {options.corner}")
    block = port_slacks("flat", options.corner, work / "block.txt", work / "block.log",
                        dict(env, CHECK_INPUTS=f"{env['CHECK_DB']} {env['CHECK_SPEF']}", CHECK_MODEL=""))

    # Add each port's optimism to the views until neither reads better than the block
    early = out.with_name(out.stem + "_min.lib")
    margins, late_file, early_file = {}, raw, raw
    for round_number in range(1, ROUNDS + 1):
        model = port_slacks("model", options.corner, work / f"model_{round_number}.txt", work / f"model_{round_number}.log",
                            dict(env, CHECK_MODEL=str(late_file), CHECK_MODEL_MIN=str(early_file),
                                 CHECK_INPUTS=f"{late_file} {early_file} {parent}"))
        if set(model) != set(block):
            sys.exit(f"calibrate_timing_model: the block has {len(block)} port bits and the model {len(model)}")
        left = optimism(block, model)
        worst = max(left.values(), default=0.0)
        say(f"round {round_number}: {len(left)} port slacks read better in the model, by up to {worst:.1f} ps")
        if worst <= CLOSE_PS:
            break
        for key, delta in left.items():
            margins[key] = margins.get(key, 0.0) + delta + OVERSHOOT_PS
        late_file, early_file = work / f"late_{round_number}.lib", work / f"early_{round_number}.lib"
        write_model(raw, late_file, margins, "max")
        write_model(raw, early_file, margins, "min")
    else:
        sys.exit(f"calibrate_timing_model: the model still reads {worst:.1f} ps better after {ROUNDS} rounds")

    write_model(raw, out, margins, "max")
    write_model(raw, early, margins, "min")
    largest = {kind: max((delta for (_, which), delta in margins.items() if which == kind), default=0.0) for kind in ("setup", "hold")}
    say(f"wrote {out} and {early.name} with margins on {len(margins)} port checks, up to {largest['setup']:.1f} ps "
        f"of setup and {largest['hold']:.1f} ps of hold")


if __name__ == "__main__":
    main()
