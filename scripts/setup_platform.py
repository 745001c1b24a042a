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

CHUNK = 1 << 20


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


def drop_lef_blocks(text, flavour):
    out = []
    skip = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skip is None and len(words) >= 2 and words[0] in ("MACRO", "LAYER") and not line[0].isspace():
            pattern = flavour.cell if words[0] == "MACRO" else flavour.layer
            if pattern.match(words[1]):
                skip = words[1]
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


def drop_liberty_cells(text, flavour):
    out = []
    depth = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping:
            match = LIBERTY_CELL.match(line)
            if match and flavour.cell.match(match.group(1)):
                skipping = True
                depth = 0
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


def drop_verilog_modules(text, flavour):
    out = []
    skipping = False
    for line in text.splitlines(keepends=True):
        match = VERILOG_MODULE.match(line)
        if match and flavour.cell.match(match.group(1)):
            skipping = True
        if skipping:
            if re.match(r"^\s*endmodule\b", line):
                skipping = False
            continue
        out.append(line)
    return "".join(out)


def drop_layer_properties(text, flavour):
    def keep(block):
        name = re.search(r"<name>(.*?)</name>", block.group(0), re.S)
        return "" if name and flavour.reference.search(name.group(1)) else block.group(0)

    return re.sub(r"[ \t]*<properties>.*?</properties>\n?", keep, text, flags=re.S)


COMMENT = re.compile(r"^\s*(#|//|--|;|\*)")


def drop_comment_lines(text, flavour):
    return "".join(
        line for line in text.splitlines(keepends=True)
        if not (COMMENT.match(line) and flavour.reference.search(line))
    )


def filter_text(relative, text, flavour):
    for old, new in TEXT_EDITS.get(relative, []):
        if old not in text:
            raise ValueError(f"expected text not found: {old!r}")
        text = text.replace(old, new)
    name = relative.lower()
    if name.endswith(".lef"):
        text = drop_lef_blocks(text, flavour)
    elif name.endswith((".lib", ".lib.gz")):
        text = drop_liberty_cells(text, flavour)
    elif name.endswith((".v", ".sv")):
        text = drop_verilog_modules(text, flavour)
    elif name.endswith(".lyp"):
        text = drop_layer_properties(text, flavour)
    return drop_comment_lines(text, flavour)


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


def build(kit, out, flavour):
    parent = os.path.dirname(os.path.abspath(out))
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".platform.", dir=parent)
    dropped = edited = 0
    for directory, subdirs, files in os.walk(kit):
        subdirs[:] = sorted(d for d in subdirs if not flavour.file_name.search(d))
        target = os.path.join(staging, os.path.relpath(directory, kit))
        os.makedirs(target, exist_ok=True)
        for name in sorted(files):
            source = os.path.join(directory, name)
            relative = os.path.relpath(source, kit)
            destination = os.path.join(target, name)
            if flavour.file_name.search(name):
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
            if not flavour.reference.search(text) and relative not in TEXT_EDITS:
                shutil.copy2(source, destination)
                continue
            try:
                write_text(destination, filter_text(relative, text, flavour))
            except ValueError as error:
                shutil.rmtree(staging)
                sys.exit(f"setup_platform: {relative}: {error}")
            shutil.copystat(source, destination)
            edited += 1
    left = findings(staging, flavour)
    if left:
        shutil.rmtree(staging)
        print("\n".join(left), file=sys.stderr)
        sys.exit(f"setup_platform: {len(left)} references to {flavour.vt} are left in the copy")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.rename(staging, out)
    print(f"setup_platform: {out}: {dropped} files dropped, {edited} edited")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", help="platform folder to copy")
    parser.add_argument("--out", help="folder of the copy; its stamp is OUT.stamp")
    parser.add_argument("--vt", default="SLVT", help="flavour name in Liberty file names (default SLVT)")
    parser.add_argument("--tag", default="SL", help="flavour suffix of cell, LEF and GDS names (default SL)")
    parser.add_argument("--check", metavar="DIR", help="only list what in DIR names the flavour")
    args = parser.parse_args()
    flavour = Flavour(args.vt, args.tag)

    if args.check:
        if not os.path.isdir(args.check):
            sys.exit(f"setup_platform: {args.check} is not a folder")
        left = findings(args.check, flavour)
        for item in left:
            print(item)
        print(f"setup_platform: {args.check}: {len(left)} references to {args.vt}")
        sys.exit(1 if left else 0)

    if not (args.kit and args.out):
        parser.error("--kit and --out are needed unless --check is given")
    if not os.path.isfile(os.path.join(args.kit, "config.mk")):
        sys.exit(f"setup_platform: {args.kit} holds no config.mk")

    with open(os.path.abspath(__file__), "rb") as stream:
        script = hashlib.sha256(stream.read()).hexdigest()
    digest = digest_tree(args.kit, [script, args.vt, args.tag])
    stamp = args.out.rstrip("/") + ".stamp"
    if os.path.isdir(args.out) and os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == digest:
                print(f"setup_platform: {args.out} is up to date")
                return
    build(args.kit, args.out, flavour)
    with open(stamp + ".new", "w") as stream:
        stream.write(digest + "\n")
    os.replace(stamp + ".new", stamp)


if __name__ == "__main__":
    main()
