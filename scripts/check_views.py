#!/usr/bin/env python3
"""Read the hand-off views of terryn_spp as chip integration will, against the final database and flat timing."""

import argparse
import os
import re
import subprocess
import sys

DESIGN = "terryn_spp"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
# the library of each mode's model at a corner; the func models keep the
# names of the earlier releases
LIBRARY = {"func": DESIGN + "_{corner}", "shift": DESIGN + "_shift_{corner}"}
# The ports that a mode holds constant, which neither the model nor flat
# timing can time: the func SDC holds scan_en and test_mode at 0, and each
# scan_out is its chain's last flop gated by scan_en; the shift views hold
# test_mode at 1. Every other port without an arc in either fails.
CONSTANT = {
    "func": lambda name: name in ("scan_en", "test_mode") or re.fullmatch(r"scan_out\[\d+\]", name) is not None,
    "shift": lambda name: name == "test_mode",
}
# The commands that a resolved SDC may hold. Anything else (a source line, a
# procedure of the sign-off installation) does not read without the
# installation that defines it.
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_case_analysis", "set_driving_cell", "set_input_transition",
    "set_load", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_operating_conditions", "set_wire_load_mode", "set_wire_load_model",
    "set_sense", "set_clock_sense", "set_ideal_network", "set_clock_gating_check", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "group_path", "set_max_area", "set_min_pulse_width",
}
HERE = os.path.dirname(os.path.abspath(__file__))

# Setup and hold are single numbers from the same netlist, SPEF and SDC as the
# flat run, and agree to float rounding (2e-4 ps on r06). Clock to output is
# moved along the driver's own load table, which leaves out the delay of the
# block's output wire into the external load. The model is early by 0.17 to
# 1.61 ps at the SDC's 4 fF on r06, the most on the longest output wires.
SETUP_HOLD_TOLERANCE = 0.01
CLOCK_TO_OUTPUT_TOLERANCE = 2.0

ODB_SCRIPT = """
read_db {odb}
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open {out} w]
puts $out "die\\t[$die xMin]\\t[$die yMin]\\t[$die xMax]\\t[$die yMax]\\t[$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {{
  set head "pin\\t[$bterm getName]\\t[$bterm getIoType]\\t[$bterm getSigType]"
  set boxes 0
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts $out "$head\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
      incr boxes
    }}
  }}
  if {{!$boxes}} {{
    puts $out $head
  }}
}}
puts $out done
close $out
"""


class Unreadable(Exception):
    pass


def view_paths(views):
    paths = {
        "lef": f"{DESIGN}.lef",
        "netlist": f"{DESIGN}.v",
        "spef": f"{DESIGN}.spef",
        "gds": f"{DESIGN}.gds",
        "func_sdc": f"{DESIGN}_func.sdc",
        "shift_sdc": f"{DESIGN}_shift.sdc",
    }
    paths.update({(mode, corner): LIBRARY[mode].format(corner=corner) + ".lib" for mode in MODES for corner in CORNERS})
    return {key: os.path.join(views, name) for key, name in paths.items()}


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def run_openroad(openroad, script, log, environment=None, threads=1):
    command = [openroad, "-no_init", "-no_splash", "-exit", "-threads", str(threads), script]
    with open(log, "w") as stream:
        return subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)


def finished(process, log, out):
    code = process.wait()
    tail = read_text(log).strip().splitlines()[-3:]
    if code or not os.path.isfile(out) or not read_text(out).endswith("done\n"):
        raise Unreadable(f"openroad stopped (exit {code}), see {log}: " + " | ".join(tail))


# abstract LEF

def lef_statements(text):
    """Statements of a LEF file as token lists. END lines and block heads stand alone."""
    statement = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            if token == ";":
                yield number, statement
                statement = []
                continue
            statement.append(token)
            if statement[0] in ("END", "MACRO", "PIN") and len(statement) == 2 \
                    or statement[0] in ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS") and len(statement) == 1:
                yield number, statement
                statement = []
        if statement and statement[0] == "END" and len(statement) == 1:
            yield number, statement
            statement = []
    if statement:
        raise Unreadable(f"unfinished statement at the end: {' '.join(statement)}")


def read_lef(path):
    text = read_text(path)
    units = None
    macro = None
    pin = None
    layer = None
    block = []
    for number, words in lef_statements(text):
        if not words:
            continue
        where = f"{path}:{number}"
        keyword = words[0]
        if block and block[-1] in ("OBS", "UNITS", "PROPERTYDEFINITIONS"):
            if keyword == "END" and (block[-1] == "OBS" or words[1:] == [block[-1]]):
                block.pop()
            elif block[-1] == "UNITS" and words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            continue
        if keyword in ("UNITS", "PROPERTYDEFINITIONS", "OBS"):
            block.append(keyword)
        elif keyword == "MACRO":
            if macro:
                raise Unreadable(f"{where}: a second macro {words[1]}")
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
        elif keyword == "PIN":
            if not macro or pin:
                raise Unreadable(f"{where}: pin {words[1]} outside a macro")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "PORT":
            if not pin:
                raise Unreadable(f"{where}: PORT outside a pin")
            block.append("PORT")
            layer = None
        elif keyword == "END":
            if block and block[-1] == "PORT":
                block.pop()
            elif pin:
                if words[1:] != [pin["name"]]:
                    raise Unreadable(f"{where}: END {' '.join(words[1:])} closes pin {pin['name']}")
                if not pin["direction"]:
                    raise Unreadable(f"{where}: pin {pin['name']} has no DIRECTION")
                if not pin["shapes"]:
                    raise Unreadable(f"{where}: pin {pin['name']} has no shape")
                if pin["name"] in macro["pins"]:
                    raise Unreadable(f"{where}: pin {pin['name']} is given twice")
                macro["pins"][pin["name"]] = pin
                pin = None
            elif macro and words[1:] == [macro["name"]]:
                break
        elif block and block[-1] == "PORT":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    x1, y1, x2, y2 = (float(value) for value in numbers)
                except ValueError:
                    raise Unreadable(f"{where}: cannot read the shape of pin {pin['name']}: {' '.join(words)}")
                if not layer:
                    raise Unreadable(f"{where}: a shape of pin {pin['name']} has no layer")
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword != "CLASS":
                raise Unreadable(f"{where}: cannot read {keyword} in pin {pin['name']}")
        elif pin:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
        elif macro:
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
    if not macro:
        raise Unreadable(f"{path}: no macro")
    if macro["name"] != DESIGN:
        raise Unreadable(f"{path}: macro {macro['name']}, expected {DESIGN}")
    if pin:
        raise Unreadable(f"{path}: pin {pin['name']} is not closed")
    if not macro["size"]:
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")
    if not units:
        raise Unreadable(f"{path}: no DATABASE MICRONS")
    return macro, units


def side(box, width, height):
    xl, yl, xh, yh = box
    touched = [name for name, edge in (("west", xl <= 0), ("east", xh >= width),
                                       ("south", yl <= 0), ("north", yh >= height)) if edge]
    return "+".join(touched) or "interior"


def lef_ports(macro, units):
    width, height = (round(value * units) for value in macro["size"])
    ox, oy = macro["origin"]
    ports = {}
    for name, pin in macro["pins"].items():
        shapes = []
        for layer, *corners in pin["shapes"]:
            box = tuple(round((value + (ox, oy)[index % 2]) * units) for index, value in enumerate(corners))
            shapes.append((layer, side(box, width, height), box))
        ports[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes)}
    return (width, height), ports


def odb_ports(openroad, odb, work):
    script = os.path.join(work, "odb_ports.tcl")
    out = os.path.join(work, "odb_ports.tsv")
    log = os.path.join(work, "odb_ports.log")
    with open(script, "w") as stream:
        stream.write(ODB_SCRIPT.format(odb=os.path.abspath(odb), out=out))
    if os.path.exists(out):
        os.remove(out)
    finished(run_openroad(openroad, script, log), log, out)
    die = None
    ports = {}
    units = None
    for line in read_text(out).splitlines()[:-1]:
        fields = line.split("\t")
        if fields[0] == "die":
            xl, yl, xh, yh, units = (int(value) for value in fields[1:])
            die = (xl, yl, xh, yh)
            continue
        name, io_type, signal_type = fields[1:4]
        port = ports.setdefault(name, {"direction": io_type, "use": signal_type, "shapes": []})
        if len(fields) > 4:
            box = tuple(int(value) - die[index % 2] for index, value in enumerate(fields[5:9]))
            port["shapes"].append((fields[4], side(box, die[2] - die[0], die[3] - die[1]), box))
    if not die:
        raise Unreadable(f"{odb}: no die area")
    for port in ports.values():
        port["shapes"].sort()
    return (die[2] - die[0], die[3] - die[1]), units, ports


def compare_pins(lef_size, lef_units, lef, odb_size, odb_units, odb):
    misses = []
    if lef_units != odb_units:
        misses.append(f"LEF has {lef_units} database units a micron, the database {odb_units}")
    elif lef_size != odb_size:
        misses.append(f"LEF size {lef_size[0]} by {lef_size[1]}, database die {odb_size[0]} by {odb_size[1]}")
    for name in sorted(set(odb) - set(lef)):
        misses.append(f"{name}: in the database, not in the LEF")
    for name in sorted(set(lef) - set(odb)):
        misses.append(f"{name}: in the LEF, not in the database")
    for name in sorted(set(lef) & set(odb)):
        mine, theirs = lef[name], odb[name]
        for item in ("direction", "use"):
            if mine[item] != theirs[item]:
                misses.append(f"{name}: LEF {item} {mine[item]}, database {theirs[item]}")
        placed = sorted({shape[:2] for shape in mine["shapes"]})
        expected = sorted({shape[:2] for shape in theirs["shapes"]})
        if placed != expected:
            misses.append(f"{name}: LEF {describe(placed)}, database {describe(expected)}")
        elif mine["shapes"] != theirs["shapes"]:
            misses.append(f"{name}: LEF shapes {[shape[2] for shape in mine['shapes']]}, "
                          f"database {[shape[2] for shape in theirs['shapes']]}")
    return misses


def describe(shapes):
    return ", ".join(f"{layer} {where}" for layer, where in shapes) or "no shape"


# netlist

def read_netlist(path):
    text = read_text(path)
    found = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise Unreadable(f"{path}: no module {DESIGN}")
    header = [name.strip() for name in found.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
            found.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise Unreadable(f"{path}: cannot read port {name!r}")
            if name in ports:
                raise Unreadable(f"{path}: port {name} is declared twice")
            ports[name] = {"direction": direction, "range": (int(msb), int(lsb)) if msb else None}
    if sorted(header) != sorted(ports):
        raise Unreadable(f"{path}: the port list and the declarations of {DESIGN} differ")
    return ports


def port_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["range"]:
            msb, lsb = port["range"]
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = port["direction"]
        else:
            bits[name] = port["direction"]
    return bits


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise Unreadable(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = found.group()
        if not (token.isspace() or token.startswith("/*") or token.startswith("//")):
            tokens.append((token[1:-1] if token.startswith('"') else token, line, token.startswith('"')))
        line += token.count("\n")
        position = found.end()
    return tokens


def parse_liberty(text, path):
    tokens = liberty_tokens(text, path)
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("", -1, False)

    def take(expected=None):
        nonlocal position
        token = peek()
        if position >= len(tokens) or expected and (token[0] != expected or token[2]):
            raise Unreadable(f"{path}:{token[1]}: expected {expected or 'more'}, found {token[0]!r}")
        position += 1
        return token

    def body(stop):
        group = {"attributes": {}, "complex": {}, "groups": []}
        while True:
            token = peek()
            if stop and token[0] == "}" and not token[2]:
                take()
                return group
            if position >= len(tokens):
                if stop:
                    raise Unreadable(f"{path}: a group is not closed")
                return group
            name, line, _ = take()
            if peek()[0] == ":":
                take()
                value = take()
                group["attributes"][name] = value[0]
                if peek()[0] == ";" and not peek()[2]:
                    take()
                elif peek()[1] == value[1]:
                    raise Unreadable(f"{path}:{line}: cannot read attribute {name}")
            elif peek()[0] == "(":
                take()
                arguments = []
                while peek()[0] != ")" or peek()[2]:
                    argument = take()
                    if argument[0] != "," or argument[2]:
                        arguments.append(argument[0])
                take(")")
                if peek()[0] == "{" and not peek()[2]:
                    take()
                    inner = body(True)
                    inner.update(kind=name, arguments=arguments, line=line)
                    group["groups"].append(inner)
                else:
                    group["complex"].setdefault(name, []).append(arguments)
                    if peek()[0] == ";" and not peek()[2]:
                        take()
            else:
                raise Unreadable(f"{path}:{line}: cannot read statement {name!r}")

    top = body(False)["groups"]
    if len(top) != 1 or top[0]["kind"] != "library":
        raise Unreadable(f"{path}: expected a single library group")
    return top[0]


def numbers(text, what):
    try:
        values = [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"cannot read {what}: {text!r}")
    if not values:
        raise Unreadable(f"empty table: {what}")
    return values


def liberty_table(group, templates, what):
    what = f"{what} {group['kind']}"
    template = group["arguments"][0] if group["arguments"] else "scalar"
    values = [value for row in group["complex"].get("values", []) for text in row for value in numbers(text, what)]
    if not group["complex"].get("values"):
        raise Unreadable(f"empty table: {what}")
    if "index_2" in group["complex"] or "index_2" in templates.get(template, {}):
        raise Unreadable(f"{what}: a table of two axes is not compared")
    if "index_1" in group["complex"]:
        index = numbers(group["complex"]["index_1"][0][0], what)
    elif template != "scalar":
        if template not in templates or "index_1" not in templates[template]:
            raise Unreadable(f"{what}: no index for template {template}")
        index = templates[template]["index_1"]
    else:
        index = None
    if index is None:
        if len(values) != 1:
            raise Unreadable(f"{what}: a scalar table of {len(values)} values")
        return values[0]
    if len(values) != len(index) or sorted(index) != index or len(set(index)) != len(index):
        raise Unreadable(f"{what}: {len(values)} values over an index of {len(index)}")
    return list(zip(index, values))


def look_up(table, load):
    if isinstance(table, float):
        return table
    for (x1, y1), (x2, y2) in zip(table, table[1:]):
        if load <= x2 or (x2, y2) == table[-1]:
            return y1 + (y2 - y1) * (load - x1) / (x2 - x1)
    return table[0][1]


def read_liberty(path, name):
    library = parse_liberty(read_text(path), path)
    if library["arguments"] != [name]:
        raise Unreadable(f"{path}: library {' '.join(library['arguments'])}, expected {name}")
    if library["attributes"].get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {library['attributes'].get('time_unit')}, expected 1ps")
    if [argument.strip() for argument in library["complex"].get("capacitive_load_unit", [[]])[0]] != ["1", "fF"]:
        raise Unreadable(f"{path}: capacitive_load_unit is not (1,fF)")
    templates = {}
    types = {}
    cells = []
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            templates[group["arguments"][0]] = {
                key: numbers(value[0][0], f"template {group['arguments'][0]}")
                for key, value in group["complex"].items() if key.startswith("index_")}
        elif group["kind"] == "type":
            try:
                types[group["arguments"][0]] = tuple(
                    int(group["attributes"][key]) for key in ("bit_width", "bit_from", "bit_to"))
            except (KeyError, ValueError):
                raise Unreadable(f"{path}:{group['line']}: cannot read type {group['arguments'][0]}")
        elif group["kind"] == "cell":
            cells.append(group)
    if len(cells) != 1 or cells[0]["arguments"] != [DESIGN]:
        raise Unreadable(f"{path}: expected the single cell {DESIGN}")

    pins = {}
    buses = {}

    def add_pin(group, bus=None):
        for name in group["arguments"]:
            direction = group["attributes"].get("direction")
            if direction not in ("input", "output", "inout"):
                raise Unreadable(f"{path}:{group['line']}: pin {name} has no direction")
            if bus and not re.fullmatch(rf"{re.escape(bus)}\[\d+\]", name):
                raise Unreadable(f"{path}:{group['line']}: pin {name} inside bus {bus}")
            try:
                capacitance = float(group["attributes"].get("capacitance", "0"))
            except ValueError:
                raise Unreadable(f"{path}:{group['line']}: cannot read the capacitance of pin {name}")
            pin = {"direction": direction, "capacitance": capacitance,
                   "clock": group["attributes"].get("clock") == "true", "arcs": {}}
            for timing in group["groups"]:
                if timing["kind"] != "timing":
                    continue
                what = f"{path}:{timing['line']}: pin {name}"
                kind = timing["attributes"].get("timing_type")
                related = timing["attributes"].get("related_pin")
                if not kind:
                    raise Unreadable(f"{what}: an arc without timing_type")
                tables = {table["kind"]: liberty_table(table, templates, what) for table in timing["groups"]}
                if (kind, related) in pin["arcs"]:
                    raise Unreadable(f"{what}: two {kind} arcs")
                pin["arcs"][(kind, related)] = tables
            if name in pins:
                raise Unreadable(f"{path}:{group['line']}: pin {name} is given twice")
            pins[name] = pin

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            add_pin(group)
        elif group["kind"] == "bus":
            name = group["arguments"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}:{group['line']}: bus {name} has no known bus_type")
            buses[name] = {"direction": group["attributes"].get("direction"), "type": types[bus_type]}
            for member in group["groups"]:
                if member["kind"] == "pin":
                    add_pin(member, name)
    return pins, buses


def compare_liberty(corner, pins, buses, ports, lef):
    misses = []
    supplies = []
    bits = port_bits(ports)
    for name, port in sorted(ports.items()):
        if port["range"]:
            msb, lsb = port["range"]
            if name not in buses:
                misses.append(f"{corner}: bus {name}[{msb}:{lsb}] is not in the Liberty")
                continue
            width, start, end = buses[name]["type"]
            if (width, start, end) != (abs(msb - lsb) + 1, msb, lsb):
                misses.append(f"{corner}: bus {name} is [{start}:{end}] in the Liberty, [{msb}:{lsb}] in the netlist")
            if buses[name]["direction"] != port["direction"]:
                misses.append(f"{corner}: bus {name} is {buses[name]['direction']} in the Liberty, "
                              f"{port['direction']} in the netlist")
        elif name in buses:
            misses.append(f"{corner}: {name} is a bus in the Liberty, a single bit in the netlist")
    for name in sorted(set(buses) - {name for name, port in ports.items() if port["range"]}):
        misses.append(f"{corner}: bus {name} is in the Liberty, not in the netlist")
    for name, direction in sorted(bits.items()):
        if name not in pins:
            misses.append(f"{corner}: {name} is in the netlist, not in the Liberty")
        elif pins[name]["direction"] != direction:
            misses.append(f"{corner}: {name} is {pins[name]['direction']} in the Liberty, {direction} in the netlist")
    for name in sorted(set(pins) - set(bits)):
        # write_timing_model lists the supply terminals as plain pins
        supply = name in lef and lef[name]["use"] in ("POWER", "GROUND")
        if not supply:
            misses.append(f"{corner}: {name} is in the Liberty, not in the netlist")
        elif pins[name]["arcs"]:
            misses.append(f"{corner}: supply pin {name} has timing arcs in the Liberty")
        else:
            supplies.append(name)
    return misses, supplies


# flat timing

def sdc_statements(path):
    """The statements of an SDC file with their first line numbers, continuations joined."""
    statements = []
    pending = ""
    first = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not pending:
            first = number
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        statements.append((first, pending))
        pending = ""
    if pending:
        statements.append((first, pending))
    return statements


def foreign_commands(path):
    """Statements of an SDC that are not SDC commands, each a miss."""
    misses = []
    commands = 0
    for number, statement in sdc_statements(path):
        words = statement.split()
        if not words or words[0].startswith("#"):
            continue
        commands += 1
        if words[0] == "set" and len(words) == 3 and words[1] == "sdc_version":
            continue
        if words[0] not in SDC_COMMANDS:
            misses.append(f"{path}:{number}: {words[0]} is not an SDC command, so the file does not read "
                          f"without the tool that defines it")
    if not commands:
        misses.append(f"{path}: no command")
    return misses


def model_sdc(source, target):
    """The func SDC less set_driving_cell, as the model was written."""
    statements = []
    pending = ""
    for line in read_text(source).splitlines():
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        statements.append(pending)
        pending = ""
    statements.append(pending)
    kept = [statement for statement in statements if not re.match(r"\s*set_driving_cell\b", statement)]
    with open(target, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    return len(statements) - len(kept)


def read_flat(path):
    flat = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["units", "ps", "fF"]:
        raise Unreadable(f"{path}: no units line")
    for line in lines[1:-1]:
        fields = line.split("\t")
        kind = fields[0]
        wanted = {"setup": 4, "hold": 4, "clock_to_output": 5, "combinational": 6}.get(kind)
        if wanted is None or len(fields) != wanted:
            raise Unreadable(f"{path}: cannot read {line!r}")
        port, edge, value = fields[1:4]
        try:
            figure = None if value == "none" else float(value)
            load = float(fields[4]) if wanted > 4 else None
        except ValueError:
            raise Unreadable(f"{path}: cannot read {line!r}")
        if kind == "combinational":
            if figure is None:
                raise Unreadable(f"{path}: a combinational line without a delay: {line!r}")
            flat[(kind, port, edge, fields[5])] = (figure, load)
        else:
            flat[(kind, port, edge)] = (figure, load) if kind == "clock_to_output" else figure
    return flat


def compare_timing(label, mode, pins, bits, flat, clock, table):
    """Each port's model arcs against flat timing; label names the mode and corner."""
    misses = []
    worst = {}

    def judge(name, kind, edge, model, figure):
        difference = model - figure
        table.append((label, name, kind, edge, model, figure, difference))
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, name, edge)
        limit = SETUP_HOLD_TOLERANCE if kind in ("setup", "hold") else CLOCK_TO_OUTPUT_TOLERANCE
        if abs(difference) > limit:
            misses.append(f"{label}: {name} {kind} {edge} is {model:.3f} ps in the Liberty, "
                          f"{figure:.3f} ps flat, {difference:+.3f} ps over the {limit} ps limit")

    for name, direction in sorted(bits.items()):
        if name == clock:
            continue
        pin = pins[name]
        arcs = dict(pin["arcs"])
        timed = False
        if direction == "input":
            checks = (("setup", "setup_rising", "_constraint"), ("hold", "hold_rising", "_constraint"))
        else:
            checks = (("clock_to_output", "rising_edge", ""),)
        for kind, timing_type, suffix in checks:
            tables = arcs.pop((timing_type, clock), None)
            for edge in ("rise", "fall"):
                key = (kind, name, edge)
                if key not in flat:
                    misses.append(f"{label}: the flat run gives no {kind} figure for {name} {edge}")
                    continue
                figure = flat[key]
                load = 0.0
                if kind == "clock_to_output":
                    figure, load = figure
                model = None
                if tables is not None:
                    source = ("" if suffix else "cell_") + edge + suffix
                    if source not in tables:
                        misses.append(f"{label}: {name} {timing_type} has no {source} table")
                        continue
                    if isinstance(tables[source], dict):
                        misses.append(f"{label}: {name} {timing_type} {source} is a table of two axes")
                        continue
                    model = look_up(tables[source], pin["capacitance"] + load)
                if model is None and figure is None:
                    continue
                timed = True
                if model is None or figure is None:
                    have = "the Liberty" if figure is None else "the flat run"
                    misses.append(f"{label}: {name} {kind} {edge} only in {have}")
                    continue
                judge(name, kind, edge, model, figure)
        if direction == "output":
            # combinational arcs from inputs, in the model and in flat timing
            inputs = {related for kind, related in arcs if kind == "combinational"}
            inputs |= {key[3] for key in flat if key[0] == "combinational" and key[1] == name}
            for related in sorted(inputs):
                tables = arcs.pop(("combinational", related), None)
                timed = True
                for edge in ("rise", "fall"):
                    found = flat.get(("combinational", name, edge, related))
                    if tables is None or found is None:
                        have = "the Liberty" if found is None else "the flat run"
                        misses.append(f"{label}: {name} {edge} from {related} only in {have}")
                        continue
                    source = "cell_" + edge
                    if source not in tables:
                        misses.append(f"{label}: {name} combinational arc from {related} has no {source} table")
                        continue
                    # the model's table runs over the output load alone, from
                    # the input's own transition in the model's session, as in
                    # the flat run (no driving cell)
                    figure, load = found
                    model = look_up(tables[source], pin["capacitance"] + load)
                    judge(name, f"combinational from {related}", edge, model, figure)
        if not timed and not CONSTANT[mode](name):
            misses.append(f"{label}: {name} has no arc in the model and no path in flat timing, "
                          f"and the {mode} mode does not hold it constant")
        for kind, related in sorted(arcs, key=str):
            misses.append(f"{label}: {name} has a {kind} arc from {related}, which is not compared")
    return misses, worst


def count(misses):
    return f"{len(misses)} mismatch" + ("es" if len(misses) != 1 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.environ.get("VIEW_DIR", "build/views"))
    parser.add_argument("--flow", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_COPY", "build/platform/asap7"))
    parser.add_argument("--work", default=os.environ.get("VIEWS_CHECK_DIR", "build/views_check"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("VIEWS_CHECK_THREADS", "2")))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    paths = view_paths(arguments.views)
    odb = os.path.join(arguments.flow, "final.odb")
    missing = [path for path in [*paths.values(), odb] if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"check_views: FAIL missing {path}")
        return 1

    # pins of the LEF, the database, the netlist and each model
    misses = []
    try:
        macro, lef_units = read_lef(paths["lef"])
        lef_size, lef = lef_ports(macro, lef_units)
        odb_size, odb_units, odb_pins = odb_ports(arguments.openroad, odb, work)
        misses += compare_pins(lef_size, lef_units, lef, odb_size, odb_units, odb_pins)
        ports = read_netlist(paths["netlist"])
        bits = port_bits(ports)
        for name in sorted(set(bits) ^ {name for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}):
            have = "the netlist" if name in bits else "the LEF"
            misses.append(f"{name}: a signal port only in {have}")
        models = {}
        supplies = set()
        for mode in MODES:
            for corner in CORNERS:
                label = f"{mode} {corner}"
                pins, buses = read_liberty(paths[(mode, corner)], LIBRARY[mode].format(corner=corner))
                models[(mode, corner)] = pins
                found, supply_pins = compare_liberty(label, pins, buses, ports, lef)
                misses += found
                supplies.update(supply_pins)
        clocks = {name for pins in models.values() for name, pin in pins.items() if pin["clock"]}
        for mode in MODES:
            misses += foreign_commands(paths[f"{mode}_sdc"])
    except Unreadable as error:
        print(f"check_views: FAIL {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"check_views: FAIL cannot read the views: {error!r}")
        return 1
    print(f"pins: {len(lef)} in the LEF and the database, {len(bits)} netlist port bits, "
          f"{len(models[(MODES[0], CORNERS[0])])} Liberty pins a model")
    if supplies:
        print(f"note: the models carry the supply pins {' '.join(sorted(supplies))} as plain pins without timing")
    if len(clocks) != 1:
        misses.append(f"the models mark {sorted(clocks) or 'no pin'} as clock, expected a single one")
    if misses:
        for miss in misses:
            print(f"check_views: FAIL {miss}")
        print(f"check_views: FAIL {count(misses)} in the pins and constraints, timing not compared")
        return 1
    clock = clocks.pop()

    # flat timing of each mode at each corner, the four runs side by side
    runs = {}
    threads = max(1, arguments.threads // (len(MODES) * len(CORNERS)))
    for mode in MODES:
        sdc = os.path.join(work, f"{mode}_model.sdc")
        dropped = model_sdc(paths[f"{mode}_sdc"], sdc)
        print(f"sdc: {dropped} set_driving_cell statements left out of {paths[f'{mode}_sdc']}")
        for corner in CORNERS:
            out = os.path.join(work, f"port_timing_{mode}_{corner}.tsv")
            if os.path.exists(out):
                os.remove(out)
            environment = dict(os.environ, PLATFORM_COPY=os.path.abspath(arguments.platform), VIEW_CORNER=corner,
                               NETLIST=os.path.abspath(paths["netlist"]), SPEF=os.path.abspath(paths["spef"]),
                               SDC=sdc, THREADS=str(threads), OUT=out)
            log = os.path.join(work, f"port_timing_{mode}_{corner}.log")
            runs[(mode, corner)] = (run_openroad(arguments.openroad, os.path.join(HERE, "port_timing.tcl"), log,
                                                 environment, threads), log, out)
    table = []
    summary = []
    for (mode, corner), (process, log, out) in runs.items():
        label = f"{mode} {corner}"
        try:
            finished(process, log, out)
            flat = read_flat(out)
        except Unreadable as error:
            misses.append(f"{label}: {error}")
            continue
        found, worst = compare_timing(label, mode, models[(mode, corner)], bits, flat, clock, table)
        misses += found
        for kind in ("setup", "hold", "clock_to_output"):
            if kind not in worst:
                misses.append(f"{label}: no {kind} figure was compared")
        for kind, (difference, name, edge) in sorted(worst.items()):
            summary.append(f"{label} {kind}: worst mismatch {difference:+.5f} ps at {name} {edge}")

    report = os.path.join(work, "port_mismatch.tsv")
    with open(report, "w") as stream:
        stream.write("view\tport\tfigure\tedge\tliberty_ps\tflat_ps\tdifference_ps\n")
        for row in table:
            stream.write("\t".join(row[:4]) + "".join(f"\t{value:.5f}" for value in row[4:]) + "\n")
    for line in summary:
        print(line)
    print(f"{len(table)} figures compared, each port in {report}")
    if misses:
        for miss in misses:
            print(f"check_views: FAIL {miss}")
        print(f"check_views: FAIL {count(misses)}")
        return 1
    print(f"check_views: PASS limits {SETUP_HOLD_TOLERANCE} ps setup and hold, "
          f"{CLOCK_TO_OUTPUT_TOLERANCE} ps clock to output and combinational")
    return 0


if __name__ == "__main__":
    sys.exit(main())
