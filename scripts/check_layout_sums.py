#!/usr/bin/env python3
"""Layout files against a list of SHA-256 sums."""

import argparse
import hashlib
import pathlib
import re
import sys

# A line of sha256sum's own output: the sum, a space, and a space or an
# asterisk for binary mode before the path
SUM_LINE = re.compile(r"([0-9a-f]{64}) [ *](\S.*)")


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="sums in sha256sum format; lines from # on are comments")
    parser.add_argument("--root", default=".", help="folder that the listed paths are relative to")
    args = parser.parse_args()

    # Read the list
    try:
        lines = pathlib.Path(args.list).read_text().splitlines()
    except OSError as error:
        print(f"check_layout_sums: FAIL {error}")
        return 1
    entries = []
    failures = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = SUM_LINE.fullmatch(line)
        if not match:
            print(f"check_layout_sums: FAIL {args.list}:{number}: not a sum and a path: {line!r}")
            failures += 1
            continue
        entries.append(match.groups())
    if not entries:
        print(f"check_layout_sums: FAIL {args.list} lists no files")
        return 1
    print(f"check_layout_sums: hashing the files of {args.list} below {args.root}", flush=True)

    # Hash each file
    for listed, name in entries:
        path = pathlib.Path(args.root) / name
        if not path.is_file():
            print(f"check_layout_sums: FAIL {name}: missing")
            failures += 1
            continue
        found = file_sum(path)
        verdict = "PASS" if found == listed else "FAIL"
        print(f"check_layout_sums: {verdict} {name}: {found}, listed {listed}", flush=True)
        if found != listed:
            failures += 1

    print(f"check_layout_sums: files listed {len(entries)}, failed {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
