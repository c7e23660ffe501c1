#!/usr/bin/env python3
"""Hand-off folder of the routed layout: copies and headers of the views, and MANIFEST.txt."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

# view, source file of the layout or None where a session wrote it, format, contents
VIEWS = [
    ("txs.gds", "gds", "binary", "GDS of the routed layout"),
    ("txs.lef", None, "#", "LEF abstract"),
    ("txs_ss.lib", None, "liberty", "Liberty at SS (0.63 V, 100 C), functional mode, without port drivers"),
    ("txs_ff.lib", None, "liberty", "Liberty at FF (0.77 V, 0 C), functional mode, without port drivers"),
    ("txs.v", "netlist", "//", "final netlist"),
    ("txs.spef", "spef", "//", "parasitics of the routed layout"),
    ("txs_func.sdc", None, "#", "constraints of the functional mode, resolved at SS"),
    ("txs_shift.sdc", None, "#", "constraints of the scan shift mode, resolved at SS"),
]
SPARE_VIEW = ("txs_spare_cells.txt", "spares", "#", "spare cells for metal-only changes, each with its cell and place")
SESSION_SOURCES = ["odb", "spef"]


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def comment(lines, style):
    if style == "liberty":
        return "".join(f"/* {line} */\n" for line in lines)
    return "".join(f"{style} {line}\n" for line in lines)


def write_with_header(source, target, header):
    """The header, then the source's bytes; the target may be the source itself."""
    part = target + ".part"
    with open(part, "wb") as out:
        out.write(header.encode())
        with open(source, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                out.write(block)
    os.replace(part, target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database, which the sessions read")
    parser.add_argument("--spef", required=True, help="parasitics of the routed layout")
    parser.add_argument("--gds", required=True, help="GDS of the routed layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the routed layout")
    parser.add_argument("--spares", help="list of the spare cells, handed off as a view when given")
    parser.add_argument("--views", required=True, help="hand-off folder, which holds the sessions' views")
    parser.add_argument("--release", required=True, help="release name")
    parser.add_argument("--flow-commit", required=True, help="file in which the flow recorded its commit")
    arguments = parser.parse_args()
    views = VIEWS + ([SPARE_VIEW] if arguments.spares else [])

    describe = git("describe", "--always", "--dirty", "--tags")
    commit = git("rev-parse", "HEAD")
    changes = "with uncommitted changes" if git("status", "--porcelain", "--untracked-files=no") else "clean"
    if os.path.isfile(arguments.flow_commit):
        with open(arguments.flow_commit) as stream:
            flow_commit = stream.read().strip() or "empty record"
    else:
        flow_commit = f"not recorded ({arguments.flow_commit} is missing)"

    # sources of the layout, by file name
    paths = {"odb": arguments.odb, "spef": arguments.spef, "gds": arguments.gds, "netlist": arguments.netlist,
             "spares": arguments.spares}
    used = sorted({source for _, source, _, _ in views if source} | set(SESSION_SOURCES), key=list(paths).index)
    names = {kind: os.path.basename(paths[kind]) for kind in used}
    if len(set(names.values())) != len(names):
        fail(f"two sources share a file name: {' '.join(paths[kind] for kind in used)}")
    sources = {}
    for kind in sorted(used, key=names.get):
        path = paths[kind]
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        sources[names[kind]] = (path, sha256(path), stamp.strftime("%Y-%m-%d %H:%M:%S UTC"))
    database = sources[names["odb"]]

    rows = []
    for view, source, style, contents in views:
        target = os.path.join(arguments.views, view)
        origin = names[source] if source else f"a session on {names['odb']} with {names['spef']}"
        header = [
            f"TXS release {arguments.release}, {view}: {contents}",
            f"commit {describe} ({commit}, {changes})",
            f"from {origin} of the routed layout, {names['odb']} sha256 {database[1]}",
        ]
        if source:
            if style == "binary":
                with open(paths[source], "rb") as stream, open(target, "wb") as out:
                    for block in iter(lambda: stream.read(1 << 20), b""):
                        out.write(block)
            else:
                write_with_header(paths[source], target, comment(header, style))
        else:
            if not os.path.isfile(target) or os.path.getsize(target) == 0:
                fail(f"{target} was not written")
            write_with_header(target, target, comment(header, style))
        rows.append((view, os.path.getsize(target), sha256(target), origin, contents))

    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    with open(os.path.join(arguments.views, "MANIFEST.txt"), "w") as manifest:
        manifest.write(f"TXS hand-off, release {arguments.release}\n\n")
        manifest.write(f"commit          {describe}\n")
        manifest.write(f"commit id       {commit} ({changes})\n")
        manifest.write(f"layout made at  {flow_commit}\n")
        manifest.write(f"written         {made}\n\n")
        width = max([14] + [len(name) for name in sources] + [len(row[0]) for row in rows])
        manifest.write("Sources (routed layout)\n")
        for name, (path, digest, stamp) in sources.items():
            manifest.write(f"  {name:<{width}} {digest}  {stamp}  {path}\n")
        manifest.write("\nViews\n")
        for view, size, digest, origin, contents in rows:
            manifest.write(f"  {view:<{width}} {size:>11}  {digest}  {origin}\n")
            manifest.write(f"  {'':<{width}} {contents}\n")
        manifest.write("\nText views begin with a comment header that names the commit and the database.\n"
                       "The netlist and SPEF are the routed layout's own files behind that header.\n")
        if arguments.spares:
            manifest.write("So is the spare-cell list.\n")
    for view, size, digest, origin, _ in rows:
        print(f"{view:<{width}} {size:>11}  {digest[:16]}  {origin}")
    print(f"HANDOFF PASS: {len(rows)} views, commit {describe}, MANIFEST.txt in {arguments.views}")


if __name__ == "__main__":
    main()
