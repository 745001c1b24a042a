#!/usr/bin/env python3
"""Count SLVT cells (*_ASAP7_75t_SL) in netlists, DEF files and OpenROAD databases."""

import os
import re
import subprocess
import sys
import tempfile

SLVT = re.compile(r"_ASAP7_75t_SL$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

ODB_SCRIPT = """
read_db {path}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
  puts $out [[$inst getMaster] getName]
}}
close $out
"""


def verilog_masters(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    if not re.search(r"^\s*module\b", text, re.M):
        raise ValueError("no module in the file")
    masters = []
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def def_masters(path):
    masters = []
    inside = False
    seen = False
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = seen = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    if not seen:
        raise ValueError("no COMPONENTS section")
    return masters


def odb_masters(path):
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, "masters.txt")
        script = os.path.join(scratch, "list.tcl")
        with open(script, "w") as stream:
            stream.write(ODB_SCRIPT.format(path=os.path.abspath(path), listing=listing))
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", script],
            capture_output=True, text=True, timeout=600,
        )
        if result.returncode != 0 or not os.path.exists(listing):
            raise ValueError(f"openroad could not read it: {result.stdout[-300:]}{result.stderr[-300:]}")
        with open(listing) as stream:
            return stream.read().split()


def masters_of(path):
    if not os.path.isfile(path):
        raise ValueError("no such file")
    if path.endswith(".odb"):
        return odb_masters(path)
    if path.endswith(".def"):
        return def_masters(path)
    if path.endswith((".v", ".sv")):
        return verilog_masters(path)
    raise ValueError("not a .v, .def or .odb file")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: count_slvt.py FILE.v|FILE.def|FILE.odb ...")
    failed = False
    for path in sys.argv[1:]:
        try:
            masters = masters_of(path)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"{path}: cannot read: {error}")
            failed = True
            continue
        slvt = [name for name in masters if SLVT.search(name)]
        print(f"{path}: {len(slvt)} SLVT of {len(masters)} instances")
        for name in sorted(set(slvt)):
            print(f"  {name}: {slvt.count(name)}")
        failed |= bool(slvt)
    print("SLVT check: " + ("FAIL" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
