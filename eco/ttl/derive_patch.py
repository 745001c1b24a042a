#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdo][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def fail(message):
    print("derive_patch: FAIL " + message, file=sys.stderr)
    sys.exit(1)


# Tokens of a flat structural netlist, each as (kind, text). Escaped names
# keep their text without the backslash and count as names.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("escaped", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.parse(Path(path).read_text())

    def parse(self, text):
        stream = list(tokens(text))
        position = 0

        def take(kind=None, text=None):
            nonlocal position
            if position >= len(stream):
                fail("netlist ends inside a statement")
            token = stream[position]
            if (kind and token[0] != kind) or (text and token[1] != text):
                fail("netlist: expected %s %s, found %s" % (kind or "", text or "", token[1]))
            position += 1
            return token

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        def net_reference():
            kind, name = take()
            if kind == "constant":
                fail("netlist: a constant on a cell pin (%s) is not handled" % name)
            if kind not in ("name", "escaped"):
                fail("netlist: a net reference starts with %s" % name)
            if kind == "name" and peek()[1] == "[":
                take("symbol", "[")
                index = take("number")[1]
                take("symbol", "]")
                return "%s[%s]" % (name, index)
            return name

        modules = 0
        while position < len(stream):
            kind, word = take()
            if word != "module":
                fail("netlist: %s outside a module" % word)
            modules += 1
            if modules > 1:
                fail("netlist holds more than one module; a flat netlist is expected")
            while take()[1] != ";":
                pass
            while True:
                kind, word = take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "wire", "inout"):
                    low = high = None
                    if peek()[1] == "[":
                        take("symbol", "[")
                        high = int(take("number")[1])
                        take("symbol", ":")
                        low = int(take("number")[1])
                        take("symbol", "]")
                    names = [take()[1]]
                    while peek()[1] == ",":
                        take("symbol", ",")
                        names.append(take()[1])
                    take("symbol", ";")
                    if word in ("input", "output"):
                        target = self.inputs if word == "input" else self.outputs
                        for name in names:
                            if high is None:
                                target.add(name)
                            else:
                                for index in range(min(low, high), max(low, high) + 1):
                                    target.add("%s[%d]" % (name, index))
                    continue
                if word == "assign":
                    fail("netlist: assign statements are not handled")
                if kind not in ("name", "escaped"):
                    fail("netlist: unexpected %s" % word)
                master = word
                instance = take()[1]
                take("symbol", "(")
                pins = {}
                while peek()[1] != ")":
                    take("symbol", ".")
                    pin = take("name")[1]
                    take("symbol", "(")
                    if peek()[1] == "{":
                        take("symbol", "{")
                        bits = [net_reference()]
                        while peek()[1] == ",":
                            take("symbol", ",")
                            bits.append(net_reference())
                        take("symbol", "}")
                        # a macro's bus, most significant bit first
                        for index, net in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = net
                    elif peek()[1] != ")":
                        pins[pin] = net_reference()
                    take("symbol", ")")
                    if peek()[1] == ",":
                        take("symbol", ",")
                take("symbol", ")")
                take("symbol", ";")
                if instance in self.cells:
                    fail("netlist: instance %s twice" % instance)
                self.cells[instance] = (master, pins)
        if not modules:
            fail("netlist holds no module")


# output pins of every master, from the LEF files
def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not outputs:
        fail("no MACRO read from the LEF files")
    return outputs


# Each source net's words come in segments of a different bias: a bit is 1
# with probability 1/2, then 1/4 and 3/4, 1/8 and 7/8, 1/32 and 31/32, 1/128
# and 127/128 (AND of k uniform words, and its complement). Words of even
# bias alone equate nets that differ only where a wide field is all zeros or
# all ones, such as a checksum-is-zero test: with 2,048 of them, run r19's
# sign-off equivalence check found 16 checksum-term registers of the header
# stage with another next state.
SEGMENT = 1024
SEGMENTS = [(1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True), (7, False), (7, True)]
WORDS = SEGMENT * len(SEGMENTS)
MASK = (1 << WORDS) - 1


def biased_word(key):
    rng = random.Random(key)
    full = (1 << SEGMENT) - 1
    word = 0
    for index, (ands, invert) in enumerate(SEGMENTS):
        part = full
        for _ in range(ands):
            part &= rng.getrandbits(SEGMENT)
        if invert:
            part ^= full
        word |= part << (index * SEGMENT)
    return word
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01!*+^()'])")


# output functions of every cell of the Liberty files, as Python expressions
# over its input pins (! before *, * before ^, ^ before +, as Liberty reads them)
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                following = body[pin_match.end():]
                next_pin = re.search(r"\bpin\s*\(", following)
                scope = following[:next_pin.start()] if next_pin else following
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", scope)
                if function:
                    functions.setdefault(cell, {})[pin_match.group(1)] = python_expression(function.group(1))
    if not functions:
        fail("no cell function read from the Liberty files")
    return functions


def python_expression(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail("Liberty function not understood: " + text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("MASK ^ ")
        elif token == "*":
            out.append(" & ")
        elif token == "+":
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif token == "'":
            fail("postfix negation in a Liberty function is not handled: " + text)
        else:
            out.append("v[%r]" % token)
    expression = "".join(out)
    # '!' binds to the next operand only
    expression = re.sub(r"MASK \^ (v\[[^\]]+\])", r"(MASK ^ \1)", expression)
    while "MASK ^ (" in expression:
        start = expression.index("MASK ^ (")
        depth = 0
        for position in range(start + 7, len(expression)):
            if expression[position] == "(":
                depth += 1
            elif expression[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        expression = expression[:start] + "(MASK & ~" + expression[start + 7:position + 1] + ")" + expression[position + 1:]
    return compile(expression, text, "eval")


# words of every net: sources from the callback, tie cells constant, every
# other cell by its Liberty function, in order of its inputs
def simulate(netlist, functions, outputs, source):
    values = {}
    for net in netlist.inputs:
        values[net] = source(None, net)
    waiting = {}
    for instance, (master, pins) in netlist.cells.items():
        outs = [(pin, net) for pin, net in pins.items() if pin in outputs[master]]
        if is_register(master) or master.startswith(("fakeram", "ICG")):
            for pin, net in outs:
                values[net] = source(instance, pin)
            continue
        if master.startswith("TIEHI"):
            values[outs[0][1]] = MASK
            continue
        if master.startswith("TIELO"):
            values[outs[0][1]] = 0
            continue
        if master not in functions:
            fail("no Liberty function for %s (%s)" % (master, instance))
        inputs = [net for pin, net in pins.items() if pin not in outputs[master]]
        waiting[instance] = len(inputs)
    readers = {}
    for instance in waiting:
        master, pins = netlist.cells[instance]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                readers.setdefault(net, []).append(instance)
    count = {instance: sum(1 for pin, net in netlist.cells[instance][1].items()
                           if pin not in outputs[netlist.cells[instance][0]] and net not in values)
             for instance in waiting}
    queue = [instance for instance, left in count.items() if left == 0]
    done = 0
    while queue:
        instance = queue.pop()
        done += 1
        master, pins = netlist.cells[instance]
        inputs = {pin: values[net] for pin, net in pins.items() if pin not in outputs[master]}
        for pin, net in pins.items():
            if pin in outputs[master]:
                if pin not in functions[master]:
                    fail("no function for %s/%s" % (master, pin))
                values[net] = eval(functions[master][pin], {"MASK": MASK}, {"v": inputs}) & MASK
                for reader in readers.get(net, []):
                    count[reader] -= 1
                    if count[reader] == 0:
                        queue.append(reader)
    if done != len(waiting):
        fail("%d cells were not reached in order: a loop or an undriven input" % (len(waiting) - done))
    return values


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_register(master):
    return master.startswith("DFFHQN")


# Yosys appends the kind of flop that it inferred ($_DFF_P_, $_SDFF_PN0_), which
# changes where a patch changes a register's reset or enable logic; the
# register is the same RTL bit under the same clock gate.
def register_base(name):
    return name.split("$")[0]


def connect(netlist, outputs):
    for instance, (master, pins) in netlist.cells.items():
        if master not in outputs:
            fail("master %s of %s is in no LEF" % (master, instance))
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in netlist.drivers:
                    fail("net %s has two drivers" % net)
                netlist.drivers[net] = (instance, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))


def read_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--old-netlist", required=True, help="synthesized netlist of the release")
    parser.add_argument("--database-cells", required=True, help="instances of the release database, one a line")
    parser.add_argument("--changed", required=True, help="changed registers, one instance a line")
    parser.add_argument("--new", required=True, help="new registers, one instance a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lef)
    netlist = Netlist(args.netlist)
    old = Netlist(args.old_netlist)
    connect(netlist, outputs)
    connect(old, outputs)
    database = set(read_list(args.database_cells))
    if not database:
        fail("no instance in " + args.database_cells)

    new_registers = set(read_list(args.new))
    registers = read_list(args.changed) + sorted(new_registers)
    if not registers:
        fail("no changed or new register")
    released = {}
    for instance, (master, pins) in old.cells.items():
        if is_register(master):
            released[register_base(instance)] = instance
    for name in registers:
        if name not in netlist.cells or not is_register(netlist.cells[name][0]):
            fail("%s is not a register of the patched netlist" % name)
        if name not in new_registers and register_base(name) not in released:
            fail("changed register %s is not in the release netlist" % name)
    for name in new_registers:
        if register_base(name) in released:
            fail("new register %s is already in the release netlist" % name)

    # a cell of the patched netlist as the release names it
    def release_name(instance):
        if is_register(netlist.cells[instance][0]):
            return released.get(register_base(instance))
        return instance if instance in old.cells else None

    # Random words on every net of both netlists. Registers (by name without
    # the flop kind), macros, clock gates and ports drive the same words in
    # both; the new registers drive words of their own.
    functions = liberty_functions(args.liberty)
    random_words = {}

    def source_word(key):
        if key not in random_words:
            random_words[key] = biased_word(key)
        return random_words[key]

    def source_key(cells, instance, pin):
        master = cells[instance][0]
        if is_register(master):
            return "register %s %s" % (register_base(instance), pin)
        return "cell %s %s" % (instance, pin)

    def old_source(instance, pin):
        if instance is None:
            return source_word("port " + pin)
        return source_word(source_key(old.cells, instance, pin))

    def new_source(instance, pin):
        if instance is None:
            return source_word("port " + pin)
        if instance in new_registers:
            return source_word("new " + source_key(netlist.cells, instance, pin))
        return source_word(source_key(netlist.cells, instance, pin))

    old_values = simulate(old, functions, outputs, old_source)
    new_values = simulate(netlist, functions, outputs, new_source)

    # nets of the release, by their words, that a cell in the database drives
    known = {}
    for net, word in old_values.items():
        if word in (0, MASK) or net in old.inputs:
            continue
        instance, pin = old.drivers[net]
        if instance in database:
            known.setdefault(word, net)

    # Fan-in cones of the listed registers' D pins, down to other registers,
    # macros, clock gates and ports, and to any net whose words equal a net
    # of the release: that net is used where it stands in the database.
    # Sign-off's equivalence check proves the result against the patched
    # netlist.
    cone = set()
    same = {}
    pending = [netlist.cells[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            if net not in old.inputs:
                fail("port %s is not in the release netlist" % net)
            same[net] = net
            continue
        if net not in netlist.drivers:
            fail("net %s in a cone has no driver" % net)
        instance, pin = netlist.drivers[net]
        master, pins = netlist.cells[instance]
        if instance in new_registers:
            continue
        if is_register(master) or master.startswith(("fakeram", "ICG")):
            match = release_name(instance)
            if match is None or pin not in old.cells[match][1]:
                fail("boundary %s/%s is not in the release netlist" % (instance, pin))
            same[net] = old.cells[match][1][pin]
            continue
        if new_values[net] in known:
            same[net] = known[new_values[net]]
            continue
        cone.add(instance)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # a net that the release has is referred to by its driver in the database
    def reference(net):
        if net in same:
            old_net = same[net]
            if old_net in old.inputs:
                return "port %s" % old_net
            instance, pin = old.drivers[old_net]
            if instance not in database:
                fail("release cell %s that drives %s is not in the database" % (instance, old_net))
            return "inst %s %s" % (database_name(instance), pin)
        return None

    created = sorted(cone) + sorted(new_registers)
    net_names = {}
    lines = []
    counts = Counter()

    def cell_name(instance):
        if instance in new_registers:
            return database_name(instance)
        return "ttl_%s" % instance.strip("_").replace("$", "_")

    for instance in created:
        master, pins = netlist.cells[instance]
        if instance in new_registers:
            lines.append("register %s %s" % (cell_name(instance), master))
            gate = netlist.drivers.get(pins.get("CLK"))
            if not gate or not netlist.cells[gate[0]][0].startswith("ICG"):
                fail("new register %s is not clocked by a clock gate" % instance)
            lines.append("clock %s %s" % (cell_name(instance), database_name(gate[0])))
        else:
            lines.append("cell %s %s" % (cell_name(instance), master))
        counts[master] += 1
    for instance in created:
        master, pins = netlist.cells[instance]
        for pin, net in sorted(pins.items()):
            if instance in new_registers and pin == "CLK":
                continue
            known = reference(net)
            if known and pin not in outputs[master]:
                lines.append("pin %s %s %s" % (cell_name(instance), pin, known))
                continue
            if known:
                fail("new cell %s drives %s, a net of the release" % (instance, net))
            if net not in net_names:
                net_names[net] = "ttl_net_%d" % (len(net_names) + 1)
            lines.append("pin %s %s new %s" % (cell_name(instance), pin, net_names[net]))
    rewired = 0
    for name in registers:
        if name in new_registers:
            continue
        net = netlist.cells[name][1]["D"]
        target = database_name(release_name(name))
        known = reference(net)
        if known:
            lines.append("rewire %s D %s" % (target, known))
        else:
            lines.append("rewire %s D new %s" % (target, net_names[net]))
        rewired += 1

    # every new net has a driver among the new cells
    driven = set()
    for instance in created:
        master, pins = netlist.cells[instance]
        for pin, net in pins.items():
            if pin in outputs[master] and net in net_names:
                driven.add(net)
    undriven = sorted(set(net_names) - driven)
    if undriven:
        fail("new nets without a new driver: %s" % ", ".join(undriven[:5]))

    Path(args.out).write_text("\n".join(["net %s" % name for name in net_names.values()] + lines) + "\n")
    with open(args.summary, "w") as out:
        out.write("registers %d changed %d new\n" % (rewired, len(new_registers)))
        out.write("nets found in the release %d\n" % (len(same) - len([n for n in same if n in netlist.inputs])))
        out.write("cells %d new\n" % len(created))
        out.write("nets %d new\n" % len(net_names))
        for master, count in sorted(counts.items()):
            out.write("master %s %d\n" % (master, count))
    print("derive_patch: %d new cells (%d registers), %d new nets, %d nets of the release used, %d registers rewired"
          % (len(created), len(new_registers), len(net_names), len(same), rewired))


if __name__ == "__main__":
    main()
