#!/usr/bin/env python3
"""The rebuilt 1.0 layout against run record r9: netlist, LEF and SPEF must equal, byte for byte,
the released views behind their three-line header, whose checksums the record gives."""

import argparse
import hashlib
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", required=True, help="run record of release 1.0")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spef", required=True)
    arguments = parser.parse_args()

    text = open(arguments.record).read()
    section = text.split("Checksums behind the headers", 1)
    if len(section) < 2:
        print(f"ECO BASE FAIL: {arguments.record} has no section 'Checksums behind the headers'")
        sys.exit(1)
    recorded = dict(re.findall(r"\* - ``(txs\.\w+)``\s*\n\s+- [\d,]+\s*\n\s+- ``([0-9a-f]{64})``", section[1]))

    status = 0
    for view, path in (("txs.v", arguments.netlist), ("txs.lef", arguments.lef), ("txs.spef", arguments.spef)):
        if view not in recorded:
            print(f"ECO BASE FAIL: the record gives no checksum for {view}")
            status = 1
            continue
        built = sha256(path)
        verdict = "equal" if built == recorded[view] else "DIFFERENT"
        print(f"ECO BASE: {view}: {path} {built[:16]}, release 1.0 {recorded[view][:16]}: {verdict}")
        if built != recorded[view]:
            status = 1
    print("ECO BASE PASS: the rebuilt layout is release 1.0's" if status == 0 else
          "ECO BASE FAIL: the rebuilt layout is not release 1.0's")
    sys.exit(status)


if __name__ == "__main__":
    main()
