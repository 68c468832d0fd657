#!/usr/bin/env python3
"""Bench entries of a speed grade's design files against the locked ones."""

import argparse
import json
import sys

KEYS = ["top", "files", "data", "plusargs", "seconds"]


def read_bench(path):
    """The bench entry of a design file, or None after a FAIL line."""
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"check_grade_bench: FAIL {path}: {error}")
        return None
    bench = design.get("bench") if isinstance(design, dict) else None
    if not isinstance(bench, dict):
        print(f"check_grade_bench: FAIL {path}: no bench entry")
        return None
    return bench


def difference(grade, locked):
    """Words on how two values of a key differ."""
    if isinstance(grade, list) and isinstance(locked, list):
        lacking = [item for item in locked if item not in grade]
        extra = [item for item in grade if item not in locked]
        if lacking or extra:
            return f"lacks {lacking}, adds {extra}"
        return f"same items in another order or count: {grade}, locked {locked}"
    return f"{grade!r}, locked {locked!r}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("GRADE", "LOCKED"),
                        help="a grade's design file and the locked design file whose bench it must keep")
    args = parser.parse_args()

    failures = 0
    for grade_path, locked_path in args.pair:
        print(f"check_grade_bench: {grade_path} against {locked_path}", flush=True)
        grade = read_bench(grade_path)
        locked = read_bench(locked_path)
        if grade is None or locked is None:
            failures += 1
            continue

        # Compare each key
        for key in KEYS:
            missing = [path for path, bench in ((grade_path, grade), (locked_path, locked)) if key not in bench]
            if missing:
                print(f"check_grade_bench: FAIL {grade_path} {key}: not in {' and '.join(missing)}")
                failures += 1
            elif grade[key] != locked[key]:
                print(f"check_grade_bench: FAIL {grade_path} {key}: {difference(grade[key], locked[key])}")
                failures += 1
            elif isinstance(grade[key], list):
                count = len(grade[key])
                print(f"check_grade_bench: PASS {grade_path} {key}: {count} equal {'item' if count == 1 else 'items'}")
            else:
                print(f"check_grade_bench: PASS {grade_path} {key}: {grade[key]!r}")

    print(f"check_grade_bench: {len(args.pair)} pairs compared, failures: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
