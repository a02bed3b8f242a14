#!/usr/bin/env python3
# Scan shift simulation

import argparse
import re
from pathlib import Path

import checklib

SCAN_MASTER = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
RUN_LENGTH = 128
CORE_PERIOD_NS = 10
APB_PERIOD_NS = 13


def lfsr_bits(count, seed=0x5A5A5A5):
    """PRBS31 (x^31 + x^28 + 1)."""
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


class Graph:
    """Drivers and loads of every net, with assigns merged into one net name."""

    def __init__(self, check, netlist, directions):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                check.fail(f"no model for {master} ({name})")
            for pin, net in pins.items():
                if pin not in directions[master]:
                    check.fail(f"{name}: {master} has no pin {pin}")
                if not net:
                    continue
                net = self.find(net)
                if directions[master][pin] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def next_scan_flop(self, net, target_port):
        """Follow a net through buffers and inverters to the SI pins and ports it reaches."""
        reached, ports = [], []
        stack = [(self.find(net), 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == self.find(target_port):
                ports.append((target_port, inverted))
            for name, pin in self.loads.get(net, []):
                master = self.netlist.instances[name][0]
                if PASS_THROUGH.match(master) and pin == "A":
                    output = self.netlist.instances[name][1].get("Y")
                    if output:
                        stack.append((self.find(output), inverted ^ master.startswith(("INV", "CKINV"))))
                elif SCAN_MASTER.match(master) and pin == "SI":
                    reached.append((name, inverted))
        return reached, ports

    def clock_port(self, name, ports):
        net = self.find(self.netlist.instances[name][1].get("CLK", ""))
        for _ in range(100):
            if net in ports:
                return net
            driver = self.driver.get(net)
            if not driver:
                return None
            source, pin = driver
            master, pins = self.netlist.instances[source]
            if CLOCK_GATE.match(master):
                net = self.find(pins.get("CLK", ""))
            elif PASS_THROUGH.match(master) or master.startswith("CKBUF"):
                net = self.find(pins.get("A", ""))
            else:
                return None
        return None


def trace_chains(check, netlist, graph, chains):
    """Walk each chain from scan_in to scan_out in the netlist and compare it with the list."""
    problems = []
    clock_ports = [port for port in ("core_clk", "apb_clk") if port in netlist.ports]
    if len(clock_ports) != 2:
        check.fail("the netlist lacks the port core_clk or apb_clk")
    flops_in_netlist = {name for name, (master, _) in netlist.instances.items() if SCAN_MASTER.match(master)}
    on_chain = set()
    for chain, (clock, listed) in sorted(chains.items()):
        order = []
        inversions = 0
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        while True:
            reached, ports = graph.next_scan_flop(net, target)
            if ports:
                inversions += ports[0][1]
                break
            if len(reached) != 1:
                problems.append(f"chain {chain} breaks after {len(order)} flops ({len(reached)} scan inputs reached)")
                break
            name, inverted = reached[0]
            if name in on_chain:
                problems.append(f"chain {chain} reaches {name} a second time")
                break
            on_chain.add(name)
            inversions += inverted
            order.append(name)
            net = netlist.instances[name][1].get("QN", "")
        if order != listed:
            first = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b), min(len(order), len(listed)))
            problems.append(f"chain {chain}: the netlist has {len(order)} flops, the list {len(listed)}, "
                            f"first difference at position {first}")
        clocks = {graph.clock_port(name, clock_ports) for name in order}
        if clocks != {clock}:
            problems.append(f"chain {chain} is listed on {clock}, its flops are clocked from {sorted(map(str, clocks))}")
        check.say(f"chain {chain}: {len(order)} flops on {'/'.join(sorted(map(str, clocks)))} in the netlist, "
                  f"{len(listed)} listed, {inversions} inverters between flops")
        check.note(f"netlist_chain {chain} {clock} {len(order)} listed {len(listed)} inverters {inversions}")
    missing = flops_in_netlist - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[:3]}")
    return problems


def write_bench(path, netlist, chains, pattern, cycles):
    """A testbench that shifts the pattern into every chain on its own clock and prints scan_out."""
    inputs = []
    outputs = []
    for name, (kind, high, low) in netlist.ports.items():
        width = f"[{high}:{low}] " if high is not None else ""
        (inputs if kind == "input" else outputs).append((name, width))
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, width in inputs:
        lines.append(f"  reg {width}{name};")
    for name, width in outputs:
        lines.append(f"  wire {width}{name};")
    lines.append(f"  reg [7:0] pattern [0:{len(pattern) - 1}];")
    lines.append("  integer core_cycle = 0;")
    lines.append("  integer apb_cycle = 0;")
    lines.append(f"  {netlist.top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs))
    lines.append("  );")
    domains = {"core_clk": CORE_PERIOD_NS, "apb_clk": APB_PERIOD_NS}
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    for name, _ in inputs:
        lines.append(f"    {name} = 0;")
    lines.append("    core_rst_n = 1;")
    lines.append("    apb_rst_n = 1;")
    lines.append("    scan_en = 1;")
    lines.append("    test_mode = 1;")
    for chain in chains:
        lines.append(f"    scan_in[{chain}] = pattern[0][{chain}];")
    lines.append("  end")
    for clock, period in domains.items():
        counter = "core_cycle" if clock == "core_clk" else "apb_cycle"
        members = [chain for chain, (chain_clock, _) in chains.items() if chain_clock == clock]
        lines.append("  initial begin")
        lines.append(f"    #{period / 2};")
        lines.append(f"    while ({counter} < {cycles}) begin")
        lines.append(f"      #{period / 2} {clock} = 1;")
        lines.append(f"      #{period / 2} {clock} = 0;")
        sample = " ".join("%b" for _ in members)
        lines.append(f'      $display("SHIFT {clock} %0d {sample}", {counter}, '
                     + ", ".join(f"scan_out[{chain}]" for chain in members) + ");")
        for chain in members:
            lines.append(f"      scan_in[{chain}] = pattern[{counter} % {len(pattern)}][{chain}];")
        lines.append(f"      {counter} = {counter} + 1;")
        lines.append("    end")
        lines.append("  end")
    lines.append("  initial begin")
    lines.append("    wait (core_cycle >= %d && apb_cycle >= %d);" % (cycles, cycles))
    lines.append('    $display("SHIFT done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("// Generated by scripts/check_scan_shift.py\n" + "\n".join(lines) + "\n")


def judge(check, log_text, chains, pattern, cycles):
    """Each scan_out must repeat its scan_in delayed by the chain length, inverted once per flop."""
    samples = {chain: ["?"] * cycles for chain in chains}
    members = {clock: [chain for chain, (chain_clock, _) in sorted(chains.items()) if chain_clock == clock]
               for clock in ("core_clk", "apb_clk")}
    done = False
    for line in log_text.splitlines():
        if line == "SHIFT done":
            done = True
            continue
        if not line.startswith("SHIFT "):
            continue
        parts = line.split()
        clock = parts[1]
        if clock not in members or len(parts) != 3 + len(members[clock]) or not parts[2].isdigit():
            check.fail(f"cannot read the simulation line {line!r}")
        cycle = int(parts[2])
        if cycle >= cycles:
            check.fail(f"sample of cycle {cycle} is past the run")
        for chain, value in zip(members[clock], parts[3:]):
            samples[chain][cycle] = value.lower()
    if not done:
        check.fail("the simulation did not reach its end")
    failures = []
    for chain, (clock, listed) in sorted(chains.items()):
        length = len(listed)
        got = samples[chain]
        if "?" in got:
            check.fail(f"chain {chain} lacks samples, first at cycle {got.index('?')}")
        driven = [pattern[cycle % len(pattern)][chain] for cycle in range(cycles)]
        polarity = length % 2
        mismatches = [cycle for cycle in range(length, cycles)
                      if got[cycle] != str(driven[cycle - length] ^ polarity)]
        unknown = sum(1 for cycle in range(length, cycles) if got[cycle] not in "01")

        # Find the delay and polarity that the chain really has
        measured = None
        for delay in range(1, cycles // 2):
            for flip in (0, 1):
                if all(got[cycle] == str(driven[cycle - delay] ^ flip) for cycle in range(delay, cycles)):
                    measured = (delay, flip)
                    break
            if measured:
                break
        seen = f"{measured[0]} cycles, {'inverted' if measured[1] else 'not inverted'}" if measured else "no delay fits"
        compared = cycles - length
        check.say(f"chain {chain} on {clock}: length {length}, {compared} bits compared, {len(mismatches)} wrong, "
                  f"{unknown} unknown; measured {seen}")
        check.note(f"chain {chain} {clock} length {length} compared {compared} wrong {len(mismatches)} "
                   f"unknown {unknown} measured {measured[0] if measured else 'none'}")
        if mismatches or not measured or measured != (length, polarity):
            first = mismatches[0] if mismatches else None
            failures.append(f"chain {chain}: {len(mismatches)} wrong bits (first at cycle {first}), measured {seen}")
    return failures


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--report")
    parser.add_argument("--work", default=str(checklib.BUILD / "scan_shift"))
    parser.add_argument("--timeout", type=int, default=4800)
    options = parser.parse_args()
    if options.report:
        check.report = Path(options.report)
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    chains = checklib.read_chains(check, options.chains)
    for chain, (clock, flops) in sorted(chains.items()):
        check.say(f"listed chain {chain}: {len(flops)} flops on {clock}")
    if sorted(chains) != list(range(8)):
        check.fail(f"the list has chains {sorted(chains)}, expected 0 to 7")
    netlist = checklib.read_netlist(check, options.netlist)
    models, directions = checklib.cell_models(check, work / "cells.v")
    macro_files, macro_directions = checklib.macro_models(check, work / "fakeram_256x128.v")
    directions.update(macro_directions)
    stubs = checklib.physical_stubs(check, netlist, directions, work / "stubs.v")

    # Trace the chains in the netlist
    graph = Graph(check, netlist, directions)
    problems = trace_chains(check, netlist, graph, chains)
    for problem in problems:
        check.say(f"netlist: {problem}")
        check.note(f"netlist_problem {problem}")

    # Build the pattern: runs of zeros and ones, then a pseudo-random sequence past the longest chain
    longest = max(len(flops) for _, flops in chains.values())
    cycles = 2 * RUN_LENGTH + 2 * longest + 64
    streams = {}
    for chain in chains:
        random_bits = lfsr_bits(cycles, seed=0x5A5A5A5 + 7919 * chain)
        streams[chain] = [0] * RUN_LENGTH + [1] * RUN_LENGTH + random_bits[2 * RUN_LENGTH:]
    pattern = [[streams[chain][cycle] if chain in streams else 0 for chain in range(8)] for cycle in range(cycles)]
    (work / "pattern.mem").write_text("".join(
        "".join(str(bits[chain]) for chain in reversed(range(8))) + "\n" for bits in pattern))
    bench = work / "scan_shift_bench.sv"
    write_bench(bench, netlist, chains, pattern, cycles)
    check.say(f"shifting {cycles} cycles into every chain, longest chain {longest}")

    # Build and run
    sources = [bench, models, stubs, *macro_files, Path(options.netlist).resolve()]
    checklib.run_tool(check, ["iverilog", "-g2012", "-o", work / "scan_shift.vvp", "-s", "scan_shift_bench", *sources],
                      work / "build.log", options.timeout)
    log = checklib.run_tool(check, ["vvp", "-n", work / "scan_shift.vvp"], work / "run.log", options.timeout, cwd=work)

    failures = judge(check, log, chains, pattern, cycles)
    check.note("simulator Icarus Verilog, four-state, platform cell models cut to their function")
    check.note(f"cycles {cycles}")
    failures = problems + failures
    figure = f"{len(chains)} chains, {sum(len(flops) for _, flops in chains.values())} flops, longest {longest}"
    if failures:
        for failure in failures:
            check.say(failure)
        check.finish(False, f"{len(failures)} problems in {figure}: {failures[0]}")
    check.finish(True, f"every chain shifts with its listed length and inversion ({figure})")


if __name__ == "__main__":
    checklib.Check("check_scan_shift").run(main)
