#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py : testbench that flushes a pattern through every chain
# -----------------------------------------------------------------------------
import argparse
import re
import sys


# Chains as the stitching step reports them, one line a chain: index,
# input, output, clocks, flops, flops inside blocks, last cell
def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if len(fields) < 5 or not fields[0].isdigit():
            continue
        inside = int(fields[5]) if len(fields) > 6 else 0
        chains.append((fields[1], fields[2], int(fields[4]), inside))
    if not chains:
        sys.exit("scan_flush: no chains in %s" % path)
    return chains


def top_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit("scan_flush: no module %s in %s" % (top, netlist))
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(2), re.M):
        size = 1
        if width:
            high, low = [int(value) for value in re.findall(r"\d+", width)]
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    return ports, match.group(2)


def count_scan_flops(body, masters):
    return sum(len(re.findall(r"^\s*%s\s" % re.escape(master), body, re.M)) for master in masters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the level, for its ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, help="chain report")
    parser.add_argument("--clock", required=True, help="shift clock port")
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1 in shift")
    parser.add_argument("--scan-flops", nargs="*", default=[],
                        help="scan flop cells, each of which must stand in a chain of this level")
    parser.add_argument("--patterns", type=int, default=256, help="bits checked at each output")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    chains = []
    for path in arguments.chains:
        chains.extend(read_chains(path))

    ports, body = top_ports(arguments.netlist, arguments.top)

    # Every scan flop of the level stands in exactly one chain
    if arguments.scan_flops:
        flops = count_scan_flops(body, arguments.scan_flops)
        stitched = sum(length - inside for _, _, length, inside in chains)
        if flops != stitched:
            sys.exit("scan_flush: %d scan flops in the netlist, %d in the chains" % (flops, stitched))

    for port in [arguments.clock] + arguments.high:
        if port not in ports:
            sys.exit("scan_flush: %s is not a port of %s" % (port, arguments.top))

    bit = re.compile(r"^(\w+)\[(\d+)\]$")
    longest = max(length for _, _, length, _ in chains)
    cycles = longest + arguments.patterns

    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    for name, (direction, size) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        width = "[%d:0] " % (size - 1) if size > 1 else ""
        lines.append("  %s %s%s;" % (kind, width, name))
    lines += ["", "  %s dut (" % arguments.top]
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports)))
    lines += ["  );", ""]

    lines.append("  // Inputs held for shift")
    lines.append("  initial begin")
    for name, (direction, size) in sorted(ports.items()):
        if direction != "input":
            continue
        value = "'1" if name in arguments.high else "'0"
        lines.append("    %s = %s;" % (name, value))
    lines += ["  end", ""]

    lines.append("  // Shift clock of 40 ns")
    lines.append("  always #20 %s = ~%s;" % (arguments.clock, arguments.clock))
    lines.append("")

    lines.append("  // One pattern for each chain, from a 31-bit LFSR")
    lines.append("  localparam int CHAINS = %d;" % len(chains))
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  logic [CYCLES-1:0] pattern [CHAINS];")
    lines.append("  int length [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("  initial begin")
    lines.append("    logic [30:0] state;")
    lines.append("    state = 31'h5A5A_1234;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("        pattern[chain][cycle] = state[0];")
    lines.append("        state = {state[29:0], state[30] ^ state[27]};")
    lines.append("      end")
    lines.append("      errors[chain] = 0;")
    lines.append("    end")
    for index, (_, _, length, _) in enumerate(chains):
        lines.append("    length[%d] = %d;" % (index, length))
    lines += ["  end", ""]

    def port_expression(name):
        match = bit.match(name)
        if match and match.group(1) in ports:
            return "%s[%s]" % (match.group(1), match.group(2))
        if name in ports:
            return name
        sys.exit("scan_flush: %s is not a port of %s" % (name, arguments.top))

    lines.append("  // Drive at the falling edge, check just before the rising edge")
    lines.append("  initial begin")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(negedge %s);" % arguments.clock)
    for index, (scan_in, _, _, _) in enumerate(chains):
        lines.append("      %s = pattern[%d][cycle];" % (port_expression(scan_in), index))
    lines.append("      #19;")
    for index, (_, scan_out, _, _) in enumerate(chains):
        lines.append("      if (cycle >= length[%d] && cycle - length[%d] < %d) begin"
                     % (index, index, arguments.patterns))
        lines.append("        if (%s !== pattern[%d][cycle - length[%d]]) errors[%d]++;"
                     % (port_expression(scan_out), index, index, index))
        lines.append("      end")
    lines.append("    end")
    lines.append("    @(negedge %s);" % arguments.clock)
    for index, (scan_in, scan_out, length, _) in enumerate(chains):
        lines.append('    $display("scan_flush: chain %s to %s, %d flops, %%0d of %d bits wrong", errors[%d]);'
                     % (scan_in, scan_out, length, arguments.patterns, index))
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append('      if (errors[chain] != 0) $error("scan_flush: chain %0d FAILS", chain);')
    lines.append("    end")
    lines.append('    $display("scan_flush: done");')
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule", ""]

    open(arguments.output, "w").write("\n".join(lines))
    print("scan_flush: %d chains, longest %d flops, %d cycles" % (len(chains), longest, cycles))


if __name__ == "__main__":
    main()
