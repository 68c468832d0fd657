"""Spare cell check."""

import collections
import math
import pathlib
import re

# Cells of a spare group, by name within the group, and their masters
GROUP_CELLS = {
    "tie": "TIELOx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "dff": "DFFHQNx1_ASAP7_75t_R",
}
REGISTER_FLOP = ("dff_reg", "DFFHQNx1_ASAP7_75t_R")
FLOPS = ("dff", REGISTER_FLOP[0])
TIE_PIN = "L"
CLOCK_PIN = "CLK"
SCAN_PINS = ("SI", "SE")
SPARE_NAME = re.compile(r"spare_(g\d+)_(\w+)$")
# Cells that a built clock tree passes through, and the clock input of a gate
TREE_CELLS = ("BUF", "INV", "CKINV", "ICG")
GATE_CLOCK_PIN = "CLK"
# Classes of cells that hold no logic
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS",
            "GROUPS", "FILLS", "SLOTS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOLERANCE = 1e-6


def add_options(parser):
    parser.add_argument("--spares", choices=("placed", "final"),
                        help="check the spare cells, with their clocks as placed or on the built tree")
    parser.add_argument("--used-spares", help="spare cells that a metal-only fix uses, one instance name a line")
    parser.add_argument("--spare-distance", type=float, default=25.0,
                        help="farthest a standard cell may lie from a spare group, in um (default 25)")


def check_options(parser, args):
    if args.used_spares and not args.spares:
        parser.error("--used-spares needs --spares")


def read_cells(paths):
    """Size, class and pins (direction and use) of every LEF macro."""
    cells = {}
    for path in paths:
        macro = pin = name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                macro = cells[name] = {"size": None, "class": "", "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
            elif words[0] == "PIN" and len(words) >= 2 and pin is None:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                macro["pins"][pin][words[0].lower()] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
    return cells


class Layout:
    """Rows, components, net connections and scan chains of a DEF."""

    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_nets = {}
        self.chained = set()
        self.declared = {}
        self.read = collections.Counter()
        self.errors = []

    def load(self, path):
        section = None
        statement, first = [], 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    self.top_line(number, words)
                    if words[0] in SECTIONS:
                        section = words[0]
                        if len(words) == 3 and words[1].isdigit():
                            self.declared[section] = int(words[1])
                    continue
                if words == ["END", section]:
                    if statement:
                        self.errors.append(f"line {first}: statement without its ';' before END {section}")
                        statement = []
                    section = None
                    continue
                if section not in ("COMPONENTS", "NETS", "SCANCHAINS"):
                    continue
                if not statement:
                    first = number
                statement += words
                if ";" in words[:-1]:
                    self.errors.append(f"line {number}: more than one statement on a line")
                if words[-1] != ";":
                    continue
                try:
                    if statement[0] != "-" or len(statement) < 3:
                        raise ValueError("a statement starts with '-' and a name")
                    {"COMPONENTS": self.component, "NETS": self.net, "SCANCHAINS": self.chain}[section](statement)
                    self.read[section] += 1
                except (ValueError, IndexError) as problem:
                    self.errors.append(f"line {first}: {section} statement not understood ({problem}): "
                                       f"{' '.join(statement[:-1])[:100]}")
                statement = []
        if section is not None:
            self.errors.append(f"section {section} has no END")

    def top_line(self, number, words):
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                self.errors.append(f"line {number}: UNITS not understood")
            else:
                self.units = float(words[3])
        elif words[0] == "ROW":
            if self.units is None or len(words) < 5:
                self.errors.append(f"line {number}: ROW not understood or before UNITS")
            else:
                self.rows.append(int(words[4]) / self.units)

    def microns(self, token):
        if self.units is None:
            raise ValueError("coordinates before UNITS")
        return int(token) / self.units

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        status, x, y, orientation = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ValueError("placement without '( x y )'")
                status = tokens[index + 1]
                x, y = self.microns(tokens[index + 3]), self.microns(tokens[index + 4])
                orientation = tokens[index + 6]
                if orientation not in ORIENTATIONS:
                    raise ValueError(f"orientation '{orientation}'")
        self.components[name] = (master, status, x, y, orientation)

    def net(self, tokens):
        name = tokens[1]
        pins = []
        index = 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            inside = tokens[index + 1:end]
            if len(inside) not in (2, 4) or (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]):
                raise ValueError(f"connection '( {' '.join(inside)} )'")
            pins.append((inside[0], inside[1]))
            index = end + 1
        if tokens[index] not in ("+", ";"):
            raise ValueError(f"'{tokens[index]}' after the connections")
        self.nets[name] = pins
        for pin in pins:
            self.pin_nets[pin] = name

    def chain(self, tokens):
        self.chained.update(tokens[2:])


def read_layout(path):
    layout = Layout()
    layout.load(path)
    return layout


def read_used(path):
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip():
            names.append(line.strip())
    return names


def box_of(component, cells):
    master, _, x, y, orientation = component
    width, height = cells[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def box_distance(x, y, box):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def plain(name):
    return name.replace("\\", "")


def listing(items, count=4):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


class SpareCheck:
    """The spare groups of one layout against the rules of their insertion."""

    def __init__(self, report, layout, cells, stage, clocks, strip, used):
        self.report = report
        self.layout = layout
        self.cells = cells
        self.stage = stage
        self.clocks = clocks
        self.strip = strip
        self.used = used
        self.used_set = set(used or ())
        self.spares = {name: component for name, component in layout.components.items()
                       if name.startswith("spare_")}
        self.groups = collections.defaultdict(dict)
        self.strays = []
        for name in sorted(self.spares):
            match = SPARE_NAME.match(name)
            if match:
                self.groups[match.group(1)][match.group(2)] = name
            else:
                self.strays.append(name)

    def note(self, text):
        print(f"{self.report.prefix}: {text}", flush=True)

    def pins(self, name, direction):
        """Signal pins of a component's master in one direction."""
        master = self.cells.get(self.layout.components[name][0], {"pins": {}})
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def direction(self, owner, pin):
        component = self.layout.components.get(owner)
        if component is None or component[0] not in self.cells:
            return None
        return self.cells[component[0]]["pins"].get(pin, {}).get("direction")

    def ports(self, net):
        return [pin for owner, pin in self.layout.nets.get(net, []) if owner == "PIN"]

    def expected(self, group):
        """Cells that a group must hold: the register flop only in the register strip."""
        members = dict(GROUP_CELLS)
        if self.strip is None:
            return members, False

        # The DEF keeps no group anchor, so the strip is judged by the tie
        # cell's row. The tie is placed first, in the row nearest the anchor.
        anchor = self.groups[group].get("tie")
        names = [anchor] if anchor else list(self.groups[group].values())
        centres = []
        for name in names:
            component = self.spares[name]
            if component[2] is not None and component[0] in self.cells:
                box = box_of(component, self.cells)
                centres.append((box[1] + box[3]) / 2)
        in_strip = bool(centres) and sum(centres) / len(centres) < self.strip + TOLERANCE
        if in_strip:
            members[REGISTER_FLOP[0]] = REGISTER_FLOP[1]
        return members, in_strip

    def run(self, limit):
        report = self.report
        report.check("spare cells present", bool(self.spares),
                     f"{counted(len(self.groups), 'group')}, {counted(len(self.spares), 'cell')}" if self.spares
                     else "none in the DEF")
        if not self.spares:
            return
        masters = collections.Counter(component[0] for component in self.spares.values())
        self.note("spare cells by master: "
                  + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

        # Check the members and their masters
        unknown = sorted({component[0] for component in self.spares.values() if component[0] not in self.cells
                          or self.cells[component[0]]["size"] is None})
        report.check("spare masters in the LEF", not unknown, listing(unknown))
        problems, resized, strip_groups = [], [], 0
        if self.strays:
            problems.append(f"not in a group: {listing(self.strays, 2)}")
        for group in sorted(self.groups):
            members, in_strip = self.expected(group)
            strip_groups += in_strip
            found = self.groups[group]
            missing = sorted(set(members) - set(found))
            extra = sorted(set(found) - set(members))
            if missing:
                problems.append(f"{group} lacks {' '.join(missing)}")
            if extra:
                problems.append(f"{group} holds {' '.join(extra)}"
                                + (" outside the register strip" if REGISTER_FLOP[0] in extra else ""))
            for member, name in found.items():
                if member in members and self.spares[name][0] != members[member]:
                    resized.append(f"{name} {self.spares[name][0]}, not {members[member]}")
        layout = f"{counted(len(self.groups), 'group')}, {counted(len(self.spares), 'cell')}"
        if self.strip is not None:
            layout += f", {counted(strip_groups, 'group')} in the register strip"
        report.check("spare groups complete", not problems,
                     layout + ("; " + "; ".join(problems[:4]) if problems else ""))
        report.check("spare cells keep their inserted masters", not resized, listing(resized))
        loose = [f"{name} {component[1]}" for name, component in sorted(self.spares.items())
                 if component[1] != "FIXED"]
        report.check("spare cells placed and fixed", not loose, listing(loose))

        # List the cells that a metal-only fix uses
        if self.used is not None:
            absent = [name for name in self.used if name not in self.spares]
            report.check("used spares are spare cells of the layout", not absent,
                         f"{counted(len(self.used), 'cell')} used by the fix"
                         + (f": {listing(self.used)}" if self.used else "")
                         + (f"; not spares here: {listing(absent)}" if absent else ""))
        if unknown:
            report.check("spare connections", False, "not checked without the LEF pins of every spare master")
            return
        self.check_ties()
        self.check_inputs_and_outputs()
        self.check_flops()
        self.check_distance(limit)

    def check_ties(self):
        wrong, crowded = [], []
        for group in sorted(self.groups):
            tie = self.groups[group].get("tie")
            if tie is None:
                continue
            net = self.layout.pin_nets.get((tie, TIE_PIN))
            name = f"spare_{group}_low"
            if net != name:
                wrong.append(f"{tie} {TIE_PIN} on {net or 'no net'}")
            if net is None or tie in self.used_set:
                continue
            group_cells = set(self.groups[group].values())
            for owner, pin in self.layout.nets[net]:
                if (owner, pin) == (tie, TIE_PIN):
                    continue
                if owner not in group_cells or self.direction(owner, pin) != "INPUT" or pin == CLOCK_PIN:
                    crowded.append(f"{net} reaches {'port' if owner == 'PIN' else owner} {pin}")
        report = self.report
        report.check("each group's tie cell drives its own tie net", not wrong, listing(wrong))
        report.check("tie nets hold their group's spare inputs alone", not crowded, listing(crowded))

    def check_inputs_and_outputs(self):
        untied, driving, used = [], [], self.used_set
        for group in sorted(self.groups):
            tie_net = f"spare_{group}_low"
            for member, name in sorted(self.groups[group].items()):
                if member == "tie" or name in used:
                    continue
                for pin in self.pins(name, "INPUT"):
                    if member in FLOPS and pin == CLOCK_PIN:
                        continue
                    net = self.layout.pin_nets.get((name, pin))
                    if net != tie_net:
                        untied.append(f"{name} {pin} on {net or 'no net'}")
                for pin in self.pins(name, "OUTPUT") + self.pins(name, "INOUT"):
                    net = self.layout.pin_nets.get((name, pin))
                    others = [entry for entry in self.layout.nets.get(net, []) if entry != (name, pin)]
                    if others:
                        driving.append(f"{name} {pin} drives {net} ({counted(len(others), 'more pin')})")
        report = self.report
        skipped = f", {len(used)} used spares left out" if used else ""
        report.check("spare inputs on their group's tie net", not untied, listing(untied) or f"all tied{skipped}")
        report.check("spare outputs open", not driving, listing(driving) or f"all open{skipped}")

    def tree_root(self, net):
        """The port at the root of a clock net through tree cells, the cells passed, or why there is none."""
        levels = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            ports = self.ports(net)
            if ports:
                return ports[0], levels, None
            drivers = [(owner, pin) for owner, pin in self.layout.nets.get(net, [])
                       if self.direction(owner, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, levels, f"{net} has {len(drivers)} drivers"
            owner = drivers[0][0]
            master = self.layout.components[owner][0]
            if not master.startswith(TREE_CELLS):
                return None, levels, f"{net} is driven by {owner} ({master})"
            inputs = self.pins(owner, "INPUT")
            feed = GATE_CLOCK_PIN if master.startswith("ICG") else inputs[0] if len(inputs) == 1 else None
            net = self.layout.pin_nets.get((owner, feed))
            if net is None:
                return None, levels, f"{owner} {feed} on no net"
            levels += 1
        return None, levels, f"{net} is on a loop"

    def check_flops(self):
        off_clock, scanned, depths = [], [], []
        for group in sorted(self.groups):
            for member in FLOPS:
                name = self.groups[group].get(member)
                if name is None:
                    continue
                port = self.clocks.get(member)
                net = self.layout.pin_nets.get((name, CLOCK_PIN))
                if port is None:
                    off_clock.append(f"{name}: no clock port in the settings")
                elif net is None:
                    off_clock.append(f"{name} {CLOCK_PIN} on no net")
                elif self.stage == "placed":
                    if port not in self.ports(net):
                        off_clock.append(f"{name} {CLOCK_PIN} on {net}, not on port {port}")
                else:
                    root, levels, reason = self.tree_root(net)
                    if root != port or levels == 0:
                        off_clock.append(f"{name} {CLOCK_PIN} on {net}: "
                                         + (reason or (f"the {port} port's own net, not the built tree"
                                                       if levels == 0 else f"tree of {root}, not {port}")))
                    else:
                        depths.append(levels)

                # Keep them off every scan chain
                master = self.cells[self.spares[name][0]]
                scan_pins = [pin for pin in SCAN_PINS if pin in master["pins"]]
                if scan_pins:
                    scanned.append(f"{name} has {' '.join(scan_pins)}")
                if name in self.layout.chained:
                    scanned.append(f"{name} in SCANCHAINS")
                for pin in master["pins"]:
                    net = self.layout.pin_nets.get((name, pin))
                    for owner, other in self.layout.nets.get(net, []):
                        if (owner != "PIN" and other in SCAN_PINS) or (owner == "PIN" and other.startswith("scan")):
                            scanned.append(f"{name} {pin} on {net} with {'port' if owner == 'PIN' else owner} {other}")
        flops = sum(1 for members in self.groups.values() for member in FLOPS if member in members)
        where = "on the clock port nets"
        if self.stage == "final" and depths:
            levels = counted(min(depths), "tree cell") if min(depths) == max(depths) else \
                f"{min(depths)} to {max(depths)} tree cells"
            where = f"on the built trees, {levels} below the port"
        report = self.report
        report.check(f"spare flops on their clocks, {self.stage} DEF", flops > 0 and not off_clock,
                     listing(off_clock) or (f"{counted(flops, 'flop')} {where}" if flops else "no spare flops"))
        report.check("spare flops off the scan chains", not scanned, listing(scanned) or counted(flops, "flop"))

    def check_distance(self, limit):
        # Measure from each logic cell's centre to the nearest group's box
        boxes = {}
        for group, members in self.groups.items():
            placed = [box_of(self.spares[name], self.cells) for name in members.values()
                      if self.spares[name][2] is not None]
            if placed:
                boxes[group] = (min(box[0] for box in placed), min(box[1] for box in placed),
                                max(box[2] for box in placed), max(box[3] for box in placed))
        unknown = collections.Counter()
        worst, worst_cell, worst_place, count = -1.0, None, None, 0
        for name, component in self.layout.components.items():
            master = component[0]
            if name in self.spares:
                continue
            if master not in self.cells or self.cells[master]["size"] is None:
                unknown[master] += 1
                continue
            cell = self.cells[master]
            kind = cell["class"].split()
            if component[2] is None or kind[:1] != ["CORE"] or set(kind[1:]) & set(PHYSICAL_CLASSES):
                continue
            if not any(info["use"] not in ("POWER", "GROUND") for info in cell["pins"].values()):
                continue
            box = box_of(component, self.cells)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min((box_distance(x, y, group_box) for group_box in boxes.values()), default=math.inf)
            count += 1
            if nearest > worst:
                worst, worst_cell, worst_place = nearest, name, (x, y)
        report = self.report
        report.check("every component has a LEF macro", not unknown,
                     listing(f"{number} {master}" for master, number in unknown.most_common()))
        detail = f"worst {worst:.2f} um, {plain(worst_cell)} at ({worst_place[0]:.2f}, {worst_place[1]:.2f})" \
            if worst_cell else "no standard cells found"
        report.check(f"every standard cell within {limit:g} um of a spare group",
                     bool(boxes) and count > 0 and worst <= limit + TOLERANCE,
                     f"{detail}, over {counted(count, 'cell')} and {counted(len(boxes), 'group')}")


def run(report, args, def_path, lef_paths, settings):
    """Check the spare cells of a DEF as the options ask; nothing without --spares."""
    if not args.spares:
        return
    print(f"{report.prefix}: spare cells of {def_path}, {args.spares}", flush=True)

    # Read the used list and the clocks of the settings
    used = None
    if args.used_spares:
        if not pathlib.Path(args.used_spares).is_file():
            report.check(f"used spares file {args.used_spares}", False, "no such file")
            return
        used = read_used(args.used_spares)
    clocks = {}
    if "clock_port" in settings:
        clocks["dff"] = settings["clock_port"]
    strip = None
    if "spare_register_clock" in settings:
        clocks[REGISTER_FLOP[0]] = settings["spare_register_clock"]
        strip = settings.get("spare_register_strip", settings.get("register_strip"))
    report.check("settings name the spare flops' clocks",
                 "dff" in clocks and ("spare_register_clock" not in settings or strip is not None),
                 ", ".join(f"{member} on {port}" for member, port in clocks.items()))

    # Read the layout and the cells
    layout = read_layout(def_path)
    miscounted = [f"{section} {layout.read[section]} read of {layout.declared.get(section)} declared"
                  for section in ("COMPONENTS", "NETS") if layout.read[section] != layout.declared.get(section)]
    report.check("DEF components and nets read for the spare check", not layout.errors and not miscounted,
                 f"{len(layout.components)} components, {len(layout.nets)} nets"
                 + (f"; {len(layout.errors)} not understood, first {layout.errors[0]}" if layout.errors else "")
                 + (f"; {'; '.join(miscounted)}" if miscounted else ""))
    # Place the top of the register strip above the core's bottom row
    if strip is not None:
        if not layout.rows:
            report.check("rows found for the register strip", False, "no ROW in the DEF")
            return
        strip = min(layout.rows) + float(strip)
    cells = read_cells(lef_paths)
    SpareCheck(report, layout, cells, args.spares, clocks, strip, used).run(args.spare_distance)
