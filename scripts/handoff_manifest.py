#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py : manifest of the hand-off folder
# -----------------------------------------------------------------------------
import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def tech_layers(tech_lef):
    routing = []
    names = set()
    name = None
    with open(tech_lef) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "LAYER" and name is None:
                name = fields[1]
                names.add(name)
            elif fields[:2] == ["TYPE", "ROUTING"] and name is not None:
                routing.append(name)
            elif len(fields) == 2 and fields[0] == "END" and fields[1] == name:
                name = None
    if not routing:
        sys.exit("handoff_manifest: no routing layer in " + tech_lef)
    return routing, names


def obstructed_layers(lef):
    layers = set()
    inside = False
    with open(lef) as text:
        for line in text:
            fields = line.split()
            if fields[:1] == ["OBS"]:
                inside = True
            elif inside and fields[:1] == ["END"]:
                inside = False
            elif inside and fields[:1] == ["LAYER"]:
                layers.add(fields[1])
    if not layers:
        sys.exit("handoff_manifest: %s has no obstruction" % lef)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("entries", nargs="+", help="FILE:CORNER:MODE:SOURCE")
    parser.add_argument("--tech-lef", required=True)
    options = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                            capture_output=True, text=True, check=True).stdout.strip()

    rows = []
    listed = set()
    for entry in options.entries:
        fields = entry.split(":")
        if len(fields) != 4:
            sys.exit("handoff_manifest: unparsed entry " + entry)
        name, corner, mode, source = fields
        path = os.path.join(options.folder, name)
        for required in (path, source):
            if not os.path.isfile(required) or os.path.getsize(required) == 0:
                sys.exit("handoff_manifest: %s is missing or empty" % required)
        level = name.split("/")[0]
        rows.append((name, level, corner, mode, source, digest(source)[:16], commit,
                     digest(path)[:16]))
        listed.add(os.path.normpath(name))

    # Every file in the folder must be listed
    for directory, _, files in os.walk(options.folder):
        for file in files:
            name = os.path.normpath(os.path.relpath(os.path.join(directory, file), options.folder))
            if name != "manifest.tsv" and name not in listed:
                sys.exit("handoff_manifest: %s is in the folder but not in the manifest" % name)

    with open(os.path.join(options.folder, "manifest.tsv"), "w") as out:
        out.write("# Written by scripts/handoff_manifest.py. Hashes are the first 16 hex digits of SHA-256.\n")
        out.write("\t".join(("file", "level", "corner", "mode", "source", "source_sha256",
                             "commit", "sha256")) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print("handoff_manifest: %d files, commit %s" % (len(rows), commit))

    # Routing layers that each abstract leaves open to the level above
    routing, names = tech_layers(options.tech_lef)
    for name, *_ in rows:
        if not name.endswith(".lef"):
            continue
        blocked = obstructed_layers(os.path.join(options.folder, name))
        if blocked - names:
            sys.exit("handoff_manifest: %s obstructs unknown layers %s" % (name, sorted(blocked - names)))
        free = [layer for layer in routing if layer not in blocked]
        print("handoff_manifest: %s obstructs %s and leaves %s free" % (
            name, " ".join(layer for layer in routing if layer in blocked),
            " ".join(free) if free else "no routing layer"))

if __name__ == "__main__":
    main()
