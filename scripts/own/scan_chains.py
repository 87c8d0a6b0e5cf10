#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from netlist import NetlistError, instance_bits, read_netlist

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def report(message):
    print(f"scan: {message}", flush=True)


class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        self.block_pins = {}
        self.masters = {}
        for master, name, pins in module["instances"]:
            self.masters[master] = self.masters.get(master, 0) + 1
            if master in blocks:
                bits = instance_bits(pins, blocks[master]["module"]["ports"])
                self.block_pins[name] = bits
                for pin, (direction, net) in bits.items():
                    if direction == "input":
                        self.load(net, master, name, pin)
                continue
            for pin, nets in pins.items():
                if pin in ("Y", "QN") and (SCAN_FLOP.match(master) or BUFFER.match(master) or INVERTER.match(master)):
                    self.outputs.setdefault(name, {})[pin] = nets[0]
                else:
                    self.load(nets[0], master, name, pin)
        for target, source in module["assigns"]:
            self.load(source, "assign", target, "A")

    def load(self, net, master, name, pin):
        if net is not None:
            self.loads.setdefault(net, []).append((master, name, pin))

    # Follow a net through buffers and inverters to the next scan input
    def next_stop(self, net, end_port):
        found = []
        inversions = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for master, name, pin in self.loads.get(current, []):
                if master == "assign":
                    if name == end_port:
                        found.append(("end", name, pin, inversions[current]))
                    elif name not in inversions:
                        inversions[name] = inversions[current]
                        pending.append(name)
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, master, inversions[current]))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", name, (master, pin), inversions[current]))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.output_of(name)
                    if output is not None and output not in inversions:
                        inversions[output] = inversions[current] + (1 if INVERTER.match(master) else 0)
                        pending.append(output)
            if current == end_port:
                found.append(("end", end_port, None, inversions[current]))
        return found

    def output_of(self, name):
        outputs = self.outputs.get(name, {})
        return outputs.get("Y")

    def net_of_pin(self, instance, pin):
        return self.block_pins[instance][pin][1]

    # Trace one chain from its scan input port to its scan output port
    def trace(self, index):
        net = f"scan_in[{index}]"
        end_port = f"scan_out[{index}]"
        flops = []
        inversions = 0
        visited = set()
        while True:
            stops = self.next_stop(net, end_port)
            scan_stops = [stop for stop in stops if stop[0] != "end"]
            if len(scan_stops) > 1:
                names = ", ".join(stop[1] for stop in scan_stops[:4])
                raise NetlistError(f"chain {index}: {net} reaches {len(scan_stops)} scan inputs ({names})")
            if not scan_stops:
                ends = [stop for stop in stops if stop[0] == "end"]
                if not ends:
                    raise NetlistError(f"chain {index}: {net} reaches neither a scan input nor {end_port}")
                return flops, (inversions + ends[0][3]) % 2
            kind, name, detail, inverted = scan_stops[0]
            if name in visited:
                raise NetlistError(f"chain {index}: loops at {name}")
            visited.add(name)
            if kind == "flop":
                flops.append(name)
                inversions += inverted + 1
                net = self.output_pin_net(name, "QN")
            else:
                master, pin = detail
                block = self.blocks[master]
                chain = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                block_flops, block_inverted = block["chains"][chain]
                flops.extend(f"{name}/{flop}" for flop in block_flops)
                inversions += inverted + block_inverted
                net = self.net_of_pin(name, f"scan_out[{chain}]")

    def output_pin_net(self, instance, pin):
        net = self.outputs.get(instance, {}).get(pin)
        if net is None:
            raise NetlistError(f"{instance}.{pin} drives no net")
        return net

    def scan_flop_count(self):
        count = sum(number for master, number in self.masters.items() if SCAN_FLOP.match(master))
        for master, block in self.blocks.items():
            count += self.masters.get(master, 0) * block["flops"]
        return count


def chain_count(module):
    ports = module["ports"]
    if "scan_in" not in ports or ports["scan_in"][1] is None:
        raise NetlistError(f"{module['name']} has no scan_in bus")
    msb, lsb = ports["scan_in"][1]
    return abs(msb - lsb) + 1


def trace_level(module, blocks, label):
    design = Design(module, blocks)
    chains = []
    for index in range(chain_count(module)):
        flops, inverted = design.trace(index)
        if not flops:
            raise NetlistError(f"chain {index} of {label} holds no flop")
        chains.append((flops, inverted))
        report(f"{label} chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")
    total = design.scan_flop_count()
    return design, chains, total


# Clock gate model, since the Liberty reader leaves integrated gates out
def clock_gate_models(masters):
    text = []
    for master in sorted(masters):
        text.append(f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(*) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
""")
    return "\n".join(text)


def design_include(module):
    lines = [f"{module['name']} dut ("]
    connections = []
    for port, (direction, width) in module["ports"].items():
        if port in ("clk", "pclk"):
            connections.append(f"  .{port}(clk)")
        elif port == "scan_en":
            connections.append(f"  .{port}(scan_en)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif direction == "input":
            value = "'1" if port in ("rst_n", "presetn") else "'0"
            connections.append(f"  .{port}({value})")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def run(command, log, cwd):
    report(f"running {' '.join(str(part) for part in command[:3])} ... (log {log})")
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block below")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--margin", type=int, default=64)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Trace the blocks, then the level
    try:
        blocks = {}
        netlists = []
        for entry in args.block:
            name, path = entry.split("=", 1)
            report(f"reading {path}")
            module = read_netlist(path)[name]
            design, chains, total = trace_level(module, {}, name)
            blocks[name] = {"module": module, "chains": chains, "flops": total}
            netlists.append(path)
        report(f"reading {args.netlist}")
        modules = read_netlist(args.netlist)
        top = [module for name, module in modules.items() if name not in blocks]
        if len(top) != 1:
            raise NetlistError(f"{args.netlist} holds {len(top)} modules besides the blocks")
        module = top[0]
        design, chains, total = trace_level(module, blocks, module["name"])
    except (NetlistError, KeyError, OSError) as error:
        report(f"trace stopped: {error}")
        print(f"FAIL scan {args.netlist}")
        return 1

    # Figures of the trace
    chained = sum(len(flops) for flops, inverted in chains)
    for index, (flops, inverted) in enumerate(chains):
        print(f"FIGURE scan_chain_{index}_length {len(flops)}")
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_longest_chain {max(len(flops) for flops, inverted in chains)}")
    print(f"FIGURE scan_flops {total}")
    print(f"FIGURE scan_unchained_flops {total - chained}")

    # Write the design's files for the bench
    with open(work / "chains.hex", "w") as output:
        for flops, inverted in chains:
            output.write(f"{(len(flops) << 1) | inverted:08x}\n")
    (work / "scan_design.svh").write_text(design_include(module))
    gates = {master for master in design.masters if CLOCK_GATE.match(master)}
    for block in blocks.values():
        gates |= {master for master, name, pins in block["module"]["instances"] if CLOCK_GATE.match(master)}
    (work / "clock_gates.v").write_text(clock_gate_models(gates))

    # Build cell models from Liberty
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in args.liberty)
    script += "write_verilog -noattr cells.v\n"
    (work / "cells.ys").write_text(script)
    if run(["yosys", "-q", "-l", "cells.log", "cells.ys"], work / "cells.out", work) != 0:
        report("the cell models could not be written")
        print(f"FAIL scan {module['name']}")
        return 1

    # Compile and shift
    sources = ["cells.v", "clock_gates.v"] + [os.path.abspath(path) for path in args.model + netlists]
    sources += [os.path.abspath(args.netlist), os.path.abspath(args.bench)]
    if run(["iverilog", "-g2012", "-o", "scan_bench.vvp", "-s", "scan_bench", f"-Pscan_bench.CHAINS={len(chains)}",
            "-I", "."] + sources,
           work / "compile.log", work) != 0:
        report(f"compile failed, see {work / 'compile.log'}")
        print(f"FAIL scan {module['name']}")
        return 1
    report(f"running vvp -n scan_bench.vvp (log {work / 'shift.log'})")
    lines = []
    with open(work / "shift.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", "scan_bench.vvp", f"+margin={args.margin}"], cwd=work,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("scan:", "FIGURE")):
                print(line, end="", flush=True)
        status = process.wait()
    text = "\n".join(lines)
    if status != 0 or "\nPASS scan bench" not in text or total != chained:
        if total != chained:
            report(f"{total - chained} scan flops are on no chain")
        print(f"FAIL scan {module['name']}")
        return 1
    print(f"PASS scan {module['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
