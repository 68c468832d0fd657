#!/usr/bin/env python3
"""Tile floorplan check."""

import argparse
import collections
import math
import os
import pathlib
import re
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_chains  # noqa: E402
import spare_check  # noqa: E402
from check_floorplan import TOLERANCE, Report, read_settings  # noqa: E402

ENGINE = "bru_engine"
# Key buffer and accumulator RAMs and their counts
KEY_RAM = ("fakeram7_256x256", 4)
ACC_RAM = ("fakeram7_256x32", 8)

# Engine places: place, engine, DEF orientation, and the edge and end of its ports
ENGINE_PLACES = (
    ("north-west", 0, "N", "east", "south"),
    ("south-west", 1, "FS", "east", "north"),
    ("north-east", 2, "FN", "west", "south"),
    ("south-east", 3, "S", "west", "north"),
)
ROTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FE": "MYR90", "FW": "MXR90"}
PLACEABLE = ("N", "S", "FN", "FS")

# Each interface's ports and the edge it takes, as the interface document's
# tile ports section gives them; clocks and resets by their whole name
INTERFACES = (
    ("key stream", "north", ("key_",), ()),
    ("ciphertext port", "west", ("ct_",), ()),
    ("result port", "east", ("res_",), ()),
    ("register port", "south", ("reg_",), ()),
    ("scan", "south", ("scan_",), ()),
    ("clocks and resets", "south", (), ("clk", "clk_reg", "rst_n", "rst_reg_n")),
)
EDGES = ("north", "west", "east", "south")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS",
            "GROUPS", "FILLS", "SLOTS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS")
NEEDED = ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS")
# Single statements outside the sections
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "UNITS", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID")


class ParseError(Exception):
    pass


def number(token):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"'{token}' is not a whole number") from None


def read_tech(path):
    """Routing layers in order and the layers of each fixed via of a technology LEF."""
    routing, vias = [], {}
    layer = via = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if not line[0].isspace() and words[0] == "LAYER" and len(words) >= 2:
            layer, via = words[1], None
        elif not line[0].isspace() and words[0] == "VIA" and len(words) >= 2:
            layer, via = None, words[1]
            vias[via] = set()
        elif words[0] == "END":
            if via and words[1:2] == [via]:
                via = None
            elif layer and words[1:2] == [layer]:
                layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"] and layer not in routing:
            routing.append(layer)
        elif via and words[0] == "LAYER" and len(words) >= 2:
            vias[via].add(words[1])
    return routing, vias


def read_lef_macros(paths):
    """Size, class and signal pin shapes of every macro of the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_port = in_obs = False
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END":
                if len(words) == 1 or words[1] == ";":
                    in_port = in_obs = False
                elif pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
            elif in_obs:
                continue
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                values = values[-4:]
                macro["pins"][pin]["rects"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                                    max(values[0], values[2]), max(values[1], values[3])))
    return macros


def read_tile_ports(path):
    """Port names of the tile ports table of the interface document, one a bit."""
    lines = pathlib.Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines[:-1])
                  if line.strip() == "Tile ports" and set(lines[index + 1].strip()) == {"-"}), None)
    if start is None:
        raise ParseError("no 'Tile ports' section")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+\s*", lines[index])][:3]
    if len(borders) < 3:
        raise ParseError("no table in the 'Tile ports' section")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][a:b].strip() if a < len(lines[borders[0] + 1]) else "" for a, b in columns]
    if header[:3] != ["port", "dir", "width"]:
        raise ParseError(f"the tile ports table has columns {header[:3]}, not port, dir, width")
    ports = []
    for line in lines[borders[1] + 1:borders[2]]:
        name = line[columns[0][0]:columns[0][1]].strip()
        if not name:
            continue
        width = line[columns[2][0]:columns[2][1]].strip()
        if not re.fullmatch(r"[A-Za-z_]\w*", name) or not width.isdigit():
            raise ParseError(f"tile ports row not understood: {line.strip()}")
        ports += [name] if int(width) == 1 else [f"{name}[{bit}]" for bit in range(int(width))]
    if not ports:
        raise ParseError("the tile ports table is empty")
    return ports


class DefReader:
    """Reads a DEF line by line: die, components, pins and the routing of the nets."""

    def __init__(self, via_layers, routing_layers):
        self.via_layers = dict(via_layers)
        self.routing_layers = set(routing_layers)
        self.units = None
        self.die = None
        self.components = []
        self.pins = []
        self.sections = {}
        self.errors = []
        self.layer_pieces = collections.Counter()
        self.layer_vias = collections.Counter()
        self.net_layers = {}
        self.power_nets = 0

    def error(self, line_number, message):
        self.errors.append(f"line {line_number}: {message}")

    def read(self, path):
        section = None
        tokens, first = [], 0
        parsers = {"COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net, "VIAS": self.via}
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    try:
                        self.top_line(line_number, words)
                    except ParseError as problem:
                        self.error(line_number, f"{words[0]} not understood ({problem})")
                    if words[0] in SECTIONS:
                        section = words[0]
                        self.sections[section] = {"declared": None, "read": 0, "closed": False}
                        if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                            self.sections[section]["declared"] = int(words[1])
                        elif section != "PROPERTYDEFINITIONS":
                            self.error(line_number, f"section header not understood: {line.strip()[:80]}")
                    continue
                if words == ["END", section]:
                    if tokens:
                        self.error(first, f"statement without its ';' before END {section}")
                        tokens = []
                    self.sections[section]["closed"] = True
                    section = None
                    continue
                if section not in parsers:
                    continue
                if not tokens:
                    first = line_number
                tokens += words
                if tokens[-1] != ";":
                    continue
                try:
                    if tokens[0] != "-" or len(tokens) < 3:
                        raise ParseError("a statement starts with '-' and a name")
                    parsers[section](tokens)
                    self.sections[section]["read"] += 1
                except (ParseError, IndexError, ValueError) as problem:
                    self.error(first, f"{section} statement not understood ({problem}): {' '.join(tokens)[:100]}")
                tokens = []
        if section is not None:
            self.error(line_number, f"section {section} has no END")
            self.sections[section]["closed"] = False

    def top_line(self, line_number, words):
        if words[0] not in HEADER + SECTIONS and words != ["END", "DESIGN"]:
            self.error(line_number, f"'{words[0]}' is no DEF statement that this check knows")
        elif words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                self.error(line_number, "UNITS not understood")
            else:
                self.units = float(number(words[3]))
        elif words[0] == "DIEAREA":
            values = [word for word in words[1:] if word not in ("(", ")", ";")]
            if len(values) != 4 or self.units is None:
                self.error(line_number, "DIEAREA is not two corners after UNITS")
            else:
                x0, y0, x1, y1 = (number(value) / self.units for value in values)
                self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def microns(self, token):
        if self.units is None:
            raise ParseError("coordinates before UNITS")
        return number(token) / self.units

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        status = "UNPLACED"
        x = y = orientation = None
        index = 3
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ParseError(f"'{tokens[index]}' where '+' was expected")
            key = tokens[index + 1]
            if key in ("PLACED", "FIXED", "COVER", "FIRM"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ParseError("placement without '( x y )'")
                status = key
                x, y = self.microns(tokens[index + 3]), self.microns(tokens[index + 4])
                orientation = tokens[index + 6]
                if orientation not in ROTATIONS:
                    raise ParseError(f"orientation '{orientation}'")
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
                index += 3
            elif key == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            else:
                raise ParseError(f"'+ {key}'")
        self.components.append((name, master, status, x, y, orientation))

    def pin(self, tokens):
        pin = {"name": tokens[1], "net": None, "use": "SIGNAL", "direction": None, "shapes": [], "placed": False}
        pending = []
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ParseError(f"'{tokens[index]}' where '+' was expected")
            key = tokens[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = tokens[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] != "(" or tokens[index + 7] != ")":
                    raise ParseError("pin shape without two corners")
                pending.append((layer, self.microns(tokens[index + 1]), self.microns(tokens[index + 2]),
                                self.microns(tokens[index + 5]), self.microns(tokens[index + 6])))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ParseError("placement without '( x y )'")
                x, y = self.microns(tokens[index + 3]), self.microns(tokens[index + 4])
                orientation = tokens[index + 6]
                if orientation not in PLACEABLE:
                    raise ParseError(f"pin orientation '{orientation}' is not handled")
                for layer, x0, y0, x1, y1 in pending:
                    if orientation in ("S", "FN"):
                        x0, x1 = -x1, -x0
                    if orientation in ("S", "FS"):
                        y0, y1 = -y1, -y0
                    pin["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
                pending = []
                pin["placed"] = True
                index += 7
            else:
                raise ParseError(f"'+ {key}'")
        if pending:
            raise ParseError("pin shapes without a placement")
        self.pins.append(pin)

    def via(self, tokens):
        layers = set()
        index = 2
        while tokens[index] != ";":
            if tokens[index] == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
                index += 4
            elif tokens[index] in ("RECT", "POLYGON"):
                layers.add(tokens[index + 1])
                index += 2
            else:
                index += 1
        if not layers:
            raise ParseError("a via without layers")
        self.via_layers[tokens[1]] = layers

    def net(self, tokens):
        index = 2
        # Connections: ( component pin [+ SYNTHESIZED] ) or ( PIN name )
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        use = "SIGNAL"
        pieces, vias = collections.Counter(), collections.Counter()
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ParseError(f"'{tokens[index]}' where '+' was expected")
            key = tokens[index + 1]
            if key == "USE":
                use = tokens[index + 2]
                index += 3
            elif key in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "XTALK", "FREQUENCY"):
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.routing(tokens, index + 2, pieces, vias)
            else:
                raise ParseError(f"'+ {key}'")
        if use in ("POWER", "GROUND"):
            self.power_nets += 1
            return
        self.layer_pieces.update(pieces)
        self.layer_vias.update(vias)
        self.net_layers[tokens[1]] = set(pieces) | set(vias)

    def routing(self, tokens, index, pieces, vias):
        """One net's routing from its first layer name; returns the index after it."""
        while True:
            layer = tokens[index]
            if layer not in self.routing_layers:
                raise ParseError(f"routing on '{layer}', which is no routing layer")
            index += 1
            if tokens[index] == "TAPER":
                index += 1
            elif tokens[index] in ("TAPERRULE", "STYLE"):
                index += 2
            points = 0
            while tokens[index] not in ("NEW", "+", ";"):
                word = tokens[index]
                if word == "(":
                    end = tokens.index(")", index)
                    if end - index not in (3, 4):
                        raise ParseError("a routing point is not '( x y [extension] )'")
                    points += 1
                    if points >= 2:
                        pieces[layer] += 1
                    index = end + 1
                elif word == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise ParseError("RECT without '( dx1 dy1 dx2 dy2 )'")
                    pieces[layer] += 1
                    index += 7
                elif word == "VIRTUAL":
                    index += 4
                elif word == "MASK":
                    index += 2
                elif word in self.via_layers:
                    for via_layer in self.via_layers[word]:
                        vias[via_layer] += 1
                    index += 1
                    if tokens[index] in ROTATIONS:
                        index += 1
                else:
                    raise ParseError(f"'{word}' is no point, RECT or known via")
            if tokens[index] != "NEW":
                return index
            index += 1


def read_design(path, via_layers, routing_layers):
    reader = DefReader(via_layers, routing_layers)
    reader.read(path)
    return reader


def macro_box(component, macros):
    _, master, _, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation not in PLACEABLE:
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_rect(rect, box, size, orientation):
    """A LEF rectangle of a macro in the tile's coordinates, for N, S, FN and FS."""
    _, x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1)


def touched_edges(rect, box, tolerance=0.001):
    edges = set()
    if abs(rect[0] - box[0]) <= tolerance:
        edges.add("west")
    if abs(rect[2] - box[2]) <= tolerance:
        edges.add("east")
    if abs(rect[1] - box[1]) <= tolerance:
        edges.add("south")
    if abs(rect[3] - box[3]) <= tolerance:
        edges.add("north")
    return edges


def pin_edge(component, box, macros):
    """The edge that a placed macro's signal pins lie on, and the span of those pins."""
    master, orientation = component[1], component[5]
    macro = macros[master]
    counts = collections.Counter()
    spans = []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        rects = [placed_rect(rect, box, macro["size"], orientation) for rect in pin["rects"]]
        edges = set().union(*(touched_edges(rect, box) for rect in rects))
        counts[" and ".join(sorted(edges)) if edges else "inside"] += 1
        spans += rects
    if len(counts) != 1 or next(iter(counts)) not in EDGES:
        return None, counts, None
    edge = next(iter(counts))
    axis = (1, 3) if edge in ("east", "west") else (0, 2)
    span = (min(rect[axis[0]] for rect in spans), max(rect[axis[1]] for rect in spans))
    return edge, counts, span


def short(name):
    return name.replace("\\", "")


def check_read(report, design):
    missing = [name for name in NEEDED if name not in ("UNITS", "DIEAREA")
               and not design.sections.get(name, {}).get("closed")]
    if design.units is None:
        missing.insert(0, "UNITS")
    if design.die is None:
        missing.insert(1 if design.units is None else 0, "DIEAREA")
    report.check("DEF holds UNITS, DIEAREA, COMPONENTS, PINS and NETS", not missing,
                 f"missing or unended: {', '.join(missing)}" if missing else "all present")
    miscounted = [f"{name} {info['read']} read of {info['declared']} declared"
                  for name, info in sorted(design.sections.items())
                  if name in ("COMPONENTS", "PINS", "NETS", "VIAS") and info["closed"] and info["read"] != info["declared"]]
    report.check("DEF statements all understood", not design.errors and not miscounted,
                 f"{len(design.components)} components, {len(design.pins)} pins, "
                 f"{design.sections.get('NETS', {}).get('read', 0)} nets; {len(design.errors)} not understood"
                 + (f", first {design.errors[0]}" if design.errors else "")
                 + (f"; {'; '.join(miscounted)}" if miscounted else ""))
    return not missing


def check_outline(report, design, settings):
    if design.die is None:
        report.check("outline", False, "no DIEAREA")
        return
    pitch = float(settings["bump_pitch"])
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    columns, rows = width / pitch, height / pitch
    whole = abs(columns - round(columns)) < 1e-6 and abs(rows - round(rows)) < 1e-6 and round(columns) > 0 and round(rows) > 0
    report.check(f"outline a whole number of {pitch:g} um bump pitches each way", whole,
                 f"{width:.3f} x {height:.3f} um, {columns:.3f} x {rows:.3f} pitches")
    # About 2:1: the width within one bump pitch of twice the height, the
    # nearest that whole pitches allow
    report.check("outline about 2:1", height > 0 and abs(width - 2 * height) <= pitch + TOLERANCE,
                 f"aspect ratio {width / height if height else math.inf:.3f}, width {width - 2 * height:+.3f} um "
                 f"from twice the height (at most one pitch, {pitch:g} um)")


def check_engines(report, design, settings, macros):
    """Four engines in the places and rotations of the table, and the channels between them."""
    engines = [c for c in design.components if c[1] == ENGINE]
    report.check(f"four {ENGINE} engines", len(engines) == 4, f"{len(engines)} found: {', '.join(short(c[0]) for c in engines)}")
    if ENGINE not in macros or macros[ENGINE]["size"] is None:
        report.check("engine abstract read", False, f"no LEF macro {ENGINE}")
        return {}
    unplaced = [c[0] for c in engines if c[3] is None]
    report.check("engines placed and fixed", not unplaced and all(c[2] in ("FIXED", "FIRM") for c in engines),
                 ", ".join(f"{short(c[0])} {c[2]}" for c in engines))
    engines = [c for c in engines if c[3] is not None]
    middle_x = (design.die[0] + design.die[2]) / 2
    middle_y = (design.die[1] + design.die[3]) / 2
    placed = collections.defaultdict(list)
    boxes = {}
    for component in engines:
        box = macro_box(component, macros)
        boxes[component[0]] = box
        place = ("north" if (box[1] + box[3]) / 2 > middle_y else "south") + "-" + \
            ("west" if (box[0] + box[2]) / 2 < middle_x else "east")
        placed[place].append(component)

    by_place = {}
    for place, index, orientation, face, end in ENGINE_PLACES:
        found = placed.get(place, [])
        if len(found) != 1:
            report.check(f"one engine {place}", False, f"{len(found)} found")
            continue
        component = found[0]
        by_place[place] = component
        name = short(component[0])
        number_match = re.search(r"(\d+)$", name)
        report.check(f"{place} engine is engine {index}", bool(number_match) and int(number_match.group(1)) == index,
                     name)
        report.check(f"{place} engine {name} rotation {ROTATIONS[orientation]}", component[5] == orientation,
                     f"{ROTATIONS[component[5]]} ({component[5]})")
        if component[5] not in PLACEABLE:
            continue
        box = boxes[component[0]]
        edge, counts, span = pin_edge(component, box, macros)
        if edge is None:
            report.check(f"{place} engine {name} ports on one edge", False,
                         ", ".join(f"{count} on {where}" for where, count in sorted(counts.items())))
            continue
        middle = (box[1] + box[3]) / 2 if edge in ("east", "west") else (box[0] + box[2]) / 2
        pin_end = "south" if span[1] <= middle + TOLERANCE else "north" if span[0] >= middle - TOLERANCE else "middle"
        if edge in ("north", "south"):
            pin_end = "west" if span[1] <= middle + TOLERANCE else "east" if span[0] >= middle - TOLERANCE else "middle"
        report.check(f"{place} engine {name} ports face {face}, {end} end", edge == face and pin_end == end,
                     f"{sum(counts.values())} ports face {edge}, {pin_end} end, {span[0]:.3f} to {span[1]:.3f} um")

    west = [boxes[c[0]] for place, c in by_place.items() if place.endswith("west")]
    east = [boxes[c[0]] for place, c in by_place.items() if place.endswith("east")]
    if len(west) == 2 and len(east) == 2:
        spine = min(box[0] for box in east) - max(box[2] for box in west)
        report.check("two engines on each side of the spine", spine > 0, f"spine {spine:.3f} um wide")
    limit = float(settings["engine_channel_max"])
    for side in ("west", "east"):
        north, south = by_place.get(f"north-{side}"), by_place.get(f"south-{side}")
        if not north or not south:
            report.check(f"{side} engine channel", False, "an engine of the side is missing")
            continue
        upper, lower = boxes[north[0]], boxes[south[0]]
        stacked = upper[0] < lower[2] - TOLERANCE and lower[0] < upper[2] - TOLERANCE
        channel = upper[1] - lower[3]
        report.check(f"{side} channel between {short(north[0])} and {short(south[0])} at most {limit:g} um",
                     stacked and 0 < channel <= limit + TOLERANCE,
                     f"{channel:.3f} um" + ("" if stacked else ", the engines do not stand one above the other"))
    return boxes


def check_rams(report, design, settings, macros, engine_boxes):
    """Key RAMs in one row at the north end of the spine, accumulator RAMs at the
    south end, each pin edge facing a channel shared with its partner."""
    middle_y = (design.die[1] + design.die[3]) / 2
    west = max((box[2] for box in engine_boxes.values() if box[2] < (design.die[0] + design.die[2]) / 2), default=design.die[0])
    east = min((box[0] for box in engine_boxes.values() if box[0] > (design.die[0] + design.die[2]) / 2), default=design.die[2])
    blocks = {c[0]: macro_box(c, macros) for c in design.components
              if c[1] in macros and (macros[c[1]]["class"] or "").startswith("BLOCK") and c[3] is not None}
    rams = {}
    for (master, count), kind, row, minimum, reason in (
            (KEY_RAM, "key", "north", float(settings["key_channel_min"]), "key_channel_min"),
            (ACC_RAM, "accumulator", "south", float(settings["narrow_channel"]), "narrow_channel")):
        found = [c for c in design.components if c[1] == master]
        report.check(f"{count} {kind} RAMs ({master})", len(found) == count and master in macros,
                     f"{len(found)} found" + ("" if master in macros else f", no LEF macro {master}"))
        found = [c for c in found if c[3] is not None and master in macros]
        if not found:
            continue
        unfixed = [short(c[0]) for c in found if c[2] not in ("FIXED", "FIRM")]
        report.check(f"{kind} RAMs fixed", not unfixed, ", ".join(unfixed[:4]))
        boxes = {c[0]: macro_box(c, macros) for c in found}
        heights = sorted({round(box[1], 6) for box in boxes.values()})
        in_half = all(box[1] >= middle_y - TOLERANCE for box in boxes.values()) if row == "north" else \
            all(box[3] <= middle_y + TOLERANCE for box in boxes.values())
        in_spine = all(box[0] >= west - TOLERANCE and box[2] <= east + TOLERANCE for box in boxes.values())
        low, high = min(box[0] for box in boxes.values()), max(box[2] for box in boxes.values())
        report.check(f"{kind} RAMs in one row in the {row} half of the spine", len(heights) == 1 and in_half and in_spine,
                     f"row at {', '.join(f'{value:.3f}' for value in heights)} um, x {low:.3f} to {high:.3f} um, "
                     f"spine {west:.3f} to {east:.3f} um")
        for component in found:
            box = boxes[component[0]]
            if component[5] not in PLACEABLE:
                report.check(f"{short(component[0])} rotation", False, component[5])
                continue
            edge, _, _ = pin_edge(component, box, macros)
            rams[component[0]] = (kind, edge, box, component, minimum, reason)

    for name, (kind, edge, box, component, minimum, reason) in sorted(rams.items(), key=lambda item: (item[1][0], item[1][2][0])):
        label = f"{short(name)} {ROTATIONS[component[5]]}"
        if edge not in ("east", "west"):
            report.check(f"{label} pin edge faces its channel", False, f"pins on {edge or 'several edges'}")
            continue
        facing, gap = None, None
        for other, other_box in blocks.items():
            if other == name or other_box[3] <= box[1] + TOLERANCE or other_box[1] >= box[3] - TOLERANCE:
                continue
            distance = other_box[0] - box[2] if edge == "east" else box[0] - other_box[2]
            if distance >= -TOLERANCE and (gap is None or distance < gap):
                facing, gap = other, distance
        if facing is None:
            gap = design.die[2] - box[2] if edge == "east" else box[0] - design.die[0]
            report.check(f"{label} pin edge faces its channel", False, f"pins face {edge} onto the die edge, {gap:.3f} um")
            continue
        partner = rams.get(facing)
        back = "west" if edge == "east" else "east"
        ok = partner is not None and partner[0] == kind and partner[1] == back and gap + TOLERANCE >= minimum
        report.check(f"{label} pin edge faces its channel", ok,
                     f"pins face {edge} onto {gap:.3f} um (at least {minimum:g} um, {reason}) to {short(facing)}"
                     + ("" if partner is None else f", whose pins face {partner[1]}"))


def check_halos(report, design, settings, macros):
    """No standard cell inside the halo of a RAM or an engine."""
    halo = float(settings["macro_halo"])
    blocks, cells, unknown = [], [], collections.Counter()
    for component in design.components:
        master = component[1]
        if master not in macros or macros[master]["size"] is None:
            unknown[master] += 1
        elif component[3] is None:
            continue
        elif (macros[master]["class"] or "").startswith("BLOCK"):
            blocks.append((component[0],) + macro_box(component, macros))
        else:
            cells.append(component)
    report.check("every component has a LEF size", not unknown,
                 ", ".join(f"{count} {master}" for master, count in unknown.most_common(4)))
    die = design.die
    outside = [name for name, x0, y0, x1, y1 in blocks
               if x0 < die[0] - TOLERANCE or y0 < die[1] - TOLERANCE or x1 > die[2] + TOLERANCE or y1 > die[3] + TOLERANCE]
    report.check(f"the {len(blocks)} macros inside the die", not outside, ", ".join(short(name) for name in outside[:4]))
    if not blocks or not cells:
        report.check(f"cells kept out of the {halo:g} um macro halos", False,
                     f"{len(blocks)} macros and {len(cells)} cells found")
        return
    closest, closest_cell, closest_block = math.inf, None, None
    inside = collections.Counter()
    for name, master, _, x, y, orientation in cells:
        width, height = macros[master]["size"]
        if orientation not in PLACEABLE:
            width, height = height, width
        right, top = x + width, y + height
        for block, bx0, by0, bx1, by1 in blocks:
            dx = bx0 - right if bx0 - right > x - bx1 else x - bx1
            dy = by0 - top if by0 - top > y - by1 else y - by1
            distance = max(dx, dy, 0.0)
            if distance < closest:
                closest, closest_cell, closest_block = distance, name, block
            if distance < halo - TOLERANCE:
                inside[block] += 1
    report.check(f"no cell within the {halo:g} um halo of the {len(blocks)} macros", not inside,
                 f"closest {closest:.3f} um, {short(closest_cell)} to {short(closest_block)}, over {len(cells)} cells"
                 + (f"; cells inside a halo: {sum(inside.values())} ("
                    + ", ".join(f"{count} at {short(block)}" for block, count in inside.most_common(4)) + ")"
                    if inside else ""))


def check_ports(report, design, settings, ports):
    """Each interface's ports on its edge, on the pin layers of that edge."""
    die = design.die
    signals = {pin["name"]: pin for pin in design.pins if pin["use"] not in ("POWER", "GROUND")}
    report.check("signal pins match the interface document's tile ports", set(signals) == set(ports),
                 f"{len(signals)} pins, {len(ports)} ports"
                 + (f"; missing {', '.join(sorted(set(ports) - set(signals))[:4])}" if set(ports) - set(signals) else "")
                 + (f"; not in the document {', '.join(sorted(set(signals) - set(ports))[:4])}"
                    if set(signals) - set(ports) else ""))
    horizontal = set(settings["pin_layers_horizontal"].split())
    vertical = set(settings["pin_layers_vertical"].split())
    layers_of = {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}
    where = {}
    for name, pin in signals.items():
        edges = set()
        for _, x0, y0, x1, y1 in pin["shapes"]:
            edges |= {edge for edge, touches in (("west", x0 <= die[0] + TOLERANCE), ("east", x1 >= die[2] - TOLERANCE),
                                                 ("south", y0 <= die[1] + TOLERANCE), ("north", y1 >= die[3] - TOLERANCE))
                      if touches}
        where[name] = next(iter(edges)) if len(edges) == 1 else ("unplaced" if not pin["placed"] else
                                                                  "on a corner" if edges else "off every edge")
    per_edge = collections.Counter(where.values())
    assigned = set()
    for interface, edge, prefixes, names in INTERFACES:
        members = [port for port in ports if port in names or (port.startswith(prefixes) if prefixes else False)]
        assigned.update(members)
        present = [port for port in members if port in signals]
        off = [port for port in present if where[port] != edge]
        wrong_layer = [port for port in present if where[port] == edge
                       and not {shape[0] for shape in signals[port]["shapes"]} <= layers_of[edge]]
        layers = sorted({shape[0] for port in present for shape in signals[port]["shapes"]})
        report.check(f"{interface}: ports on the {edge} edge", members and len(present) == len(members) and not off,
                     f"{len(present) - len(off)} of {len(members)} on the {edge} edge"
                     + (f"; {', '.join(f'{port} ' + (f'on {where[port]}' if where[port] in EDGES else where[port]) for port in off[:3])}"
                        if off else ""))
        report.check(f"{interface}: ports on {' or '.join(sorted(layers_of[edge]))}", not wrong_layer and bool(present),
                     f"on {', '.join(layers)}" + (f"; {', '.join(wrong_layer[:3])} on another layer" if wrong_layer else ""))
    unassigned = sorted(set(ports) - assigned)
    report.check("every tile port belongs to an interface", not unassigned, ", ".join(unassigned[:4]))
    report.check("signal pins on each edge", bool(signals),
                 ", ".join(f"{edge} {per_edge.get(edge, 0)}" for edge in EDGES)
                 + "".join(f", {other} {count}" for other, count in per_edge.items() if other not in EDGES))


def check_layers(report, design, settings, routing_layers):
    """No signal wire or via above the top routing layer: M8 and M9 carry power alone."""
    if not design.sections.get("NETS", {}).get("closed"):
        report.check("no signal wire on M8 or M9", False, "no NETS section")
        return
    top = settings["top_routing_layer"]
    if top not in routing_layers:
        report.check("no signal wire on M8 or M9", False, f"top_routing_layer {top} is no routing layer")
        return
    above = routing_layers[routing_layers.index(top) + 1:]
    pieces = sum(design.layer_pieces[layer] for layer in above)
    vias = sum(design.layer_vias[layer] for layer in above)
    nets = sorted(name for name, layers in design.net_layers.items() if layers & set(above))
    used = [layer for layer in routing_layers if design.layer_pieces[layer] or design.layer_vias[layer]]
    report.check(f"no signal wire on {', '.join(above)}", bool(above) and pieces == 0 and vias == 0,
                 f"{pieces} wire pieces and {vias} via ends on {', '.join(above)} in {len(nets)} nets"
                 + (f", first {short(nets[0])}" if nets else "")
                 + f"; {len(design.net_layers)} signal nets, wire pieces "
                 + ", ".join(f"{layer} {design.layer_pieces[layer]}" for layer in used)
                 + f"; {design.power_nets} supply nets in NETS")


def chain_range(text):
    """FIRST-LAST as a pair of chain numbers."""
    match = re.fullmatch(r"(\d+)-(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)):
        raise argparse.ArgumentTypeError(f"'{text}' is not FIRST-LAST")
    return int(match.group(1)), int(match.group(2))


def check_chains(report, tile_path, engine_path, balanced):
    """Every tile chain from scan_in[c] to scan_out[c] through the engines' own
    chains, and a range of chains within two flops of each other."""
    try:
        modules = netlist.read(engine_path)
        if ENGINE not in modules:
            raise scan_chains.ChainError(f"no module {ENGINE} in {engine_path}")
        engine = scan_chains.Block(modules[ENGINE], {})
        modules = netlist.read(tile_path)
        if "bru_tile" not in modules:
            raise scan_chains.ChainError(f"no module bru_tile in {tile_path}")
        top = scan_chains.Block(modules["bru_tile"], {ENGINE: engine})
    except (OSError, netlist.NetlistError, scan_chains.ChainError) as problem:
        report.check("scan chains read", False, str(problem))
        return
    ranges = {port: top.module.ranges.get(port) for port in ("scan_in", "scan_out")}
    if ranges["scan_in"] is None or ranges["scan_in"] != ranges["scan_out"] or min(ranges["scan_in"]) != 0:
        report.check("scan chains read", False, f"scan_in {ranges['scan_in']} and scan_out {ranges['scan_out']} "
                     "are not one bus from bit 0")
        return
    chains = max(ranges["scan_in"]) + 1
    report.check("scan chains read", True, f"{chains} chains, {len(top.block_pins)} {ENGINE} instances")

    # Trace each chain
    lengths = {}
    for chain in range(chains):
        name = f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]"
        try:
            flops, _, passed = top.trace(chain)
        except scan_chains.ChainError as problem:
            report.check(name, False, str(problem))
            continue
        via = ", ".join(f"{instance} chain {index}" for instance, index in passed) \
            or ("top flops alone" if flops else "no flop")
        report.check(name, bool(flops), f"{len(flops)} flops, through {via}")
        lengths[chain] = len(flops)

    # Balance of the range
    if balanced is None:
        return
    first, last = balanced
    name = f"chains {first} to {last} balanced within two flops"
    if last >= chains:
        report.check(name, False, f"the tile has {chains} chains")
        return
    untraced = [chain for chain in range(first, last + 1) if chain not in lengths]
    if untraced:
        report.check(name, False, f"{'chains' if len(untraced) > 1 else 'chain'} {', '.join(map(str, untraced))} "
                     "not traced")
        return
    found = [lengths[chain] for chain in range(first, last + 1)]
    spread = max(found) - min(found)
    longest = max(range(first, last + 1), key=lambda chain: lengths[chain])
    shortest = min(range(first, last + 1), key=lambda chain: lengths[chain])
    report.check(name, spread <= 2, f"{min(found)} to {max(found)} flops, {spread} apart "
                 f"(chain {longest} longest, chain {shortest} shortest)")


def main():
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", default="flow/tile/settings.tcl", help="the tile flow's settings")
    parser.add_argument("--def", dest="def_file", required=True, help="the tile's DEF")
    parser.add_argument("--interface", default="doc/interface.rst", help="the interface document, for the tile ports")
    parser.add_argument("--engine-lef", required=True, help="the engine's abstract")
    parser.add_argument("--tech-lef", default=str(platform / "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--lef", action="append", help="LEF files of the cells and RAMs")
    parser.add_argument("--netlist", help="the tile's stitched netlist, whose scan chains are traced")
    parser.add_argument("--engine-netlist", help="the engine's stitched netlist, with the engines' own chains")
    parser.add_argument("--balanced-chains", type=chain_range, metavar="FIRST-LAST",
                        help="tile chains that must be within two flops of each other")
    spare_check.add_options(parser)
    args = parser.parse_args()
    spare_check.check_options(parser, args)
    if bool(args.netlist) != bool(args.engine_netlist):
        parser.error("--netlist and --engine-netlist go together")
    if args.balanced_chains and not args.netlist:
        parser.error("--balanced-chains needs --netlist and --engine-netlist")
    lefs = args.lef or [str(platform / "lef" / name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        f"{KEY_RAM[0]}.lef", f"{ACC_RAM[0]}.lef")]

    report = Report("check_tile_floorplan")
    print(f"check_tile_floorplan: {args.def_file} against {args.settings}", flush=True)
    inputs = [args.def_file, args.settings, args.interface, args.engine_lef, args.tech_lef] + lefs
    inputs += [path for path in (args.used_spares, args.netlist, args.engine_netlist) if path]
    for path in inputs:
        if not pathlib.Path(path).is_file():
            report.check(f"input {path}", False, "no such file")
    if report.failures:
        print(f"check_tile_floorplan: {report.failures} failed", flush=True)
        sys.exit(1)

    settings = read_settings(args.settings)
    needed = ("bump_pitch", "engine_channel_max", "macro_halo", "key_channel_min", "narrow_channel",
              "pin_layers_horizontal", "pin_layers_vertical", "top_routing_layer")
    missing = [name for name in needed if name not in settings]
    report.check("settings hold the tile's floorplan figures", not missing, ", ".join(missing))
    routing_layers, via_layers = read_tech(args.tech_lef)
    report.check("technology LEF read", bool(routing_layers) and bool(via_layers),
                 f"{len(routing_layers)} routing layers, {len(via_layers)} vias")
    macros = read_lef_macros(lefs + [args.engine_lef])
    try:
        ports = read_tile_ports(args.interface)
        report.check("tile ports read from the interface document", True, f"{len(ports)} port bits")
    except ParseError as problem:
        report.check("tile ports read from the interface document", False, str(problem))
        ports = None
    design = read_design(args.def_file, via_layers, routing_layers)
    complete = check_read(report, design)
    if missing or not routing_layers or design.die is None or not complete:
        print(f"check_tile_floorplan: {report.failures} failed; the rest is not checked", flush=True)
        sys.exit(1)

    check_outline(report, design, settings)
    engine_boxes = check_engines(report, design, settings, macros)
    check_rams(report, design, settings, macros, engine_boxes)
    check_halos(report, design, settings, macros)
    if ports is not None:
        check_ports(report, design, settings, ports)
    check_layers(report, design, settings, routing_layers)
    spare_check.run(report, args, args.def_file, lefs + [args.engine_lef], settings)
    if args.netlist:
        check_chains(report, args.netlist, args.engine_netlist, args.balanced_chains)
    print(f"check_tile_floorplan: {report.failures} failed", flush=True)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as problem:  # a check that stops is a failure, never a pass
        traceback.print_exc()
        print(f"check_tile_floorplan: FAIL the check stopped: {problem!r}", flush=True)
        sys.exit(1)
