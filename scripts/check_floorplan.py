#!/usr/bin/env python3
"""Floorplan and scan check of a block."""

import argparse
import os
import pathlib
import re
import sys
import tomllib

import spare_check

# DEF orientations that the floorplan allows for RAMs: R0, R180, MY, MX
ALLOWED_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
# Orientations whose pin edge (the LEF's left edge) ends up on the east side
PINS_EAST = {"FN", "S"}
M4_PITCH = 0.048
M4_OFFSET = 0.012
# Buffers, delay cells and inverters, which a chain may pass between two flops
REPEATERS = ("BUF", "HB", "INV", "CKINV")
TOLERANCE = 1e-6


class Report:
    """Collects the verdict of each check and prints it as it comes."""

    def __init__(self, prefix="check_floorplan"):
        self.prefix = prefix
        self.failures = 0

    def check(self, name, ok, detail=""):
        print(f"{self.prefix}: {'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
        if not ok:
            self.failures += 1


def read_settings(path):
    """The top-level 'set name value' lines of a Tcl settings file, values as text."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
        if match and not match.group(2).startswith("$") and not match.group(2).startswith("["):
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def lef_sizes(paths):
    """Width and height of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


def read_def(path):
    """Die, rows, components and pins of a DEF, in microns."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components.append({
            "name": match.group(1), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orientation": place.group(4) if place else None,
        })

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({
            "name": match.group(1), "use": use.group(1) if use else "SIGNAL",
            "layers": sorted(set(re.findall(r"\+\s+LAYER\s+(\S+)", entry))),
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        })
    wires = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text.split("NETS", 2)[-1] if "\nNETS" in text else ""))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wire_layers": wires}


def layer_number(name):
    return int(re.match(r"M(\d+)", name).group(1))


def box_of(component, sizes):
    """Lower-left and upper-right of a placed component."""
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, margin=0.0):
    return (first[0] < second[2] + margin - TOLERANCE and second[0] < first[2] + margin - TOLERANCE
            and first[1] < second[3] + margin - TOLERANCE and second[1] < first[3] + margin - TOLERANCE)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-4


def check_macros(report, design, settings, sizes, core):
    """Orientation, grid, overlap, halos and the channels that face the pin edges."""
    rams = set(settings["rams"].split())
    macros = [c for c in design["components"] if c["master"] in rams]
    report.check("RAMs present", len(macros) > 0, f"{len(macros)} found")
    site = float(settings["site_width"])
    row = float(settings["row_height"])
    halo = float(settings["macro_halo"])
    channel = float(settings["channel_rows"])
    boxes = {}
    for macro in macros:
        name = macro["name"]
        report.check(f"{name} fixed", macro["status"] in ("FIXED", "FIRM"), macro["status"])
        if macro["x"] is None:
            continue
        report.check(f"{name} orientation", macro["orientation"] in ALLOWED_ORIENTATIONS,
                     ALLOWED_ORIENTATIONS.get(macro["orientation"], macro["orientation"]))
        box = box_of(macro, sizes)
        boxes[name] = box
        inside = box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE \
            and box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE
        report.check(f"{name} inside the core", inside)
        grid = on_grid(macro["x"] - core[0], site) and on_grid(macro["y"] - core[1], row) \
            and on_grid(macro["y"], M4_PITCH)
        report.check(f"{name} on the site, row and M4 track grid", grid, f"({macro['x']:.3f}, {macro['y']:.3f})")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            report.check(f"{first} clear of {second}", not overlaps(boxes[first], boxes[second]))

    # Each pin edge faces a channel with rows at least channel_rows wide,
    # between the halos, up to the next RAM or the core edge
    for macro in macros:
        if macro["x"] is None or macro["orientation"] not in ALLOWED_ORIENTATIONS:
            continue
        box = boxes[macro["name"]]
        east = macro["orientation"] in PINS_EAST
        edge = box[2] if east else box[0]
        limit = core[2] if east else core[0]
        for other, other_box in boxes.items():
            if other == macro["name"] or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if east and other_box[0] >= edge - TOLERANCE:
                limit = min(limit, other_box[0])
            if not east and other_box[2] <= edge + TOLERANCE:
                limit = max(limit, other_box[2])
        free = abs(limit - edge)
        report.check(f"{macro['name']} pin edge faces {'east' if east else 'west'} onto {free:.2f} um",
                     free + TOLERANCE >= channel + 2 * halo,
                     f"needs {channel + 2 * halo:.2f} um")
    if "ram_arrangement" in settings:
        check_arrangement(report, macros, settings)
    return boxes


def check_arrangement(report, macros, settings):
    """Pin edges of each RAM kind as the arrangement sets them out."""
    arrangement = settings["ram_arrangement"]
    # Twiddle RAMs face each other; the released banks all face east, the
    # shared channel's two columns face each other
    expected = {
        "released": {"fakeram_256x128": ["east", "west"], "fakeregfile_128x64": ["east"] * 4},
        "shared_bank_channel": {"fakeram_256x128": ["east", "west"], "fakeregfile_128x64": ["east", "east", "west", "west"]},
    }.get(arrangement)
    report.check(f"RAM arrangement {arrangement} known", expected is not None)
    if expected is None:
        return
    for master, edges in expected.items():
        found = sorted((macro["x"], "east" if macro["orientation"] in PINS_EAST else "west")
                       for macro in macros if macro["master"] == master and macro["x"] is not None)
        report.check(f"{master} pin edges west to east {' '.join(edges)}", [edge for _, edge in found] == edges,
                     " ".join(edge for _, edge in found))


def check_rows_and_cells(report, design, settings, sizes, boxes):
    """Row pieces beside RAMs are at least channel_rows long; no cell in a halo."""
    halo = float(settings["macro_halo"])
    channel = float(settings["channel_rows"])
    row_height = float(settings["row_height"])
    short = [row for row in design["rows"] if row[2] + TOLERANCE < channel]
    report.check("row pieces at least the channel width", not short,
                 f"{len(short)} shorter than {channel} um" + (f", first at ({short[0][0]:.2f}, {short[0][1]:.2f})" if short else ""))
    in_halo = []
    for row in design["rows"]:
        row_box = (row[0], row[1], row[0] + row[2], row[1] + row_height)
        for name, box in boxes.items():
            if overlaps(row_box, box, halo):
                in_halo.append(name)
    report.check("rows kept out of the RAM halos", not in_halo, ", ".join(sorted(set(in_halo))[:4]))

    intruders = []
    for component in design["components"]:
        if component["master"] in set(settings["rams"].split()) or component["x"] is None:
            continue
        if component["master"] not in sizes:
            continue
        cell = box_of(component, sizes)
        for name, box in boxes.items():
            if overlaps(cell, box, halo):
                intruders.append(component["name"])
                break
    report.check("cells kept out of the RAM halos", not intruders, ", ".join(intruders[:4]))


def check_pins(report, design, settings, core):
    """Signal pins on the pin edge within the group; supply pins on their layer."""
    die = design["die"]
    layers = set(settings["pin_layers"].split())
    start = core[1] + float(settings["pin_group_start"])
    end = start + float(settings["pin_group_length"])
    edge_x = die[2] if settings["pin_edge"] == "right" else die[0]
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    report.check("signal pins present", len(signals) > 0, f"{len(signals)} pins")
    unplaced = [pin["name"] for pin in signals if pin["x"] is None]
    report.check("signal pins placed", not unplaced, ", ".join(unplaced[:4]))
    off_edge = [pin["name"] for pin in signals if pin["x"] is not None and abs(pin["x"] - edge_x) > 0.2]
    report.check(f"signal pins on the {settings['pin_edge']} edge", not off_edge, ", ".join(off_edge[:4]))
    outside = [pin["name"] for pin in signals if pin["y"] is not None and not start - TOLERANCE <= pin["y"] <= end + TOLERANCE]
    report.check(f"signal pins within {start:.2f} to {end:.2f} um", not outside, ", ".join(outside[:4]))
    wrong_layer = [pin["name"] for pin in signals if not set(pin["layers"]) <= layers]
    report.check(f"signal pins on {' or '.join(sorted(layers))}", not wrong_layer, ", ".join(wrong_layer[:4]))
    # An M4 pin stays on track when the block is mirrored about its x axis
    height = die[3] - die[1]
    off_track = [pin["name"] for pin in signals if pin["layers"] == ["M4"] and pin["y"] is not None
                 and not (on_grid(pin["y"] - M4_OFFSET, M4_PITCH) and on_grid(height - pin["y"] - M4_OFFSET, M4_PITCH))]
    report.check("M4 pins on track, also when mirrored", not off_track, ", ".join(off_track[:4]))
    supplies = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    supply_layer = settings["supply_pin_layer"]
    report.check(f"VDD and VSS pins on {supply_layer}",
                 {pin["name"] for pin in supplies} >= {"VDD", "VSS"}
                 and all(pin["layers"] == [supply_layer] for pin in supplies),
                 ", ".join(f"{pin['name']} {'/'.join(pin['layers'])}" for pin in supplies))


def check_layers(report, design, settings, limits):
    """Routing layers of the settings and the layout within the limits."""
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    report.check("limits name the top routing layer", top is not None, str(top))
    if top is None:
        return
    low, high = settings["signal_layers"].split("-")
    report.check(f"signal layers {low} to {high} end at or below {top}", layer_number(high) <= layer_number(top))
    clock_high = settings["clock_layers"].split("-")[1]
    report.check(f"clock layers end at or below {top}", layer_number(clock_high) <= layer_number(top))
    pin_layers = settings["pin_layers"].split()
    report.check(f"pin layers at or below {top}", all(layer_number(layer) <= layer_number(top) for layer in pin_layers))
    if top_supply:
        report.check(f"supply pins at or below {top_supply}",
                     layer_number(settings["supply_pin_layer"]) <= layer_number(top_supply))
    above = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > layer_number(top))
    report.check(f"no signal wire above {top}", not above, ", ".join(above))


def check_utilization(report, figures, settings, planned):
    """Starting utilization as planned, and the frozen core width."""
    values = {}
    for line in pathlib.Path(figures).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = float(words[1])
    if planned is None and "utilization" in settings:
        planned = float(settings["utilization"])
    report.check("planned starting utilization given", planned is not None)
    found = values.get("utilization")
    report.check("starting utilization recorded", found is not None)
    if found is not None and planned is not None:
        report.check(f"starting utilization {100 * found:.1f}% within 1 point of {100 * planned:.0f}%",
                     abs(found - planned) <= 0.01)
    if "core_sites" in settings:
        width = values.get("core_width_um")
        frozen = int(settings["core_sites"]) * float(settings["site_width"])
        report.check(f"core width the frozen {settings['core_sites']} sites ({frozen:.3f} um)",
                     width is not None and abs(width - frozen) <= TOLERANCE,
                     "not recorded" if width is None else f"{width:.3f} um")
    height = values.get("core_height_um")
    if height is not None:
        report.check(f"core height {height:.2f} um within the die height",
                     height + 2 * float(settings["core_margin"]) <= float(settings["die_height_max"]) + TOLERANCE)


def read_netlist(path):
    """Instances of a flat structural netlist: name, cell and pin nets."""
    text = pathlib.Path(path).read_text()
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body))
        instances.append((name, cell, {pin: net.strip() for pin, net in pins.items()}))
    return instances


def check_chains(report, netlist, settings):
    """Chains from scan_in[c] to scan_out[c], through every scan flop once."""
    chains = int(settings["scan_chains"])
    kinds = {}
    outputs = {}
    scan_output = {}
    loads = {}
    for name, cell, pins in read_netlist(netlist):
        kinds[name] = cell
        if cell.startswith("SDFH"):
            scan_output[name] = pins.get("QN")
            loads.setdefault(pins.get("SI"), []).append((name, "SI"))
        elif cell.startswith(REPEATERS):
            outputs[name] = pins.get("Y")
            loads.setdefault(pins.get("A"), []).append((name, "A"))
    report.check("scan flops present", len(scan_output) > 0, f"{len(scan_output)} scan flops")

    def reached(net):
        """Scan inputs and nets that a net reaches through buffers and inverters alone."""
        flops, nets, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            for name, pin in loads.get(current, []):
                if pin == "SI":
                    flops.append(name)
                elif outputs.get(name) not in nets:
                    nets.add(outputs[name])
                    queue.append(outputs[name])
        return flops, nets

    stitched = set()
    lengths = []
    for chain in range(chains):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        members = []
        net = start
        while True:
            flops, nets = reached(net)
            if len(flops) != 1 or flops[0] in stitched:
                break
            members.append(flops[0])
            stitched.add(flops[0])
            net = scan_output[flops[0]]
        ok = bool(members) and not flops and end in nets
        report.check(f"chain {chain} runs from {start} to {end}", ok,
                     f"{len(members)} flops" + ("" if ok else f", stops after {members[-1] if members else start}"))
        if members:
            report.check(f"chain {chain} does not end on a synchronizer's first stage",
                         "stage1" not in members[-1], members[-1])
        lengths.append(len(members))
    report.check(f"{chains} chains hold every scan flop", len(stitched) == len(scan_output),
                 f"{len(stitched)} of {len(scan_output)}")
    report.check("chains balanced within two flops", max(lengths) - min(lengths) <= 2, " ".join(map(str, lengths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings file, then a build's own, which take the place of its values")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--figures", help="the floorplan stage's starting figures")
    parser.add_argument("--utilization", type=float, help="the planned starting utilization")
    parser.add_argument("--chains", help="a stitched netlist whose scan chains are traced")
    parser.add_argument("--limits", default="signoff/bru_engine.limits.toml")
    parser.add_argument("--lef", action="append", help="LEF files with the cell and RAM sizes")
    spare_check.add_options(parser)
    args = parser.parse_args()
    spare_check.check_options(parser, args)

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    lefs = args.lef or sorted(str(path) for path in (platform / "lef").glob("*.lef") if "tech" not in path.name)
    sizes = lef_sizes(lefs)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    print(f"check_floorplan: {args.def_file} against {' and '.join(args.settings)}", flush=True)
    if not pathlib.Path(args.def_file).is_file():
        print(f"check_floorplan: FAIL input {args.def_file}: no such file", flush=True)
        sys.exit(1)
    design = read_def(args.def_file)
    margin = float(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    report = Report()
    boxes = check_macros(report, design, settings, sizes, core)
    check_rows_and_cells(report, design, settings, sizes, boxes)
    check_pins(report, design, settings, core)
    check_layers(report, design, settings, limits)
    if args.figures:
        check_utilization(report, args.figures, settings, args.utilization)
    if args.chains:
        check_chains(report, args.chains, settings)
    spare_check.run(report, args, args.def_file, lefs, settings)
    print(f"check_floorplan: {report.failures} failed", flush=True)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
