#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_table.py : hold-buffer tables by crossing from the reports
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

LEVELS = ("group", "strip")
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
BEGIN = ".. hold-table-begin"
END = ".. hold-table-end"

TITLE = re.compile(r"^Crossings of the (group|strip) in (func|shift) at (slow|typical|fast)$")
HEADER = re.compile(r"^crossing\s+buffers\s+area \(um2\)\s+slack \(ns\)\s+endpoints$")
ROW = re.compile(r"^(?P<name>\S.*?)\s+(?P<buffers>\d+)\s+(?P<area>\d+)"
                 r"\s+(?P<slack>-?\d+\.\d{3}|no-hold|no-path)\s+(?P<ends>\d+)$")
TOTAL = re.compile(r"^level total\s+(?P<buffers>\d+)\s+(?P<area>\d+)"
                   r"\s+(?P<slack>-?\d+\.\d{3})\s+(?P<ends>\d+)$")
CELLS = re.compile(r"^standard cells of the level\s+(?P<area>\d+)$")
SHARE = re.compile(r"^share, at most (?P<limit>\d+\.\d) %\s+(?P<share>\d+\.\d{2}) %$")
SLACK_WORDS = {"no-hold": "not timed", "no-path": "no path"}


class ReportError(Exception):
    pass


def parse(path):
    """Crossing rows and totals of one report, strict inside its section."""
    lines = path.read_text().splitlines()
    start = None
    for number, line in enumerate(lines):
        match = TITLE.match(line)
        if match:
            start = number
            key = match.groups()
            break
    if start is None:
        raise ReportError(f"{path} has no crossing section")

    report = {"rows": [], "total": None, "cells": None, "share": None}
    header = False
    for number in range(start + 1, len(lines)):
        line = lines[number].rstrip()
        where = f"{path} line {number + 1}"
        if not line:
            continue
        if not header:
            if not HEADER.match(line):
                raise ReportError(f"{where} is not understood: {line!r}")
            header = True
            continue
        if report["total"] is None:
            total = TOTAL.match(line)
            if total:
                report["total"] = total.groupdict()
                continue
            row = ROW.match(line)
            if not row or row["name"] == "level total":
                raise ReportError(f"{where} is not understood: {line!r}")
            report["rows"].append(row.groupdict())
            continue
        if report["cells"] is None:
            cells = CELLS.match(line)
            if not cells:
                raise ReportError(f"{where} is not understood: {line!r}")
            report["cells"] = cells["area"]
            continue
        if report["share"] is None:
            share = SHARE.match(line)
            if not share:
                raise ReportError(f"{where} is not understood: {line!r}")
            report["share"] = share.groupdict()
            continue
        raise ReportError(f"{where} is not understood: {line!r}")

    for part in ("total", "cells", "share"):
        if report[part] is None:
            raise ReportError(f"{path} ends before its {part} line")
    if not report["rows"]:
        raise ReportError(f"{path} lists no crossing")
    return key, report


def collect(arguments):
    files = []
    for argument in arguments:
        path = pathlib.Path(argument)
        if path.is_dir():
            files.extend(sorted(path.glob("hold_*_*_*.rpt")))
        elif path.is_file():
            files.append(path)
        else:
            raise ReportError(f"{path} does not exist")
    reports = {}
    for path in files:
        key, report = parse(path)
        if path.name != f"hold_{key[0]}_{key[1]}_{key[2]}.rpt":
            raise ReportError(f"{path} holds the {key[0]} in {key[1]} at {key[2]}")
        reports[key] = report
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                if (level, mode, corner) not in reports:
                    raise ReportError(f"no report of the {level} in {mode} at {corner}")
    return reports


def per_corner(values):
    """One value where the corners agree, else each corner's."""
    if len(set(values)) == 1:
        return values[0]
    return " / ".join(values)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def crossing_table(reports, level, mode):
    names = []
    for corner in CORNERS:
        for row in reports[(level, mode, corner)]["rows"]:
            if row["name"] not in names:
                names.append(row["name"])
    rows = []
    for name in names:
        found = {}
        for corner in CORNERS:
            for row in reports[(level, mode, corner)]["rows"]:
                if row["name"] == name:
                    found[corner] = row
        buffers = [found[c]["buffers"] if c in found else "0" for c in CORNERS]
        area = [f"{int(found[c]['area']):,}" if c in found else "0" for c in CORNERS]
        slacks = [SLACK_WORDS.get(found[c]["slack"], found[c]["slack"]) if c in found else "no path"
                  for c in CORNERS]
        rows.append([name, per_corner(buffers), per_corner(area)] + slacks)
    header = ["Crossing", "Buffers", "Area (um2)", "Slow (ns)", "Typical (ns)", "Fast (ns)"]
    return table(header, rows)


def total_table(reports):
    rows = []
    for level in LEVELS:
        keys = [(level, mode, corner) for mode in MODES for corner in CORNERS]
        buffers = per_corner([reports[key]["total"]["buffers"] for key in keys])
        area = per_corner([f"{int(reports[key]['total']['area']):,}" for key in keys])
        cells = per_corner([f"{int(reports[key]['cells']):,}" for key in keys])
        share = per_corner([reports[key]["share"]["share"] for key in keys])
        limit = per_corner([reports[key]["share"]["limit"] for key in keys])
        worst = min(float(reports[key]["total"]["slack"]) for key in keys)
        rows.append([level, buffers, area, cells, share, limit, f"{worst:.3f}"])
    header = ["Level", "Buffers", "Area (um2)", "Standard cells (um2)", "Share (%)", "Limit (%)",
              "Worst hold (ns)"]
    return table(header, rows)


def render(reports, run):
    lines = [f".. Generated by scripts/hold_table.py from the reports of run {run}.",
             "   Rerun the script rather than editing these tables.", ""]
    lines += total_table(reports)
    for level in LEVELS:
        for mode in MODES:
            lines += ["", f"**{level.capitalize()} in {mode}**", ""]
            lines += crossing_table(reports, level, mode)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer tables from the hold-buffer reports")
    parser.add_argument("reports", nargs="+", help="report files or folders")
    parser.add_argument("--run", default="unnamed", help="run that made the reports")
    parser.add_argument("--into", help="document whose marked block is replaced")
    options = parser.parse_args()

    try:
        lines = render(collect(options.reports), options.run)
    except ReportError as error:
        print(f"hold_table: {error}", file=sys.stderr)
        return 1

    if not options.into:
        print("\n".join(lines))
        return 0

    document = pathlib.Path(options.into)
    text = document.read_text().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print(f"hold_table: {document} has no single block between {BEGIN} and {END}", file=sys.stderr)
        return 1
    text = text[:text.index(BEGIN) + 1] + [""] + lines + [""] + text[text.index(END):]
    document.write_text("\n".join(text) + "\n")
    print(f"hold_table: {document} updated from run {options.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
