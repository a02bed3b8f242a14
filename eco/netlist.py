"""Gate-level netlists and their simulation on random words"""

import gzip
import hashlib
import os
import re
import subprocess
import tempfile

# Tokens of a structural netlist as Yosys and OpenROAD write it
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORTS = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*;", re.M)
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule", "reg"}


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_signals(text):
    """Bits of a connection, most significant first, as names or constants"""
    text = text.strip()
    if text.startswith("{"):
        parts = [p for p in re.split(r",(?![^{]*})", text[1:-1])]
        bits = []
        for part in parts:
            bits.extend(split_signals(part))
        return bits
    if text == "":
        return [None]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    return [unescape(text)]


class Library:
    """Pin directions and output functions of the cells, from Liberty"""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt", errors="replace") as handle:
                self._read(handle.read())

    def _read(self, text):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
                self.cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = {"name": match.group(2), "direction": None, "function": None}
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell["sequential"] = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell["clock_gate"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                elif pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError("no Liberty view of cell %s" % master)
        return pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]

    def evaluator(self, master, pin):
        """A function of the input words, or None for a sequential output"""
        cell = self.cells[master]
        function = cell["outputs"].get(pin)
        if cell["sequential"] or cell["clock_gate"] or not function:
            return None
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
        if not names:
            # A tie cell: every bit of the word holds the constant
            return (lambda v: -1) if eval(expression) & 1 else (lambda v: 0)
        for name in names:
            expression = re.sub(r"\b%s\b" % name, "v['%s']" % name, expression)
        return eval("lambda v: " + expression)


class Netlist:
    """One flat module: instances, their pins and the nets on them"""

    def __init__(self, path, library):
        self.library = library
        text = open(path).read()
        body = text[text.index("module"):]
        self.inputs, self.outputs = [], []
        for direction, high, low, names in PORTS.findall(body):
            for name in names.split(","):
                name = unescape(name)
                bits = [name] if high == "" else ["%s[%d]" % (name, b) for b in range(int(high), int(low) - 1, -1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.assigns = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            name = unescape(name)
            connections = {}
            for pin, signal in CONNECTION.findall(pins.strip()):
                bits = split_signals(signal)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            self.instances[name] = (master, connections)
        for target, source in ASSIGN.findall(body):
            self.assigns[unescape(target)] = split_signals(source)[0]
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns.items():
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def master(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        cell = self.library.cells.get(self.master(name))
        return cell is not None and cell["sequential"] and not cell["clock_gate"]


def register_key(name):
    """A register's name without the mapper's cell suffix ($_DFFE_PP_ and the like)"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\[", "[").replace("\\]", "]"))


def random_word(seed, key, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.blake2b(("%s/%s/%d" % (seed, key, counter)).encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:(bits + 7) // 8], "little") & ((1 << bits) - 1)


class Patterns:
    """Source words: uniform random patterns, then copies of chosen ones with a few bits flipped

    A change that shows only under a rare condition (one address of a decoder, say) is seen in
    few uniform patterns. Each focus round repeats patterns in which a change was seen, as many
    for each register as for any other, with every source bit flipped with a probability of 1/8,
    so that the rare condition holds again in many patterns while the other inputs vary.
    """

    def __init__(self, bits, seed="eco"):
        self.bits = bits
        self.seed = seed
        self.rounds = []

    def focus(self, positions):
        self.rounds.append(positions)

    def word(self, key):
        import numpy
        word = random_word(self.seed, key, self.bits)
        width = self.bits
        for number, positions in enumerate(self.rounds):
            count = len(positions)
            data = numpy.frombuffer(word.to_bytes((width + 7) // 8, "little"), dtype=numpy.uint8)
            picked = numpy.unpackbits(data, bitorder="little")[positions]
            flips = random_word("%s/flip%d/1" % (self.seed, number), key, count) \
                & random_word("%s/flip%d/2" % (self.seed, number), key, count) \
                & random_word("%s/flip%d/3" % (self.seed, number), key, count)
            flip_bits = numpy.unpackbits(numpy.frombuffer(flips.to_bytes((count + 7) // 8, "little"),
                                                          dtype=numpy.uint8), bitorder="little")[:count]
            repeated = int.from_bytes(numpy.packbits(picked ^ flip_bits, bitorder="little").tobytes(), "little")
            word |= repeated << width
            width += count
        return word

    def width(self):
        return self.bits + sum(len(positions) for positions in self.rounds)


def source_key(netlist, net):
    """The name that a net's value is drawn under, or None for a gate's output"""
    if net in ("1'b0", "1'b1"):
        return net
    if net in netlist.inputs:
        return "port:" + net
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven:" + net
    name, pin = driver
    if name == "assign":
        return None
    master = netlist.master(name)
    if netlist.library.evaluator(master, pin) is None:
        cell = netlist.library.cells[master]
        if cell["sequential"] and not cell["clock_gate"]:
            return "register:" + register_key(name) + "/" + pin
        return "cell:" + name + "/" + pin
    return None


class Simulation:
    """Words on every register output, input port and macro output; each net's word"""

    def __init__(self, netlist, patterns):
        self.netlist = netlist
        self.patterns = patterns
        self.bits = patterns.width()
        self.mask = (1 << self.bits) - 1
        self.values = {}
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.patterns.word(key) & self.mask
        return self.sources[key]

    def source_key(self, net):
        return source_key(self.netlist, net)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key == "1'b0":
                    word = 0
                elif key == "1'b1":
                    word = self.mask
                elif key.startswith("undriven:"):
                    word = 0
                else:
                    word = self.source(key)
                self.values[current] = word
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            if name == "assign":
                inputs = {"A": pin}
                function = lambda v: v["A"]
            else:
                master, connections = self.netlist.instances[name]
                function = self.netlist.library.evaluator(master, pin)
                inputs = {p: connections[p] for p in self.netlist.library.cells[master]["inputs"] if p in connections}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()}) & self.mask
            stack.pop()
        return self.values[net]


def compare(new, old, bits, rounds=3):
    """Registers whose next state differs between two netlists, on uniform and focused patterns

    Gives the two simulations (on all the patterns), the registers in each netlist by name, the
    registers changed, the registers only in the new netlist, those only in the old one, and the
    number of patterns in which a change showed.
    """
    import numpy
    new_registers = {register_key(name): name for name in new.instances if new.is_register(name)}
    old_registers = {register_key(name): name for name in old.instances if old.is_register(name)}
    common = sorted(set(new_registers) & set(old_registers))
    patterns = Patterns(bits)
    generator = numpy.random.default_rng(20261227)
    known = set()
    while True:
        new_sim = Simulation(new, patterns)
        old_sim = Simulation(old, patterns)
        positions = {}
        for key in common:
            diff = new_sim.value(new.instances[new_registers[key]][1]["D"]) \
                ^ old_sim.value(old.instances[old_registers[key]][1]["D"])
            if diff:
                data = numpy.frombuffer(diff.to_bytes((new_sim.bits + 7) // 8, "little"), dtype=numpy.uint8)
                positions[key] = numpy.flatnonzero(numpy.unpackbits(data, bitorder="little"))
        changed = sorted(positions)
        if not changed or set(changed) == known or len(patterns.rounds) >= rounds:
            break
        known = set(changed)
        share = max(1, (bits // 4) // len(changed))
        patterns.focus(numpy.concatenate([positions[key][generator.integers(0, len(positions[key]), share)]
                                          for key in changed]))
    added = sorted(set(new_registers) - set(old_registers))
    missing = sorted(set(old_registers) - set(new_registers))
    shown = len(set().union(*(set(p.tolist()) for p in positions.values()))) if positions else 0
    return new_sim, old_sim, new_registers, old_registers, changed, added, missing, shown


class Prover:
    """Proves pairs of nets equal for every value of the registers, ports and macro outputs

    A net is named by a reference: ("N", net) in the first netlist, ("O", net) in the second,
    ("P", name) in a patch between them, or ("T", 0 or 1). Sources with the same key (a register
    by its name without the mapper's suffix, a port, a macro output) are the same variable in
    both netlists, and a net that nobody drives reads 0. Each pair becomes one output of a miter
    that yosys-abc's SAT solver tries to set; a pair is proved when no input sets it.
    """

    def __init__(self, library, netlists, patch=None, conflicts=1000000):
        self.library = library
        self.netlists = netlists
        self.patch = patch if patch is not None else {}
        self.conflicts = conflicts
        self.tables = {}
        self.calls = 0

    def table(self, master, pin):
        """On-set rows of a cell output over its inputs, for a BLIF .names"""
        key = (master, pin)
        if key not in self.tables:
            inputs = self.library.cells[master]["inputs"]
            function = self.library.evaluator(master, pin)
            rows = []
            for number in range(1 << len(inputs)):
                values = {name: (number >> index) & 1 for index, name in enumerate(inputs)}
                if function(values) & 1:
                    rows.append("".join(str(values[name]) for name in inputs) + " 1")
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def driver(self, ref):
        """("source", key), ("const", 0 or 1) or ("gate", input references, rows) for a reference"""
        space, name = ref
        if space == "T":
            return ("const", name)
        if space == "P":
            entry = self.patch[name]
            if entry[0] == "source":
                return entry
            _, master, pin, pins = entry
            inputs, rows = self.table(master, pin)
            return ("gate", [pins[p] for p in inputs], rows)
        netlist = self.netlists[space]
        key = source_key(netlist, name)
        if key == "1'b0" or (key is not None and key.startswith("undriven:")):
            return ("const", 0)
        if key == "1'b1":
            return ("const", 1)
        if key is not None:
            return ("source", key)
        instance, pin = netlist.driver[name]
        if instance == "assign":
            return ("gate", [(space, pin)], ["1 1"])
        master, connections = netlist.instances[instance]
        inputs, rows = self.table(master, pin)
        missing = [p for p in inputs if connections.get(p) is None]
        if missing:
            raise ValueError("input %s of %s is not connected" % (missing[0], instance))
        return ("gate", [(space, connections[p]) for p in inputs], rows)

    def prove(self, pairs, folder=None):
        """True for each pair proved equal, False for each pair that an input tells apart"""
        if not pairs:
            return []
        names = {}
        sources = {}
        gates = []

        def name_of(ref):
            return names[ref]

        for pair in pairs:
            for root in pair:
                stack = [root]
                while stack:
                    ref = stack[-1]
                    if ref in names:
                        stack.pop()
                        continue
                    kind = self.driver(ref)
                    if kind[0] == "const":
                        names[ref] = "c%d" % kind[1]
                        stack.pop()
                    elif kind[0] == "source":
                        if kind[1] not in sources:
                            sources[kind[1]] = "s%d" % len(sources)
                        names[ref] = sources[kind[1]]
                        stack.pop()
                    else:
                        missing = [r for r in kind[1] if r not in names]
                        if missing:
                            stack.extend(missing)
                            continue
                        names[ref] = "g%d" % len(gates)
                        gates.append((names[ref], [name_of(r) for r in kind[1]], kind[2]))
                        stack.pop()
        lines = [".model miter", ".inputs " + " ".join(sorted(sources.values(), key=lambda n: int(n[1:]))) if sources else ".inputs",
                 ".outputs " + " ".join("q%d" % i for i in range(len(pairs))),
                 ".names c0", ".names c1", "1"]
        for output, inputs, rows in gates:
            lines.append(".names %s %s" % (" ".join(inputs), output))
            lines.extend(rows)
        for index, (a, b) in enumerate(pairs):
            lines += [".names %s %s q%d" % (names[a], names[b], index), "10 1", "01 1"]
        lines.append(".end")
        work = folder or tempfile.mkdtemp(prefix="prove")
        os.makedirs(work, exist_ok=True)
        self.calls += 1
        blif = os.path.join(work, "miter%d.blif" % self.calls)
        with open(blif, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        command = "read_blif %s; strash; &get; &fraig -x; &sat -a -C %d; &put; print_status" % (blif, self.conflicts)
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("yosys-abc failed on %s: %s" % (blif, result.stderr[-2000:]))
        summary = re.search(r"Status array contains (\d+) SAT, (\d+) UNSAT, and (\d+) UNDEC entries \(out of (\d+)\)",
                            result.stdout)
        if summary is None:
            raise RuntimeError("yosys-abc printed no status for %s:\n%s" % (blif, result.stdout[-2000:]))
        sat, unsat, undecided, total = (int(x) for x in summary.groups())
        if total != len(pairs) or undecided:
            raise RuntimeError("yosys-abc left %d of %d outputs undecided (%d expected) on %s"
                               % (undecided, total, len(pairs), blif))
        differing = {int(x) for x in re.findall(r"CEX: Po =\s*(\d+)", result.stdout)}
        if len(differing) != sat:
            raise RuntimeError("yosys-abc reported %d SAT outputs but %d counter-examples on %s"
                               % (sat, len(differing), blif))
        if folder is None:
            os.remove(blif)
            os.rmdir(work)
        return [index not in differing for index in range(len(pairs))]
