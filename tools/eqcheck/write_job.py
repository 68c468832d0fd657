#!/usr/bin/env python3
"""eqcheck job folder."""

import argparse
import pathlib
import re
import shutil
import sys


def remove_port(text, port):
    """Take an output port off the netlist's module, keeping its net as a wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("write_job.py: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"write_job.py: the netlist has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    if count != 1:
        sys.exit(f"write_job.py: found {count} declarations of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", required=True)
    parser.add_argument("--folder", required=True, help="the job's working folder; inputs go to in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", help="synthesis stages")
    parser.add_argument("--libs", nargs="+", required=True)
    args = parser.parse_args()

    # Inputs lie one folder below the job, in real files, as the checker wants
    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the netlist without the scan outputs, which the RTL leaves at 0
    text = pathlib.Path(args.netlist).read_text()
    for port in args.remove_port:
        text = remove_port(text, port)
    (inputs / "netlist.v").write_text(text)
    print(f"write_job.py: netlist {args.netlist} without {' '.join(args.remove_port) or 'no port'}")

    # Copy the libraries and the stages
    names = []
    for lib in args.libs:
        source = pathlib.Path(lib).resolve()
        shutil.copy(source, inputs / source.name)
        names.append(f"'in/{source.name}'")
    if args.hints:
        shutil.copytree(pathlib.Path(args.hints).resolve(), inputs / "stages", dirs_exist_ok=True)

    job = pathlib.Path(args.template).read_text().replace("@LIBERTY_FILES@", "[" + ", ".join(names) + "]")
    (folder / "job.yaml").write_text(job)
    print(f"write_job.py: {folder / 'job.yaml'} with {len(names)} libraries")


if __name__ == "__main__":
    main()
