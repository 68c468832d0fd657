#!/usr/bin/env python3
"""DRC windows that the metal-only change's new wires cross, and the draws that held them."""

import argparse
import json
import math
import pathlib
import re
import sys

WINDOW_UM = 10.0
PLACING_SHAPES = 1000


def log(message):
    print(f"drc_windows.py: {message}", flush=True)


def net_entries(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    entries = {}
    for match in re.finditer(r"\n    - (\S+) (.*?);", section, re.S):
        body = match.group(2)
        wiring = body.split("+ ROUTED", 1)[1] if "+ ROUTED" in body else ""
        pieces = [piece.strip() for piece in re.split(r"\s+NEW\s+", " " + wiring.strip()) if piece.strip()]
        entries[match.group(1).replace("\\", "")] = pieces
    return entries, units, die


def piece_box(piece):
    """Bounding box of a wiring piece's points, in database units."""
    points = []
    for token in re.findall(r"\(\s*([^()]*)\)", piece):
        values = token.split()
        if len(values) not in (2, 3, 4):
            raise SystemExit(f"drc_windows.py: FAIL unparsed point {token!r}")
        if len(values) == 4:
            x, y = points[-1]
            points.append((x + int(values[0]), y + int(values[1])))
            points.append((x + int(values[2]), y + int(values[3])))
            continue
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        points.append((x, y))
    if not points:
        raise SystemExit(f"drc_windows.py: FAIL wiring piece without a point: {piece[:60]!r}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def grid(die, units):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    return columns, rows, width / columns, height / rows


def drawn_windows(folder, columns, rows, window_width, window_height):
    """Windows of one sign-off DRC draw. A window's GDS holds every shape
    that touches the window and its margin, so the window is the grid cell
    that holds the most centres of its small device shapes."""
    import klayout.db as db
    found = set()
    unknown = []
    for path in sorted(pathlib.Path(folder, "drc").glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        counts = {}
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer not in (1, 7):
                continue
            for shape in top.begin_shapes_rec(layer).each():
                box = shape.shape().bbox().transformed(shape.trans()).to_dtype(layout.dbu)
                if box.width() > window_width or box.height() > window_height:
                    continue
                centre = box.center()
                cell = (int(centre.x // window_width), int(centre.y // window_height))
                counts[cell] = counts.get(cell, 0) + 1
        ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
        # A window over a RAM holds only the edges of its neighbours' cells,
        # which cannot place it; such a window is reported and not counted
        if not ranked or ranked[0][1] < PLACING_SHAPES or (len(ranked) > 1 and ranked[0][1] < 5 * ranked[1][1]):
            unknown.append(path.name)
            continue
        column, row = ranked[0][0]
        found.add((min(column, columns - 1), min(row, rows - 1)))
    return found, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the layout's DEF before the change")
    parser.add_argument("--final", required=True, help="the changed layout's DEF")
    parser.add_argument("--plan", required=True, help="the change's plan, with its nets")
    parser.add_argument("--draws", nargs="*", default=[], help="output folders of seeded sign-off DRC runs")
    parser.add_argument("--out", help="JSON of the windows and the draws that held each")
    args = parser.parse_args()

    plan = json.loads(pathlib.Path(args.plan).read_text())
    start, units, die = net_entries(args.start)
    final, _, _ = net_entries(args.final)
    columns, rows, window_width, window_height = grid(die, units)
    log(f"die of {columns} x {rows} windows of {window_width:.3f} x {window_height:.3f} um")

    # New wiring: every piece of a changed net that the start lacks
    nets = plan["new_nets"] + plan["rerouted_nets"] + plan["branched_nets"]
    windows = {}
    for net in nets:
        if net not in final:
            raise SystemExit(f"drc_windows.py: FAIL net {net} is not in the changed layout")
        old = set(start.get(net, []))
        for piece in final[net]:
            if piece in old:
                continue
            left, bottom, right, top = piece_box(piece)
            for column in range(int(left / units // window_width), int(right / units // window_width) + 1):
                for row in range(int(bottom / units // window_height), int(top / units // window_height) + 1):
                    windows.setdefault((column, row), set()).add(net)
    if not windows:
        raise SystemExit("drc_windows.py: FAIL the change has no new wires")
    log(f"{len(windows)} windows hold new wires: " + ", ".join(
        f"({column}, {row})" for column, row in sorted(windows)))

    # Draws: a window counts once a passing draw has held it
    held = {window: [] for window in windows}
    for folder in args.draws:
        report = json.loads(pathlib.Path(folder, "report.json").read_text())
        status = report.get("checks", {}).get("drc", {}).get("status")
        seed = report.get("seed", pathlib.Path(folder).name)
        found, unknown = drawn_windows(folder, columns, rows, window_width, window_height)
        if unknown:
            log(f"{folder}: {len(unknown)} windows with too few cells to place on the grid, not counted")
        hits = sorted(window for window in windows if window in found)
        log(f"{folder}: drc {status}, {len(found)} windows, of which {len(hits)} hold new wires: "
            + ", ".join(f"({column}, {row})" for column, row in hits))
        if status == "pass":
            for window in hits:
                held[window].append(str(folder))
    undrawn = sorted(window for window, folders in held.items() if not folders)
    if args.out:
        pathlib.Path(args.out).write_text(json.dumps({
            "grid": [columns, rows, window_width, window_height],
            "windows": [{"column": column, "row": row, "nets": sorted(windows[(column, row)]),
                         "passing_draws": held[(column, row)]} for column, row in sorted(windows)],
        }, indent=2) + "\n")
    for column, row in sorted(windows):
        state = ", ".join(held[(column, row)]) if held[(column, row)] else "UNDRAWN"
        log(f"window ({column}, {row}) at {column * window_width:.1f}, {row * window_height:.2f} um: {state}")
    if undrawn:
        log(f"FAIL {len(undrawn)} of {len(windows)} windows with new wires were in no passing draw")
        sys.exit(1)
    log(f"PASS all {len(windows)} windows with new wires were in a passing draw")


if __name__ == "__main__":
    main()
