#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bias_tables.py : pile-up error tables of two releases
# -----------------------------------------------------------------------------
"""Usage: bias_tables.py BEFORE.log AFTER.log [--names 1.0 1.1]

Reads the hardware tables of two pile-up bias runs and prints them side by
side as reStructuredText tables, a pair of columns for each column of the
runs' tables. Fails when a log lacks a table or the two disagree in shape.
"""

import sys

TABLES = [
    ("two pulses, mean / worst error in samples", "two pulses"),
    ("four pulses, mean / worst error in samples", "four pulses"),
    ("true pulses not reported / spurious reports", "missed and spurious"),
]


def read_tables(path):
    """Title to list of (header, rows), the tables under each BIAS heading of the hardware."""
    lines = open(path).read().splitlines()
    found = {}
    for index, line in enumerate(lines):
        if not line.startswith("BIAS reference fitter (hardware)"):
            continue
        for title, _ in TABLES:
            if title in line:
                found[title] = parse_block(lines, index + 1)
    missing = [title for title, _ in TABLES if title not in found]
    if missing:
        raise SystemExit(f"bias_tables: {path} has no table '{missing[0]}'")
    return found


def parse_block(lines, index):
    """The tables that follow a heading, each a header of column names and rows."""
    tables = []
    header = None
    rows = []
    while index < len(lines) and lines[index].strip():
        line = lines[index]
        index += 1
        if line.startswith("====="):
            continue
        if line.startswith("Separation"):
            if header:
                tables.append((header, rows))
            header = split_columns(line)
            starts = [line.index(name) for name in header]
            rows = []
            continue
        if header is None:
            raise SystemExit(f"bias_tables: unparsed line '{line}'")
        bounds = starts[1:] + [len(line) + 1]
        rows.append([line[start:end].strip() for start, end in zip(starts, bounds)])
    if header:
        tables.append((header, rows))
    return tables


def split_columns(line):
    """Columns are separated by two or more spaces."""
    parts = []
    for part in line.split("  "):
        if part.strip():
            parts.append(part.strip())
    return parts


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    names = ("1.0", "1.1")
    if "--names" in argv:
        position = argv.index("--names")
        names = (argv[position + 1], argv[position + 2])
    before = read_tables(argv[1])
    after = read_tables(argv[2])
    for title, label in TABLES:
        for (head_a, rows_a), (head_b, rows_b) in zip(before[title], after[title]):
            if head_a != head_b or [row[0] for row in rows_a] != [row[0] for row in rows_b]:
                raise SystemExit(f"bias_tables: the two runs' tables of {label} differ in shape")
            header = ["Separation"]
            for column in head_a[1:]:
                header += [f"{column} {names[0]}", names[1]]
            rows = []
            for row_a, row_b in zip(rows_a, rows_b):
                if len(row_a) != len(head_a) or len(row_b) != len(head_a):
                    raise SystemExit(f"bias_tables: row '{row_a[0]}' of {label} has too few cells")
                row = [row_a[0]]
                for cell_a, cell_b in zip(row_a[1:], row_b[1:]):
                    row += [cell_a, cell_b]
                rows.append(row)
            print(f".. {label}")
            print()
            print(rst_table(header, rows))
            print()


if __name__ == "__main__":
    main(sys.argv)
