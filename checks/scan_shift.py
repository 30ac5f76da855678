#!/usr/bin/env python3
"""Scan shift of every chain of a stitched netlist, traced and simulated."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]")


class Design:
    """Flat view of the chains' nets through the hierarchy."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.loads = {}
        self.ports = {}
        for module in modules.values():
            loads = {}
            for name, (cell, connections) in module.instances.items():
                if cell in modules:
                    ports = self.block_ports(modules[cell], connections)
                    self.ports[(module.name, name)] = ports
                    for bit, net in ports.items():
                        loads.setdefault(net, []).append((name, bit))
                    continue
                for pin, bits in connections.items():
                    for bit in bits:
                        loads.setdefault(bit, []).append((name, pin))
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    loads.setdefault(source, []).append((None, target))
            self.loads[module.name] = loads

    @staticmethod
    def block_ports(block, connections):
        """Outer net of each port bit of a block instance.

        A block placed from its abstract is written with one connection a bit.
        """
        ports = {}
        for pin, bits in connections.items():
            if pin in block.directions:
                ports.update(zip(block.bits(pin), bits))
            elif bits and pin.split("[")[0] in block.directions:
                ports[pin] = bits[0]
        return ports

    def module_of(self, path):
        module = self.top
        for _, instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    def reach(self, path, net):
        """Scan inputs and top ports behind net, through buffers, inverters and hierarchy.

        Each is (kind, path, name, parity): kind "flop" or "port".
        """
        found = []
        pending = [(path, net, 0)]
        seen = set()
        while pending:
            path, net, parity = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.module_of(path)

            # Up through an output port
            port = net.split("[")[0]
            if module.directions.get(port) == "output" and net in module.bits(port):
                if not path:
                    if port == "scan_out":
                        found.append(("port", path, net, parity))
                else:
                    outer = self.ports[path[-1]].get(net)
                    if outer is not None:
                        pending.append((path[:-1], outer, parity))

            for instance, pin in self.loads[module.name].get(net, []):
                if instance is None:
                    pending.append((path, pin, parity))
                    continue
                cell, connections = module.instances[instance]
                if cell in self.modules:
                    if self.modules[cell].directions.get(pin.split("[")[0]) == "input":
                        pending.append((path + ((module.name, instance),), pin, parity))
                    continue
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", path, instance, parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.extend((path, bit, parity) for bit in connections.get("Y", []))
                elif INVERTER.match(cell) and pin == "A":
                    pending.extend((path, bit, parity ^ 1) for bit in connections.get("Y", []))
        return found

    def trace(self, chain, members=None):
        """Length and inversion of one chain, or a reason why it does not reach its output."""
        path, net = (), f"scan_in[{chain}]"
        length = 0
        inversion = 0
        visited = set()
        while True:
            targets = self.reach(path, net)
            if not targets:
                where = "/".join(instance for _, instance in path) or self.top.name
                return None, None, f"cut after {length} flops at net {net} of {where}"
            if len(targets) > 1:
                names = ", ".join(name for _, _, name, _ in targets[:4])
                return None, None, f"forks after {length} flops into {names}"
            kind, path, name, parity = targets[0]
            inversion ^= parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return None, None, f"ends at {name} after {length} flops"
                return length, inversion, None
            if (path, name) in visited:
                return None, None, f"loops back to {name}"
            visited.add((path, name))
            if members is not None:
                members.add((path, name))
            length += 1
            inversion ^= 1
            cell, connections = self.module_of(path).instances[name]
            outputs = connections.get("QN", [])
            if not outputs:
                return None, None, f"cut after {length} flops at the open QN of {name}"
            net = outputs[0]

    def scan_flops(self, module=None, path=()):
        module = module or self.top
        found = []
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                found += self.scan_flops(self.modules[cell], path + ((module.name, name),))
            elif SCAN_FLOP.match(cell):
                found.append((path, name))
        return found


def write_bench(path, top, chains, clocks, period, cycles, pattern_file, output_file):
    """Bench that holds scan_en high, drives the patterns in and records scan_out."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    lines += [
        f"  reg [{chains - 1}:0] scan_in = {chains}'b0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer record;",
        "",
    ]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", ""]
    for clock in clocks:
        lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")
    lines += [
        "",
        "  // Sample just before each rising edge, then present the next bit",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    record = $fopen(\"{output_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      $fwrite(record, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(record);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measure(sent, seen, limit):
    """Delay and inversion by which seen repeats sent, or None."""
    for delay in range(0, limit + 1):
        tail = seen[delay:]
        if not tail or any(bit not in "01" for bit in tail):
            continue
        for inversion in (0, 1):
            if all(int(bit) == sent[index] ^ inversion for index, bit in enumerate(tail)):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist; repeat for blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--cells", required=True, help="folder of cell models, every .v file in it")
    parser.add_argument("--model", action="append", default=[], help="macro model file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period", type=float, default=10.0, help="ns, every clock")
    parser.add_argument("--extra", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    failures = []

    # Chains in the netlist
    try:
        modules = netlist.read(options.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    if options.top not in modules:
        print(f"FAIL no module {options.top} in {' '.join(options.netlist)}")
        return 1
    design = Design(modules, options.top)
    top = design.top
    chains = len(top.bits("scan_in"))
    if any(port not in top.directions for port in ("scan_en", "scan_in", "scan_out")) \
            or chains != len(top.bits("scan_out")):
        print(f"FAIL {options.top} lacks matching scan_en, scan_in and scan_out ports")
        return 1

    traced = []
    members = set()
    for chain in range(chains):
        length, inversion, problem = design.trace(chain, members)
        if problem:
            failures.append(f"chain {chain} {problem}")
        traced.append((length, inversion))
    scan_flops = design.scan_flops()
    print(f"{options.top}: {chains} chains, {len(members)} of {len(scan_flops)} scan flops on them")
    for path, name in [flop for flop in scan_flops if flop not in members][:8]:
        print(f"  not on a chain: {'/'.join([instance for _, instance in path] + [name])}")

    # Patterns
    longest = max([length for length, _ in traced if length] or [0])
    cycles = longest + options.extra
    generator = random.Random(options.seed)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    pattern_file = os.path.join(options.work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Simulation
    bench = os.path.join(options.work, "scan_shift_bench.v")
    output_file = os.path.join(options.work, "scan_out.txt")
    binary = os.path.join(options.work, "scan_shift.vvp")
    for stale in (output_file, binary):
        if os.path.exists(stale):
            os.remove(stale)
    write_bench(bench, top, chains, options.clock, options.period, cycles,
                os.path.abspath(pattern_file), os.path.abspath(output_file))
    compile_log = os.path.join(options.work, "compile.log")
    run_log = os.path.join(options.work, "run.log")
    cells = sorted(os.path.join(options.cells, name) for name in os.listdir(options.cells) if name.endswith(".v"))
    if not cells:
        print(f"FAIL no cell models in {options.cells}")
        return 1
    steps = [
        ("compilation", compile_log, ["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", binary, bench,
                                      *cells, *options.model, *options.netlist]),
        ("simulation", run_log, ["vvp", "-n", binary]),
    ]
    for step, log_file, command in steps:
        with open(log_file, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            except OSError as error:
                print(f"FAIL {step}: {error}")
                return 1
        if status != 0:
            print(f"FAIL {step}, see {log_file}")
            return 1
    try:
        with open(output_file) as handle:
            rows = [line.strip() for line in handle if line.strip()]
    except OSError:
        rows = []
    if len(rows) != cycles:
        print(f"FAIL simulation recorded {len(rows)} of {cycles} cycles, see {run_log}")
        return 1
    seen = [[row[chains - 1 - chain].lower() for row in rows] for chain in range(chains)]

    # Comparison
    print(f"{'chain':>5} {'length':>7} {'inverts':>8} {'shifted':>8}  result")
    for chain in range(chains):
        length, inversion = traced[chain]
        result = measure(sent[chain], seen[chain], cycles - options.extra // 2)
        if result is None:
            failures.append(f"chain {chain} does not shift its pattern out")
        elif length is not None and result != (length, inversion):
            failures.append(f"chain {chain} shifts with length {result[0]} and inversion {result[1]}, "
                            f"the netlist has {length} and {inversion}")
        passed = length is not None and result == (length, inversion)
        shown_length = "-" if length is None else str(length)
        shown_inversion = "-" if inversion is None else ("yes" if inversion else "no")
        shown_shift = "-" if result is None else str(result[0])
        print(f"{chain:5d} {shown_length:>7} {shown_inversion:>8} {shown_shift:>8}  {'pass' if passed else 'FAIL'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {chains} chains shift, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
