#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py : cones of changed registers between two netlists
# -----------------------------------------------------------------------------
"""Usage: eco_cones.py [--also FILE] [--copy FILE] [--patterns FILE] [--netlist OUT.v]
                    OLD.v OLD_REGISTERS NEW.v NEW_REGISTERS ROUTED.v OUT.tcl LIB...

OLD.v and NEW.v are the synthesized netlists of the released and the patched
RTL, with their register records. ROUTED.v is the released final netlist.
OUT.tcl receives the changes as calls of eco_gate, eco_register and
eco_connect, in an order in which every net is made before it is used.
--also names further changed pins ("register pin" a line), which the
equivalence proof found, and --copy registers whose cones are copied whole.
--patterns gives the proof's counterexamples, one JSON object a line, by
the names "cell:REGISTER:Q" and "port:NAME". --netlist writes OLD.v with the
changes applied, for that proof.
"""

import hashlib
import json
import re
import sys

import numpy

sys.setrecursionlimit(200000)


# =============================================================================
# Liberty
# =============================================================================

def read_liberty(paths):
    """Cell name to (inputs, {output: function}, boundary), from its pin groups."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 0
            position = match.end() - 1
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            body = text[match.end():position]
            inputs, outputs = set(), {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(3))
                if not direction:
                    continue
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(3))
                if direction.group(1) == "input":
                    inputs.add(pin.group(2))
                elif direction.group(1) in ("output", "inout"):
                    outputs[pin.group(2)] = function.group(1) if function else None
            boundary = re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(', body) is not None \
                or "clock_gating_integrated_cell" in body or re.search(r'\bbus\s*\(', body) is not None
            cells[name] = (inputs, outputs, boundary)
    return cells


# =============================================================================
# Netlist
# =============================================================================

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


def read_netlist(path):
    """Ports, and instances as name -> (master, {pin: [net, ...] MSB first})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {"input": [], "output": []}
    instances = {}
    assigns = []
    statements = text.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if head:
            for name in head.group(5).split(","):
                name = plain(name)
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        ports[head.group(1)].append(f"{name}[{bit}]")
                else:
                    ports[head.group(1)].append(name)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((plain(left), plain(right)))
            continue
        cell = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("module", "wire", "endmodule", "input", "output"):
            continue
        connections = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", cell.group(3)):
            if pin.group(2).strip():
                connections[pin.group(1)] = split_connection(pin.group(2))
        instances[plain(cell.group(2))] = (cell.group(1), connections)
    return ports, instances, assigns


def read_registers(path):
    """Register instance name to its source name."""
    source = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            source[plain(fields[2])] = fields[0]
    return source


def function_of(master):
    """The cell's function, without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master) is not None


# =============================================================================
# Signatures
# =============================================================================

# Each net's signature is its value under 16,384 random patterns, with every
# register output, port and macro output drawn at random by its name. Two
# nets of equal signatures are taken for the same function, and the
# equivalence proof of the final netlist holds every such choice to account.
# A net that is nearly always 0 or 1 under random inputs (a wide compare)
# says little by its signature, so it is never reused and its gate is copied.
# The patterns come in blocks, each with its own chance of a 1, so that
# wide conditions (a counter at one value, a carry through many bits) are
# met in some of them.
BIASES = (0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9)
BLOCK = 2048
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


def set_witnesses(witnesses):
    global MASK
    WITNESSES.extend(witnesses)
    MASK = (1 << (WIDTH + WITNESS_BITS * len(WITNESSES))) - 1
THRESHOLDS = numpy.repeat(numpy.array(BIASES), BLOCK)


# Patterns from the equivalence checker's counterexamples follow the random
# ones, 64 bits each: the values that the counterexample gives, and random
# values for the rest. They tell apart the released and patched forms of a
# function that differ only under rare conditions.
WITNESSES = []
WITNESS_BITS = 64


def random_vector(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    generator = numpy.random.default_rng(seed)
    bits = generator.random(WIDTH) < THRESHOLDS
    value = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    for index, witness in enumerate(WITNESSES):
        if key in witness:
            word = MASK_WITNESS if witness[key] else 0
        else:
            word = int(generator.integers(0, 1 << 62)) | (int(generator.integers(0, 4)) << 62)
        value |= word << (WIDTH + index * WITNESS_BITS)
    return value


MASK_WITNESS = (1 << WITNESS_BITS) - 1


def telling(signature):
    ones = bin(signature & ((1 << WIDTH) - 1)).count("1")
    return WIDTH // 50 < ones < WIDTH - WIDTH // 50


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


class Design:
    def __init__(self, netlist, registers, cells):
        self.ports, self.instances, assigns = read_netlist(netlist)
        self.source = read_registers(registers)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for port in self.ports["input"]:
            self.driver[port] = ("port", port, None)
        for name, (master, connections) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"eco_cones: {netlist}: no Liberty for {master} ({name})")
            inputs, outputs, _ = cells[master]
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    if pin in outputs:
                        self.driver[net] = (name, pin, bit if len(nets) > 1 else None)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.driver[left] = ("assign", right, None)
        self.memo = {}
        self.functions = {}

    def boundary(self, name):
        master = self.instances[name][0]
        return self.cells[master][2] or master.startswith("RM_")

    def identity(self, name):
        return self.source.get(name, name)

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            return 0 if net == "1'b0" else MASK
        if net not in self.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin, bit = self.driver[net]
        if name == "port":
            result = random_vector("port:" + pin)
        elif name == "assign":
            result = self.signature(pin)
        elif self.boundary(name):
            if pin == "Q_N":
                result = ~random_vector(f"cell:{self.identity(name)}:Q") & MASK
            else:
                result = random_vector(f"cell:{self.identity(name)}:{pin}" + ("" if bit is None else f"[{bit}]"))
        else:
            master, connections = self.instances[name]
            function = self.cells[master][1][pin]
            if function is None:
                raise SystemExit(f"eco_cones: {master} pin {pin} has no function")
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function)
            values = {p: self.signature(nets[0]) for p, nets in connections.items() if p in self.cells[master][0]}
            result = eval(self.functions[key], {}, {"v": values}) & MASK
        self.memo[net] = result
        return result

    def sinks(self):
        """Every input of a register, latch, clock gate or macro, and every output port."""
        found = {}
        for name, (master, connections) in self.instances.items():
            if not self.boundary(name) or "tie" in master:
                continue
            inputs = self.cells[master][0]
            for pin, nets in connections.items():
                if pin not in inputs:
                    continue
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    key = (self.identity(name), pin if len(nets) == 1 else f"{pin}[{bit}]")
                    found[key] = (name, net)
        for port in self.ports["output"]:
            found[("port", port)] = ("port", port)
        return found


# =============================================================================
# Changes
# =============================================================================

def read_list(path):
    if not path:
        return set()
    return {tuple(line.split()[:2]) for line in open(path) if line.strip() and not line.startswith("#")}


def main(argv):
    options = {"--also": None, "--copy": None, "--netlist": None, "--patterns": None}
    arguments = []
    index = 1
    while index < len(argv):
        if argv[index] in options:
            options[argv[index]] = argv[index + 1]
            index += 2
        else:
            arguments.append(argv[index])
            index += 1
    if len(arguments) < 7:
        raise SystemExit(__doc__)
    old_netlist, old_registers, new_netlist, new_registers, routed, out = arguments[:6]
    cells = read_liberty(arguments[6:])
    if options["--patterns"]:
        set_witnesses([json.loads(line) for line in open(options["--patterns"]) if line.strip()])
    old = Design(old_netlist, old_registers, cells)
    new = Design(new_netlist, new_registers, cells)
    placed = Design(routed, old_registers, cells)
    routed_instances = placed.instances
    also = read_list(options["--also"])
    copied = {identity for identity, _ in read_list(options["--copy"])}

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    removed = [key for key in old_sinks if key not in new_sinks]
    if removed:
        raise SystemExit(f"eco_cones: {len(removed)} sinks of the released netlist are gone, such as {removed[0]}")
    unknown = [key for key in also if key not in new_sinks]
    if unknown:
        raise SystemExit(f"eco_cones: {len(unknown)} pins of --also are no sinks, such as {unknown[0]}")

    old_signature = {key: old.signature(net) for key, (name, net) in old_sinks.items()}
    old_cell_of = {old.identity(name): name for name in old.instances if old.boundary(name)}

    # Old nets by signature, where their driver is still in the routed design
    # and still gives the same function there. The layout's repair may turn
    # a buffer into an inverter and take the inversion into the gates that
    # follow, so a gate of the synthesized netlist can have changed function
    # under its own name.
    reusable = {}
    for net, (name, pin, bit) in old.driver.items():
        if name in ("port", "assign") or name not in routed_instances:
            continue
        master = old.instances[name][0]
        if old.boundary(name) or is_buffer(master) or "tie" in master:
            continue
        placed_net = routed_instances[name][1].get(pin, [None])[0]
        signature = old.signature(net)
        if placed_net is None or placed.signature(placed_net) != signature:
            continue
        if telling(signature):
            reusable.setdefault(signature, (name, pin))

    # sink pins of old cells by pin and signature, for the clock and reset
    # pins of new registers
    old_pin_nets = {}
    for (identity, pin), (name, net) in old_sinks.items():
        if name == "port":
            continue
        old_pin_nets.setdefault((pin, old.signature(net)), []).append(name)

    ties = {}
    for name, (master, connections) in routed_instances.items():
        if master == "sg13g2_tiehi":
            ties.setdefault("1", (name, "L_HI"))
        if master == "sg13g2_tielo":
            ties.setdefault("0", (name, "L_LO"))

    lines = []
    gates = []
    realized = {}
    counts = {"gates": 0, "reused": 0, "registers": 0, "connections": 0}

    def realize(net, reuse):
        if (net, reuse) in realized:
            return realized[(net, reuse)]
        signature = new.signature(net)
        name, pin, bit = new.driver.get(net, (None, None, None))
        if net in ("1'b0", "1'b1") or (name not in (None, "port", "assign") and "tie" in new.instances[name][0]):
            reference = ("out",) + ties["1" if signature else "0"]
        elif name == "port":
            reference = ("port", pin)
        elif name == "assign":
            reference = realize(pin, reuse)
        elif new.boundary(name):
            owner = old_cell_of.get(new.identity(name), name)
            reference = ("out", owner, pin if bit is None else f"{pin}[{bit}]")
        elif is_buffer(new.instances[name][0]):
            reference = realize(new.instances[name][1]["A"][0], reuse)
        elif reuse and signature in reusable:
            reference = ("out",) + reusable[signature]
            counts["reused"] += 1
        else:
            master, connections = new.instances[name]
            inputs = cells[master][0]
            terms = [(input_pin, realize(connections[input_pin][0], reuse))
                     for input_pin in sorted(connections) if input_pin in inputs]
            gate = f"eco_{counts['gates']}"
            counts["gates"] += 1
            gates.append((gate, master, pin, terms))
            lines.append(f"eco_gate {gate} {master} {pin} {{{' '.join(p + ' ' + tcl(r) for p, r in terms)}}}")
            reference = ("out", gate, pin)
        realized[(net, reuse)] = reference
        return reference

    def common_prefix(a, b):
        size = 0
        while size < min(len(a), len(b)) and a[size] == b[size]:
            size += 1
        return size

    changed = []
    for key, (name, net) in sorted(new_sinks.items()):
        if key in also or key not in old_signature or old_signature[key] != new.signature(net):
            changed.append(key)

    registers = []
    new_cells = sorted({new_sinks[key][0] for key in changed if key not in old_sinks})
    for name in new_cells:
        master, connections = new.instances[name]
        terms = []
        for pin in sorted(connections):
            if pin not in cells[master][0]:
                continue
            net = connections[pin][0]
            candidates = old_pin_nets.get((pin, new.signature(net)), [])
            if candidates and pin != "D":
                like = max(candidates, key=lambda other: common_prefix(other, name))
                terms.append((pin, ("in", like, pin)))
            else:
                terms.append((pin, realize(net, new.identity(name) not in copied)))
        registers.append((name, master, terms))
        lines.append(f"eco_register {{{name}}} {master} {{{' '.join(p + ' ' + tcl(r) for p, r in terms)}}}")
        counts["registers"] += 1

    connections = []
    for key in changed:
        if key not in old_sinks:
            continue
        name, net = new_sinks[key]
        owner, _ = old_sinks[key]
        reference = realize(net, key[0] not in copied)
        connections.append((owner, key[1], reference))
        if owner == "port":
            lines.append(f"eco_connect_port {key[1]} {tcl(reference)}")
        else:
            lines.append(f"eco_connect {{{owner}}} {key[1]} {tcl(reference)}")
        counts["connections"] += 1

    with open(out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the released and patched netlists\n")
        handle.write(f"# changed sinks {len(changed)}, new registers {counts['registers']}, "
                     f"new gates {counts['gates']}, reused nets {counts['reused']}\n")
        for key in changed:
            handle.write(f"#   changed {key[0]} {key[1]}\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"eco_cones: {len(changed)} changed sinks, {counts['registers']} new registers, "
          f"{counts['gates']} new gates, {counts['reused']} nets reused, "
          f"{counts['connections']} pins reconnected")

    if options["--netlist"]:
        write_applied(old_netlist, old, gates, registers, connections, options["--netlist"])


def tcl(reference):
    return "{" + " ".join(reference) + "}"


PORT_BITS = set()


def escaped(name):
    if name in PORT_BITS or re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
        return name
    return "\\" + name + " "


def write_applied(path, old, gates, registers, connections, out):
    """The released synthesized netlist with the changes, for the proof."""
    instances = {name: (master, {pin: list(nets) for pin, nets in conns.items()})
                 for name, (master, conns) in old.instances.items()}
    PORT_BITS.update(old.ports["input"] + old.ports["output"])
    wires = set()

    def net_of(reference):
        kind = reference[0]
        if kind == "port":
            return reference[1]
        owner, pin = reference[1], reference[2]
        bit = None
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match and owner in instances and pin not in instances[owner][1]:
            pin, bit = match.group(1), int(match.group(2))
        nets = instances[owner][1].get(pin)
        if nets is None:
            net = f"eco_net_{owner}_{pin}".replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")
            instances[owner][1][pin] = [net]
            wires.add(net)
            return net
        return nets[len(nets) - 1 - bit] if bit is not None else nets[0]

    for gate, master, pin, terms in gates:
        instances[gate] = (master, {pin: [f"{gate}_{pin}"]})
        wires.add(f"{gate}_{pin}")
    for name, master, terms in registers:
        instances[name] = (master, {"Q": [f"eco_net_{name}_Q".replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")]})
        wires.add(instances[name][1]["Q"][0])
    for gate, master, pin, terms in gates:
        for input_pin, reference in terms:
            instances[gate][1][input_pin] = [net_of(reference)]
    for name, master, terms in registers:
        for pin, reference in terms:
            instances[name][1][pin] = [net_of(reference)]
    assigns = []
    for owner, pin, reference in connections:
        if owner == "port":
            assigns.append((pin, net_of(reference)))
            continue
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match and pin not in instances[owner][1]:
            base, bit = match.group(1), int(match.group(2))
            nets = instances[owner][1][base]
            nets[len(nets) - 1 - bit] = net_of(reference)
        else:
            instances[owner][1][pin] = [net_of(reference)]

    text = open(path).read()
    header = text[:text.index(";", text.index("module")) + 1]
    body = []
    for statement in text.split(";"):
        stripped = statement.strip()
        if re.match(r"(input|output|wire)\b", stripped):
            body.append("  " + stripped + " ;")
    for wire in sorted(wires):
        body.append(f"  wire {escaped(wire)};")
    for name, (master, conns) in instances.items():
        pins = []
        for pin, nets in conns.items():
            if len(nets) == 1:
                pins.append(f".{pin}({escaped(nets[0])})")
            else:
                pins.append(f".{pin}({{ {', '.join(escaped(n) for n in nets)} }})")
        body.append(f"  {master} {escaped(name)} ({', '.join(pins)});")
    for left, right in assigns:
        body.append(f"  assign {escaped(left)} = {escaped(right)};")
    with open(out, "w") as handle:
        handle.write(header + "\n" + "\n".join(body) + "\nendmodule\n")


if __name__ == "__main__":
    main(sys.argv)
