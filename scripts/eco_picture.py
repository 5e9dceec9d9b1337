#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_picture.py : marks an ECO's added and removed cells on a picture
# -----------------------------------------------------------------------------
"""Usage: eco_picture.py PICTURE.png FINAL.def CHANGES.rpt OUT.png

PICTURE.png is the layout's picture, whose die fills the non-black part of
the image. CHANGES.rpt is the report of eco_changes.py, with a line
'added|removed NAME MASTER X Y ORIENT' for each cell, in database units.
"""

import re
import subprocess
import sys


def die_area(def_path):
    with open(def_path) as def_file:
        for line in def_file:
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
    sys.exit(f"eco_picture: no DIEAREA in {def_path}")


def drawn_box(png_path):
    box = subprocess.run(["magick", png_path, "-fuzz", "5%", "-format", "%@", "info:"],
                         check=True, capture_output=True, text=True).stdout.strip()
    match = re.fullmatch(r"(\d+)x(\d+)\+(\d+)\+(\d+)", box)
    if not match:
        sys.exit(f"eco_picture: cannot read the drawn area of {png_path}: {box!r}")
    return [int(value) for value in match.groups()]


def changed_cells(report_path):
    cells = {"added": [], "removed": []}
    with open(report_path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in cells:
                if len(fields) != 6:
                    sys.exit(f"eco_picture: unparsed line in {report_path}: {line.strip()}")
                cells[fields[0]].append((int(fields[3]), int(fields[4])))
    if not cells["added"] and not cells["removed"]:
        sys.exit(f"eco_picture: no changed cell in {report_path}")
    return cells


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    picture, def_path, report_path, out_path = sys.argv[1:]

    die_lx, die_ly, die_ux, die_uy = die_area(def_path)
    width, height, left, top = drawn_box(picture)
    scale_x = width / (die_ux - die_lx)
    scale_y = height / (die_uy - die_ly)

    # Removed cells in cyan under the added ones in red
    draw = []
    for kind, colour in (("removed", "cyan"), ("added", "red")):
        draw += ["-fill", colour, "-stroke", "none"]
        for x, y in changed_cells(report_path)[kind]:
            pixel_x = left + (x - die_lx) * scale_x
            pixel_y = top + height - (y - die_ly) * scale_y
            draw += ["-draw", f"circle {pixel_x:.1f},{pixel_y:.1f} {pixel_x + 2:.1f},{pixel_y:.1f}"]

    subprocess.run(["magick", picture] + draw + ["-colors", "32", out_path], check=True)
    print(f"eco_picture: wrote {out_path}")


if __name__ == "__main__":
    main()
