#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_intent.py : frozen exceptions from the ECO stage's intent
# -----------------------------------------------------------------------------
"""Usage: eco_intent.py --start RELEASED.def --changes CHANGES.tcl --log STAGE.log
                     --out OUT.toml --lef LEF... --liberty LIB...

Writes the [frozen] exceptions of the ECO's sign-off from what the ECO stage
was asked to do and reported, never from the difference of the layouts.
The released gates to remove follow from applying CHANGES.tcl to the
released netlist and sweeping the gates left without loads, as the stage
does. The new registers come from CHANGES.tcl and the clock leaf copies from
the stage's log. The stage locks every released cell while it legalizes,
so none is listed as moved: the frozen check fails on any that moved.
"""

import argparse
import json
import re
import sys


def fail(message):
    raise SystemExit(f"eco_intent: {message}")


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# Libraries
# =============================================================================

def read_lef(paths):
    """Master name to (class, {pin: (direction, use)})."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = ["CORE", {}]
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
            elif words[0] == "CLASS" and pin is None:
                masters[master][0] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[master][1][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                masters[master][1][pin][0] = words[1]
            elif pin is not None and words[0] == "USE":
                masters[master][1][pin][1] = words[1]
    return masters


def read_sequential(paths):
    """Names of the Liberty cells that hold state."""
    sequential = set()
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', text[start:end]):
                sequential.add(name)
    return sequential


# =============================================================================
# Released netlist
# =============================================================================

class Netlist:
    def __init__(self, masters, sequential):
        self.masters = masters
        self.sequential = sequential
        self.master = {}
        self.pins = {}
        self.terms = {}
        self.ports = {}
        self.port_net = {}
        self.count = 0

    def read_def(self, path):
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                elif stripped.startswith("END "):
                    section = None
                    net = None
                elif section == "components" and stripped.startswith("- "):
                    words = stripped.split()
                    self.add_cell(plain(words[1]), words[2])
                elif section == "nets" and stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    self.terms.setdefault(net, set())
                    self.ports.setdefault(net, 0)
                    self.read_connections(net, stripped[2 + len(stripped[2:].split()[0]):])
                elif section == "nets" and net is not None and stripped.startswith("("):
                    self.read_connections(net, stripped)
                elif section == "nets":
                    net = None

    def read_connections(self, net, text):
        text = text.split("+")[0]
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            owner, pin = plain(owner), plain(pin)
            if owner == "PIN":
                self.ports[net] += 1
                self.port_net[pin] = net
            else:
                self.connect(owner, pin, net)

    def add_cell(self, name, master):
        if master not in self.masters:
            fail(f"no LEF for {master} ({name})")
        self.master[name] = master
        self.pins[name] = {}

    def new_net(self):
        self.count += 1
        net = f"eco_net_{self.count}"
        self.terms[net] = set()
        self.ports[net] = 0
        return net

    def connect(self, name, pin, net):
        self.pins[name][pin] = net
        self.terms[net].add((name, pin))

    def disconnect(self, name, pin):
        net = self.pins[name].pop(pin)
        self.terms[net].discard((name, pin))
        return net

    def pin_kind(self, name, pin):
        return self.masters[self.master[name]][1].get(pin, ["INPUT", "SIGNAL"])

    def is_output(self, name, pin):
        direction, use = self.pin_kind(name, pin)
        return direction in ("OUTPUT", "INOUT") and use not in ("POWER", "GROUND")

    def is_input(self, name, pin):
        direction, use = self.pin_kind(name, pin)
        return direction in ("INPUT", "INOUT") and use not in ("POWER", "GROUND")

    def driver(self, net):
        found = None
        for name, pin in sorted(self.terms[net]):
            if self.is_output(name, pin):
                found = name
        return found

    def destroy(self, name):
        for pin, net in self.pins.pop(name).items():
            self.terms[net].discard((name, pin))
        del self.master[name]


# =============================================================================
# Stage changes
# =============================================================================

def tcl_list(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


class Stage:
    """The netlist edits of the stage's netlist and dead logic steps."""

    def __init__(self, netlist, antenna_cell):
        self.netlist = netlist
        self.antenna_cell = antenna_cell
        self.waiting = {}
        self.old_nets = []
        self.new_cells = []
        self.registers = []

    def output_net(self, name, pin):
        netlist = self.netlist
        if name not in netlist.master:
            if (name, pin) not in self.waiting:
                self.waiting[(name, pin)] = netlist.new_net()
            return self.waiting[(name, pin)]
        if pin not in netlist.masters[netlist.master[name]][1]:
            fail(f"{name} has no pin {pin}")
        if pin not in netlist.pins[name]:
            netlist.connect(name, pin, netlist.new_net())
        return netlist.pins[name][pin]

    def resolve(self, reference):
        words = tcl_list(reference)
        kind, name = words[0], words[1]
        if kind == "out":
            return self.output_net(name, words[2])
        if kind == "in":
            if name not in self.netlist.master:
                fail(f"no cell {name}")
            if words[2] not in self.netlist.pins[name]:
                fail(f"{name}/{words[2]} is unconnected")
            return self.netlist.pins[name][words[2]]
        if kind == "port":
            if name not in self.netlist.port_net:
                fail(f"no port {name}")
            return self.netlist.port_net[name]
        fail(f"unknown reference {reference}")

    def make_cell(self, name, master, output, terms):
        self.netlist.add_cell(name, master)
        if (name, output) in self.waiting:
            self.netlist.connect(name, output, self.waiting.pop((name, output)))
        self.new_cells.append(name)
        self.output_net(name, output)
        pairs = tcl_list(terms)
        for pin, reference in zip(pairs[0::2], pairs[1::2]):
            self.netlist.connect(name, pin, self.resolve(reference))

    def apply(self, path):
        for number, line in enumerate(open(path), 1):
            if line.startswith("#") or not line.strip():
                continue
            words = tcl_list(line)
            if words[0] == "eco_gate" and len(words) == 5:
                self.make_cell(words[1], words[2], words[3], words[4])
            elif words[0] == "eco_register" and len(words) == 4:
                self.make_cell(words[1], words[2], "Q", words[3])
                self.registers.append(words[1])
            elif words[0] == "eco_connect" and len(words) == 4:
                owner, pin = words[1], words[2]
                if owner not in self.netlist.master:
                    fail(f"no cell {owner}")
                if pin in self.netlist.pins[owner]:
                    self.old_nets.append(self.netlist.disconnect(owner, pin))
                self.netlist.connect(owner, pin, self.resolve(words[3]))
            else:
                fail(f"{path} line {number} is not understood")
        if self.waiting:
            fail(f"{len(self.waiting)} nets wait for cells that were not made")

    def live_loads(self, net):
        netlist = self.netlist
        loads = sum(1 for name, pin in netlist.terms[net]
                    if not netlist.is_output(name, pin) and netlist.master[name] != self.antenna_cell)
        return loads + netlist.ports[net]

    def removable(self, name):
        netlist = self.netlist
        master = netlist.master[name]
        if netlist.masters[master][0] == "BLOCK" or master in netlist.sequential:
            return False
        return "tie" not in master

    def sweep(self):
        netlist = self.netlist
        removed = []
        queue = list(self.old_nets)
        while queue:
            net = queue.pop(0)
            if net not in netlist.terms or self.live_loads(net) > 0:
                continue
            driver = netlist.driver(net)
            if driver is None or not self.removable(driver):
                continue
            for pin, input_net in netlist.pins[driver].items():
                if netlist.is_input(driver, pin):
                    queue.append(input_net)
            for name, pin in sorted(netlist.terms[net]):
                if name != driver:
                    removed.append(name)
                    netlist.destroy(name)
            removed.append(driver)
            netlist.destroy(driver)
            del netlist.terms[net]
        return removed


# =============================================================================
# Stage log
# =============================================================================

def read_log(path):
    text = open(path).read()
    counts = re.search(r"^eco: (\d+) cells added, (\d+) released cells removed$", text, re.M)
    if not counts:
        fail(f"{path} has no count of the stage's added and removed cells")
    chained = {plain(name) for name in re.findall(r"^eco: (\S+) on the chain after ", text, re.M)}
    clocked = [(plain(register), plain(net))
               for register, net in re.findall(r"^eco: (\S+) clocked from (\S+), ", text, re.M)]
    return int(counts.group(1)), int(counts.group(2)), chained, clocked


def copy_name(netlist, net):
    """The copy that drives a net, by the stage's naming of copies after their original leaf."""
    if net in netlist.terms:
        return netlist.driver(net)
    match = re.match(r"^(.+)_eco(\d+)$", net)
    if not match:
        return None
    original = copy_name(netlist, match.group(1))
    return f"{original}_eco{match.group(2)}" if original else None


# =============================================================================
# Exceptions
# =============================================================================

def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--antenna-cell", default="sg13g2_antennanp")
    options = parser.parse_args(argv[1:])

    netlist = Netlist(read_lef(options.lef), read_sequential(options.liberty))
    netlist.read_def(options.start)
    released = set(netlist.master)
    stage = Stage(netlist, options.antenna_cell)
    stage.apply(options.changes)
    removed = stage.sweep()
    added_count, removed_count, chained, clocked = read_log(options.log)

    # The stage's own counts must agree with the changes it was handed
    if len(stage.new_cells) != added_count:
        fail(f"the stage added {added_count} cells, the changes make {len(stage.new_cells)}")
    if len(removed) != removed_count:
        fail(f"the stage removed {removed_count} released cells, the changes free {len(removed)}")
    outside = [name for name in removed if name not in released]
    if outside:
        fail(f"the sweep removes {len(outside)} cells that are not released, such as {outside[0]}")
    registers = set(stage.registers)
    if chained != registers:
        fail(f"the stage chained {len(chained)} new registers, the changes make {len(registers)}")

    # A register on a leaf with room keeps a released net, and one on a
    # copy names the copy's net, after the leaf that it copies
    copies = set()
    for register, net in clocked:
        if register not in registers:
            fail(f"the stage clocked {register}, which the changes do not add")
        if net in netlist.terms:
            continue
        copy = copy_name(netlist, net)
        if copy is None:
            fail(f"the clock net {net} is neither released nor a copy of a released leaf")
        copies.add(copy)

    with open(options.out, "w") as handle:
        handle.write("# Generated by scripts/eco_intent.py from the ECO stage's changes and log\n")
        handle.write("[frozen]\n")
        handle.write("except = [\n")
        handle.write("  # released gates of the replaced cones, which drive nothing once their loads are reconnected\n")
        for name in sorted(removed):
            handle.write(f"  {json.dumps(name)},\n")
        handle.write("  # registers that the patch adds, and the clock leaf copies that the stage makes for them\n")
        for name in sorted(registers) + sorted(copies):
            handle.write(f"  {json.dumps(name)},\n")
        handle.write("  # released cells moved by legalization: none, since the stage locks them while it legalizes\n")
        handle.write("]\n")
    print(f"eco_intent: {len(removed)} released gates removed, {len(registers)} registers and "
          f"{len(copies)} clock leaf copies added, no released cell moved")


if __name__ == "__main__":
    main(sys.argv)
