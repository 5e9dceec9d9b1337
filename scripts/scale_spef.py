#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scale_spef.py : SPEF with every capacitance scaled
# -----------------------------------------------------------------------------
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN OUT FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    nets = 0
    section = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit("scale_spef: unparsed line: " + line.strip())
                    line = "*D_NET %s %g\n" % (fields[1], float(fields[2]) * factor)
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
            elif section == "*CAP" and fields:
                # Ground capacitance has three fields, coupling four
                if len(fields) not in (3, 4):
                    sys.exit("scale_spef: unparsed line: " + line.strip())
                fields[-1] = "%g" % (float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit("scale_spef: no net in " + source)
    print("scale_spef: %d nets, capacitance times %g" % (nets, factor))


if __name__ == "__main__":
    main()
