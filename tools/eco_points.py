#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_points.py : pins that the equivalence report finds different
# -----------------------------------------------------------------------------
"""Usage: eco_points.py REPORT.json REGISTERS CHANGES.tcl ALSO COPY PATTERNS

Adds each differing point of the checker's report to ALSO, as "register pin",
and the counterexample of each difference to PATTERNS, for the signatures.
Where a pin was already changed and its counterexample is already among the
patterns, its register goes to COPY, whose cone is then copied whole. Fails
when the report brings nothing new.
"""

import json
import sys

PINS = {"data": "D", "reset": "RESET_B", "clock": "CLK", "enable": "GATE"}


def main(argv):
    report, registers, changes, also, copy, patterns = argv[1:7]
    data = json.load(open(report))
    diagnosis = data.get("diagnosis")
    if not diagnosis or not diagnosis.get("failing"):
        raise SystemExit("eco_points: the report names no differing point")
    source = {}
    for line in open(registers):
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and len(fields) >= 3 and fields[1] == "kept":
            source[fields[2]] = fields[0]
    changed = set()
    for line in open(changes):
        if line.startswith("#   changed "):
            changed.add(tuple(line.split()[2:4]))
    known_also = {tuple(line.split()) for line in open(also) if line.strip()}
    known_copy = {line.split()[0] for line in open(copy) if line.strip()}

    def pattern_key(name):
        if ":" in name:
            instance, pin = name.rsplit(":", 1)
            return f"cell:{source.get(instance, instance)}:{pin.upper()}"
        return f"port:{name}"

    known_patterns = [line.strip() for line in open(patterns) if line.strip()]
    witnessed = {json.loads(line).get("point") for line in known_patterns}
    added_patterns = []
    for difference in data.get("comparison", {}).get("differences", []):
        point = difference.get("golden")
        if point in witnessed or not difference.get("witness"):
            continue
        pattern = {pattern_key(name): int(value) for name, value in difference["witness"].items()}
        pattern["point"] = point
        added_patterns.append(json.dumps(pattern, sort_keys=True))
        witnessed.add(point)
    fresh = {json.loads(line)["point"] for line in added_patterns}

    added_also, added_copy = [], []
    for point in diagnosis["failing"]:
        name = point["golden"]
        if ":" in name:
            instance, kind = name.rsplit(":", 1)
            key = (source.get(instance, instance), PINS.get(kind, kind))
        elif "." in name and name.rsplit(".", 1)[0] not in ("",):
            instance, pin = name.rsplit(".", 1)
            key = (instance, pin)
        else:
            key = ("port", name)
        if key in changed or key in known_also:
            if name in fresh:
                continue
            if key[0] not in known_copy and key[0] not in added_copy:
                added_copy.append(key[0])
        elif key not in added_also:
            added_also.append(key)
    if not added_also and not added_copy and not added_patterns:
        raise SystemExit("eco_points: the report names only pins already copied whole")
    with open(patterns, "a") as handle:
        for line in added_patterns:
            handle.write(line + "\n")
    with open(also, "a") as handle:
        for key in added_also:
            handle.write(f"{key[0]} {key[1]}\n")
    with open(copy, "a") as handle:
        for identity in added_copy:
            handle.write(f"{identity} -\n")
    print(f"eco_points: {diagnosis.get('failing_found')} points differ, "
          f"{len(added_also)} pins added, {len(added_patterns)} counterexamples, "
          f"{len(added_copy)} cones to copy whole")


if __name__ == "__main__":
    main(sys.argv)
