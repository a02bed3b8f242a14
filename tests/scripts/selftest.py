#!/usr/bin/env python3
# Bad inputs for the sign-off checks

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
SCRIPTS = ROOT / "scripts"


def say(message):
    print(f"selftest: {message}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        say(f"missing input {path}")
        sys.exit(1)
    return path


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def declaration(name):
    """Pattern of an instance name where the netlist declares it, in front of its pin list."""
    return re.compile(r"(?<=\s)" + re.escape(escaped(name)) + r"(?=\s*\()")


def swap_flop_names(netlist, chains, out):
    """Swap the instance names of two neighbouring flops of chain 3, so the netlist order differs from the list."""
    flops = chains_of(chains)[3]
    first, second = flops[100], flops[101]
    text = netlist.read_text()
    for name in (first, second):
        if len(declaration(name).findall(text)) != 1:
            raise SystemExit(f"selftest: {name} is not declared exactly once in {netlist}")
    text = declaration(first).sub("\0FIRST\0", text)
    text = declaration(second).sub(lambda _: escaped(first), text)
    text = text.replace("\0FIRST\0", escaped(second))
    out.write_text(text)
    return f"{first} and {second} swapped"


def chains_of(path):
    chains = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, _, _, flop = line.split()
        chains.setdefault(int(chain), []).append(re.sub(r"\\(.)", r"\1", flop))
    return chains


def drop_chain_flop(chains, out):
    """Leave flop 1000 of chain 5 out of the list and renumber the rest."""
    lines = []
    position = None
    for line in chains.read_text().splitlines():
        if line.startswith("#"):
            lines.append(line)
            continue
        chain, index, clock, flop = line.split()
        if chain == "5":
            if index == "1000":
                continue
            position = 0 if position is None else position + 1
            index = str(position)
        lines.append(f"{chain} {index} {clock} {flop}")
    out.write_text("\n".join(lines) + "\n")
    return "flop 1000 of chain 5 left out of the list"


def tie_scan_enable(netlist, chains, out):
    """Tie the scan enable of flop 500 of chain 2 low, so it captures its functional input in shift."""
    flop = chains_of(chains)[2][500]
    text = netlist.read_text()
    match = re.compile(declaration(flop).pattern + r"\s*\((.*?)\);", re.S).search(text)
    if not match or not re.search(r"\.SE\([^)]*\)", match.group(1)):
        raise SystemExit(f"selftest: no scan flop {flop} in {netlist}")
    pins = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(1))
    out.write_text(text[:match.start(1)] + pins + text[match.end(1):])
    return f"scan enable of {flop} tied low"


def hold_flop(netlist, flop, out):
    """Feed a flop's D from its own QN through an inverter, so it keeps its power-up value."""
    text = netlist.read_text()
    pattern = re.compile(declaration(flop).pattern + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"selftest: no instance {flop} in {netlist}")
    pins = match.group(1)
    output = re.search(r"\.QN\(([^)]*)\)", pins)
    if not output or not re.search(r"\.D\(", pins):
        raise SystemExit(f"selftest: {flop} has no D and QN pins")
    pins = re.sub(r"\.D\([^)]*\)", ".D(selftest_hold)", pins)
    text = text[:match.start(1)] + pins + text[match.end(1):]
    inverter = f"  INVx1_ASAP7_75t_R selftest_inverter (.A({output.group(1).strip()}), .Y(selftest_hold));\nendmodule"
    text = re.sub(r"endmodule\s*$", inverter, text)

    # Declare the new net ahead of its first use
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if not first_wire:
        raise SystemExit(f"selftest: {netlist} declares no wire")
    text = text[:first_wire.start()] + "  wire selftest_hold;\n" + text[first_wire.start():]
    out.write_text(text)
    return f"{flop} holds its power-up value"


def run_case(name, command, expect, work, env=None):
    """Run one check on a bad input; it must exit non-zero and print the expected words."""
    log = work / f"{name}.log"
    say(f"{name}: running {Path(str(command[1])).name}")
    with open(log, "w") as handle:
        process = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                 env={**os.environ, **(env or {})}, cwd=ROOT)
    text = log.read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith(("PASS ", "FAIL "))]
    last = verdicts[-1] if verdicts else "no verdict"
    caught = process.returncode != 0 and last.startswith("FAIL") and re.search(expect, text)
    return name, bool(caught), process.returncode, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-tt", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "selftest"))
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    python = sys.executable
    klayout_python = os.environ.get("PYTHON_EXE", "python3")
    report = lambda name: ["--report", work / f"{name}.rpt", "--work", work / name]

    # Build the bad inputs
    netlist, chains, synth = need(options.netlist), need(options.chains), need(options.synth)
    odb, spefs = need(options.odb), {corner: need(path) for corner, path in
                                     (("SS", options.spef_ss), ("TT", options.spef_tt), ("FF", options.spef_ff))}
    cases = {}
    selected = lambda name: not options.only or name in options.only
    if selected("scan_swapped"):
        say(swap_flop_names(netlist, chains, work / "swapped.v"))
        cases["scan_swapped"] = ([python, SCRIPTS / "check_scan_shift.py", work / "swapped.v", chains,
                                  *report("scan_swapped")], r"chain 3: .*first difference at position 100")
    if selected("scan_length"):
        say(drop_chain_flop(chains, work / "short_chain.txt"))
        cases["scan_length"] = ([python, SCRIPTS / "check_scan_shift.py", netlist, work / "short_chain.txt",
                                 *report("scan_length")], r"chain 5: \d+ wrong bits .*measured 2363 cycles")
    if selected("scan_enable"):
        say(tie_scan_enable(netlist, chains, work / "enable_tied.v"))
        cases["scan_enable"] = ([python, SCRIPTS / "check_scan_shift.py", work / "enable_tied.v", chains,
                                 *report("scan_enable")], r"FAIL .*: 1 problems .*chain 2: \d+ wrong bits")
    if selected("reset_x"):
        say(hold_flop(synth, "u_host_cmd_slice.skid_valid$_SDFFE_PP0P_", work / "held_flop.v"))
        cases["reset_x"] = ([python, SCRIPTS / "check_reset_x.py", work / "held_flop.v", *report("reset_x")],
                            r"FAIL .*unknown after reset: .*host_cmd_tready")
    if selected("slvt"):
        cases["slvt"] = ([python, SCRIPTS / "check_slvt_share.py", HERE / "slvt_heavy.cells", *report("slvt")],
                         r"FAIL check_slvt_share: SLVT 40\.00 %")
    if selected("clock_limit"):
        cases["clock_limit"] = ([python, SCRIPTS / "check_clock_tree.py", odb, spefs["SS"], "--insertion-limit", "100",
                                 "--threads", "1", *report("clock_limit")], r"FAIL .*insertion [\d.]+ ps is over 100 ps")
    if selected("clock_sink"):
        cut = work / "cut_sink.odb"
        subprocess.run(["openroad", "-exit", "-no_init", HERE / "cut_clock_sink.tcl"], check=True, cwd=ROOT,
                       env={**os.environ, "CUT_DB": str(odb), "CUT_OUT": str(cut)}, stdout=subprocess.DEVNULL)
        cases["clock_sink"] = ([python, SCRIPTS / "check_clock_tree.py", cut, spefs["SS"], "--threads", "1",
                                *report("clock_sink")], r"FAIL .*flip-flops and macros but \d+ clock sinks")
    if selected("upper_layers"):
        subprocess.run([klayout_python, HERE / "make_m8_gds.py", work / "m8_shape.gds"], check=True,
                       stdout=subprocess.DEVNULL)
        cases["upper_layers"] = ([klayout_python, SCRIPTS / "check_upper_layers.py", work / "m8_shape.gds",
                                  "--report", work / "upper_layers.rpt"], r"FAIL .*: 1 shapes above M7")
    if selected("utilization_missing"):
        cases["utilization_missing"] = ([python, SCRIPTS / "check_utilization.py", work / "absent.odb",
                                         *report("utilization_missing")], r"FAIL .*missing")
    if selected("utilization_garbled"):
        cases["utilization_garbled"] = ([python, SCRIPTS / "check_utilization.py", HERE / "garbled.cells",
                                         *report("utilization_garbled")], r"FAIL .*cannot read")
    if selected("clock_slew"):
        cases["clock_slew"] = ([python, SCRIPTS / "check_clock_slew.py", odb,
                                "--mode", f"func={ROOT / 'constraints/func.sdc'},{HERE / 'tight_clock_slew.sdc'}",
                                *[f"--spef={corner}={path}" for corner, path in spefs.items()], "--threads", "1",
                                *report("clock_slew")], r"FAIL .*clock pin slews over the limit")

    # Run the three scan simulations beside the rest, one thread each
    results = []
    long_cases = [name for name in cases if name.startswith("scan_")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(long_cases))) as pool:
        futures = [pool.submit(run_case, name, *cases[name], work) for name in long_cases]
        for name in cases:
            if name not in long_cases:
                results.append(run_case(name, *cases[name], work))
                say(f"{results[-1][0]}: {'failed as expected' if results[-1][1] else 'NOT CAUGHT'}: {results[-1][3]}")
        for future in futures:
            results.append(future.result())
            say(f"{results[-1][0]}: {'failed as expected' if results[-1][1] else 'NOT CAUGHT'}: {results[-1][3]}")

    print()
    print(f"{'bad input':<22} {'result':<18} verdict line of the check")
    for name, caught, code, last in results:
        print(f"{name:<22} {'failed as expected' if caught else 'NOT CAUGHT':<18} {last[:110]}")
    missed = [name for name, caught, _, _ in results if not caught]
    if missed:
        print(f"FAIL selftest: {len(missed)} of {len(results)} bad inputs were not caught: {' '.join(missed)}")
        sys.exit(1)
    print(f"PASS selftest: all {len(results)} bad inputs failed their check as expected")


if __name__ == "__main__":
    main()
