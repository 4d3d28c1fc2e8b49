#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched netlist, in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys

# no __pycache__ beside the scripts in the checkout
sys.dont_write_bytecode = True

import cell_models  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Structural Verilog
# Enough of the language for the netlists that yosys and openroad write: declarations,
# plain assigns and instances with named connections. Escaped names lose their
# backslash, so "\a[3] " and the bit a[3] are the same net here.
class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse(tokens, top)

    def parse(self, tokens, top):
        position = 0
        while position < len(tokens):
            if tokens[position] == "module" and tokens[position + 1] == top:
                break
            position += 1
        else:
            raise NetlistError(f"no module {top}")
        position = tokens.index(";", position) + 1

        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                equal = statement.index("=")
                self.assigns.append((self.bits(statement[1:equal]), self.bits(statement[equal + 1:])))
            elif (len(statement) > 2 and statement[2] == "(") or statement[1] == "#":
                self.instance(statement)
            else:
                raise NetlistError(f"cannot read the statement '{' '.join(statement[:8])}'")

    def declare(self, statement):
        width = None
        names = statement[1:]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            width = (high, low)
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            self.widths[name] = width
            if statement[0] != "wire":
                self.ports[name] = statement[0]

    def instance(self, statement):
        cell = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                index += 1
                if depth == 0:
                    break
        name = statement[index]
        connections = {}
        body = statement[index + 2:-1]
        cursor = 0
        while cursor < len(body):
            if body[cursor] != ".":
                cursor += 1
                continue
            pin = body[cursor + 1]
            depth = 0
            start = cursor + 2
            cursor = start
            while True:
                depth += {"(": 1, ")": -1}.get(body[cursor], 0)
                cursor += 1
                if depth == 0:
                    break
            connections[pin] = self.bits(body[start + 1:cursor - 1])
        self.instances[name] = (cell, connections)

    def bits(self, tokens):
        """Net names of an expression, most significant bit first; constants stay as they are."""
        if not tokens:
            return []
        if tokens[0] == "{":
            found = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    found += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return found + self.bits(part)
        if "'" in tokens[0]:
            return [tokens[0]]
        name = tokens[0]
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                return [f"{name}[{bit}]" for bit in span(int(tokens[2]), int(tokens[4]))]
            return [f"{name}[{tokens[2]}]"]
        width = self.widths.get(name)
        if width:
            return [f"{name}[{bit}]" for bit in span(*width)]
        return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# Chains
# A stage is the net from one scan flop's output to the next one's SI, through
# buffers, inverters and assigns. Each inversion on the way, and each QN output,
# flips the chain's polarity.
class Chains:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.loads = {}
        self.scan_flops = set()
        self.repeaters = {}
        for name, (cell, connections) in netlist.instances.items():
            ports = directions.get(cell)
            if ports is None:
                continue
            if "SI" in ports and "SE" in ports:
                self.scan_flops.add(name)
            outputs = [pin for pin, direction in ports.items() if direction == "output"]
            inputs = [pin for pin, direction in ports.items() if direction == "input"]
            if len(outputs) == 1 and len(inputs) == 1:
                function = re.sub(r"[\s()]", "", functions.get(cell, {}).get(outputs[0], ""))
                if function == inputs[0]:
                    self.repeaters[name] = (inputs[0], outputs[0], 0)
                elif function == "!" + inputs[0]:
                    self.repeaters[name] = (inputs[0], outputs[0], 1)
            for pin, nets in connections.items():
                if ports.get(pin) == "input":
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for targets, sources in netlist.assigns:
            for target, source in zip(targets, sources):
                self.aliases.setdefault(source, []).append(target)

    def next_stops(self, net, parity, outputs):
        """Scan flop SI pins and scan outputs reached from a net: [(kind, name, parity)]."""
        stops = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("out", net, parity))
            for target in self.aliases.get(net, []):
                pending.append((target, parity))
            for name, pin in self.loads.get(net, []):
                if name in self.scan_flops and pin == "SI":
                    stops.append(("flop", name, parity))
                elif name in self.repeaters and pin == self.repeaters[name][0]:
                    _, output, inverts = self.repeaters[name]
                    for target in self.netlist.instances[name][1].get(output, []):
                        pending.append((target, parity ^ inverts))
        return stops

    def trace(self, scan_in, outputs):
        """Flops of the chain from scan_in, its scan output and its polarity."""
        flops = []
        stops = self.next_stops(scan_in, 0, outputs)
        while True:
            if len(stops) != 1:
                where = flops[-1] if flops else scan_in
                found = ", ".join(name for _, name, _ in stops) or "nothing"
                raise NetlistError(f"the chain from {scan_in} reaches {found} after {where}")
            kind, name, parity = stops[0]
            if kind == "out":
                return flops, name, parity
            if name in flops:
                raise NetlistError(f"the chain from {scan_in} loops at {name}")
            flops.append(name)
            connections = self.netlist.instances[name][1]
            stops = []
            for pin, inverts in (("Q", 0), ("QN", 1)):
                for net in connections.get(pin, []):
                    stops += self.next_stops(net, parity ^ inverts, outputs)


def write_netlist_from_odb(odb, work):
    netlist = os.path.join(work, "stitched.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise NetlistError("openroad could not write the netlist:\n" + result.stdout + result.stderr)
    return netlist


def physical_cell_stubs(netlist, directions, work):
    """Empty models for taps, fill and decap, which have no Liberty view."""
    missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in directions})
    physical = [cell for cell in missing if re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
    unknown = [cell for cell in missing if cell not in physical]
    if unknown:
        raise NetlistError(f"no model for {', '.join(unknown)}")
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as stream:
        for cell in physical:
            stream.write(f"module {cell} ();\nendmodule\n")
    return stubs


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched netlist")
    source.add_argument("--odb", help="database to write the stitched netlist from")
    parser.add_argument("--top", default="coniston_lfu")
    parser.add_argument("--chains", type=int, help="number of chains the design must have")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "hclk", "ft_clk"],
                        help="ports that the one shift clock drives")
    parser.add_argument("--liberty", nargs="+", default=os.environ.get("LIBS_TT", "").split(),
                        help="Liberty files the cell models are made from (default: $LIBS_TT)")
    parser.add_argument("--sram-model",
                        default=os.path.join(flow_home, "platforms/asap7/verilog/fakeram_256x128.v"))
    parser.add_argument("--work", default=os.path.join(os.getcwd(), "build/checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and run each")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    try:
        models = cell_models.build(arguments.liberty,
                                   os.path.join(os.path.dirname(os.path.abspath(arguments.work)), "models"))
        if arguments.odb:
            if not os.path.isfile(arguments.odb):
                fail(f"cannot read {arguments.odb}")
            path = write_netlist_from_odb(os.path.abspath(arguments.odb), arguments.work)
        else:
            path = arguments.netlist
            if not os.path.isfile(path):
                fail(f"cannot read {path}")
        sram_model = cell_models.without_specify(arguments.sram_model, arguments.work)
        directions = cell_models.module_ports(models)
        directions.update(cell_models.module_ports(sram_model))
        netlist = Netlist(path, arguments.top)
        stubs = physical_cell_stubs(netlist, directions, arguments.work)
    except (cell_models.ModelError, NetlistError, OSError, IndexError, ValueError) as error:
        fail(str(error))

    # Chains from the netlist
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            fail(f"{arguments.top} has no port {port}")
    chain_count = len(netlist.bits(["scan_in"]))
    if len(netlist.bits(["scan_out"])) != chain_count:
        fail("scan_in and scan_out differ in width")
    if arguments.chains is not None and chain_count != arguments.chains:
        fail(f"{chain_count} chains, expected {arguments.chains}")

    chains = Chains(netlist, directions, cell_models.output_functions(arguments.liberty))
    outputs = set(netlist.bits(["scan_out"]))
    lengths = []
    polarities = []
    chained = set()
    broken = False
    for index in range(chain_count):
        try:
            flops, end, parity = chains.trace(f"scan_in[{index}]", outputs)
        except NetlistError as error:
            print(f"MISS: {error}")
            broken = True
            lengths.append(0)
            polarities.append(0)
            continue
        if end != f"scan_out[{index}]":
            print(f"MISS: the chain from scan_in[{index}] ends at {end}")
            broken = True
        if not flops:
            print(f"MISS: scan_in[{index}] reaches {end} through no flop")
            broken = True
        chained.update(flops)
        lengths.append(len(flops))
        polarities.append(parity)
        print(f"scan_shift_chain{index}_length: {len(flops)}")
        print(f"scan_shift_chain{index}_inverting: {parity}")

    unchained = chains.scan_flops - chained
    print(f"scan_shift_chains: {chain_count}")
    print(f"scan_shift_scan_flops: {len(chains.scan_flops)}")
    print(f"scan_shift_unchained_flops: {len(unchained)}")
    for name in sorted(unchained)[:20]:
        print(f"MISS: scan flop {name} is on no chain")
    if broken or unchained:
        fail("the chains in the netlist are broken")

    # Shift patterns
    # Each chain gets its own random bits, enough to fill the longest chain and then
    # 64 more cycles, so that a chain one flop too short or too long is caught.
    cycles = max(lengths) + 64
    generator = random.Random(7)
    stimulus = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles + 1)]
    with open(os.path.join(arguments.work, "stimulus.mem"), "w") as stimulus_file, \
            open(os.path.join(arguments.work, "expected.mem"), "w") as expected_file, \
            open(os.path.join(arguments.work, "checked.mem"), "w") as checked_file:
        for cycle in range(1, cycles + 1):
            expected = []
            checked = []
            for index in range(chain_count):
                source = cycle - lengths[index] + 1
                checked.append(1 if source >= 1 else 0)
                expected.append(stimulus[source][index] ^ polarities[index] if source >= 1 else 0)
            stimulus_file.write("".join(str(bit) for bit in reversed(stimulus[cycle])) + "\n")
            expected_file.write("".join(str(bit) for bit in reversed(expected)) + "\n")
            checked_file.write("".join(str(bit) for bit in reversed(checked)) + "\n")

    # Testbench
    # One 100 MHz clock drives every clock port, scan_en is 1 and every other input 0.
    connections = []
    for port, direction in netlist.ports.items():
        if port in arguments.clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    work = os.path.abspath(arguments.work)
    testbench = os.path.join(work, "scan_shift_tb.sv")
    with open(testbench, "w") as stream:
        stream.write(f"""// generated by scripts/scan_shift.py
`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int Cycles = {cycles};
  localparam int Chains = {chain_count};
  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic [Chains-1:0] stimulus [1:Cycles];
  logic [Chains-1:0] expected [1:Cycles];
  logic [Chains-1:0] checked [1:Cycles];
  int errors [Chains];

  {arguments.top} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{work}/stimulus.mem", stimulus);
    $readmemb("{work}/expected.mem", expected);
    $readmemb("{work}/checked.mem", checked);
    for (int chain = 0; chain < Chains; chain++) errors[chain] = 0;
    for (int cycle = 1; cycle <= Cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < Chains; chain++)
        if (checked[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) errors[chain]++;
    end
    for (int chain = 0; chain < Chains; chain++) $display("scan_shift_chain%0d_errors: %0d", chain, errors[chain]);
    $display("scan_shift_cycles: %0d", Cycles);
    $finish;
  end
endmodule
""")

    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", testbench, models, sram_model, stubs, path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            fail("iverilog could not compile the netlist")
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {arguments.timeout} s")
    log = os.path.join(work, "scan_shift.log")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)

    errors = {int(index): int(count) for index, count in
              re.findall(r"^scan_shift_chain(\d+)_errors: (\d+)", result.stdout, re.M)}
    if result.returncode != 0 or len(errors) != chain_count or "scan_shift_cycles:" not in result.stdout:
        fail(f"the simulation did not finish, see {log}")
    print(f"scan_shift_cycles: {cycles}")
    for index in range(chain_count):
        print(f"scan_shift_chain{index}_errors: {errors[index]}")
    failing = [index for index in range(chain_count) if errors[index]]
    if failing:
        fail(f"chains {failing} do not shift the pattern through, see {log}")


if __name__ == "__main__":
    main()
