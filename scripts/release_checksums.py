#!/usr/bin/env python3
"""Checksums of each release's final netlist, DEF and SPEF without their headers."""

import argparse
import hashlib
import os
import re
import shlex
import shutil
import sys

# Each file's header is the lines that name the writer and its version, a commit, a date or a
# path. They change with the tools and the checkout but not with the layout, so they are left out
# of the checksum. Nothing else is left out:
#   netlist  comment lines before the first module
#   DEF      comment lines before the DESIGN statement
#   SPEF     comment lines before *SPEF, and *DATE, *VENDOR, *PROGRAM and *VERSION among the
#            header statements that follow it
VIEWS = ("netlist", "def", "spef")
SPEF_HEADER = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW",
               b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT"}
SPEF_LEFT_OUT = {b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION"}

# the files of each release's layout in a build folder, and the file that names its commit
RESULTS = "orfs/results/asap7/txs/base"
RELEASES = {
    "1.0": ("flow/final_commit.txt", {
        "netlist": f"flow/{RESULTS}/6_final.v",
        "def": "flow/txs_final.def",
        "spef": f"flow/{RESULTS}/6_final.spef"}),
    "1.1": ("eco/layout/commit.txt", {
        "netlist": "eco/layout/txs_eco.v",
        "def": "eco/layout/txs_eco.def",
        "spef": "eco/layout/txs_eco.spef"}),
    "1.2": ("grade/flow/final_commit.txt", {
        "netlist": f"grade/flow/{RESULTS}/6_final.v",
        "def": "grade/flow/txs_final.def",
        "spef": f"grade/flow/{RESULTS}/6_final.spef"}),
    "1.3": ("lp/flow/final_commit.txt", {
        "netlist": f"lp/flow/{RESULTS}/6_final.v",
        "def": "lp/flow/txs_final.def",
        "spef": f"lp/flow/{RESULTS}/6_final.spef"}),
}

TABLE_COLUMNS = "release,view,path,bytes,sha256"
ROW = re.compile(r"^(\d+\.\d+),(netlist|def|spef),([^,\s]+),(\d+),([0-9a-f]{64})$")


def first_word(line):
    words = line.split(None, 1)
    return words[0] if words else b""


def in_header(view, line, state):
    """Whether the line is a header line, and whether the header goes on after it."""
    stripped = line.lstrip()
    if view == "netlist":
        if stripped.startswith(b"//"):
            return True, True
        return False, first_word(line) != b"module"
    if view == "def":
        if stripped.startswith(b"#"):
            return True, True
        return False, first_word(line) != b"DESIGN"
    if not state.get("spef") and stripped.startswith(b"//"):
        return True, True
    word = first_word(line)
    if not state.get("spef"):
        if word != b"*SPEF":
            raise ValueError("does not begin with *SPEF")
        state["spef"] = True
    if word in SPEF_HEADER:
        return word in SPEF_LEFT_OUT, True
    return False, False


def checksum(path, view):
    """Bytes and SHA-256 of the file without its header."""
    digest = hashlib.sha256()
    size = 0
    state = {}
    with open(path, "rb") as stream:
        while True:
            line = stream.readline()
            if not line:
                ends = {"netlist": "no module", "def": "no DESIGN statement", "spef": "no header end"}
                raise ValueError(f"has {ends[view]}")
            header, going_on = in_header(view, line, state)
            if not header:
                digest.update(line)
                size += len(line)
            if not going_on:
                break
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
            size += len(block)
    return size, digest.hexdigest()


def whole_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    """Rows of the table by release and view, or raises ValueError with the reason."""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ValueError(f"the table {path} can't be read ({getattr(error, 'strerror', None) or error})")
    body = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not body or body[0][1] != TABLE_COLUMNS:
        raise ValueError(f"the table {path} has no column line '{TABLE_COLUMNS}'")
    rows = {}
    for number, line in body[1:]:
        match = ROW.match(line)
        if not match:
            raise ValueError(f"the table {path} has an unparsed line {number}: {line}")
        release, view, file, size, sha = match.groups()
        if os.path.isabs(file) or ".." in file.split("/"):
            raise ValueError(f"the table {path} gives a path outside the build folder on line {number}")
        if view in rows.setdefault(release, {}):
            raise ValueError(f"the table {path} gives release {release} {view} twice")
        rows[release][view] = (file, int(size), sha)
    if not rows:
        raise ValueError(f"the table {path} has no rows")
    for release, views in rows.items():
        missing = [view for view in VIEWS if view not in views]
        if missing:
            raise ValueError(f"the table {path} lacks release {release} {', '.join(missing)}")
    return rows


def check(arguments):
    try:
        rows = read_table(arguments.table)
    except ValueError as error:
        print(f"RELEASE CHECKSUMS FAIL: {error}")
        return 1

    failures = []
    for release in arguments.releases:
        if release not in rows:
            print(f"RELEASE CHECKSUMS: {release}: DIFFERENT, release {release} is not in the table")
            failures.append(f"{release} not in the table")
            continue
        for view in VIEWS:
            file, size, sha = rows[release][view]
            path = os.path.join(arguments.build, file)
            if not os.path.isfile(path):
                print(f"RELEASE CHECKSUMS: {release} {view}: DIFFERENT, no file {path}")
                failures.append(f"{release} {view}")
                continue
            try:
                built_size, built_sha = checksum(path, view)
            except (OSError, ValueError) as error:
                print(f"RELEASE CHECKSUMS: {release} {view}: DIFFERENT, {path} can't be read ({error})")
                failures.append(f"{release} {view}")
                continue
            if (built_size, built_sha) == (size, sha):
                print(f"RELEASE CHECKSUMS: {release} {view}: equal, {path} {built_size:,} bytes {built_sha[:16]}")
            else:
                print(f"RELEASE CHECKSUMS: {release} {view}: DIFFERENT, {path} {built_size:,} bytes "
                      f"{built_sha[:16]}, table {size:,} bytes {sha[:16]}")
                failures.append(f"{release} {view}")

    releases = ("release " if len(arguments.releases) == 1 else "releases ") + ", ".join(arguments.releases)
    if failures:
        print(f"RELEASE CHECKSUMS FAIL: {arguments.build} against {arguments.table}: {', '.join(failures)}")
        return 1
    print(f"RELEASE CHECKSUMS PASS: {releases} in {arguments.build}, every file equal to the table")
    return 0


def recorded_checksums(record):
    """Release 1.0's checksums of its netlist and SPEF from the run record, as make eco-base reads them."""
    text = open(record).read()
    section = text.split("Checksums behind the headers", 1)
    if len(section) < 2:
        raise ValueError(f"{record} has no section 'Checksums behind the headers'")
    found = dict(re.findall(r"\* - ``(txs\.\w+)``\s*\n\s+- [\d,]+\s*\n\s+- ``([0-9a-f]{64})``", section[1]))
    if "txs.v" not in found or "txs.spef" not in found:
        raise ValueError(f"{record} gives no checksum of txs.v or txs.spef")
    return found["txs.v"], found["txs.spef"]


def write(arguments):
    builds = {}
    for pair in arguments.builds:
        release, _, build = pair.partition("=")
        if release not in RELEASES or not build:
            sys.exit(f"release_checksums: '{pair}' is not RELEASE=BUILD with a release of {', '.join(RELEASES)}")
        if release in builds:
            sys.exit(f"release_checksums: release {release} given twice")
        builds[release] = build

    # Every file is read before the table is written, so a fault leaves the old table in place.
    rows = []
    commits = []
    for release in sorted(builds, key=lambda name: tuple(int(part) for part in name.split("."))):
        build = builds[release]
        commit_file, files = RELEASES[release]
        try:
            commit = open(os.path.join(build, commit_file)).read().strip()
        except OSError as error:
            sys.exit(f"release_checksums: {os.path.join(build, commit_file)} can't be read ({error.strerror})")
        if not commit or "dirty" in commit:
            sys.exit(f"release_checksums: release {release} in {build} was not built from a clean checkout ({commit})")
        commits.append(f"#   {release}  {build}  commit {commit}")
        for view in VIEWS:
            path = os.path.join(build, files[view])
            try:
                size, sha = checksum(path, view)
            except (OSError, ValueError) as error:
                sys.exit(f"release_checksums: {path} can't be read ({error})")
            rows.append(f"{release},{view},{files[view]},{size},{sha}")
            print(f"release_checksums: {release} {view} {path} {size:,} bytes {sha}")

    notes = []
    if arguments.record and "1.0" in builds:
        files = RELEASES["1.0"][1]
        netlist = os.path.join(builds["1.0"], files["netlist"])
        spef = os.path.join(builds["1.0"], files["spef"])
        try:
            recorded = recorded_checksums(arguments.record)
        except (OSError, ValueError) as error:
            sys.exit(f"release_checksums: {error}")
        built = (whole_checksum(netlist), whole_checksum(spef))
        if built != recorded:
            sys.exit(f"release_checksums: release 1.0's netlist and SPEF in {builds['1.0']} are not those of "
                     f"{arguments.record}")
        notes = [
            "# Release 1.0's netlist and SPEF of this build, taken whole as make eco-base takes them, give",
            "# the checksums of run record r9 (section Checksums behind the headers). Those checksums",
            "# keep the netlist's writer line and the SPEF's *DATE, *VENDOR, *PROGRAM and *VERSION,",
            "# which this table leaves out, so they differ from the rows below.",
        ]

    command = "python3 scripts/release_checksums.py " + shlex.join(sys.argv[1:])
    header = [
        "# Generated by scripts/release_checksums.py with the command below. Do not edit by hand.",
        f"#   {command}",
        "# Bytes and SHA-256 of each release's final netlist, DEF and SPEF without the header that",
        "# names the writer, a commit, a date or a path (the script says which lines). Paths are",
        "# relative to the build folder. Builds and the commits that their layouts record:",
        *commits,
        *[f"# {note}" for note in arguments.note],
        *notes,
    ]
    part = arguments.table + ".part"
    with open(part, "w") as table:
        table.write("\n".join(header + [TABLE_COLUMNS] + rows) + "\n")
    os.replace(part, arguments.table)
    print(f"release_checksums: wrote {arguments.table} with releases {', '.join(sorted(builds))}")
    return 0


def copy_with_changed_byte(source, target):
    """Copy of the file with one digit changed in the middle of its body."""
    size = os.path.getsize(source)
    offset = size // 2
    with open(source, "rb") as stream, open(target, "wb") as out:
        out.write(stream.read(offset))
        rest = stream.read(1 << 20)
        position = next((index for index, value in enumerate(rest) if 0x30 <= value <= 0x39), None)
        if position is None:
            raise ValueError(f"{source} has no digit after byte {offset:,}")
        old = rest[position]
        new = 0x30 + (old - 0x30 + 1) % 10
        out.write(rest[:position] + bytes([new]) + rest[position + 1:])
        for block in iter(lambda: stream.read(1 << 20), b""):
            out.write(block)
    return offset + position, chr(old), chr(new)


def copy_with_other_header(source, target, view):
    """Copy of the file whose header comment names another writer."""
    comment = {"netlist": b"//", "def": b"#"}.get(view)
    if comment is None:
        raise ValueError(f"no header comment is planted in a {view}")
    with open(source, "rb") as stream, open(target, "wb") as out:
        out.write(comment + b" generated-by: planted writer 0.0.0 source=000000000000\n")
        line = stream.readline()
        while line.lstrip().startswith(comment):
            line = stream.readline()
        out.write(line)
        for block in iter(lambda: stream.read(1 << 20), b""):
            out.write(block)


def plant(arguments):
    """Copies of one release's files with planted faults for the rebuild check's self-test."""
    # The scratch folder is removed on every call, so it has to be one that plant wrote.
    source_root = os.path.realpath(arguments.build)
    out_root = os.path.realpath(arguments.out)
    if source_root == out_root or source_root.startswith(out_root + os.sep):
        sys.exit(f"release_checksums: {arguments.out} holds the build folder {arguments.build}")
    marker = os.path.join(arguments.out, ".planted")
    if os.path.exists(arguments.out):
        if not os.path.exists(marker):
            sys.exit(f"release_checksums: {arguments.out} exists and was not written by plant; remove it first")
        shutil.rmtree(arguments.out)
    try:
        rows = read_table(arguments.table)
    except ValueError as error:
        sys.exit(f"release_checksums: {error}")
    if arguments.release not in rows:
        sys.exit(f"release_checksums: release {arguments.release} is not in {arguments.table}")
    files = {view: rows[arguments.release][view][0] for view in VIEWS}
    for view, file in files.items():
        if not os.path.isfile(os.path.join(arguments.build, file)):
            sys.exit(f"release_checksums: {os.path.join(arguments.build, file)} is missing")
    os.makedirs(arguments.out)
    open(marker, "w").close()

    # Unchanged files are links to the build's own, which are never opened for writing here.
    def link(case, view):
        target = os.path.join(arguments.out, case, files[view])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(arguments.build, files[view])), target)

    def new_file(case, view):
        target = os.path.join(arguments.out, case, files[view])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        return os.path.join(arguments.build, files[view]), target

    for view in VIEWS:
        link("clean", view)
    print(f"PLANT clean: links to release {arguments.release}'s files in {arguments.build}")

    link("def_byte", "netlist")
    link("def_byte", "spef")
    offset, old, new = copy_with_changed_byte(*new_file("def_byte", "def"))
    print(f"PLANT def_byte: byte {offset:,} of {files['def']} changed from '{old}' to '{new}'")

    link("spef_missing", "netlist")
    link("spef_missing", "def")
    print(f"PLANT spef_missing: no {files['spef']}")

    link("netlist_header", "def")
    link("netlist_header", "spef")
    copy_with_other_header(*new_file("netlist_header", "netlist"), "netlist")
    print(f"PLANT netlist_header: {files['netlist']} with another writer named in its header")

    with open(arguments.table) as table:
        lines = table.read().splitlines()
    without = [line for line in lines if not line.startswith(arguments.release + ",")]
    with open(os.path.join(arguments.out, "table_without_release.csv"), "w") as table:
        table.write("\n".join(without) + "\n")
    print(f"PLANT table_without_release: the table without release {arguments.release}")

    first_row = next(index for index, line in enumerate(lines) if line.startswith(arguments.release + ","))
    cut = list(lines)
    cut[first_row] = cut[first_row][:-1]
    with open(os.path.join(arguments.out, "table_unparsable.csv"), "w") as table:
        table.write("\n".join(cut) + "\n")
    print("PLANT table_unparsable: the table with one checksum a digit short")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    write_parser = commands.add_parser("write", help="write the table from release=build-folder pairs")
    write_parser.add_argument("--table", required=True)
    write_parser.add_argument("--record", help="run record of release 1.0 whose checksums its build must give")
    write_parser.add_argument("--note", action="append", default=[], help="line for the table's header")
    write_parser.add_argument("builds", nargs="+", metavar="RELEASE=BUILD")

    check_parser = commands.add_parser("check", help="compare a build folder's releases with the table")
    check_parser.add_argument("--table", required=True)
    check_parser.add_argument("--build", required=True)
    check_parser.add_argument("releases", nargs="+", metavar="RELEASE")

    plant_parser = commands.add_parser("plant", help="copies with planted faults for the self-test")
    plant_parser.add_argument("--table", required=True)
    plant_parser.add_argument("--build", required=True)
    plant_parser.add_argument("--release", required=True)
    plant_parser.add_argument("--out", required=True)

    arguments = parser.parse_args()
    sys.exit({"write": write, "check": check, "plant": plant}[arguments.command](arguments))


if __name__ == "__main__":
    main()
