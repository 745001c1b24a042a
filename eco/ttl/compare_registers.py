#!/usr/bin/env python3
"""Compare two synthesized netlists of terryn_spp register by register.

Exit status 1 is a finding and 2 a comparison that could not run.
"""

import argparse
import collections
import concurrent.futures
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time


THREADS = 4
SAT_SECONDS = 600


class CannotRun(Exception):
    pass


# liberty

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
PIN_FLAGS = ("clock", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
             "clock_gate_out_pin")


class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flags = collections.defaultdict(set)
        self.groups = set()
        self.kind = None

    def classify(self):
        if "clock_gating_integrated_cell" in self.groups:
            self.kind = "gate"
        elif "ff" in self.groups:
            self.kind = "flop"
        elif "latch" in self.groups or "statetable" in self.groups:
            self.kind = "latch"
        else:
            outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
            if outputs and all(pin in self.functions for pin in outputs):
                self.kind = "logic"
            else:
                self.kind = "macro"

    def clock_pins(self):
        return self.flags["clock"] | self.flags["clock_gate_clock_pin"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt", errors="replace")
            lines = handle.readlines()
            handle.close()
        except OSError as error:
            raise CannotRun(f"liberty {path}: {error}")
        stack = []
        cell = None
        for line in lines:
            opening = line.count("{")
            closing = line.count("}")
            if opening:
                match = GROUP.match(line)
                kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, LibCell(name))
                elif cell is not None and len(stack) == 3:
                    cell.groups.add(kind)
                opening -= 1
                stack.extend([("", "")] * opening)
            elif cell is not None and ":" in line:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.groups()
                    depth = len(stack)
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.groups.add(key)
                    elif depth >= 3 and stack[2][0] in ("pin", "bus"):
                        pin = stack[2][1]
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function" and depth == 3:
                            cell.functions[pin] = value
                        elif key in PIN_FLAGS and value == "true":
                            cell.flags[key].add(pin)
            for _ in range(closing):
                if not stack:
                    raise CannotRun(f"liberty {path}: unbalanced braces")
                kind, _name = stack.pop()
                if kind == "cell":
                    cell = None
        if stack:
            raise CannotRun(f"liberty {path}: file ends inside a group")
    for cell in cells.values():
        cell.classify()
    return cells


# netlists

def run_yosys(script, log_path, what):
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", log_path + ".full", "-p", script],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise CannotRun(f"yosys failed on {what} (log {log_path}):\n{tail}")


def bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


class Netlist:
    def __init__(self, label, path, library, data):
        self.label = label
        self.path = path
        modules = data["modules"]
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CannotRun(f"{path}: expected one top module, found {tops}")
        module = modules[tops[0]]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.library = library
        self.kind = {}
        self.driver = {}
        self.outputs = {}

        for port, info in self.ports.items():
            bits = info["bits"]
            for index, bit in enumerate(bits):
                name = bit_name(port, len(bits), index)
                if info["direction"] == "input":
                    self._drive(bit, ("port", port, name))
                elif info["direction"] == "output":
                    self.outputs[name] = bit
                else:
                    raise CannotRun(f"{path}: port {port} is {info['direction']}")

        unknown = sorted({cell["type"] for cell in self.cells.values()} - set(library))
        if unknown:
            raise CannotRun(f"{path}: cells of no liberty: {' '.join(unknown)}")
        for name, cell in self.cells.items():
            libcell = library[cell["type"]]
            if libcell.kind == "latch":
                raise CannotRun(f"{path}: latch {name} ({cell['type']}) is not handled")
            self.kind[name] = libcell.kind
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                if direction == "output":
                    for index, bit in enumerate(bits):
                        self._drive(bit, ("cell", name, pin, index, len(bits)))
                elif direction != "input":
                    raise CannotRun(f"{path}: pin {pin} of {name} has direction {direction}")

    def _drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise CannotRun(f"{self.path}: net bit {bit} ({self.net_name(bit)}) has two drivers")
        self.driver[bit] = source

    def net_name(self, bit):
        for name, info in self.netnames.items():
            if bit in info["bits"]:
                return name
        return str(bit)

    def of_kind(self, kind):
        return sorted(name for name, cell_kind in self.kind.items() if cell_kind == kind)

    def endpoints(self, cell):
        """Input pins of a storage cell or macro, other than its clocks."""
        info = self.cells[cell]
        clocks = self.library[info["type"]].clock_pins()
        result = {}
        for pin, bits in sorted(info["connections"].items()):
            if info["port_directions"][pin] == "input" and pin not in clocks:
                for index, bit in enumerate(bits):
                    result[f"{cell}/{bit_name(pin, len(bits), index)}"] = bit
        return result

    def clock_source(self, cell):
        """What drives each clock pin: a clock gate, a port, through buffers."""
        info = self.cells[cell]
        sources = []
        for pin in sorted(self.library[info["type"]].clock_pins()):
            for bit in info["connections"].get(pin, []):
                sources.append(self.trace_clock(bit))
        return " ".join(sources)

    def trace_clock(self, bit):
        path = []
        for _ in range(64):
            if isinstance(bit, str):
                return "".join(path) + f"constant {bit}"
            source = self.driver.get(bit)
            if source is None:
                return "".join(path) + "undriven"
            if source[0] == "port":
                return "".join(path) + source[2]
            _, name, pin, _index, _width = source
            kind = self.kind[name]
            if kind != "logic":
                return "".join(path) + name
            libcell = self.library[self.cells[name]["type"]]
            inputs = [p for p, d in self.cells[name]["port_directions"].items() if d == "input"]
            function = libcell.functions.get(pin, "")
            if len(inputs) != 1 or function not in (inputs[0], "!" + inputs[0], f"(!{inputs[0]})"):
                return "".join(path) + f"logic ({self.cells[name]['type']})"
            if function != inputs[0]:
                path.append("inverted ")
            bit = self.cells[name]["connections"][inputs[0]][0]
        raise CannotRun(f"{self.path}: clock path longer than 64 buffers")

    def leaf_name(self, source):
        if source[0] == "port":
            return source[2]
        _, name, pin, index, width = source
        return f"{name}/{bit_name(pin, width, index)}"

    def cone(self, bits, cells=None, leaves=None):
        """Logic cells and leaf names in the fan-in of the given net bits."""
        cells = set() if cells is None else cells
        leaves = set() if leaves is None else leaves
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            source = self.driver.get(bit)
            if source is None:
                raise CannotRun(f"{self.path}: net {self.net_name(bit)} has no driver")
            if source[0] == "cell" and self.kind[source[1]] == "logic":
                name = source[1]
                if name in cells:
                    continue
                cells.add(name)
                info = self.cells[name]
                for pin, pin_bits in info["connections"].items():
                    if info["port_directions"][pin] == "input":
                        stack.extend(b for b in pin_bits if not isinstance(b, str))
            else:
                leaves.add(self.leaf_name(source))
        return cells, leaves

    def signatures(self):
        """A hash of each net bit's logic over leaves by name, with buffers
        passed through and cells keyed by their liberty function, so that a
        change of drive or threshold flavour keeps the hash. Equal hashes
        mean equal structure, so equal function."""
        memo = {}

        def digest(text):
            return hashlib.blake2b(text.encode(), digest_size=16).hexdigest()

        def value(bit):
            if isinstance(bit, str):
                if bit not in "01":
                    raise CannotRun(f"{self.path}: constant {bit} on a cell input")
                return f"const{bit}"
            return memo.get(bit)

        for start in list(self.driver):
            if start in memo:
                continue
            stack = [start]
            visiting = set()
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                source = self.driver.get(bit)
                if source is None:
                    memo[bit] = digest(f"undriven {bit} in {self.label}")
                    stack.pop()
                    continue
                if source[0] == "port" or self.kind[source[1]] != "logic":
                    memo[bit] = digest("leaf " + self.leaf_name(source))
                    stack.pop()
                    continue
                _, name, pin, _index, _width = source
                info = self.cells[name]
                inputs = sorted(p for p, d in info["port_directions"].items() if d == "input")
                missing = [b for p in inputs for b in info["connections"][p] if value(b) is None]
                if missing:
                    if bit in visiting:
                        raise CannotRun(f"{self.path}: combinational loop through {name}")
                    visiting.add(bit)
                    stack.extend(missing)
                    continue
                function = self.library[info["type"]].functions[pin]
                if function in inputs:
                    memo[bit] = value(info["connections"][function][0])
                else:
                    memo[bit] = digest(f"{function}(" + ",".join(
                        p + "=" + "+".join(value(b) for b in info["connections"][p])
                        for p in inputs) + ")")
                visiting.discard(bit)
                stack.pop()
        return value


def load_netlists(old_path, new_path, liberty, library, work):
    reads = " ".join(f"read_liberty -lib {path};" for path in liberty)
    jobs = []
    for label, path in (("old", old_path), ("new", new_path)):
        if not os.path.isfile(path):
            raise CannotRun(f"no netlist {path}")
        out = os.path.join(work, f"{label}.json")
        script = f"{reads} read_verilog {path}; hierarchy -auto-top; write_json {out}"
        log = open(os.path.join(work, f"{label}_read.log"), "w")
        jobs.append((label, path, out, log, subprocess.Popen(
            ["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)))
    netlists = {}
    for label, path, out, log, process in jobs:
        process.wait()
        log.close()
        if process.returncode != 0:
            with open(log.name) as handle:
                raise CannotRun(f"yosys could not read {path}:\n{handle.read()[-2000:]}")
        with open(out) as handle:
            netlists[label] = Netlist(label, path, library, json.load(handle))
    return netlists["old"], netlists["new"]


# register list

def read_register_list(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no register list {path}")
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\S+)\s+#\s*(\S.*)", text)
            if not match:
                raise CannotRun(f"{path}, line {number}: not a pattern with a '# reason': {text}")
            pattern = match.group(1)
            regex = re.compile("".join(
                ".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
            patterns.append((pattern, regex, number))
    if not patterns:
        raise CannotRun(f"{path}: no pattern")
    return patterns


SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX.sub("", name)


def listed(patterns, name):
    owner = name.split("/")[0]
    candidates = {name, owner, base_name(owner)}
    return [pattern for pattern, regex, _ in patterns if any(regex.fullmatch(c) for c in candidates)]


# proof

def write_cones(path, old, new, pairs, leaf_index):
    """The endpoints' cones of both netlists in one module over shared leaf
    inputs: output a<k> is pair k in the old netlist and b<k> in the new."""
    inputs = [f"l{index}" for index in sorted(leaf_index.values())]
    outputs = [f"{side}{index}" for side in "ab" for index in range(len(pairs))]
    wires = []
    body = []
    for label, netlist, prefix, side in (("old", old, "o", "a"), ("new", new, "p", "b")):
        cells, _ = netlist.cone([pair[label] for pair in pairs])
        leaf_nets = {}
        for bit, source in netlist.driver.items():
            if source[0] == "port" or netlist.kind[source[1]] != "logic":
                name = netlist.leaf_name(source)
                if name in leaf_index:
                    leaf_nets[bit] = f"l{leaf_index[name]}"

        def net(bit):
            if isinstance(bit, str):
                if bit not in "01":
                    raise CannotRun(f"{netlist.path}: constant {bit} in a compared cone")
                return f"1'b{bit}"
            return leaf_nets.get(bit, f"{prefix}{bit}")

        for number, name in enumerate(sorted(cells)):
            info = netlist.cells[name]
            pins = []
            for pin, bits in sorted(info["connections"].items()):
                if len(bits) != 1:
                    raise CannotRun(f"{netlist.path}: logic cell {name} has a bus pin {pin}")
                pins.append(f".{pin}({net(bits[0])})")
                if info["port_directions"][pin] == "output" and not isinstance(bits[0], str):
                    wires.append(net(bits[0]))
            body.append(f"  {info['type']} {prefix}c{number} ({', '.join(pins)});")
        body += [f"  assign {side}{index} = {net(pair[label])};" for index, pair in enumerate(pairs)]
    lines = [f"module cones ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {name};" for name in wires]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_aiger(path):
    """Inputs, output literals and AND gates of a binary AIGER file."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    lines = data.split(b"\n", 1)
    header = lines[0].split()
    if len(header) != 6 or header[0] != b"aig":
        raise CannotRun(f"{path}: not a binary AIGER file")
    highest, inputs, latches, outputs, ands = (int(field) for field in header[1:])
    if latches:
        raise CannotRun(f"{path}: {latches} latches in a combinational cone")
    rest = lines[1]
    position = 0
    output_literals = []
    for _ in range(outputs):
        end = rest.index(b"\n", position)
        output_literals.append(int(rest[position:end]))
        position = end + 1
    gates = []
    lhs = 2 * inputs
    for _ in range(ands):
        lhs += 2
        deltas = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = rest[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        right0 = lhs - deltas[0]
        gates.append((lhs, right0, right0 - deltas[1]))
    if lhs != 2 * highest:
        raise CannotRun(f"{path}: {ands} gates do not end at variable {highest}")
    return inputs, output_literals, gates


def simulate(inputs, output_literals, gates, input_names, patterns):
    """Output values for random inputs, each input's values seeded by its name."""
    mask = (1 << patterns) - 1
    values = [0] * (inputs + len(gates) + 1)
    for index in range(inputs):
        values[index + 1] = random.Random(f"terryn_spp {input_names[index]}").getrandbits(patterns)

    def literal(number):
        value = values[number >> 1]
        return value ^ mask if number & 1 else value

    for lhs, right0, right1 in gates:
        values[lhs >> 1] = literal(right0) & literal(right1)
    return [literal(number) for number in output_literals]


def prove(old, new, pairs, liberty, work, patterns):
    """Functions of endpoint pairs over leaves of the same name. ABC's SAT
    sweeping (fraig) merges the two outputs of a pair only once it has proven
    them equal; a random simulation of the same logic gives a witness for
    pairs that differ. A pair with neither is undecided."""
    if not pairs:
        return []
    leaf_names = set()
    for netlist in (old, new):
        _, leaves = netlist.cone([pair[netlist.label] for pair in pairs])
        leaf_names |= leaves
    leaf_index = {name: index for index, name in enumerate(sorted(leaf_names))}
    cones = os.path.join(work, "cones.v")
    write_cones(cones, old, new, pairs, leaf_index)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty
                     if "fakeram" not in os.path.basename(path))
    aig = os.path.join(work, "cones.aig")
    swept = os.path.join(work, "swept.aig")
    for path in (aig, swept):
        if os.path.exists(path):
            os.remove(path)
    run_yosys(f"{reads} read_verilog {cones}; hierarchy -check -top cones; flatten; aigmap; "
              f"write_aiger -map {work}/cones.map {aig}", os.path.join(work, "aiger.log"), "the cones")
    with open(os.path.join(work, "abc.log"), "w") as log:
        result = subprocess.run(["yosys-abc", "-c", f"read {aig}; strash; fraig; write_aiger {swept}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(swept):
        raise CannotRun(f"ABC failed on {aig} (log {work}/abc.log)")

    input_names, output_names = {}, {}
    with open(os.path.join(work, "cones.map")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("input", "output") or fields[2] != "0":
                raise CannotRun(f"{work}/cones.map: line not understood: {line.strip()}")
            (input_names if fields[0] == "input" else output_names)[int(fields[1])] = fields[3]
    inputs, literals, gates = read_aiger(aig)
    swept_inputs, swept_literals, _ = read_aiger(swept)
    if swept_inputs != inputs or len(swept_literals) != len(literals) or len(literals) != 2 * len(pairs):
        raise CannotRun(f"{swept}: {swept_inputs} inputs and {len(swept_literals)} outputs, expected "
                        f"{inputs} and {2 * len(pairs)}")
    position = {name: index for index, name in output_names.items()}
    values = simulate(inputs, literals, gates, input_names, patterns)
    results = []
    open_pairs = []
    for index, pair in enumerate(pairs):
        old_output, new_output = position.get(f"a{index}"), position.get(f"b{index}")
        if old_output is None or new_output is None:
            raise CannotRun(f"{work}/cones.map: no output for {pair['name']}")
        differ = bin(values[old_output] ^ values[new_output]).count("1")
        merged = swept_literals[old_output] == swept_literals[new_output]
        if merged and differ:
            raise CannotRun(f"{pair['name']}: proven equal but differs in simulation")
        if merged:
            results.append(("equal", "fraig"))
        elif differ:
            results.append(("changed", f"{differ} of {patterns} random patterns differ"))
        else:
            results.append(None)
            open_pairs.append((index, literals[old_output], literals[new_output]))

    # pairs that the sweep left and no pattern told apart: a miter each,
    # solved without a conflict limit
    def solve(item):
        index, old_literal, new_literal = item
        path = os.path.join(work, f"miter{index}.aig")
        write_miter(path, inputs, gates, old_literal, new_literal)
        try:
            result = subprocess.run(["yosys-abc", "-c", f"read {path}; strash; dsat"],
                                    capture_output=True, text=True, timeout=SAT_SECONDS)
        except subprocess.TimeoutExpired:
            return index, ("undecided", f"no answer from the SAT solver in {SAT_SECONDS} s")
        answer = re.findall(r"^(UNSATISFIABLE|SATISFIABLE)\b", result.stdout, re.M)
        if result.returncode != 0 or len(answer) != 1:
            return index, ("undecided", "SAT solver output not understood")
        os.remove(path)
        return index, ("equal", "SAT") if answer[0] == "UNSATISFIABLE" else ("changed", "SAT witness")

    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        for index, result in pool.map(solve, open_pairs):
            results[index] = result
    return results


def write_miter(path, inputs, gates, old_literal, new_literal):
    """An AIGER file whose one output is the XOR of two literals."""
    def encode(number):
        out = bytearray()
        while number & ~0x7F:
            out.append((number & 0x7F) | 0x80)
            number >>= 7
        out.append(number)
        return bytes(out)

    extra = []
    variable = inputs + len(gates)

    def gate(left, right):
        nonlocal variable
        variable += 1
        extra.append((2 * variable, max(left, right), min(left, right)))
        return 2 * variable

    first = gate(old_literal, new_literal ^ 1)
    second = gate(old_literal ^ 1, new_literal)
    output = gate(first ^ 1, second ^ 1) ^ 1
    body = bytearray(f"aig {variable} {inputs} 0 1 {len(gates) + 3}\n{output}\n".encode())
    for lhs, right0, right1 in gates + extra:
        body += encode(lhs - right0) + encode(right0 - right1)
    with open(path, "wb") as handle:
        handle.write(bytes(body))


# comparison

def table(heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    lines = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(heads, widths)).rstrip()]
    lines += ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in rows]
    return lines


def compare(args):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    patterns = read_register_list(args.registers)
    library = read_liberty(args.liberty)
    old, new = load_netlists(args.old, args.new, args.liberty, library, args.work)
    print(f"compare_registers: read both netlists in {time.time() - started:.0f} s")
    stops = []
    sections = []

    # cells by name
    kinds = ("flop", "gate", "macro")
    cells = {label: {kind: set(netlist.of_kind(kind)) for kind in kinds}
             for label, netlist in (("old", old), ("new", new))}
    flops, gates = cells["old"]["flop"], cells["old"]["gate"]
    new_flops, new_gates = cells["new"]["flop"], cells["new"]["gate"]
    removed = sorted(flops - new_flops)
    added = sorted(new_flops - flops)
    renamed = {name: [other for other in added if base_name(other) == base_name(name)]
               for name in removed}
    rows = [(name, old.clock_source(name)) for name in sorted(gates - new_gates)]
    stops += [f"clock gate {name} removed" for name, _ in rows]
    sections.append(("Removed clock gates", ("clock gate", "clock"), rows))
    for name in sorted(cells["old"]["macro"] ^ cells["new"]["macro"]):
        side = "old" if name in cells["old"]["macro"] else "new"
        stops.append(f"macro {name} only in the {side} netlist")

    # clock pins and cell types of the cells in both
    rows = []
    both = set().union(*(cells["old"][kind] & cells["new"][kind] for kind in kinds))
    for name in sorted(both):
        old_clock, new_clock = old.clock_source(name), new.clock_source(name)
        if old_clock != new_clock:
            rows.append((name, old_clock, new_clock))
            stops.append(f"{name}: clock from {new_clock}, was {old_clock}")
        old_type, new_type = old.cells[name]["type"], new.cells[name]["type"]
        if old_type != new_type:
            stops.append(f"{name}: cell {new_type}, was {old_type}")
    sections.append(("Changed clocks", ("cell", "old clock", "new clock"), rows))

    # endpoints: inputs of flops, clock gates and macros, and output ports
    def endpoints(netlist, label):
        result = {}
        for kind in kinds:
            for name in sorted(cells[label][kind]):
                result.update(netlist.endpoints(name))
        result.update(netlist.outputs)
        return result

    old_ends = endpoints(old, "old")
    new_ends = endpoints(new, "new")
    shared = sorted(set(old_ends) & set(new_ends))
    for name in sorted(set(old_ends) - set(new_ends)):
        if name.split("/")[0] in both or name in old.outputs:
            stops.append(f"{name} only in the old netlist")
    for name in sorted(set(new_ends) - set(old_ends)):
        if name.split("/")[0] in both or name in new.outputs:
            stops.append(f"{name} only in the new netlist")

    # next-state functions: equal structure, else a proof or a witness
    clock = time.time()
    old_sig, new_sig = old.signatures(), new.signatures()
    differing = [name for name in shared if old_sig(old_ends[name]) != new_sig(new_ends[name])]
    print(f"compare_registers: {len(shared) - len(differing)} of {len(shared)} endpoints of "
          f"identical structure ({time.time() - clock:.0f} s)")
    clock = time.time()
    pairs = [{"name": name, "old": old_ends[name], "new": new_ends[name]} for name in differing]
    twins = [(name, renamed[name][0]) for name in removed
             if renamed[name] and f"{name}/D" in old_ends and f"{renamed[name][0]}/D" in new_ends]
    pairs += [{"name": f"{name} as {twin}", "old": old_ends[f"{name}/D"], "new": new_ends[f"{twin}/D"]}
              for name, twin in twins]
    results = prove(old, new, pairs, args.liberty, args.work, args.patterns)
    verdict = dict(zip(differing, results))
    renamed_verdict = dict(zip(twins, results[len(differing):]))
    tally = collections.Counter((state, how if state == "equal" else "") for state, how in verdict.values())
    print(f"compare_registers: {tally[('equal', 'fraig')]} proven equal by SAT sweeping, "
          f"{tally[('equal', 'SAT')]} by a miter each, {tally[('changed', '')]} changed, "
          f"{tally[('undecided', '')]} undecided ({time.time() - clock:.0f} s)")

    # Removed registers, with the next state of a renamed one under its new
    # name. Yosys names a flop after the kind that it inferred ($_SDFF_PN0_,
    # $_DFF_P_), which a patch can change; a register renamed so, on the same
    # clock and cell, is the same register, and stands in the list like a
    # changed one. The layout keeps its old name.
    rows = []
    renamed_rows = []
    renamed_changed = []
    for name in removed:
        twin = renamed[name][0] if renamed[name] else ""
        state = renamed_verdict.get((name, twin), ("", ""))[0] if twin else ""
        if twin and new.clock_source(twin) != old.clock_source(name):
            state += ", other clock"
        elif twin and new.cells[twin]["type"] != old.cells[name]["type"]:
            state += ", other cell"
        elif twin and state in ("equal", "changed"):
            renamed_rows.append((name, twin, state))
            if not listed(patterns, twin):
                stops.append(f"register {name} renamed {twin} ({state}) and not listed")
            elif state == "changed":
                renamed_changed.append(twin)
            added.remove(twin)
            continue
        rows.append((name, old.clock_source(name), twin, state))
        stops.append(f"register {name} removed" + (f", renamed {twin} ({state})" if twin else ""))
    sections.insert(0, ("Removed registers", ("register", "clock", "renamed", "next state"), rows))
    sections.insert(1, ("Registers renamed by synthesis", ("release name", "patched name", "next state"),
                        renamed_rows))

    # the old endpoint of the same structure, for bits that moved
    old_by_sig = collections.defaultdict(list)
    for name, bit in old_ends.items():
        old_by_sig[old_sig(bit)].append(name)

    def moved_from(name):
        names = [other for other in old_by_sig.get(new_sig(new_ends[name]), []) if other != name]
        return names[0] if len(names) == 1 else f"{len(names)} old endpoints" if names else ""

    changed, listed_rows, unlisted_rows, undecided_rows = [], [], [], []
    for name in differing:
        state, how = verdict[name]
        if state == "equal":
            continue
        changed.append(name)
        owner = name.split("/")[0]
        row = (name, new.clock_source(owner) if owner in new.cells else "port", how, moved_from(name))
        if state == "undecided":
            undecided_rows.append(row)
            stops.append(f"{name}: next-state function undecided ({how})")
        elif listed(patterns, name):
            listed_rows.append(row)
        else:
            unlisted_rows.append(row)
            stops.append(f"{name}: next-state function changed and not listed"
                         + (f", logic of old {row[3]}" if row[3] else ""))
    heads = ("endpoint", "clock", "evidence", "same structure as old")
    sections.append(("Changed registers and endpoints (listed)", heads, listed_rows))
    sections.append(("Changed registers and endpoints not listed", heads, unlisted_rows))
    sections.append(("Undecided endpoints", heads, undecided_rows))

    listed_rows, unlisted_rows = [], []
    for name in added:
        clock_name = new.clock_source(name)
        row = (name, clock_name + (" (new)" if clock_name in new_gates - gates else ""),
               moved_from(f"{name}/D") if f"{name}/D" in new_ends else "")
        if listed(patterns, name):
            listed_rows.append(row)
        else:
            unlisted_rows.append(row)
            stops.append(f"register {name} new and not listed")
    heads = ("register", "clock", "same structure as old")
    sections.append(("New registers (listed)", heads, listed_rows))
    sections.append(("New registers not listed", heads, unlisted_rows))
    rows = []
    for name in sorted(new_gates - gates):
        rows.append((name, new.clock_source(name)))
        if not listed(patterns, name):
            stops.append(f"clock gate {name} new and not listed")
    sections.append(("New clock gates", ("clock gate", "clock"), rows))

    # the register list against the netlists
    names = flops | new_flops | gates | new_gates
    untouched = []
    for pattern, regex, number in patterns:
        hits = [name for name in names if regex.fullmatch(name) or regex.fullmatch(base_name(name))]
        hits += [name for name in new_ends if regex.fullmatch(name)]
        if not hits:
            stops.append(f"register list line {number}: {pattern} names no register")
        elif not any(hit in added or hit in new_gates - gates or
                     any(end.split("/")[0] == hit or end == hit for end in changed) for hit in hits):
            untouched.append((pattern, len(hits)))
    sections.append(("Listed patterns whose registers kept their function",
                     ("pattern", "registers"), untouched))

    # the patch: cones of the new and changed endpoints in the new netlist,
    # and the old cells that only the changed and removed endpoints used
    patch_ends = [name for name in changed if name in new_ends]
    patch_ends += sorted(set(new_ends) - set(old_ends))
    patch_cells, patch_leaves = new.cone([new_ends[name] for name in patch_ends])
    kept = set(shared) - set(changed)
    kept_new, _ = new.cone([new_ends[name] for name in kept])
    patch_nets = set()
    for name in patch_cells:
        info = new.cells[name]
        for pin, bits in info["connections"].items():
            if info["port_directions"][pin] == "output":
                patch_nets.update(bit for bit in bits if not isinstance(bit, str))
    old_cone, _ = old.cone([bit for name, bit in old_ends.items() if name not in kept])
    kept_old, _ = old.cone([old_ends[name] for name in kept])
    dead_cells = old_cone - kept_old

    def by_type(netlist, members):
        counts = collections.Counter(netlist.cells[name]["type"] for name in members)
        return sorted(counts.items(), key=lambda item: (-item[1], item[0]))

    # report
    lines = [f"Register comparison of {new.path} against {old.path}", ""]
    lines += table(("", "old", "new"), [
        (kind, len(cells["old"][kind]), len(cells["new"][kind])) for kind in kinds])
    lines.append("")
    lines.append(f"Of the {len(shared)} endpoints in both netlists, {len(shared) - len(differing)} have "
                 f"the same structure, {tally[('equal', 'fraig')]} were proven equal by SAT sweeping, "
                 f"{tally[('equal', 'SAT')]} by a miter of their own, {tally[('changed', '')]} changed and "
                 f"{tally[('undecided', '')]} are undecided.")
    lines.append("")
    for title, heads, rows in sections:
        if rows:
            lines.append(f"{title}: {len(rows)}")
            lines += table(heads, rows)
            lines.append("")
    lines.append(f"Patch: {len(patch_cells)} cells in the cones of {len(patch_ends)} new and changed "
                 f"endpoints, {len(patch_cells & kept_new)} of them shared with unchanged endpoints; "
                 f"{len(patch_nets)} nets driven inside the patch and {len(patch_leaves)} read from "
                 "flops, clock gates, macros and ports.")
    lines += table(("cell", "count"), by_type(new, patch_cells))
    lines.append("")
    lines.append(f"Dead cells: {len(dead_cells)} old cells used only by changed and removed endpoints.")
    lines += table(("cell", "count"), by_type(old, dead_cells))
    lines.append("")
    if stops:
        lines.append(f"STOP: {len(stops)} findings")
        lines += [f"  {stop}" for stop in stops]
    else:
        lines.append("PASS: every unlisted register keeps its name, clock gate and next-state function")
    lines.append(f"Run time {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)

    # the changed and new registers by their patched names, for the patch
    # derivation; a changed endpoint that is no register's D is listed whole
    if args.lists:
        os.makedirs(args.lists, exist_ok=True)
        names = [name[:-2] if name.endswith("/D") else name for name in changed] + renamed_changed
        with open(os.path.join(args.lists, "changed.txt"), "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(set(names))))
        with open(os.path.join(args.lists, "new.txt"), "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(added)))
    print(text, end="")
    return 1 if stops else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release netlist")
    parser.add_argument("--new", required=True, help="patched netlist")
    parser.add_argument("--registers", required=True,
                        help="register list: a name pattern (* and ? wildcards) and '# reason' a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for intermediate files")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lists", help="folder for the lists of changed and new registers")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns per endpoint")
    parser.add_argument("--threads", type=int, default=4, help="SAT solvers at once")
    args = parser.parse_args()
    global THREADS
    THREADS = args.threads
    try:
        return compare(args)
    except CannotRun as error:
        print(f"compare_registers: cannot compare: {error}", file=sys.stderr)
        return 2
    except Exception:
        import traceback
        traceback.print_exc()
        print("compare_registers: cannot compare: crashed", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
