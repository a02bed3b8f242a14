#!/usr/bin/env python3
"""Gate-level patch of release 1.0's netlist for the CONTROL register"""

import argparse
import glob
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist as nl  # noqa: E402

# Scan flop that stands for each new register, as the flow's scan swap uses
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
# Chains of core_clk flops; chain 7 holds the apb_clk flops and has no lockup latch
CORE_CHAINS = range(0, 7)
# A net is a cut point only if its word holds enough of both values to tell functions apart
CUT_MARGIN = 256


def log(text):
    print("control_patch: " + text, flush=True)


PORT_BITS = set()


def database_name(name):
    """The database keeps the brackets of an escaped Verilog name escaped, but not a port's"""
    if name in PORT_BITS or "[" not in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def read_placement(path):
    """Origins of the placed instances, in database units, by Verilog name"""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise SystemExit("control_patch: unparsed scan chain line: " + line.strip())
            chain, position, clock, flop = int(words[0]), int(words[1]), words[2], words[3]
            chains.setdefault(chain, []).append((position, clock, flop.replace("\\[", "[").replace("\\]", "]")))
    for chain in chains:
        chains[chain].sort()
    return chains


def clock_root(netlist, net):
    """The clock gate or port at the top of a clock net, through the tree's buffers"""
    while True:
        if net in netlist.inputs:
            return "port:" + net
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        master, connections = netlist.instances[name]
        cell = netlist.library.cells[master]
        if cell["clock_gate"]:
            return "gate:" + re.sub(r"_clone\d+$", "", name.rsplit(".", 1)[0])
        inputs = [p for p in cell["inputs"] if p in connections]
        if len(inputs) != 1:
            return "cell:" + name
        net = connections[inputs[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--old", required=True, help="release 1.0's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.0's final DEF")
    parser.add_argument("--chains", required=True, help="release 1.0's scan chain order")
    parser.add_argument("--libs", required=True, help="folder of the Liberty views")
    parser.add_argument("--out", required=True, help="patch script to write")
    parser.add_argument("--chains-out", required=True, help="scan chain order after the patch")
    parser.add_argument("--bits", type=int, default=1 << 16, help="random patterns a word")
    args = parser.parse_args()

    # Read the cells, both netlists and the placement
    start = time.time()
    libraries = [path for path in glob.glob(os.path.join(args.libs, "asap7sc7p5t_*_SS_nldm_*"))
                 if "SRAM" not in path and "FAKE" not in path]
    libraries += [os.path.join(args.libs, name + ".lib") for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")]
    library = nl.Library(sorted(libraries))
    new = nl.Netlist(args.new, library)
    old = nl.Netlist(args.old, library)
    PORT_BITS.update(old.inputs, old.outputs)
    places = read_placement(args.def_file)
    chains = read_chains(args.chains)
    log("read %d new and %d old instances, %d placed, %d chains (%.0f s)"
        % (len(new.instances), len(old.instances), len(places), len(chains), time.time() - start))

    # Compare the next state of every register, and every output port
    # Both netlists are simulated on the same random words, then again with the patterns that
    # showed a change repeated, so that changes under rare conditions are seen too.
    new_sim, old_sim, new_registers, old_registers, changed, added, missing, shown = nl.compare(new, old, args.bits)
    if missing:
        raise SystemExit("control_patch: %d registers of release 1.0 are not in the new synthesis, first %s"
                         % (len(missing), missing[0]))
    if not changed:
        raise SystemExit("control_patch: no register of release 1.0 changes its next state")
    changed_ports = [port for port in new.outputs
                     if not port.startswith("scan_out") and new_sim.value(port) != old_sim.value(port)]
    log("%d registers added, %d registers with a new next state, %d outputs changed, seen in %d of %d patterns "
        "(%.0f s)" % (len(added), len(changed), len(changed_ports), shown, args.bits, time.time() - start))
    for key in added:
        log("  added   " + key)
    for key in changed:
        log("  changed " + key)
    for port in changed_ports:
        log("  changed output " + port)

    # Index the old nets by their words, as cut points for the new cones
    clock_words = {old_sim.value(port) for port in ("core_clk", "apb_clk")}
    by_word = {}
    for net in list(old.driver) + old.inputs:
        driver = old.driver.get(net)
        if driver and driver[0] != "assign":
            master = old.master(driver[0])
            cell = library.cells[master]
            if cell["clock_gate"] or not cell["outputs"]:
                continue
        word = old_sim.value(net)
        ones = bin(word).count("1")
        if ones < CUT_MARGIN or old_sim.bits - ones < CUT_MARGIN or word in clock_words:
            continue
        by_word.setdefault(word, []).append(net)
    log("indexed %d old nets by word (%.0f s)" % (len(by_word), time.time() - start))

    # Copy each cone back to registers, ports and old nets proved to carry the same function.
    # Candidates are the old nets that carry the same word; each cut, each override and each
    # register's patched next state is then proved by SAT, and a cut or override that fails is
    # taken out and the cones are copied again, until every next state is proved.
    def match(forbidden, cone_only):
        uses = []
        sources = {}

        def candidates(net, word):
            return tuple(o for o in by_word.get(word, ()) if (net, o) not in forbidden)

        cells = {}
        nets = {}
        order = []
        counter = [0]

        def fresh(prefix):
            counter[0] += 1
            return "%s_%d" % (prefix, counter[0])

        def resolve(net):
            """The net that an assign copies, as the yosys netlist drives some ports"""
            while new.driver.get(net, ("",))[0] == "assign":
                net = new.driver[net][1]
            return net

        def new_net_for(net):
            net = resolve(net)
            if net in nets:
                return nets[net]
            key = new_sim.source_key(net)
            word = new_sim.value(net)
            if key is not None and key.startswith("register:"):
                register = key[len("register:"):].rsplit("/", 1)[0]
                if register in old_registers:
                    nets[net] = ("old", old.instances[old_registers[register]][1]["QN"])
                    return nets[net]
                nets[net] = ("new", fresh("eco1_q"))
                sources[nets[net][1]] = key
                return nets[net]
            if key in ("1'b0", "1'b1"):
                nets[net] = ("tie", key)
                return nets[net]
            if candidates(net, word):
                nets[net] = ("old", candidates(net, word))
                uses.append(net)
                return nets[net]
            if key is not None:
                raise SystemExit("control_patch: no old net carries %s (%s)" % (net, key))
            name, pin = new.driver[net]
            master, connections = new.instances[name]
            output = ("new", fresh("eco1_net"))
            nets[net] = output
            cell_name = fresh("eco1_cell")
            cells[cell_name] = {"master": master, "pins": {pin: output}, "from": name}
            for input_pin in library.cells[master]["inputs"]:
                if input_pin in connections:
                    cells[cell_name]["pins"][input_pin] = new_net_for(connections[input_pin])
            order.append(cell_name)
            return output

        def make_cell(master, pins, output_pin):
            output = ("new", fresh("eco1_net"))
            cell_name = fresh("eco1_cell")
            cells[cell_name] = {"master": master, "pins": dict(pins, **{output_pin: output}), "from": "override"}
            order.append(cell_name)
            return output

        def cone_nets(net, limit=400):
            """Nets of the new synthesis in the cone of a net, nearest first"""
            seen = [net]
            index = 0
            while index < len(seen) and len(seen) < limit:
                current = seen[index]
                index += 1
                if new.driver.get(current, ("",))[0] == "assign":
                    if resolve(current) not in seen:
                        seen.append(resolve(current))
                    continue
                if new_sim.source_key(current) is not None:
                    continue
                name, pin = new.driver[current]
                master, connections = new.instances[name]
                for input_pin in library.cells[master]["inputs"]:
                    other = connections.get(input_pin)
                    if other is not None and other not in seen:
                        seen.append(other)
            return seen

        def copy_cost(net):
            """Cells that new_net_for would add for a net, without adding them"""
            needed = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in nets or current in needed:
                    continue
                if new.driver.get(current, ("",))[0] == "assign":
                    stack.append(resolve(current))
                    continue
                if new_sim.source_key(current) is not None or candidates(current, new_sim.value(current)):
                    continue
                needed.add(current)
                name, pin = new.driver[current]
                master, connections = new.instances[name]
                stack.extend(connections[p] for p in library.cells[master]["inputs"] if p in connections)
            return len(needed)

        # An override keeps the old next state and replaces it where a condition holds:
        # D = condition ? value : old D, with the condition one net or two nets of the new cone
        # ANDed, either polarity, and the value 0, 1 or a net of the new cone.
        inverted = {}
        anded = {}
        built_conditions = []

        def polarity_ref(net, negate):
            ref = new_net_for(net)
            if not negate:
                return ref
            if net not in inverted:
                inverted[net] = make_cell("INVx1_ASAP7_75t_R", {"A": ref}, "Y")
            return inverted[net]

        def override(old_d, new_d, limit):
            word_old = old_sim.value(old_d)
            word_new = new_sim.value(new_d)
            diff = word_old ^ word_new
            mask = new_sim.mask
            pool = [n for n in cone_nets(new_d) if n != new_d]
            costs = {net: copy_cost(net) for net in pool}
            terms = []
            for net in pool:
                word = new_sim.value(net)
                for negate, value in ((False, word), (True, ~word & mask)):
                    if diff & ~value == 0:
                        terms.append((costs[net] + (1 if negate and net not in inverted else 0), net, negate, value))
            terms.sort(key=lambda t: (t[0], bin(t[3]).count("1")))
            terms = terms[:60]
            conditions = [(cost, ((net, negate),), value) for cost, net, negate, value in terms]
            # Conditions built for earlier registers cost nothing more
            for parts, value in built_conditions:
                if diff & ~value == 0:
                    conditions.append((0, parts, value))
            for i in range(len(terms)):
                for j in range(i + 1, len(terms)):
                    value = terms[i][3] & terms[j][3]
                    if diff & ~value == 0:
                        conditions.append((terms[i][0] + terms[j][0] + 1, ((terms[i][1], terms[i][2]), (terms[j][1], terms[j][2])), value))
            best = None
            conditions.sort(key=lambda c: c[0])
            values = [("zero", None, 2, 0), ("one", None, 1, None)]
            values += [("net", n, 2 + costs[n], new_sim.value(n)) for n in pool[:80]]
            for cost, parts, condition in conditions:
                if best is not None and cost + 1 >= best[0]:
                    break
                for kind, value_net, extra, word in values:
                    if best is not None and cost + extra >= best[0]:
                        continue
                    if kind == "zero":
                        fits = word_new & condition == 0
                    elif kind == "one":
                        fits = word_new & condition == condition
                    else:
                        fits = (word_new ^ word) & condition == 0
                    if fits:
                        best = (cost + extra, parts, kind, value_net)
            if best is None or best[0] >= limit:
                return None
            cost, parts, kind, value_net = best
            condition_word = mask
            for net, negate in parts:
                condition_word &= (~new_sim.value(net) & mask) if negate else new_sim.value(net)
            if (parts, condition_word) not in built_conditions:
                built_conditions.append((parts, condition_word))
            refs = [polarity_ref(net, negate) for net, negate in parts]
            if len(refs) == 1:
                condition = refs[0]
            else:
                pair = tuple(sorted(refs, key=repr))
                if pair not in anded:
                    anded[pair] = make_cell("AND2x2_ASAP7_75t_R", {"A": pair[0], "B": pair[1]}, "Y")
                condition = anded[pair]
            if kind == "one":
                return make_cell("OR2x2_ASAP7_75t_R", {"A": ("old", old_d), "B": condition}, "Y")
            if condition not in inverted:
                inverted[condition] = make_cell("INVx1_ASAP7_75t_R", {"A": condition}, "Y")
            if kind == "zero":
                return make_cell("AND2x2_ASAP7_75t_R", {"A": ("old", old_d), "B": inverted[condition]}, "Y")
            return make_cell("AO22x1_ASAP7_75t_R", {"A1": condition, "A2": new_net_for(value_net),
                                                    "B1": inverted[condition], "B2": ("old", old_d)}, "Y")

        edits = []
        hows = {}
        for key in changed:
            d_net = new.instances[new_registers[key]][1]["D"]
            old_d = old.instances[old_registers[key]][1]["D"]
            before = len(cells)
            copy = copy_cost(d_net)
            result = override(old_d, d_net, copy) if copy > 1 and key not in cone_only else None
            if result is None:
                result = new_net_for(d_net)
                how = "cone"
            else:
                how = "override"
            edits.append((old_registers[key], "D", result))
            hows[key] = how
            log("  %3d cells for %s (%s, a cone copy would take %d)" % (len(cells) - before, key, how, copy))

        # An output port driven by a buffer (release 1.0's port buffer) keeps that buffer, and its
        # input takes the new value, like a register's D; any other port takes a new driver and keeps
        # its net, and the old driver moves to a net of its own
        ports = []
        for port in changed_ports:
            key = "port:" + port
            before = len(cells)
            buffer = None
            driver = old.driver.get(port)
            if driver and driver[0] != "assign":
                master, connections = old.instances[driver[0]]
                inputs = [p for p in library.cells[master]["inputs"] if p in connections]
                if len(inputs) == 1 and old_sim.value(connections[inputs[0]]) == old_sim.value(port):
                    buffer = (driver[0], inputs[0], connections[inputs[0]])
            old_value = buffer[2] if buffer else port
            copy = copy_cost(port)
            result = override(old_value, port, copy) if copy > 1 and key not in cone_only else None
            how = "override"
            if result is None:
                result = new_net_for(port)
                how = "cone"
            if buffer is None and result[0] != "new":
                raise SystemExit("control_patch: output %s has no buffer and would take an old net, which this "
                                 "patch does not handle" % port)
            ports.append((port, result, buffer))
            hows[key] = how
            log("  %3d cells for %s (%s, a cone copy would take %d%s)" % (
                len(cells) - before, key, how, copy, ", through its buffer %s" % buffer[0] if buffer else ""))

        # Plain flops become scan flops; a flop with an asynchronous set or reset keeps its master and
        # stays off the chains, like the reset synchronizers of release 1.0
        flops = {}
        for key in added:
            name = new_registers[key]
            master, connections = new.instances[name]
            inputs = [pin for pin in library.cells[master]["inputs"] if pin in connections and pin != "CLK"]
            flops[name] = {"key": key, "QN": new_net_for(connections["QN"]), "root": clock_root(new, connections["CLK"]),
                           "scan": inputs == ["D"], "master": SCAN_FLOP if inputs == ["D"] else master,
                           "inputs": inputs}
            for pin in inputs:
                flops[name][pin] = new_net_for(connections[pin])
        log("copied %d cells into the cones (%.0f s)" % (len(cells), time.time() - start))
        return {"cells": cells, "order": order, "edits": edits, "flops": flops, "nets": nets, "uses": uses,
                "sources": sources, "hows": hows, "ports": ports}

    def reference(ref):
        kind, value = ref
        if kind == "old":
            return ("O", value[0] if isinstance(value, tuple) else value)
        if kind == "tie":
            return ("T", 1 if value == "1'b1" else 0)
        return ("P", value)

    prover = nl.Prover(library, {"N": new, "O": old})
    forbidden, proven, cone_only = set(), set(), set()
    for attempt in range(1, 21):
        state = match(forbidden, cone_only)
        patch = {}
        for cell_name in state["order"]:
            cell = state["cells"][cell_name]
            output = [pin for pin in cell["pins"] if library.is_output(cell["master"], pin)]
            patch[cell["pins"][output[0]][1]] = ("cell", cell["master"], output[0],
                                                 {pin: reference(ref) for pin, ref in cell["pins"].items()})
        for name, key in state["sources"].items():
            patch[name] = ("source", key)
        prover.patch = patch
        pairs, meaning = [], []
        for net in state["uses"]:
            for other in state["nets"][net][1]:
                if (net, other) not in proven:
                    pairs.append((("N", net), ("O", other)))
                    meaning.append(("cut", net, other))
        old_keys = {name: key for key, name in old_registers.items()}
        for instance, pin, ref in state["edits"]:
            key = old_keys[instance]
            pairs.append((("N", new.instances[new_registers[key]][1]["D"]), reference(ref)))
            meaning.append(("register", key, state["hows"][key]))
        for name, flop in state["flops"].items():
            for pin in flop["inputs"]:
                if flop[pin][0] == "tie":
                    continue
                pairs.append((("N", new.instances[name][1][pin]), reference(flop[pin])))
                meaning.append(("register", flop["key"], "cone"))
        for port, ref, _ in state["ports"]:
            pairs.append((("N", port), reference(ref)))
            meaning.append(("register", "port:" + port, state["hows"]["port:" + port]))
        results = prover.prove(pairs, folder=os.path.join(os.path.dirname(os.path.abspath(args.out)), "proofs"))
        false_cuts = [m for m, r in zip(meaning, results) if not r and m[0] == "cut"]
        for m, r in zip(meaning, results):
            if m[0] == "cut":
                (proven if r else forbidden).add((m[1], m[2]))
        failed = [m for m, r in zip(meaning, results) if not r and m[0] == "register"]
        log("proof %d: %d cut points (%d false), %d next states (%d differ), %d cells (%.0f s)"
            % (attempt, sum(1 for m in meaning if m[0] == "cut"), len(false_cuts),
               sum(1 for m in meaning if m[0] == "register"), len(failed), len(state["cells"]), time.time() - start))
        for m in false_cuts:
            log("  false cut %s / %s" % (m[1], m[2]))
        if not failed:
            # Prove every other register's next state and every output unchanged, so that a change
            # that the random patterns missed is found and patched too
            edited = {old_keys[instance] for instance, _, _ in state["edits"]}
            whole, whole_meaning = [], []
            for key in sorted(set(old_registers) & set(new_registers)):
                if key not in edited:
                    whole.append((("N", new.instances[new_registers[key]][1]["D"]),
                                  ("O", old.instances[old_registers[key]][1]["D"])))
                    whole_meaning.append(key)
            for port in new.outputs:
                if not port.startswith("scan_out") and port not in changed_ports:
                    whole.append((("N", port), ("O", port)))
                    whole_meaning.append("port:" + port)
            results = prover.prove(whole, folder=os.path.join(os.path.dirname(os.path.abspath(args.out)), "proofs"))
            missed = [key for key, result in zip(whole_meaning, results) if not result]
            log("proof %d: %d other next states and outputs, %d differ (%.0f s)"
                % (attempt, len(whole), len(missed), time.time() - start))
            if not missed:
                break
            for key in missed:
                log("  missed by the patterns: " + key)
            changed.extend(key for key in missed if not key.startswith("port:"))
            changed_ports.extend(key[5:] for key in missed if key.startswith("port:"))
            continue
        for _, key, how in failed:
            log("  differs %s (%s)" % (key, how))
            if not false_cuts:
                if how != "override":
                    raise SystemExit("control_patch: the cone copy of %s differs with every cut proved" % key)
                cone_only.add(key)
    else:
        raise SystemExit("control_patch: next states still differ after 20 proofs")
    cells, order, edits, flops, nets, ports = (state[k] for k in ("cells", "order", "edits", "flops", "nets", "ports"))
    log("every patched next state and output proved equal to the new synthesis (%d registers, %d outputs, %d cut "
        "points, %d overrides taken back)" % (len(edits) + len(flops), len(ports), len(proven), len(cone_only)))
    port_edits = [(buffer[0], buffer[1], ref) for port, ref, buffer in ports if buffer]
    ports = [(port, ref) for port, ref, buffer in ports if not buffer]


    # Place each new cell at the middle of the old pins on its nets
    def net_points(ref):
        kind, value = ref
        if kind != "old":
            return []
        names = list(value) if isinstance(value, tuple) else [value]
        points = []
        for net in names:
            ends = old.loads.get(net, []) + ([old.driver[net]] if net in old.driver else [])
            for instance, _ in ends:
                if instance in places:
                    points.append(places[instance])
        return points

    def middle(points):
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    targets = {}
    pins_of = {name: cells[name]["pins"] for name in order}
    for name, flop in flops.items():
        pins_of[name] = dict({pin: flop[pin] for pin in flop["inputs"]}, QN=flop["QN"])
    ends_of_new = {}
    for name, pins in pins_of.items():
        for ref in pins.values():
            if ref[0] == "new":
                ends_of_new.setdefault(ref[1], []).append(name)
    for instance, pin, ref in edits + port_edits:
        if ref[0] == "new":
            ends_of_new.setdefault(ref[1], []).append(instance)
    port_points = {}
    for port, ref in ports:
        ends_of_new.setdefault(ref[1], []).append("port:" + port)
        port_points["port:" + port] = middle(net_points(("old", port)))
    fixed_points = {}
    neighbours = {}
    for name, pins in pins_of.items():
        fixed_points[name] = []
        neighbours[name] = []
        for ref in pins.values():
            fixed_points[name] += net_points(ref)
            if ref[0] == "new":
                for other in ends_of_new[ref[1]]:
                    if other == name:
                        continue
                    if other in places:
                        fixed_points[name].append(places[other])
                    elif other in port_points:
                        fixed_points[name].append(port_points[other])
                    else:
                        neighbours[name].append(other)
    for _ in range(20):
        for name in pins_of:
            points = fixed_points[name] + [targets[other] for other in neighbours[name] if other in targets]
            point = middle(points)
            if point is not None:
                targets[name] = point
    unplaced = [c for c in order + list(flops) if c not in targets]
    if unplaced:
        raise SystemExit("control_patch: no place found for " + ", ".join(unplaced))

    # Pick an old net carrying each cut word, the nearest to its loads
    def choose(ref, near):
        kind, value = ref
        if kind != "old" or not isinstance(value, tuple):
            return ref
        if len(value) == 1:
            return ("old", value[0])

        def distance(net):
            points = [places[i] for i, _ in ([old.driver[net]] if net in old.driver else []) if i in places]
            if not points:
                return math.inf
            return abs(points[0][0] - near[0]) + abs(points[0][1] - near[1])
        return ("old", min(sorted(value), key=distance))

    for cell_name in order:
        for pin, ref in cells[cell_name]["pins"].items():
            cells[cell_name]["pins"][pin] = choose(ref, targets[cell_name])
    for name, flop in flops.items():
        for pin in flop["inputs"]:
            flop[pin] = choose(flop[pin], targets[name])
    edits = [(instance, pin, choose(ref, places[instance])) for instance, pin, ref in edits]
    port_edits = [(instance, pin, choose(ref, places[instance])) for instance, pin, ref in port_edits]

    # Clock each new flop from the leaf net of the nearest old flop under the same gate or port
    for name, flop in flops.items():
        best = None
        for key, old_name in old_registers.items():
            connections = old.instances[old_name][1]
            if old_name not in places or clock_root(old, connections["CLK"]) != flop["root"]:
                continue
            x, y = places[old_name]
            distance = abs(x - targets[name][0]) + abs(y - targets[name][1])
            if best is None or distance < best[0]:
                best = (distance, old_name, connections["CLK"])
        if best is None:
            raise SystemExit("control_patch: no old flop shares the clock of %s (%s)" % (name, flop["root"]))
        flop["CLK"] = best[2]
        log("  %s clocked from %s like %s" % (name, best[2], best[1]))

    # Stitch each new flop after the nearest flop of a core_clk chain
    positions = {}
    for chain in CORE_CHAINS:
        for index, (position, clock, flop_name) in enumerate(chains[chain]):
            if clock != "core_clk":
                raise SystemExit("control_patch: chain %d holds a %s flop" % (chain, clock))
            positions[flop_name] = (chain, index)
    inserted = {}
    for name in sorted(flops):
        if not flops[name]["scan"]:
            continue
        best = None
        for flop_name, (chain, index) in positions.items():
            if index == len(chains[chain]) - 1 or flop_name not in places:
                continue
            x, y = places[flop_name]
            distance = abs(x - targets[name][0]) + abs(y - targets[name][1])
            if best is None or distance < best[0]:
                best = (distance, flop_name)
        inserted.setdefault(best[1], []).append(name)
    scan_edits = []
    for after, names in sorted(inserted.items()):
        chain, index = positions[after]
        following = chains[chain][index + 1][2]
        # The new flops take the scan input of the flop they go before, after any hold buffers
        previous_q = ("old", old.instances[following][1]["SI"])
        scan_enable = old.instances[following][1]["SE"]
        for name in names:
            flops[name]["SI"] = previous_q
            flops[name]["SE"] = ("old", scan_enable)
            previous_q = flops[name]["QN"]
        scan_edits.append((following, "SI", previous_q))
        log("  chain %d: %s after %s" % (chain, ", ".join(names), after))

    # Sweep the old cells that the new cones leave without a load
    removed = []
    loads = {net: list(ends) for net, ends in old.loads.items()}
    for instance, pin, ref in edits + port_edits + scan_edits:
        net = old.instances[instance][1][pin]
        loads[net] = [end for end in loads.get(net, []) if end != (instance, pin)]
    for cell_name in order:
        for pin, ref in cells[cell_name]["pins"].items():
            if ref[0] == "old":
                loads.setdefault(ref[1], []).append((cell_name, pin))
    for name, flop in flops.items():
        for pin in flop["inputs"] + ["CLK"] + (["SE", "SI"] if flop["scan"] else []):
            ref = flop[pin] if isinstance(flop[pin], tuple) else ("old", flop[pin])
            if ref[0] == "old":
                loads.setdefault(ref[1], []).append((name, pin))
    outputs = set(old.outputs)
    queue = sorted({old.driver[old.instances[i][1][p]][0] for i, p, r in edits + port_edits + scan_edits
                    if old.instances[i][1][p] in old.driver})
    while queue:
        instance = queue.pop()
        if instance in removed or instance == "assign":
            continue
        master, connections = old.instances[instance]
        cell = library.cells[master]
        if cell["sequential"] or cell["clock_gate"] or not cell["outputs"]:
            continue
        output_nets = [connections[p] for p in cell["outputs"] if p in connections]
        if any(loads.get(net) or net in outputs for net in output_nets):
            continue
        removed.append(instance)
        for pin in cell["inputs"]:
            net = connections.get(pin)
            if net is None:
                continue
            loads[net] = [end for end in loads.get(net, []) if end != (instance, pin)]
            if net in old.driver:
                queue.append(old.driver[net][0])
    log("%d old cells left without a load" % len(removed))

    # Registers whose mapped name changed: the new synthesis took the other enable polarity for
    # TOKEN_TIMEOUT's flops, so the layout's flops take the new names, in place, for the proofs of
    # equivalence to pair them by name
    renames = {old_registers[key]: new_registers[key] for key in sorted(set(old_registers) & set(new_registers))
               if old_registers[key] != new_registers[key]}
    log("%d registers renamed to the new synthesis' names" % len(renames))

    # Write the patch
    def ref_text(ref):
        kind, value = ref
        if kind == "old":
            return "old {%s}" % database_name(value)
        if kind == "tie":
            return "tie %s" % ("high" if value == "1'b1" else "low")
        return "new %s" % value

    with open(args.out, "w") as out:
        out.write("# Gate-level patch for the CONTROL register, generated by eco/control_patch.py from\n")
        out.write("# the synthesis of the patched RTL and release 1.0's netlist; do not edit\n")
        out.write("# %d registers added, %d with a new next state, %d cells copied, %d old cells removed, "
                  "%d registers renamed\n" % (len(added), len(changed), len(cells), len(removed), len(renames)))
        out.write("# Every patched next state was proved equal to the new synthesis's by SAT (yosys-abc)\n\n")
        out.write("# Registers added\n")
        for name in sorted(flops):
            flop = flops[name]
            if not flop["scan"]:
                pins = [("CLK", ("old", flop["CLK"])), ("QN", flop["QN"])] + [(pin, flop[pin]) for pin in flop["inputs"]]
                out.write("patch_cell {%s} %s {%.0f %.0f} {%s}\n" % (
                    database_name(name), flop["master"], targets[name][0], targets[name][1],
                    " ".join("%s {%s}" % (pin, ref_text(ref)) for pin, ref in sorted(pins))))
                continue
            out.write("patch_flop {%s} %s {%s} {%s} {%s} {%s} {%s} {%.0f %.0f}\n" % (
                database_name(name), SCAN_FLOP, ref_text(flop["D"]), ref_text(flop["QN"]),
                ref_text(("old", flop["CLK"])), ref_text(flop["SE"]), ref_text(flop["SI"]),
                targets[name][0], targets[name][1]))
        out.write("\n# Cells of the new cones\n")
        for cell_name in order:
            cell = cells[cell_name]
            pins = " ".join("%s {%s}" % (pin, ref_text(ref)) for pin, ref in sorted(cell["pins"].items()))
            out.write("patch_cell %s %s {%.0f %.0f} {%s}\n" % (cell_name, cell["master"], targets[cell_name][0],
                                                             targets[cell_name][1], pins))
        out.write("\n# Registers with a new next state\n")
        for instance, pin, ref in edits:
            out.write("patch_connect {%s} %s {%s}\n" % (database_name(instance), pin, ref_text(ref)))
        if port_edits:
            out.write("\n# Outputs with a new value, at the input of their port buffer\n")
        for instance, pin, ref in port_edits:
            out.write("patch_connect {%s} %s {%s}\n" % (database_name(instance), pin, ref_text(ref)))
        if ports:
            out.write("\n# Outputs with a new driver\n")
        for port, ref in ports:
            out.write("patch_port {%s} {%s}\n" % (port, ref_text(ref)))
        out.write("\n# Scan chains through the new flops\n")
        for instance, pin, ref in scan_edits:
            out.write("patch_connect {%s} %s {%s}\n" % (database_name(instance), pin, ref_text(ref)))
        out.write("\n# Old cells left without a load\n")
        for instance in removed:
            out.write("patch_remove {%s}\n" % database_name(instance))
        out.write("\n# Registers renamed to the new synthesis' names\n")
        for instance in sorted(renames):
            out.write("patch_rename {%s} {%s}\n" % (database_name(instance), database_name(renames[instance])))

    # Write the chain order with the new flops
    with open(args.chains_out, "w") as out:
        out.write("# Generated by eco/control_patch.py from release 1.0's order; chain, position, clock, flop. "
                  "Each SDFH stage inverts.\n")
        for chain in sorted(chains):
            members = []
            for position, clock, flop_name in chains[chain]:
                members.append((clock, flop_name))
                for name in inserted.get(flop_name, []) if chain in CORE_CHAINS else []:
                    members.append(("core_clk", name))
            for position, (clock, flop_name) in enumerate(members):
                flop_name = renames.get(flop_name, flop_name)
                out.write("%d %d %s %s\n" % (chain, position, clock, database_name(flop_name)))
    log("wrote %s and %s (%.0f s)" % (args.out, args.chains_out, time.time() - start))


if __name__ == "__main__":
    main()
