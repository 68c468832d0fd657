#!/usr/bin/env python3
"""RAM power in a sign-off power report."""

import argparse
import pathlib
import sys
import tomllib

# Power of each RAM and the RAMs of each level, from the specification
RAM_MW = {"fakeram7_256x256": 2.0, "fakeram7_256x32": 1.0, "fakeram_256x128": 1.0, "fakeregfile_128x64": 1.0}
RAMS_PER_LEVEL = {
    "bru_engine": {"fakeregfile_128x64": 4, "fakeram_256x128": 2},
    "bru_tile": {"fakeram7_256x256": 4, "fakeram7_256x32": 8},
}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def configured_macro_mw(path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    path = pathlib.Path(path)
    config = tomllib.loads(path.read_text())
    found = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found |= configured_macro_mw(include)
    return found


def read_report(path):
    """Rows of instances.tsv as (instance, cell, total mW, parts in mW), checked against its header."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise ValueError(f"{path}:{number}: a power field is not a number") from None
        rows.append((fields[0], fields[1], total, (internal, switching, leakage)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(RAMS_PER_LEVEL))
    parser.add_argument("--report", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--ram-mw", action="append", default=[], metavar="NAME=MW",
                        help="a speed grade's own figure for one RAM, in place of the 1.1 GHz one")
    args = parser.parse_args()

    # Take a grade's own figures
    for entry in args.ram_mw:
        name, _, value = entry.partition("=")
        if name not in RAM_MW:
            print(f"check_ram_power: FAIL --ram-mw names no RAM of the design: {entry}")
            return 2
        try:
            RAM_MW[name] = float(value)
        except ValueError:
            print(f"check_ram_power: FAIL --ram-mw gives no number: {entry}")
            return 2

    report = pathlib.Path(args.report)
    if not report.is_file():
        print(f"check_ram_power: FAIL no power report at {report}; run sign-off in full or with --only power first")
        return 2
    print(f"check_ram_power: reading {report}", flush=True)
    try:
        rows = read_report(report)
        added = configured_macro_mw(args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_ram_power: FAIL {error}")
        return 2

    # Sign-off adds power.macro_mw to the timer's figure of each copy of that macro
    failures = 0
    worst_pct = 0.0
    expected_counts = RAMS_PER_LEVEL[args.level]
    for master, expected_count in sorted(expected_counts.items()):
        copies = [row for row in rows if row[1] == master]
        extra = added.get(master, 0.0)
        target = RAM_MW[master]
        print(f"check_ram_power: {master}: {len(copies)} instances, the configuration adds {extra:g} mW to each, "
              f"the specification gives {target:g} mW")
        if len(copies) != expected_count:
            print(f"check_ram_power: FAIL {len(copies)} instances of {master}, the specification has {expected_count}")
            failures += 1
        # The RAM's own draw is its internal and leakage power plus the added
        # figure; switching power belongs to the nets that its outputs drive
        for name, _, timer_mw, (internal, switching, leakage) in copies:
            power = internal + leakage + extra
            error_pct = 100.0 * abs(power - target) / target
            worst_pct = max(worst_pct, error_pct)
            verdict = "ok" if error_pct <= args.tolerance_pct else "FAIL"
            print(f"check_ram_power: {verdict} {name}: {power:.4f} mW, {error_pct:.2f}% from {target:g} mW "
                  f"(the timer gives internal {internal:.4f} and leakage {leakage:.4f}; its output nets "
                  f"switch {switching:.4f} more)")
            if verdict != "ok":
                failures += 1

    others = sorted({row[1] for row in rows if row[1] in RAM_MW and row[1] not in expected_counts})
    if others:
        print(f"check_ram_power: FAIL RAMs that the level should not hold: {', '.join(others)}")
        failures += 1
    print(f"FIGURE ram_power_worst_error_pct {worst_pct:.3f}")
    if failures:
        print(f"check_ram_power: FAIL {failures} misses")
        return 1
    print(f"check_ram_power: PASS every RAM within {args.tolerance_pct:g}% of the specification's power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
