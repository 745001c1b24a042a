#!/usr/bin/env python3
"""Show that the view check fails on bad views."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = "terryn_spp"
MOVED_PIN = "in_data[5]"
SHIFTED_PIN = "in_end"
SHIFT_PS = 2.0


class Broken(Exception):
    pass


def block_span(text, start, what):
    """The end of the brace group that opens after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if not depth:
                return position + 1
    raise Broken(f"{what} is not closed")


def liberty_pin(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        raise Broken(f"no pin {name} in the Liberty")
    return start, block_span(text, start, f"pin {name}")


def read(path):
    with open(path, encoding="utf-8") as stream:
        return stream.read()


def move_pin(path):
    text = read(path)
    width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
    start = text.index(f"PIN {MOVED_PIN}\n")
    end = text.index(f"END {MOVED_PIN}\n", start)
    block = text[start:end]
    found = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    if x1 != 0:
        raise Broken(f"{MOVED_PIN} is not on the west side")
    east = f"RECT  {width - (x2 - x1):.3f} {y1:g} {width:g} {y2:g} ;"
    return text[:start] + block.replace(found.group(), east) + text[end:]


def cut_shape(path):
    text = read(path)
    start = text.index(f"PIN {MOVED_PIN}\n")
    found = re.compile(r"(RECT\s+\S+\s+\S+\s+\S+)\s+\S+\s*;").search(text, start)
    return text[:found.start()] + found.group(1) + " ;" + text[found.end():]


def drop_pin(path):
    text = read(path)
    start, end = liberty_pin(text, MOVED_PIN)
    return text[:start] + text[end:]


def shift_setup(path):
    text = read(path)
    start, end = liberty_pin(text, SHIFTED_PIN)
    group = text[start:end]
    found = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)', group)
    if not found:
        raise Broken(f"no scalar setup of {SHIFTED_PIN}")
    value = f"{float(found.group(1)) + SHIFT_PS:.5f}"
    group = group[:found.start(1)] + value + group[found.end(1):]
    return text[:start] + group + text[end:]


def empty_table(path):
    text = read(path)
    start, end = liberty_pin(text, "out_end")
    group = text[start:end]
    found = re.search(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]+)"\)', group)
    if not found:
        raise Broken("no cell_rise table of out_end")
    group = group[:found.start(1)] + group[found.end(1):]
    return text[:start] + group + text[end:]


def func_model_as_shift(path):
    """The func model of the corner, named as the shift model: the views of
    release 1.2 as first handed over, which carried no shift-mode timing."""
    corner = re.fullmatch(rf"{DESIGN}_shift_(\w+)\.lib", os.path.basename(path)).group(1)
    text = read(os.path.join(os.path.dirname(path), f"{DESIGN}_{corner}.lib"))
    head = f"library ({DESIGN}_{corner})"
    if head not in text:
        raise Broken(f"no '{head}' in the func model")
    return text.replace(head, f"library ({DESIGN}_shift_{corner})", 1)


def unresolved_shift_sdc(path):
    """The shift constraints as committed, which source the sign-off
    installation's sdc.tcl: the shift SDC as first handed over."""
    return read(os.path.join(ROOT, "constraints", f"{DESIGN}_shift.sdc"))


# each case: the file it replaces, the edit (none removes the file) and the
# words the check's failure line must hold
CASES = {
    "moved_pin": (f"{DESIGN}.lef", move_pin, f"{MOVED_PIN}: LEF M4 east, database M4 west"),
    "unreadable_pin": (f"{DESIGN}.lef", cut_shape, f"cannot read the shape of pin {MOVED_PIN}"),
    "dropped_pin": (f"{DESIGN}_slow.lib", drop_pin, f"slow: {MOVED_PIN} is in the netlist, not in the Liberty"),
    "empty_table": (f"{DESIGN}_fast.lib", empty_table, "empty table"),
    "missing_spef": (f"{DESIGN}.spef", None, "missing"),
    "broken_database": ("final.odb", lambda path: "not a database\n", "openroad stopped"),
    "shifted_setup": (f"{DESIGN}_slow.lib", shift_setup, f"slow: {SHIFTED_PIN} setup rise is"),
    "func_model_as_shift": (f"{DESIGN}_shift_slow.lib", func_model_as_shift,
                            "shift slow: scan_out[0] clock_to_output rise only in the flat run"),
    "unresolved_shift_sdc": (f"{DESIGN}_shift.sdc", unresolved_shift_sdc,
                             "source is not an SDC command"),
}


def make_inputs(views, flow, target, name, edit):
    """Views and a flow folder of links to the real ones, one file replaced."""
    for source, label, files in ((views, "views", os.listdir(views)), (flow, "flow", ["final.odb"])):
        folder = os.path.join(target, label)
        os.makedirs(folder, exist_ok=True)
        for entry in os.listdir(folder):
            os.remove(os.path.join(folder, entry))
        for entry in files:
            path = os.path.join(source, entry)
            if entry != name:
                os.symlink(os.path.abspath(path), os.path.join(folder, entry))
            elif edit:
                changed = edit(path)
                with open(os.path.join(folder, entry), "w", encoding="utf-8") as stream:
                    stream.write(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.environ.get("VIEW_DIR", "build/views"))
    parser.add_argument("--flow", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_COPY", "build/platform/asap7"))
    parser.add_argument("--work", default=os.environ.get("VIEWS_CHECK_DIR", "build/views_check") + "/faults")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    failed = 0
    for case in arguments.case or CASES:
        name, edit, expected = CASES[case]
        work = os.path.join(arguments.work, case)
        try:
            make_inputs(arguments.views, arguments.flow, work, name, edit)
        except (Broken, OSError, ValueError, AttributeError) as error:
            print(f"bad_views: FAIL {case}: cannot make the bad inputs: {error}")
            failed += 1
            continue
        command = [sys.executable, os.path.join(ROOT, "scripts", "check_views.py"),
                   "--views", os.path.join(work, "views"), "--flow", os.path.join(work, "flow"),
                   "--platform", arguments.platform, "--work", os.path.join(work, "check")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(work, "check.log"), "w") as stream:
            stream.write(output)
        lines = [line for line in output.splitlines() if line.startswith("check_views: FAIL") and expected in line]
        if result.returncode == 0:
            print(f"bad_views: FAIL {case}: the check passed")
            failed += 1
        elif not lines:
            print(f"bad_views: FAIL {case}: no failure line with '{expected}', see {work}/check.log")
            failed += 1
        else:
            print(f"bad_views: PASS {case}: {lines[0]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
