#!/usr/bin/env python3
"""Sign-off verdict and figures in brief."""

import argparse
import json
import pathlib
import sys

STATUS_WORDS = {"pass": "passed", "fail": "failed", "open": "open", "n/a": "not applicable"}


def read_report(path):
    """The report's name, verdict, checks and figures, each of which must be there."""
    report = json.loads(pathlib.Path(path).read_text())
    if not isinstance(report, dict):
        raise ValueError(f"{path}: not a JSON object")
    for key, kind in (("name", str), ("verdict", str), ("checks", dict), ("figures", dict)):
        if not isinstance(report.get(key), kind):
            raise ValueError(f"{path}: no {key} of type {kind.__name__}")
    if not report["checks"] or not report["figures"]:
        raise ValueError(f"{path}: no checks or no figures")
    for name, check in report["checks"].items():
        if not isinstance(check, dict) or not isinstance(check.get("status"), str):
            raise ValueError(f"{path}: check {name} has no status")
    return report


def figure_text(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def summary(report, source):
    lines = [f"Sign-off of {report['name']}: {report['verdict']}", ""]
    lines.append(f"Written by scripts/signoff_summary.py from {source}, with figures to six significant digits.")
    if "version" in report:
        lines.append(f"Sign-off command version {report['version']}.")
    lines.append("")

    # Checks by status, in the report's order
    by_status = {}
    for name, check in report["checks"].items():
        by_status.setdefault(check["status"], []).append(name)
    counts = ", ".join(f"{len(names)} {STATUS_WORDS.get(status, status)}" for status, names in by_status.items())
    lines.append(f"Checks: {counts}")
    for status, names in by_status.items():
        lines.append(f"  {STATUS_WORDS.get(status, status)}: {', '.join(names)}")
    if report.get("not_run"):
        lines.append(f"  not run: {', '.join(map(str, report['not_run']))}")

    # Items of the checks that neither passed nor were left out
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        for item in check.get("items", []):
            if item.get("status") != "pass":
                lines.append(f"  {name}, {item.get('name', 'item')}: {item.get('status', '?')}, {item.get('text', '')}")
    lines.append("")

    # Figures
    lines.append("Figures")
    width = max(len(name) for name in report["figures"])
    for name, value in report["figures"].items():
        lines.append(f"  {name:<{width}}  {figure_text(value)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = pathlib.Path(args.report)
    if not report_path.is_file():
        print(f"signoff_summary: FAIL no sign-off report at {report_path}")
        return 2
    print(f"signoff_summary: reading {report_path}", flush=True)
    try:
        report = read_report(report_path)
    except (OSError, ValueError) as error:
        print(f"signoff_summary: FAIL {error}")
        return 2

    pathlib.Path(args.out).write_text(summary(report, report_path))
    print(f"signoff_summary: {report['name']}: {report['verdict']}, {len(report['checks'])} checks, "
          f"{len(report['figures'])} figures, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
