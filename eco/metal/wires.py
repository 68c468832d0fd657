#!/usr/bin/env python3
"""Held wires and spliced routes of the metal-only change."""

import argparse
import json
import math
import pathlib
import re
import sys


def log(message):
    print(f"wires.py: {message}", flush=True)


def fail(message):
    sys.exit(f"wires.py: FAIL {message}")


# Exit status of a splice whose faults another choice of anchors may avoid
RETRY = 3


def split_def(text):
    """Text before NETS, the net entries, and the text after them."""
    start = text.index("\nNETS ")
    body_start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start)
    entries = re.findall(r"    - .*?;\n", text[body_start:end + 1], re.S)
    if sum(map(len, entries)) != end + 1 - body_start:
        fail("the NETS section holds statements outside its entries")
    return text[:start + 1], entries, text[end + 1:]


def entry_name(entry):
    return entry.split()[1]


def entry_parts(entry):
    """Head (name, pins, properties) and wiring text of a net entry."""
    if "+ ROUTED" not in entry:
        return entry.rstrip().rstrip(";").rstrip(), ""
    head, wiring = entry.split("+ ROUTED", 1)
    return head.rstrip(), wiring.rstrip().rstrip(";").rstrip()


def entry_pins(entry):
    head, _ = entry_parts(entry)
    return re.findall(r"\( (\S+) (\S+) \)", head)


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in pathlib.Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return widths


def rule_widths(text, units):
    """Layer widths of each non-default rule in the DEF."""
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def held_wiring(wiring, width_of, vias):
    """Regular wiring as special paths, each wire extended by half its width
    at both ends as regular wiring is, and each via at its point."""
    lines = []
    for piece in re.split(r"\s+NEW\s+", " " + wiring.strip()):
        tokens = re.findall(r"\(\s*[^()]*\)|\S+", piece.strip())
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        patch = False
        taper = False
        for token in tokens[1:]:
            if token == "TAPER":
                taper = True
            elif patch:
                values = [int(value) for value in token.strip("()").split()]
                if len(values) != 4 or not points:
                    fail(f"a patch without its point or four offsets: {piece[:60]!r}")
                x, y = points[-1]
                left, bottom, right, top = x + values[0], y + values[1], x + values[2], y + values[3]
                # Special wires take an even width, so an odd patch grows by one unit
                if right - left >= top - bottom:
                    middle = (bottom + top) // 2
                    width = top - bottom + (top - bottom) % 2
                    lines.append(f"NEW {layer} {width} ( {left} {middle} ) ( {right} {middle} )")
                else:
                    middle = (left + right) // 2
                    width = right - left + (right - left) % 2
                    lines.append(f"NEW {layer} {width} ( {middle} {bottom} ) ( {middle} {top} )")
                patch = False
            elif token == "RECT":
                patch = True
            elif token.startswith("("):
                values = token.strip("()").split()
                if len(values) != 2:
                    fail(f"a wire point with an extension is not handled: {token}")
                x = int(values[0]) if values[0] != "*" else points[-1][0]
                y = int(values[1]) if values[1] != "*" else points[-1][1]
                points.append((x, y))
            elif token in vias:
                if not points:
                    fail(f"a via without a point: {piece[:60]}")
                x, y = points[-1]
                lines.append(f"NEW {layer} 0 ( {x} {y} ) {token}")
                others = [other for other in vias[token] if other != layer]
                if len(vias[token]) != 2 or len(others) != 1:
                    fail(f"via {token} does not join {layer} to one other layer")
                layer = others[0]
                points = [points[-1]]
            else:
                fail(f"unhandled wiring token {token!r} in {piece[:60]!r}")
        width = width_of(layer, taper)
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                x1, x2 = min(x1, x2) - half, max(x1, x2) + half
            elif x1 == x2:
                y1, y2 = min(y1, y2) - half, max(y1, y2) + half
            else:
                fail(f"a diagonal wire on {layer}")
            lines.append(f"NEW {layer} {width} ( {x1} {y1} ) ( {x2} {y2} )")
    return lines


def via_layers(text, tech_lef):
    """Routing layers of each via, from the DEF's and the LEF's vias."""
    vias = {}
    order = [f"M{level}" for level in range(1, 10)] + ["Pad"]

    def top(layers):
        return tuple(layer for layer in order if layer in layers)

    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            layers = set(re.findall(r"\+ RECT (\S+)", body))
            for group in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body):
                layers |= set(group)
            vias[name] = top(layers)
    lef = pathlib.Path(tech_lef).read_text()
    for name, body in re.findall(r"\nVIA (\S+)[^\n]*\n(.*?)\nEND \1", lef, re.S):
        vias[name] = top(set(re.findall(r"LAYER (\S+)", body)))
    return vias


def hold(args):
    text = pathlib.Path(args.def_file).read_text()
    plan = json.loads(pathlib.Path(args.plan).read_text())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    head, entries, tail = split_def(text)
    widths = layer_widths(args.tech_lef)
    rules = rule_widths(text, units)
    vias = via_layers(text, args.tech_lef)
    places = {name.replace("\\", ""): (int(x), int(y)) for name, x, y in
              re.findall(r"\n    - (\S+) \S+ [^\n;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)}

    routed = set(plan["new_nets"]) | set(plan["rerouted_nets"])
    branched = set(plan["branched_nets"])
    new_pins = {}
    for connection in plan["connections"]:
        if connection["net"] in branched:
            new_pins.setdefault(connection["net"], []).append((connection["cell"], connection["pin"]))

    avoided = set()
    if args.avoid and pathlib.Path(args.avoid).exists():
        avoided = {tuple(item) for item in json.loads(pathlib.Path(args.avoid).read_text())}

    to_route = []
    held = []
    branches = {}
    anchors = {}
    for entry in entries:
        name = entry_name(entry).replace("\\", "")
        entry_head, wiring = entry_parts(entry)
        if name in routed:
            if wiring:
                fail(f"net {name} still has wires")
            to_route.append(entry_head + " ;\n")
            continue
        if name in branched:
            pins = [(cell.replace("\\", ""), pin) for cell, pin in entry_pins(entry)]
            added = new_pins[name]
            for pin in added:
                if pin not in pins:
                    fail(f"net {name} lacks its new pin {pin}")
            old = [pin for pin in pins if pin not in added and pin[0] != "PIN"]
            if not old:
                fail(f"net {name} has no old pin to branch from")
            # Branch from a pin that is its cell's only pin on the net. Two
            # pins of one cell on a net are joined by a strap that can cover
            # them, and the branch could then reach neither.
            single = [pin for pin in old if sum(cell == pin[0] for cell, _ in pins) == 1]
            # Leave out the anchors of branches that an earlier attempt could
            # not route cleanly
            choices = [pin for pin in (single or old) if (name, *pin) not in avoided]
            if not choices:
                fail(f"net {name} has no old pin left to branch from")
            spare_x, spare_y = places[added[0][0]]
            anchor = min(choices, key=lambda pin: (math.hypot(places[pin[0]][0] - spare_x, places[pin[0]][1] - spare_y), pin))
            branch = f"metal_fix_branch_{len(branches)}"
            branches[branch] = name
            anchors[branch] = [name, *anchor]
            escaped = [(cell.replace("[", "\\[").replace("]", "\\]"), pin) for cell, pin in added + [anchor]]
            to_route.append(f"    - {branch} " + " ".join(f"( {cell} {pin} )" for cell, pin in escaped) + " + USE SIGNAL ;\n")
            log(f"branch {branch} of {name}: {', '.join('/'.join(pin) for pin in added)} to {'/'.join(anchor)}")
        if not wiring:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry_head)
        rule_width = rules.get(rule.group(1), {}) if rule else {}

        def width_of(layer, taper=False):
            if layer in rule_width and not taper:
                return rule_width[layer]
            if layer not in widths:
                fail(f"no width for layer {layer}")
            return round(widths[layer] * units)

        lines = held_wiring(wiring, width_of, vias)
        held.append(f"    - {entry_name(entry)} + USE SIGNAL\n      + ROUTED " + "\n      ".join(lines)[4:] + " ;\n")

    missing = routed - {entry_name(entry).replace("\\", "") for entry in to_route}
    if missing:
        fail(f"nets to route not in the DEF: {sorted(missing)}")

    # Held wires go in as special nets, which the router leaves as they are
    special = re.search(r"\nSPECIALNETS (\d+) ;\n(.*?)\nEND SPECIALNETS\n", head, re.S)
    if not special:
        fail("no SPECIALNETS section")
    count = int(special.group(1)) + len(held)
    head = (head[:special.start()] + f"\nSPECIALNETS {count} ;\n" + special.group(2) + "\n" + "".join(held)
            + "END SPECIALNETS\n" + head[special.end():])
    out = head + f"NETS {len(to_route)} ;\n" + "".join(to_route) + tail
    pathlib.Path(args.out).write_text(out)
    pathlib.Path(args.branches).write_text(json.dumps(branches, indent=2) + "\n")
    if args.avoid:
        pathlib.Path(args.avoid).with_name("anchors.json").write_text(json.dumps(anchors, indent=2) + "\n")
    log(f"{len(held)} nets held as special wires, {len(to_route)} nets to route, {len(branches)} branches; wrote {args.out}")


def splice(args):
    text = pathlib.Path(args.def_file).read_text()
    plan = json.loads(pathlib.Path(args.plan).read_text())
    branches = json.loads(pathlib.Path(args.branches).read_text())
    _, routed_entries, _ = split_def(pathlib.Path(args.routed).read_text())
    routes = {}
    for entry in routed_entries:
        _, wiring = entry_parts(entry)
        routes[entry_name(entry).replace("\\", "")] = wiring
    wanted = set(plan["new_nets"]) | set(plan["rerouted_nets"]) | set(branches)
    for name in sorted(wanted):
        if not routes.get(name):
            fail(f"the router left net {name} without wires")

    # Judge the router's markers on the changed nets. A branch touches the
    # net that it joins by design, so a short between the two is no fault.
    markers = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", pathlib.Path(args.drc).read_text())
    judged = 0
    faults = []
    faulty_branches = set()
    for kind, sources, box in markers:
        nets = {source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")}
        if not nets & wanted:
            continue
        judged += 1
        joined = {branches.get(net, net) for net in nets}
        if kind == "Short" and len(joined) == 1 and nets - set(branches):
            log(f"marker {kind} between a branch and the net that it joins, {box}")
            continue
        faults.append(f"{kind} {sorted(nets)} {box}")
        faulty_branches.update(nets & set(branches))
    for fault in faults:
        log(f"marker on a changed net: {fault}")
    if faults:
        # Give the next attempt other anchors for the branches at fault
        if args.avoid:
            anchors = json.loads(pathlib.Path(args.avoid).with_name("anchors.json").read_text())
            avoided = json.loads(pathlib.Path(args.avoid).read_text()) if pathlib.Path(args.avoid).exists() else []
            added = [anchors[branch] for branch in sorted(faulty_branches) if anchors[branch] not in avoided]
            if added:
                pathlib.Path(args.avoid).write_text(json.dumps(avoided + added, indent=2) + "\n")
                log(f"FAIL {len(faults)} router markers on the changed nets; anchors to avoid next: "
                    + ", ".join("/".join(anchor[1:]) for anchor in added))
                sys.exit(RETRY)
        fail(f"{len(faults)} router markers on the changed nets")
    log(f"{len(markers)} router markers, {judged} of them on changed nets, all between a branch and its net")
    extra = {branches[branch]: routes[branch] for branch in branches}

    head, entries, tail = split_def(text)
    spliced = []
    count = 0
    for entry in entries:
        name = entry_name(entry).replace("\\", "")
        entry_head, wiring = entry_parts(entry)
        if name in plan["new_nets"] or name in plan["rerouted_nets"]:
            wiring = routes[name]
        elif name in extra:
            wiring = wiring + "\n      NEW " + extra[name].strip() if wiring else extra[name]
        else:
            spliced.append(entry)
            continue
        count += 1
        spliced.append(entry_head + "\n      + ROUTED " + wiring.strip() + " ;\n")
    if count != len(plan["new_nets"]) + len(plan["rerouted_nets"]) + len(branches):
        fail(f"spliced {count} nets, expected {len(wanted)}")
    pathlib.Path(args.out).write_text(head + f"NETS {len(spliced)} ;\n" + "".join(spliced) + tail)
    log(f"spliced the routes of {count} nets into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="write the router's DEF with every other net's wires held")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--plan", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--branches", required=True, help="JSON of each branch net and the net that it joins")
    hold_parser.add_argument("--avoid", help="JSON of anchors (net, cell, pin) that a branch may not start from")
    splice_parser = commands.add_parser("splice", help="put the router's new wires into the edited DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--branches", required=True)
    splice_parser.add_argument("--drc", required=True, help="the router's marker report")
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--avoid", help="JSON of anchors to avoid, to which a failed splice adds its branches'")
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
