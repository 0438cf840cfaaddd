#!/usr/bin/env python3
# ==============================================================================
# check_frozen.py          Hand-off views against a frozen release
# ==============================================================================
#
# Usage: scripts/check_frozen.py LIST FOLDER
# LIST holds "SHA-256  NAME" lines, and lines starting with # as comments.
# Each NAME in FOLDER must have exactly that SHA-256.
# Exit: 0 when every file matches, 1 otherwise or when anything cannot be read

import hashlib
import pathlib
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def fail(message):
    print(f"frozen-views: FAIL ({message})")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("usage: scripts/check_frozen.py LIST FOLDER", file=sys.stderr)
        sys.exit(2)
    listing = pathlib.Path(sys.argv[1])
    folder = pathlib.Path(sys.argv[2])

    try:
        lines = listing.read_text().splitlines()
    except OSError as error:
        fail(f"cannot check: {error}")

    expected = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"cannot check: line {number} of {listing} is not 'SHA-256  NAME'")
        expected.append(match.groups())
    if not expected:
        fail(f"cannot check: {listing} names no file")

    differ = []
    for digest, name in expected:
        path = folder / name
        try:
            actual = hashlib.sha256(path.read_bytes()).hexdigest()
        except OSError as error:
            fail(f"cannot check: {error}")
        status = "same" if actual == digest else "DIFFERS"
        print(f"  {name:24s} {actual[:16]}...  {status}")
        if actual != digest:
            differ.append(name)

    if differ:
        fail(f"{', '.join(differ)} not as in {listing}")
    print(f"frozen-views: PASS ({len(expected)} files in {folder} as in {listing})")


if __name__ == "__main__":
    main()
