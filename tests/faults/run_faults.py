#!/usr/bin/env python3
"""Show that the flow's own checks fail on bad inputs."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    return result.returncode, result.stdout + result.stderr


def export_def(odb, path):
    script = path + ".tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {odb}\nwrite_def {path}\n")
    code, output = run(["openroad", "-no_init", "-no_splash", "-exit", script])
    if code or not os.path.isfile(path):
        sys.exit(f"cannot write a DEF from {odb}: {output[-300:]}")


def edit_def(source, target, pattern, replacement):
    with open(source) as stream:
        text = stream.read()
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"fault pattern not found in {source}: {pattern}")
    with open(target, "w") as stream:
        stream.write(text)


def checker_cases(odb, scratch):
    placed = os.path.join(scratch, "placed.def")
    export_def(os.path.abspath(odb), placed)
    rotated = os.path.join(scratch, "rotated.def")
    edit_def(placed, rotated, r"^(\s*- \S+ fakeram7_2048x39 \+ FIXED \( \d+ \d+ \)) N\b", r"\1 E")
    moved = os.path.join(scratch, "moved.def")
    die_top = re.search(r"^DIEAREA \( \d+ \d+ \) \( (\d+) (\d+) \)", open(placed).read(), re.M)
    north = f"( {int(die_top.group(1)) // 3} {die_top.group(2)} ) S"
    edit_def(placed, moved, r"^(\s*- in_data\[5\] \+ NET[^;]*?\+ (?:PLACED|FIXED) )\( \d+ \d+ \) \w+", r"\g<1>" + north)

    platform = os.path.join(scratch, "platform")
    os.makedirs(os.path.join(platform, "lef"))
    with open(os.path.join(platform, "lef", "cells.lef"), "w") as stream:
        stream.write("MACRO INVx1_ASAP7_75t_R\nEND INVx1_ASAP7_75t_R\nMACRO INVx1_ASAP7_75t_SL\nEND INVx1_ASAP7_75t_SL\n")

    check = [sys.executable, "scripts/check_floorplan.py"]
    return [
        ("SLVT cell in a netlist", 1, "INVx1_ASAP7_75t_SL: 1",
         [sys.executable, "scripts/count_slvt.py", os.path.join(HERE, "slvt_cell.v")]),
        ("netlist that cannot be read", 1, "cannot read",
         [sys.executable, "scripts/count_slvt.py", os.path.join(scratch, "missing.v")]),
        ("SLVT cell left in a platform copy", 1, "cells.lef:3: MACRO INVx1_ASAP7_75t_SL",
         [sys.executable, "scripts/setup_platform.py", "--check", platform]),
        ("placed DEF as written", 0, "floorplan check: pass", check + ["--def", placed]),
        ("hop bank turned R90", 1, "is placed E, only R0 (N) and MY (FN) are allowed", check + ["--def", rotated]),
        ("ingress pin moved north", 1, "pin in_data[5] is on the north edge", check + ["--def", moved]),
        ("floorplan figures missing", 1, "cannot check",
         check + ["--def", placed, "--report", os.path.join(scratch, "none.json")]),
    ]


def flow_cases(scratch):
    def stage(name, target, **settings):
        flow_dir = os.path.join("build", "faults", name)
        options = " ".join(f"{key}={value}" for key, value in settings.items())
        return ["bash", "-c", f"rm -rf {flow_dir} && make -f flow/flow.mk {target} FLOW_DIR={flow_dir} {options}"]

    return [
        ("constraint that matches nothing", 2, "get_ports in_payload matches nothing",
         stage("unmatched_port", "floorplan", FUNC_SDC="tests/faults/unmatched_port.sdc")),
        ("unconstrained endpoint", 2, "check_setup found problems",
         stage("unconstrained_output", "floorplan", FUNC_SDC="tests/faults/unconstrained_output.sdc")),
        ("macro turned R90", 2, "u_hop_bank0.u_ram is placed R90",
         stage("rotated_macro", "floorplan", FLOW_HOOKS="tests/faults/rotated_macro")),
        ("macro off its ground net", 2, "supply pins are not on their supply",
         stage("floating_supply", "pdn", FLOW_HOOKS="tests/faults/floating_supply")),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database to break")
    parser.add_argument("--flow", action="store_true", help="also break the flow's own stages (a few minutes)")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"{args.odb} is missing")

    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        cases = checker_cases(args.odb, scratch)
        if args.flow:
            cases += flow_cases(scratch)
        for title, code, message, command in cases:
            status, output = run(command)
            good = status == code and message in output
            passed += good
            failed += not good
            print(f"{'ok  ' if good else 'FAIL'} {title}: exit {status}, expected {code} with '{message}'")
            if not good:
                print("\n".join("    " + line for line in output.splitlines()[-15:]))
    print(f"faults: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
