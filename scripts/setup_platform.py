#!/usr/bin/env python3
"""Copy an ORFS platform without one threshold-voltage flavour."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import struct
import sys
import tempfile
import zlib

CHUNK = 1 << 20
DEFAULT_FLOW_HOME = "/opt/orfs/flow"
DEFAULT_PLATFORM = "asap7"
REQUIRED_FILES = ("config.mk",)
LIBRARY_SUFFIXES = (".lib", ".lib.gz", ".db")

EPILOG = """\
Files written beside the copy:
  OUT.stamp        hash of the kit, this script and the flavour options
  OUT.removed.txt  libraries, views, cells, layers and settings left out
  OUT.left.txt     every reference found in a copy that was refused

The copy is rebuilt only when the stamp changes. A missing input or a
reference to the flavour left in the copy ends the run with one line on
stderr and exit status 1, and the installed copy is then kept as it was."""


class Flavour:
    def __init__(self, vt, tag):
        self.vt = vt
        self.tag = tag
        token = rf"(?:{re.escape(vt)}|{re.escape(tag)})"
        self.file_name = re.compile(rf"(?:^|[_.\-]){token}(?:[_.\-]|$)")
        self.cell = re.compile(rf"^\w+_{re.escape(tag)}$")
        self.layer = re.compile(rf"^{re.escape(vt)}\w*$")
        self.reference = re.compile(rf"{re.escape(vt)}|_{re.escape(tag)}(?:_|\b)")


# prose in the kit that names the flavour without being a view of it
TEXT_EDITS = {
    "drc/asap7.lydrc": [("(LVT, SLVT, and SRAMVT)", "(LVT, SRAMVT and layer 97/0)")],
}


def fail(message):
    sys.exit(f"setup_platform: {message}")


def digest_tree(root, extra):
    sha = hashlib.sha256()
    for item in extra:
        sha.update(item.encode() + b"\0")
    for directory, subdirs, files in os.walk(root):
        subdirs.sort()
        for name in sorted(files):
            path = os.path.join(directory, name)
            sha.update(os.path.relpath(path, root).encode() + b"\0")
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(CHUNK), b""):
                    sha.update(block)
    return sha.hexdigest()


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("utf-8", errors="surrogateescape")


def write_text(path, text):
    data = text.encode("utf-8", errors="surrogateescape")
    if path.endswith(".gz"):
        with gzip.open(path, "wb", compresslevel=6, mtime=0) as stream:
            stream.write(data)
    else:
        with open(path, "wb") as stream:
            stream.write(data)


def drop_lef_blocks(text, flavour, removed):
    out = []
    skip = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skip is None and len(words) >= 2 and words[0] in ("MACRO", "LAYER") and not line[0].isspace():
            pattern = flavour.cell if words[0] == "MACRO" else flavour.layer
            if pattern.match(words[1]):
                skip = words[1]
                removed.append(("cell" if words[0] == "MACRO" else "layer", skip))
                continue
        if skip is not None:
            if len(words) == 2 and words[0] == "END" and words[1] == skip:
                skip = None
            continue
        out.append(line)
    if skip is not None:
        raise ValueError(f"LEF block {skip} has no END")
    return "".join(out)


LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")


def drop_liberty_cells(text, flavour, removed):
    out = []
    depth = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping:
            match = LIBERTY_CELL.match(line)
            if match and flavour.cell.match(match.group(1)):
                skipping = True
                depth = 0
                removed.append(("cell", match.group(1)))
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                skipping = False
            continue
        out.append(line)
    if skipping:
        raise ValueError("Liberty cell group is not closed")
    return "".join(out)


VERILOG_MODULE = re.compile(r"^\s*module\s+\\?([\w$]+)")


def drop_verilog_modules(text, flavour, removed):
    out = []
    skipping = False
    for line in text.splitlines(keepends=True):
        match = VERILOG_MODULE.match(line)
        if match and flavour.cell.match(match.group(1)):
            removed.append(("cell", match.group(1)))
            skipping = True
        if skipping:
            if re.match(r"^\s*endmodule\b", line):
                skipping = False
            continue
        out.append(line)
    return "".join(out)


def drop_layer_properties(text, flavour, removed):
    def keep(block):
        name = re.search(r"<name>(.*?)</name>", block.group(0), re.S)
        if name and flavour.reference.search(name.group(1)):
            removed.append(("setting", f"layer properties {name.group(1)!r}"))
            return ""
        return block.group(0)

    return re.sub(r"[ \t]*<properties>.*?</properties>\n?", keep, text, flags=re.S)


COMMENT = re.compile(r"^\s*(#|//|--|;|\*)")


def drop_comment_lines(text, flavour, removed):
    out = []
    for line in text.splitlines(keepends=True):
        if COMMENT.match(line) and flavour.reference.search(line):
            removed.append(("comment", line.strip()))
            continue
        out.append(line)
    return "".join(out)


def filter_text(relative, text, flavour, removed):
    for old, new in TEXT_EDITS.get(relative, []):
        if old not in text:
            raise ValueError(f"expected text not found: {old!r}")
        text = text.replace(old, new)
        removed.append(("setting", f"text {old!r} replaced by {new!r}"))
    name = relative.lower()
    if name.endswith(".lef"):
        text = drop_lef_blocks(text, flavour, removed)
    elif name.endswith((".lib", ".lib.gz")):
        text = drop_liberty_cells(text, flavour, removed)
    elif name.endswith((".v", ".sv")):
        text = drop_verilog_modules(text, flavour, removed)
    elif name.endswith(".lyp"):
        text = drop_layer_properties(text, flavour, removed)
    return drop_comment_lines(text, flavour, removed)


def gds_names(path):
    """Structure names and references of a GDSII stream."""
    names = []
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        # STRNAME, SNAME, STRING
        if kind in (0x0606, 0x1206, 0x1906):
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("latin-1"))
        if kind == 0x0400:
            break
        offset += length
    return names


def is_gds(path):
    return path.lower().endswith((".gds", ".gds2", ".gdsii", ".gds.gz"))


def findings(root, flavour):
    """Every file name and line under root that names the flavour."""
    found = []
    for directory, subdirs, files in os.walk(root):
        subdirs.sort()
        for name in sorted(subdirs + files):
            if flavour.file_name.search(name):
                found.append(f"{os.path.relpath(os.path.join(directory, name), root)}: name")
        for name in sorted(files):
            path = os.path.join(directory, name)
            relative = os.path.relpath(path, root)
            if is_gds(path):
                for cell in gds_names(path):
                    if flavour.reference.search(cell):
                        found.append(f"{relative}: structure {cell}")
                continue
            try:
                text = read_text(path)
            except (OSError, EOFError, gzip.BadGzipFile) as error:
                found.append(f"{relative}: unreadable ({error})")
                continue
            for number, line in enumerate(text.splitlines(), 1):
                if flavour.reference.search(line):
                    found.append(f"{relative}:{number}: {line.strip()[:100]}")
    return found


def write_report(path, kit, flavour, folders, files, edits, counts):
    libraries = [name for name in files if name.endswith(LIBRARY_SUFFIXES)]
    views = [name for name in files if not name.endswith(LIBRARY_SUFFIXES)]
    sections = [
        ("Folders", folders),
        ("Libraries", libraries),
        ("Views", views),
    ]

    # items taken out of files that stay, grouped by kind
    for title, kind in (("Cells", "cell"), ("Layers", "layer"), ("Settings", "setting"),
                        ("Comment lines", "comment")):
        lines = []
        for relative, removed in edits:
            items = [item for found, item in removed if found == kind]
            if not items:
                continue
            if kind in ("cell", "layer"):
                lines.append(f"{relative}: {' '.join(items)}")
            else:
                lines.extend(f"{relative}: {item}" for item in items)
        sections.append((title, lines))

    text = [f"{flavour.vt} (cells *_{flavour.tag}) left out of {kit}",
            f"{counts[0]} files dropped, {counts[1]} edited"]
    for title, lines in sections:
        text.append("")
        text.append(title)
        text.extend(f"  {line}" for line in lines or ["none"])
    with open(path + ".new", "w") as stream:
        stream.write("\n".join(text) + "\n")
    os.replace(path + ".new", path)


def build(kit, out, flavour, report):
    parent = os.path.dirname(os.path.abspath(out))
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".platform.", dir=parent)
    folders, files, edits = [], [], []
    dropped = edited = 0
    for directory, subdirs, names in os.walk(kit):
        for name in sorted(subdirs):
            if flavour.file_name.search(name):
                folders.append(os.path.relpath(os.path.join(directory, name), kit) + "/")
        subdirs[:] = sorted(d for d in subdirs if not flavour.file_name.search(d))
        target = os.path.join(staging, os.path.relpath(directory, kit))
        os.makedirs(target, exist_ok=True)
        for name in sorted(names):
            source = os.path.join(directory, name)
            relative = os.path.relpath(source, kit)
            destination = os.path.join(target, name)
            if flavour.file_name.search(name):
                files.append(relative)
                dropped += 1
                continue
            if is_gds(source):
                shutil.copy2(source, destination)
                continue
            try:
                text = read_text(source)
            except UnicodeDecodeError:
                shutil.copy2(source, destination)
                continue
            except (OSError, EOFError, zlib.error) as error:
                shutil.rmtree(staging)
                fail(f"cannot read {source}: {error}")
            if not flavour.reference.search(text) and relative not in TEXT_EDITS:
                shutil.copy2(source, destination)
                continue
            removed = []
            try:
                write_text(destination, filter_text(relative, text, flavour, removed))
            except ValueError as error:
                shutil.rmtree(staging)
                fail(f"{relative}: {error}")
            shutil.copystat(source, destination)
            edits.append((relative, removed))
            edited += 1

    # nothing naming the flavour may reach the installed copy
    left = findings(staging, flavour)
    listing = out.rstrip("/") + ".left.txt"
    if left:
        shutil.rmtree(staging)
        with open(listing, "w") as stream:
            stream.write("\n".join(left) + "\n")
        count = f"{len(left)} reference{'s' if len(left) > 1 else ''}"
        fail(f"{count} to {flavour.vt} left in the copy, first {left[0]}, all listed in {listing}")
    if os.path.exists(listing):
        os.remove(listing)

    if os.path.exists(out):
        shutil.rmtree(out)
    os.rename(staging, out)
    write_report(report, os.path.abspath(kit), flavour, folders, files, edits, (dropped, edited))
    print(f"setup_platform: {out}: {dropped} files dropped, {edited} edited")


def inside(path, folder):
    path, folder = os.path.realpath(path), os.path.realpath(folder)
    return path == folder or path.startswith(folder.rstrip(os.sep) + os.sep)


def main():
    flow_home = os.environ.get("FLOW_HOME") or DEFAULT_FLOW_HOME
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow-home", default=flow_home,
                        help=f"installed ORFS flow folder (default: $FLOW_HOME, else {DEFAULT_FLOW_HOME})")
    parser.add_argument("--kit",
                        help=f"platform folder to copy (default: FLOW_HOME/platforms/{DEFAULT_PLATFORM})")
    parser.add_argument("--out",
                        help="folder of the copy, replaced as a whole (default: $PLATFORM_COPY, "
                        "else build/platform/ followed by the kit's folder name)")
    parser.add_argument("--vt", default="SLVT", help="flavour name in Liberty file names (default: SLVT)")
    parser.add_argument("--tag", default="SL", help="flavour suffix of cell, LEF and GDS names (default: SL)")
    parser.add_argument("--check", metavar="DIR", help="only list what in DIR names the flavour")
    args = parser.parse_args()
    flavour = Flavour(args.vt, args.tag)

    if args.check:
        if not os.path.isdir(args.check):
            fail(f"{args.check} is not a folder")
        left = findings(args.check, flavour)
        for item in left:
            print(item)
        print(f"setup_platform: {args.check}: {len(left)} references to {args.vt}")
        sys.exit(1 if left else 0)

    # inputs
    kit = args.kit or os.path.join(args.flow_home, "platforms", DEFAULT_PLATFORM)
    out = args.out or os.environ.get("PLATFORM_COPY") or os.path.join(
        "build", "platform", os.path.basename(os.path.normpath(kit)))
    if not os.path.isdir(kit):
        fail(f"kit folder {kit} does not exist")
    for name in REQUIRED_FILES:
        if not os.path.isfile(os.path.join(kit, name)):
            fail(f"kit file {os.path.join(kit, name)} does not exist")
    if inside(out, kit) or inside(kit, out):
        fail(f"the copy {out} and the kit {kit} overlap")

    # rebuild only on a new kit, script or flavour
    with open(os.path.abspath(__file__), "rb") as stream:
        script = hashlib.sha256(stream.read()).hexdigest()
    try:
        digest = digest_tree(kit, [script, args.vt, args.tag])
    except OSError as error:
        fail(f"cannot read the kit: {error}")
    stamp = out.rstrip("/") + ".stamp"
    report = out.rstrip("/") + ".removed.txt"
    if os.path.isdir(out) and os.path.isfile(stamp) and os.path.isfile(report):
        with open(stamp) as stream:
            if stream.read().strip() == digest:
                print(f"setup_platform: {out} is up to date")
                return
    build(kit, out, flavour, report)
    with open(stamp + ".new", "w") as stream:
        stream.write(digest + "\n")
    os.replace(stamp + ".new", stamp)


if __name__ == "__main__":
    main()
