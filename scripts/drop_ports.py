#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_ports.py : copy of a flat netlist without some output ports
# -----------------------------------------------------------------------------
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT...")
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit("drop_ports: no module %s in %s" % (top, source))
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports: %s not ports of %s" % (" ".join(sorted(missing)), top))
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ", ".join(kept) + text[header_end:]

    # Each port becomes a wire, so the cells that drive it stay
    body_start = start.end() + len(", ".join(kept)) + 2
    body_end = header.index("endmodule", body_start)
    body = header[body_start:body_end]
    for port in ports:
        pattern = r"\boutput\b(\s*\[[^\]]+\])?\s+%s\s*;" % re.escape(port)
        body, count = re.subn(pattern, lambda m: "wire%s %s;" % (m.group(1) or "", port), body)
        if count != 1:
            sys.exit("drop_ports: no output declaration of %s" % port)
    open(target, "w").write(header[:body_start] + body + header[body_end:])


if __name__ == "__main__":
    main()
