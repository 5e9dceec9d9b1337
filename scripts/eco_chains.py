#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_chains.py : strip chain report with a changed group
# -----------------------------------------------------------------------------
"""Usage: eco_chains.py GROUP_BEFORE GROUP_AFTER STRIP_BEFORE

Prints the strip's chain report with each chain that runs through a group
grown by the flops that the group's own chain gained. A strip chain passes
group g's chain c where it reads via:u_group<g> and is chain 2g + c.
"""

import re
import sys


def read(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0].isdigit():
            rows.append(fields)
    if not rows:
        raise SystemExit(f"eco_chains: no chains in {path}")
    return rows


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    before = {int(row[0]): int(row[4]) for row in read(argv[1])}
    after = {int(row[0]): int(row[4]) for row in read(argv[2])}
    if before.keys() != after.keys():
        raise SystemExit("eco_chains: the group's two reports list other chains")
    print(f"{'chain':<6} {'input':<12} {'output':<12} {'clocks':<19} {'flops':>5} {'inside':>6}  last")
    for row in read(argv[3]):
        chain, length, inside = int(row[0]), int(row[4]), int(row[5])
        match = re.match(r"via:u_group(\d+)$", row[3])
        if match:
            group_chain = chain - 2 * int(match.group(1))
            if group_chain not in before:
                raise SystemExit(f"eco_chains: strip chain {chain} names no chain of the group")
            grown = after[group_chain] - before[group_chain]
            length += grown
            inside += grown
        print(f"{row[0]:<6} {row[1]:<12} {row[2]:<12} {row[3]:<19} {length:>5} {inside:>6}  {row[6]}")


if __name__ == "__main__":
    main(sys.argv)
