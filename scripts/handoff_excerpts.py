#!/usr/bin/env python3
# Run record of one stepping's hand-off: worst paths and IR drop from its sign-off run's own reports
import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

SIDES = (("setup", "setup.rpt"), ("hold", "hold.rpt"))
REQUIRED = "data required time"


class Unreadable(Exception):
    pass


def paths(report):
    """Every path of an OpenSTA report_checks report, as a dict with its lines."""
    text = report.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise Unreadable(f"{report} lists no path")
    found = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise Unreadable(f"{report}: a path without its start, end, group or slack: {block[:120]!r}")
        found.append({"start": start[1], "end": end[1], "group": group[1].strip(), "slack": float(slack[1]),
                      "lines": block.rstrip().splitlines()})
    return found


def excerpt(path):
    """A path's head, down to its type, and its summary, from the last data required time down to its slack."""
    lines = [line.rstrip() for line in path["lines"] if line.strip() and not set(line.strip()) <= {"-"}]
    head = next((index for index, line in enumerate(lines) if line.startswith("Path Type:")), None)
    last = max((index for index, line in enumerate(lines) if line.endswith(REQUIRED)), default=None)
    if head is None or last is None or not lines[-1].endswith("slack (MET)") and not lines[-1].endswith("slack (VIOLATED)"):
        raise Unreadable(f"the path to {path['end']} has no path type, data required time or slack")
    return lines[:head + 1] + ["..."] + lines[last:]


def paragraph(text):
    return textwrap.wrap(text, 96) + [""]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule, *map(line, rows), rule]


def literal(lines):
    return ["::", ""] + ["   " + line for line in lines] + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--stepping", required=True, choices=("a", "b", "133"))
    parser.add_argument("--gds", required=True, type=Path, help="the hand-off copy of the GDS")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    run = arguments.run
    level = "the speed grade pyr_top_133" if arguments.stepping == "133" else f"stepping {arguments.stepping.upper()}"

    summary = json.loads((run / "report.json").read_text())
    for check in ("slack", "ir"):
        if check in summary.get("not_run", []) or check not in summary.get("checks", {}):
            raise Unreadable(f"{run} has no {check} check")

    # Worst paths of every mode and corner
    sessions = sorted(folder for folder in (run / "timing").glob("*/*") if folder.is_dir())
    if not sessions:
        raise Unreadable(f"{run}/timing holds no mode and corner")
    rows, worst = [], {}
    for folder in sessions:
        mode, corner = folder.parent.name, folder.name
        for side, name in SIDES:
            if not (folder / name).is_file():
                raise Unreadable(f"{folder / name} is missing")
            path = min(paths(folder / name), key=lambda entry: entry["slack"])
            rows.append((mode, corner, side, f"{path['slack']:.3f}", path["group"], f"``{path['start']}``",
                         f"``{path['end']}``"))
            if side not in worst.get(mode, {}) or path["slack"] < worst[mode][side][1]["slack"]:
                worst.setdefault(mode, {})[side] = (corner, path)

    # Static IR drop of each net
    drops = [item for item in summary["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
    if not drops:
        raise Unreadable(f"{run}: the ir check has no drop item")
    solver = []
    for log in sorted((run / "ir").glob("*.log")):
        block = re.search(r"^#+ IR report #+$(.*?)^#+$", log.read_text(), re.M | re.S)
        if not block:
            raise Unreadable(f"{log} has no IR report")
        solver += [line.strip() for line in block[1].strip().splitlines()] + [""]
    if not solver:
        raise Unreadable(f"{run}/ir holds no solver log")

    inputs = summary.get("inputs", {})
    layout = sorted(name for name in inputs if name.endswith((".odb", ".gds")))
    title = f"Hand-off of {level}: worst paths and IR drop"
    title = title[0].upper() + title[1:]
    text = [f".. Generated by scripts/handoff_excerpts.py (make handoff) from {run}; do not edit", "",
            title, "=" * len(title), ""]
    text += paragraph(f"The hand-off views of {level} were built from the sign-off run in ``{run}``. "
                      f"The sign-off command, version {summary.get('version', '?')}, gave that run the verdict "
                      f"``{summary['verdict']}``, "
                      f"with its slack check at ``{summary['checks']['slack']['status']}`` and its ir check at "
                      f"``{summary['checks']['ir']['status']}``.")
    if not layout:
        raise Unreadable(f"{run} names no layout among its inputs")
    if not arguments.gds.is_file():
        raise Unreadable(f"{arguments.gds} is missing")
    handed = hashlib.sha256(arguments.gds.read_bytes()).hexdigest()
    text += paragraph("The run read the layout below. The stream writer puts the time of writing into the GDS's "
                      "library and structure headers, so the GDS that sign-off read has a checksum of this build "
                      "alone. The hand-off copy is the same stream with those times fixed at 2000-01-01 00:00:00. "
                      "Its checksum covers every byte of the stream, geometry, cell and library names included, "
                      "and a rebuild from the same database repeats it.")
    files = [(f"``{name}``", "read by sign-off", inputs[name][:16]) for name in layout]
    files.append((f"``{arguments.gds}``", "hand-off copy", handed[:16]))
    text += table(("File", "Role", "SHA-256"), files) + [""]

    text += ["Worst paths", "-----------", ""]
    text += paragraph("The worst path of each mode, corner and side, in ns, from the run's own ``setup.rpt`` and "
                      "``hold.rpt``, which list five paths a group. Setup includes recovery, and hold includes "
                      "removal.")
    text += table(("Mode", "Corner", "Side", "Slack", "Group", "From", "To"), rows) + [""]
    for mode, sides in sorted(worst.items()):
        for side, (corner, path) in sorted(sides.items()):
            text += [f"Worst {side} path of mode ``{mode}``, at ``{corner}``:", ""]
            text += literal(excerpt(path))

    text += ["IR drop", "-------", ""]
    text += paragraph("Sign-off's own result for each net, against the specification's 3%, and the solver's "
                      "summary from the run's ``ir`` logs:")
    text += table(("Item", "Status", "Result"), [(item["name"], item["status"], item["text"]) for item in drops]) + [""]
    text += literal(solver[:-1])

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text).rstrip() + "\n")
    print(f"Wrote {arguments.out}: {len(rows)} worst paths, {len(drops)} supply nets")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"handoff_excerpts: {error}", file=sys.stderr)
        sys.exit(2)
