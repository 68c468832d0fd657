#!/usr/bin/env python3
"""SLVT share of a netlist's standard cells."""

import argparse
import collections
import fnmatch
import re
import sys

import netlist

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KINDS = (("flop", ("DFF", "SDF", "DHL", "DLL")), ("clock gate", ("ICG",)),
         ("buffer or inverter", ("BUF", "INV", "HB", "CKINV")), ("tie", ("TIE",)))
MACROS = ("fakeram*", "fakeregfile*", "bru_engine")


def kind_of(base):
    for kind, prefixes in KINDS:
        if base.startswith(prefixes):
            return kind
    return "logic"


def count(modules, top, macros):
    """Standard cells of the top by threshold and kind, with macros and physical cells apart."""
    cells = collections.Counter()
    physical = collections.Counter()
    blocks = collections.Counter()
    unknown = []

    def walk(name, copies):
        for instance in modules[name].instances:
            master = instance.master
            if master in modules:
                walk(master, copies)
                continue
            match = CELL.match(master)
            if match and match["base"].startswith(PHYSICAL):
                physical[master] += copies
            elif match:
                cells[(match["vt"], kind_of(match["base"]))] += copies
            elif any(fnmatch.fnmatch(master, pattern) for pattern in macros):
                blocks[master] += copies
            else:
                unknown.append(f"{instance.name} ({master})")

    walk(top, 1)
    return cells, physical, blocks, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("--macros", nargs="*", default=list(MACROS), help="masters that are blocks, not cells")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.netlist}", flush=True)
    try:
        modules = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        print(f"slvt_share: FAIL cannot read the netlist: {error}")
        return 2
    if args.top not in modules:
        print(f"slvt_share: FAIL no module {args.top} in {args.netlist}")
        return 2

    cells, physical, blocks, unknown = count(modules, args.top, args.macros)
    if unknown:
        print(f"slvt_share: FAIL {len(unknown)} instances of unknown masters, such as {', '.join(unknown[:3])}")
        return 2
    total = sum(cells.values())
    if total == 0:
        print("slvt_share: FAIL the netlist holds no standard cell")
        return 2

    # Print the counts by kind and threshold
    kinds = [kind for kind, _ in KINDS] + ["logic"]
    print(f"slvt_share: {'kind':<20}" + "".join(f"{THRESHOLDS[vt]:>8}" for vt in THRESHOLDS))
    for kind in kinds:
        print(f"slvt_share: {kind:<20}" + "".join(f"{cells[(vt, kind)]:>8}" for vt in THRESHOLDS))
    by_threshold = {vt: sum(n for (threshold, _), n in cells.items() if threshold == vt) for vt in THRESHOLDS}
    print(f"slvt_share: {'all':<20}" + "".join(f"{by_threshold[vt]:>8}" for vt in THRESHOLDS))
    print(f"slvt_share: counted {total} standard cells of {args.top}: logic, flops, clock gates, buffers, "
          f"inverters and ties")
    blocks_text = ", ".join(f"{n} {master}" for master, n in sorted(blocks.items())) or "none"
    print(f"slvt_share: not counted: macros ({blocks_text})")
    physical_text = ", ".join(f"{n} {master}" for master, n in sorted(physical.items()))
    if physical_text:
        print(f"slvt_share: not counted: physical cells ({physical_text})")
    else:
        print("slvt_share: the netlist lists no tap, fill or decap cell, which only the layout holds")

    share = 100.0 * by_threshold["SL"] / total
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit_pct:
        print(f"slvt_share: FAIL {share:.2f}% SLVT is above {args.limit_pct:g}%")
        return 1
    print(f"slvt_share: PASS {share:.2f}% SLVT, at most {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
