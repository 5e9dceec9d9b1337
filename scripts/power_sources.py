#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py : IR-drop feed points of strip and group
# -----------------------------------------------------------------------------
import argparse
import re


def stripes(def_file, layer):
    """Stripes of each supply net on one layer, as (net, x0, y0, x1, y1) in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    found = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        pattern = r"%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer
        for match in re.finditer(pattern, block):
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            found.append((net, x0, y0, x1, y1))
    return found


def toml_list(net, points, per_line):
    lines = ["sources.%s = [" % net]
    cells = ['["%s", %7.2f, %7.2f]' % point for point in points]
    for start in range(0, len(cells), per_line):
        lines.append("  " + ", ".join(cells[start:start + per_line]) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--strip", required=True, help="strip DEF with its power grid")
    parser.add_argument("--group", required=True, help="group DEF with its power grid")
    parser.add_argument("--origin", nargs=2, type=float, required=True,
                        help="lower left corner of the group in the strip, um")
    parser.add_argument("--level", choices=["strip", "group"], required=True)
    parser.add_argument("--inset", type=float, default=1.0,
                        help="distance of a strip feed point from the die's edge, um")
    arguments = parser.parse_args()

    # Only the straps that run the whole length are fed. pdngen leaves a
    # short piece along the south edge, which no feed point reaches.
    strip_straps = stripes(arguments.strip, "TopMetal2")
    west = min(s[1] for s in strip_straps)
    east = max(s[3] for s in strip_straps)
    strip_straps = [s for s in strip_straps if s[1] <= west + 1.0 and s[3] >= east - 1.0]
    for net in ("VDD", "VSS"):
        if arguments.level == "strip":
            # Each strap is fed at its west and east ends
            points = []
            for name, x0, y0, x1, y1 in sorted(strip_straps, key=lambda s: s[2]):
                if name == net:
                    points.append(("TopMetal2", x0 + arguments.inset, y0))
                    points.append(("TopMetal2", x1 - arguments.inset, y0))
            print(toml_list(net, points, 4))
        else:
            # The group is fed where a strip strap of the same net crosses
            # one of its own straps
            group_straps = stripes(arguments.group, "TopMetal1")
            x_origin, y_origin = arguments.origin
            points = []
            for _, _, y, _, _ in sorted((s for s in strip_straps if s[0] == net), key=lambda s: s[2]):
                y_local = y - y_origin
                for name, x0, y0, x1, y1 in sorted(group_straps, key=lambda s: s[1]):
                    if name == net and min(y0, y1) <= y_local <= max(y0, y1):
                        points.append(("TopMetal1", x0, y_local))
            print(toml_list(net, points, 5))


if __name__ == "__main__":
    main()
