#!/usr/bin/env python3
"""RAM Liberty without power tables."""

import argparse
import pathlib
import re
import sys

# Groups and attributes that carry power; everything else is copied as it stands
POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)

GROUP_START = re.compile(r"\b(" + "|".join(POWER_GROUPS) + r")\s*\([^)]*\)\s*\{")
ATTRIBUTE = re.compile(r"^[ \t]*(" + "|".join(POWER_ATTRIBUTES) + r")\s*:[^;]*;[ \t]*\n?", re.M)


def group_end(text, opening):
    """Index just past the brace that closes the group opened at text[opening]."""
    depth = 0
    quoted = False
    for index in range(opening, len(text)):
        char = text[index]
        if char == '"' and text[index - 1] != "\\":
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced group at offset {opening}")


def strip(text):
    """Return the text without power groups and attributes, and what was removed."""
    spans = []
    position = 0
    while True:
        match = GROUP_START.search(text, position)
        if not match:
            break
        end = group_end(text, match.end() - 1)
        # take the whole line, indentation and line break included
        start = text.rfind("\n", 0, match.start()) + 1
        if text[start:match.start()].strip():
            start = match.start()
        if end < len(text) and text[end] == "\n":
            end += 1
        spans.append((start, end, match.group(1)))
        position = end
    for match in ATTRIBUTE.finditer(text):
        if not any(start <= match.start() < end for start, end, _ in spans):
            spans.append((match.start(), match.end(), match.group(1)))
    spans.sort()
    kept = []
    position = 0
    for start, end, _ in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), [name for _, _, name in spans], spans


def timing_text(text):
    """The timing groups in order, so that the copy can be compared with the original."""
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        groups.append(text[match.start():group_end(text, match.end() - 1)])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.libraries:
        source = pathlib.Path(name)
        text = source.read_text()
        stripped, removed, spans = strip(text)

        # check that no timing group was touched and no power is left
        for start, end, _ in spans:
            if re.search(r"\btiming\s*\(", text[start:end]):
                sys.exit(f"{source}: a removed power group holds timing")
        if timing_text(stripped) != timing_text(text):
            sys.exit(f"{source}: timing groups differ after stripping")
        if re.search(r"\b(" + "|".join(POWER_GROUPS + POWER_ATTRIBUTES) + r")\b", stripped):
            sys.exit(f"{source}: power left in the copy")
        if not removed:
            sys.exit(f"{source}: no power tables found")

        target = out / source.name
        target.write_text(stripped)
        counts = {kind: removed.count(kind) for kind in sorted(set(removed))}
        listed = ", ".join(f"{count} {kind}" for kind, count in counts.items())
        print(f"strip_ram_power: {source.name}: removed {listed}; "
              f"{len(timing_text(stripped))} timing groups kept -> {target}")


if __name__ == "__main__":
    main()
