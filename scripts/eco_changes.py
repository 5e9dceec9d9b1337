#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_changes.py : cells and nets an ECO changed between two layouts
# -----------------------------------------------------------------------------
"""Usage: eco_changes.py START.def FINAL.def REPORT

Compares the components and the routing of two DEF files of one design and
writes the cells added, removed, resized and moved and the nets rerouted to
REPORT.
"""

import re
import sys

FILL = re.compile(r"^(sg13g2_fill_|sg13g2_decap_)")
FLOP = re.compile(r"^sg13g2_s?df")


def read_def(path):
    """Components as name -> (master, x, y, orient), nets as name -> routing text."""
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", stripped)
                if not match:
                    raise SystemExit(f"eco_changes: {path}: unparsed component '{stripped}'")
                # names as the sign-off command prints them, without the escapes of DEF
                components[match.group(1).replace("\\", "")] = (match.group(2), match.group(3),
                                                               match.group(4), match.group(5))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    text = []
                    nets[current] = text
                elif current is not None and not stripped.startswith("("):
                    text.append(stripped)
    return components, {name: " ".join(parts) for name, parts in nets.items()}


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    start_path, final_path, report_path = argv[1:4]
    start, start_nets = read_def(start_path)
    final, final_nets = read_def(final_path)

    def kept(components):
        return {name: value for name, value in components.items() if not FILL.match(value[0])}

    start = kept(start)
    final = kept(final)
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    resized = sorted(name for name in final if name in start and final[name][0] != start[name][0])
    moved = sorted(name for name in final if name in start and final[name][1:] != start[name][1:])
    rerouted = sorted(name for name in final_nets
                      if name not in start_nets or final_nets[name] != start_nets[name])

    with open(report_path, "w") as report:
        report.write(f"cells_added    {len(added)}\n")
        report.write(f"cells_removed  {len(removed)}\n")
        report.write(f"cells_resized  {len(resized)}\n")
        report.write(f"cells_moved    {len(moved)}\n")
        report.write(f"nets_rerouted  {len(rerouted)}\n")
        report.write(f"new_flops      {len([n for n in added if FLOP.match(final[n][0])])}\n")
        for label, names in (("added", added), ("removed", removed), ("resized", resized),
                             ("moved", moved), ("rerouted", rerouted)):
            for name in names:
                detail = ""
                if label in ("added", "resized", "moved"):
                    detail = " ".join(value or "-" for value in final[name])
                elif label == "removed":
                    detail = " ".join(value or "-" for value in start[name])
                report.write(f"{label:9s} {name} {detail}\n")
    print(f"eco_changes: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(rerouted)} nets rerouted")


if __name__ == "__main__":
    main(sys.argv)
