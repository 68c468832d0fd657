#!/usr/bin/env python3
"""Power of each class of cell in a sign-off run."""

import argparse
import collections
import gzip
import json
import math
import os
import pathlib
import re
import sys

import netlist

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUT_COLUMNS = ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
KIT_LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

RAMS = ("fakeram", "fakeregfile")
BLOCK = "bru_engine"
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
BUFFERS = ("BUF", "INV", "HB", "CKINV", "CKBUF")
FLOPS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")

RAM_PINS = "RAM pins"
BLOCKS = "hardened blocks"
GATES = "clock gates"
CLOCK_BUFFERS = "clock buffers"
FLIP_FLOPS = "flip-flops"
HOLD_KEY = "hold buffers: key inputs"
HOLD_RAM = "hold buffers: RAM inputs"
HOLD_SCAN = "hold buffers: scan links"
HOLD_OTHER = "hold buffers: other"
DATAPATH = "multipliers and reductions"
OTHER = "data path: other"
PHYSICAL_CELLS = "physical cells"
CLASSES = (RAM_PINS, BLOCKS, GATES, CLOCK_BUFFERS, FLIP_FLOPS, HOLD_KEY, HOLD_RAM, HOLD_SCAN, HOLD_OTHER,
           DATAPATH, OTHER, PHYSICAL_CELLS)
OUTSIDE_LOGIC = (RAM_PINS, BLOCKS)

LIBERTY_LINE = re.compile(r'\s*(?:(cell|pin|pg_pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|direction\s*:\s*"?(\w+))')


class ReadError(Exception):
    pass


def say(message):
    print(f"power split: {message}", flush=True)


def base_of(master):
    match = CELL.match(master)
    return match["base"] if match else master


def is_macro(master):
    return master.startswith(RAMS) or master == BLOCK


def read_figures(path):
    try:
        figures = json.loads(pathlib.Path(path).read_text())["figures"]
    except OSError as error:
        raise ReadError(f"cannot read the sign-off report: {error}") from None
    except (ValueError, KeyError, TypeError):
        raise ReadError(f"{path}: no \"figures\" object in the sign-off report") from None
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReadError(f"{path}: figures missing from the sign-off report: {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_rows(path):
    """Rows of instances.tsv by instance: (cell, internal, switching, leakage, total) in mW."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read the power report: {error}") from None
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReadError(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReadError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        try:
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            values = [math.nan]
        if not all(math.isfinite(value) for value in values):
            raise ReadError(f"{path}:{number}: a power field is not a number")
        if fields[0] in rows:
            raise ReadError(f"{path}:{number}: instance {fields[0]} has a second row")
        rows[fields[0]] = (fields[1], *values)
    return rows


def liberty_files(places, masters):
    """Liberty files to read: the named files, and from a folder the TT corner of each threshold in use."""
    thresholds = {THRESHOLDS[match["vt"]] for match in map(CELL.match, masters) if match}
    files = []
    for place in map(pathlib.Path, places):
        if place.is_file():
            files.append(place)
        elif place.is_dir():
            for threshold in sorted(thresholds):
                found = sorted(place.glob(f"asap7sc7p5t_*_{threshold}_TT_*.lib*"))
                if not found:
                    raise ReadError(f"{place}: no TT Liberty of the {threshold} cells")
                files.extend(found)
        else:
            raise ReadError(f"no Liberty file or folder at {place}")
    return files


def read_directions(files):
    """Pin directions of each cell, by cell and pin."""
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        try:
            with opener(path, "rt") as stream:
                for line in stream:
                    if "cell" not in line and "pin" not in line and "bus" not in line and "direction" not in line:
                        continue
                    match = LIBERTY_LINE.match(line)
                    if not match:
                        continue
                    group, name, direction = match.groups()
                    if group == "cell":
                        cell, pin = name, None
                        cells.setdefault(cell, {})
                    elif group:
                        pin = name if group == "pin" else None
                    elif cell and pin:
                        cells[cell][pin] = direction
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise ReadError(f"cannot read the Liberty file {path}: {error}") from None
    return cells


class Design:
    """Nets of the netlist with their drivers and loads."""

    def __init__(self, module, directions):
        self.module = module
        self.instances = {instance.name: instance for instance in module.instances}
        self.directions = directions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)

        # Check the masters
        unknown = sorted({instance.master for instance in module.instances
                          if not is_macro(instance.master) and not base_of(instance.master).startswith(PHYSICAL)
                          and instance.master not in directions})
        if unknown:
            raise ReadError(f"unknown masters, in no Liberty read: {', '.join(unknown)}")

        # Connect the pins
        for instance in module.instances:
            pins = directions.get(instance.master)
            for pin, expression in instance.pins.items():
                if pins is not None and pin not in pins:
                    raise ReadError(f"line {instance.line}: {instance.master} has no pin {pin}")
                # Macro pins count as loads, because every trace stops at a macro
                direction = pins[pin] if pins is not None else "input"
                for net in netlist.bits(expression):
                    if not net or re.fullmatch(r"\d*'[sS]?[bBoOdDhH]\w+|\d+", net):
                        continue
                    if direction == "output":
                        self.drivers[net] = (instance, pin)
                        self.outputs[instance.name].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.inputs[instance.name].append((pin, net))

    def input_port(self, net):
        """The input port that a net is, or None."""
        name = re.sub(r"\[\d+\]$", "", net)
        return name if self.module.directions.get(name) == "input" else None


def clock_network(design, ports):
    """Buffers, inverters and gates driven through the clock network from the clock ports."""
    found = set()
    frontier = []
    for port in ports:
        if design.module.directions.get(port) != "input":
            raise ReadError(f"clock port {port} is not an input port of {design.module.name}")
        frontier.append(port)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, pin in design.loads.get(net, ()):
            base = base_of(instance.master)
            if base.startswith(BUFFERS) or (base.startswith("ICG") and pin == "CLK"):
                found.add(instance.name)
                for output in design.outputs[instance.name]:
                    if output not in seen:
                        seen.add(output)
                        frontier.append(output)
    return found


def hold_groups(design, hold_names):
    """The group of each hold buffer, from where its chain starts and what it reaches."""
    groups = {}
    by_root = {}
    for name in hold_names:
        # Walk back to the start of the chain, through hold buffers and at
        # most one port input buffer (input*) ahead of them
        root = design.instances[name]
        visited = {root.name}
        while True:
            nets = [net for _, net in design.inputs[root.name]]
            driver = design.drivers.get(nets[0]) if len(nets) == 1 else None
            if driver is None or driver[0].name not in hold_names or driver[0].name in visited:
                break
            root = driver[0]
            visited.add(root.name)
        if root.name in by_root:
            groups[name] = by_root[root.name]
            continue
        nets = [net for _, net in design.inputs[root.name]]
        source = design.input_port(nets[0]) if len(nets) == 1 else None
        driver = design.drivers.get(nets[0]) if len(nets) == 1 and source is None else None
        if driver is not None and driver[0].name.startswith("input"):
            port_nets = [net for _, net in design.inputs[driver[0].name]]
            source = design.input_port(port_nets[0]) if len(port_nets) == 1 else None

        # Follow the chain forward to its ends
        ends = []
        frontier = [root.name]
        chain = {root.name}
        while frontier:
            for net in design.outputs[frontier.pop()]:
                for instance, pin in design.loads.get(net, ()):
                    if instance.name in hold_names:
                        if instance.name not in chain:
                            chain.add(instance.name)
                            frontier.append(instance.name)
                    else:
                        ends.append((instance, pin))

        if source and source.startswith("key"):
            group = HOLD_KEY
        elif any(is_macro(instance.master) for instance, _ in ends):
            group = HOLD_RAM
        elif any(pin == "SI" and base_of(instance.master).startswith(FLOPS) for instance, pin in ends):
            group = HOLD_SCAN
        else:
            group = HOLD_OTHER
        by_root[root.name] = group
        groups[name] = group
    return groups


def fan_in(design, registers):
    """Cells in the fan-in cones of the registers' data pins, up to flops, gates, macros and ports."""
    cone = set()
    frontier = [net for name in registers for pin, net in design.inputs[name] if pin.startswith("D")]
    seen = set(frontier)
    while frontier:
        driver = design.drivers.get(frontier.pop())
        if driver is None:
            continue
        instance = driver[0]
        base = base_of(instance.master)
        if instance.name in cone or is_macro(instance.master) or base.startswith(FLOPS + ("ICG",)):
            continue
        cone.add(instance.name)
        for _, net in design.inputs[instance.name]:
            if net not in seen:
                seen.add(net)
                frontier.append(net)
    return cone


def classify(design, clock_ports, pattern):
    """The class of every netlist instance, and the datapath registers found."""
    clock = clock_network(design, clock_ports)
    classes = {}
    holds = set()
    for instance in design.module.instances:
        base = base_of(instance.master)
        if instance.master.startswith(RAMS):
            classes[instance.name] = RAM_PINS
        elif instance.master == BLOCK:
            classes[instance.name] = BLOCKS
        elif base.startswith("ICG"):
            classes[instance.name] = GATES
        elif instance.name in clock:
            classes[instance.name] = CLOCK_BUFFERS
        elif base.startswith(FLOPS):
            classes[instance.name] = FLIP_FLOPS
        elif instance.name.startswith("hold"):
            holds.add(instance.name)
        elif base.startswith(PHYSICAL):
            classes[instance.name] = PHYSICAL_CELLS
    classes |= hold_groups(design, holds)

    registers = []
    if pattern:
        registers = [name for name, group in classes.items() if group == FLIP_FLOPS and pattern.search(name)]
        if not registers:
            raise ReadError(f"no register matches --datapath-pattern {pattern.pattern}")
        for name in fan_in(design, registers):
            classes.setdefault(name, DATAPATH)
    for instance in design.module.instances:
        classes.setdefault(instance.name, OTHER)
    return classes, registers


def split(rows, classes):
    """Count and power of each class, from the rows."""
    table = {}
    for name, (cell, *values) in rows.items():
        group = classes.get(name)
        if group is None:
            group = PHYSICAL_CELLS if base_of(cell).startswith(PHYSICAL) else OTHER
        entry = table.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values, 1):
            entry[index] += value
    return table


def read_table(path):
    """A class table written by --out: its label and, by class, cells and total mW."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read the earlier table: {error}") from None
    label = None
    table = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("# label "):
            label = line[len("# label "):]
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == OUT_COLUMNS:
            continue
        try:
            if len(fields) != len(OUT_COLUMNS):
                raise ValueError
            table[fields[0]] = (int(fields[1]), float(fields[5]))
        except ValueError:
            raise ReadError(f"{path}:{number}: not a row of a power split table") from None
    if not table:
        raise ReadError(f"{path}: no rows of a power split table")
    return label or str(path), table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist that sign-off read (layout/final.v)")
    parser.add_argument("--clock-port", action="append", required=True, help="a clock input port; repeat for each")
    parser.add_argument("--datapath-pattern",
                        help="registers whose instance names match mark the multipliers and reductions "
                             "(engine: ^u_(even|odd)\\.u_mul\\.); leave it unset at the tile, which holds no "
                             "multiplier, and the class is reported as not defined")
    parser.add_argument("--liberty", action="append",
                        help="a Liberty file, or a folder of which the TT corner of each threshold in use is read "
                             f"(default {KIT_LIBERTY})")
    parser.add_argument("--label", required=True, help="name of the configuration")
    parser.add_argument("--out", required=True, help="TSV of the class table")
    parser.add_argument("--compare", help="a table written by --out for an earlier configuration")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    args = parser.parse_args()

    say(f"configuration {args.label}")
    try:
        pattern = re.compile(args.datapath_pattern) if args.datapath_pattern else None
    except re.error as error:
        say(f"FAIL (--datapath-pattern is not a regular expression: {error})")
        return 2

    # Read the inputs
    try:
        say(f"reading {args.report}")
        figures = read_figures(args.report)
        say(f"reading {args.instances}")
        rows = read_rows(args.instances)
        say(f"read {len(rows)} rows")
        say(f"reading {args.netlist}")
        try:
            modules = netlist.read(args.netlist)
        except OSError as error:
            raise ReadError(f"cannot read the netlist: {error}") from None
        except netlist.NetlistError as error:
            raise ReadError(f"cannot read the netlist: {error}") from None
        if len(modules) != 1:
            raise ReadError(f"{args.netlist}: {len(modules)} modules, not one")
        module = next(iter(modules.values()))
        say(f"read module {module.name}, {len(module.instances)} instances")
        files = liberty_files(args.liberty or [KIT_LIBERTY], {instance.master for instance in module.instances})
        say(f"reading pin directions from {len(files)} Liberty files")
        design = Design(module, read_directions(files))
        say(f"connected {len(design.drivers)} driven nets")
        classes, registers = classify(design, args.clock_port, pattern)
        if pattern:
            say(f"{len(registers)} registers match {pattern.pattern}")
        earlier = read_table(args.compare) if args.compare else None
    except ReadError as error:
        say(f"FAIL ({error})")
        return 2
    failures = []

    # Match rows and instances
    absent = [name for name, row in rows.items() if name not in design.instances
              and not base_of(row[0]).startswith(PHYSICAL)]
    physical_absent = sum(1 for name in rows if name not in design.instances) - len(absent)
    unrowed = [name for name in design.instances if name not in rows]
    renamed = [name for name, instance in design.instances.items()
               if name in rows and rows[name][0] != instance.master]
    for names, what in ((absent, "rows name no instance of the netlist"),
                        (unrowed, "netlist instances have no row"),
                        (renamed, "rows give a cell other than the netlist's master")):
        if names:
            say(f"FAIL {len(names)} {what}: {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
            failures.append(f"{len(names)} {what}")
    if physical_absent:
        say(f"{physical_absent} rows of fillers, taps and decaps are not in the netlist, because its export "
            "leaves out cells with no signal pins; they are counted as physical cells")

    # Print the report's figures
    table = split(rows, classes)
    print()
    print(f"configuration {args.label}")
    print("figures of the sign-off report (mW)")
    for name in FIGURES:
        print(f"  {name:<24} {figures[name]:10.3f}")
    print()

    # Print the class table
    logic = sum(entry[4] for group, entry in table.items() if group not in OUTSIDE_LOGIC)
    printed = [group for group in CLASSES if group in table
               and not (group == PHYSICAL_CELLS and not any(table[group][1:]))]
    printed.sort(key=lambda group: -table[group][4])
    shares = {group: (f"{100 * table[group][4] / logic:.1f}" if logic and group not in OUTSIDE_LOGIC else "-")
              for group in printed}
    print(f"{'class':<28} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share %':>8}")
    for group in printed:
        count, internal, switching, leakage, total = table[group]
        print(f"{group:<28} {count:>6} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f} "
              f"{shares[group]:>8}")
    if not pattern:
        print(f"{DATAPATH:<28} {'-':>6} {'-':>9} {'-':>9} {'-':>9} {'-':>9} {'-':>8}  not defined at this level")
    print(f"{'logic total':<28} {'':>6} {'':>9} {'':>9} {'':>9} {logic:9.3f} {'100.0':>8}")
    print("Shares are of the logic total, the rows that are neither RAMs nor hardened blocks.")
    if RAM_PINS in table:
        print("RAM pins hold only the switching at the RAMs' pins; their own power is in macro_power_mw.")
    if BLOCKS in table:
        print("Hardened blocks have rows of zero here; their power is that of their own sign-off run, "
              "inside macro_power_mw.")
    if PHYSICAL_CELLS in table and PHYSICAL_CELLS not in printed:
        print(f"{table[PHYSICAL_CELLS][0]} physical cells (fillers, taps, decaps) draw no power and are not listed.")
    print()

    # Check the sum against the report
    expected = figures["power_mw"] - figures["macro_power_mw"]
    error_pct = 100 * abs(logic - expected) / abs(expected) if expected else math.inf
    verdict = "ok" if error_pct <= args.tolerance_pct else "FAIL"
    print(f"check: {verdict} rows other than RAMs and blocks {logic:.3f} mW, power_mw - macro_power_mw "
          f"{expected:.3f} mW, {error_pct:.2f}% apart (limit {args.tolerance_pct:g}%)")
    if verdict != "ok":
        failures.append(f"rows sum {error_pct:.2f}% from the report")

    # Compare the timer's own groups, for information
    clock = sum(table.get(group, [0, 0, 0, 0, 0.0])[4] for group in (GATES, CLOCK_BUFFERS))
    flops = table.get(FLIP_FLOPS, [0, 0, 0, 0, 0.0])[4]
    print(f"info: clock gates + clock buffers {clock:.3f} mW, clock_power_mw {figures['clock_power_mw']:.3f} mW")
    print(f"info: flip-flops {flops:.3f} mW, sequential_power_mw {figures['sequential_power_mw']:.3f} mW")
    print("info: the timer forms its clock and sequential groups by its own rules, so these pairs "
          "need not match and are not checked.")

    # Write the table
    try:
        with open(args.out, "w") as stream:
            stream.write("# Written by scripts/power_split.py from the sign-off run's power report\n")
            stream.write(f"# label {args.label}\n")
            stream.write("\t".join(OUT_COLUMNS) + "\n")
            for group in printed:
                count, *values = table[group]
                stream.write("\t".join([group, str(count), *(f"{value:.3f}" for value in values),
                                        shares[group]]) + "\n")
    except OSError as error:
        say(f"FAIL (cannot write the table: {error})")
        return 2
    say(f"wrote {args.out}")

    # Print the comparison
    if earlier:
        label, before = earlier
        print()
        print(f"before: {label}, after: {args.label}")
        print(f"{'class':<28} {'before mW':>10} {'after mW':>10} {'change':>9} {'cells before':>13} "
              f"{'cells after':>12}")
        after = {group: (table[group][0], table[group][4]) for group in printed}
        groups = [group for group in CLASSES if group in before or group in after]
        groups.sort(key=lambda group: -max(before.get(group, (0, 0.0))[1], after.get(group, (0, 0.0))[1]))
        for group in groups:
            old = before.get(group)
            new = after.get(group)
            change = f"{round(new[1] - old[1], 3) + 0.0:+9.3f}" if old and new else f"{'-':>9}"
            print(f"{group:<28} {f'{old[1]:.3f}' if old else '-':>10} {f'{new[1]:.3f}' if new else '-':>10} "
                  f"{change} {old[0] if old else '-':>13} {new[0] if new else '-':>12}")
    print()

    if failures:
        say(f"FAIL ({'; '.join(failures)})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
