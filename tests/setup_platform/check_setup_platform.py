#!/usr/bin/env python3
"""Check that setup_platform.py copies a good kit and refuses bad ones."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "setup_platform.py")
PLANTED = "export EXTRA_LIB_FILES = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz\n"


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def tree_digest(root):
    sha = hashlib.sha256()
    for directory, subdirs, files in os.walk(root):
        subdirs.sort()
        for name in sorted(files):
            path = os.path.join(directory, name)
            sha.update(os.path.relpath(path, root).encode() + b"\0")
            with open(path, "rb") as stream:
                sha.update(stream.read())
    return sha.hexdigest()


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, title, good, detail):
        self.passed += good
        self.failed += not good
        print(f"{'ok  ' if good else 'FAIL'} {title}: {detail}")

    def refused(self, title, result, message):
        code, stdout, stderr = result
        lines = stderr.splitlines()
        good = code == 1 and len(lines) == 1 and lines[0].startswith(message) and not stdout
        detail = f"exit {code}, stderr {lines!r}" if lines else f"exit {code}, no message"
        self.expect(title, good, detail)
        if not good:
            print(f"    expected exit 1 and one line starting with {message!r}")
        return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms", "asap7"),
                        help="installed platform (default: $FLOW_HOME/platforms/asap7, else under /opt/orfs/flow)")
    args = parser.parse_args()
    if not os.path.isfile(os.path.join(args.kit, "config.mk")):
        sys.exit(f"no platform in {args.kit}")

    checks = Checks()
    with tempfile.TemporaryDirectory(prefix="setup_platform.") as scratch:
        out = os.path.join(scratch, "platform", "asap7")

        # missing inputs
        absent = os.path.join(scratch, "absent")
        checks.refused("kit folder absent", run("--kit", absent, "--out", out),
                       f"setup_platform: kit folder {absent} does not exist")
        checks.refused("flow folder absent", run("--flow-home", absent, "--out", out),
                       f"setup_platform: kit folder {absent}/platforms/asap7 does not exist")
        bare = os.path.join(scratch, "bare")
        os.makedirs(os.path.join(bare, "lef"))
        shutil.copy(os.path.join(args.kit, "lef", "asap7_tech_1x_201209.lef"), os.path.join(bare, "lef"))
        checks.refused("config.mk absent", run("--kit", bare, "--out", out),
                       f"setup_platform: kit file {bare}/config.mk does not exist")
        checks.expect("nothing written on a missing input", not os.path.exists(os.path.dirname(out)),
                      f"{os.path.dirname(out)} {'exists' if os.path.exists(os.path.dirname(out)) else 'absent'}")
        shutil.copy(os.path.join(args.kit, "config.mk"), bare)
        checks.refused("copy inside the kit", run("--kit", bare, "--out", os.path.join(bare, "copy")),
                       f"setup_platform: the copy {bare}/copy and the kit {bare} overlap")
        checks.refused("check of a missing folder", run("--check", absent),
                       f"setup_platform: {absent} is not a folder")

        # the installed kit
        code, stdout, stderr = run("--kit", args.kit, "--out", out)
        checks.expect("installed kit", code == 0 and not stderr, stdout.strip() or stderr.strip())
        code, stdout, _ = run("--check", out)
        checks.expect("copy free of SLVT", code == 0, (stdout.strip().splitlines() or ["no output"])[-1])
        report = out + ".removed.txt"
        text = open(report).read() if os.path.isfile(report) else ""
        wanted = ["lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "gds/asap7sc7p5t_28_SL_220121a.gds",
                  "DFHV2Xx1_ASAP7_75t_SL", "SLVTN SLVTP", "97   / 0     SLVT drawing"]
        missing = [item for item in wanted if item not in text]
        checks.expect("report beside the copy", bool(text) and not missing,
                      f"{report}, {len(text.splitlines())} lines" + (f", lacks {missing}" if missing else ""))
        code, stdout, _ = run("--kit", args.kit, "--out", out)
        checks.expect("second run", code == 0 and "is up to date" in stdout, stdout.strip())
        installed = tree_digest(out)
        with open(out + ".stamp") as stream:
            stamp = stream.read()

        # a reference that no rule removes, in a copy of the kit
        planted = os.path.join(scratch, "planted")
        shutil.copytree(args.kit, planted, symlinks=True)
        with open(os.path.join(planted, "config.mk"), "a") as stream:
            stream.write(PLANTED)
        with open(os.path.join(planted, "config.mk")) as stream:
            line = sum(1 for _ in stream)
        checks.refused("SLVT left in the copy", run("--kit", planted, "--out", out),
                       f"setup_platform: 1 reference to SLVT left in the copy, first config.mk:{line}: "
                       f"{PLANTED.strip()}, all listed in {out}.left.txt")
        with open(out + ".stamp") as stream:
            kept = tree_digest(out) == installed and stream.read() == stamp
        checks.expect("installed copy kept", kept, "copy and stamp unchanged" if kept else "copy or stamp changed")

        # kit prose that a fixed edit expects
        shutil.rmtree(planted)
        shutil.copytree(args.kit, planted, symlinks=True)
        deck = os.path.join(planted, "drc", "asap7.lydrc")
        with open(deck) as stream:
            text = stream.read().replace("(LVT, SLVT, and SRAMVT)", "(LVT, SLVT and SRAMVT)")
        os.remove(deck)
        with open(deck, "w") as stream:
            stream.write(text)
        checks.refused("DRC deck text changed", run("--kit", planted, "--out", out),
                       "setup_platform: drc/asap7.lydrc: expected text not found: '(LVT, SLVT, and SRAMVT)'")

    print(f"setup_platform: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
