#!/usr/bin/env python3
"""Scan shift simulation through every chain of a final netlist"""

import argparse
import pathlib
import random
import re
import subprocess
import sys

PARTITION = "ecmp_partition"
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
EXTRA_CYCLES = 64


def log(message):
    print(f"scan_shift: {message}", flush=True)


def modules(text):
    """Module name to body, for every module in a netlist"""
    found = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE):
        found[match.group(1)] = match.group(3)
    return found


def parse_module(body):
    """Ports, instances as (master, name, {pin: net}) and assignments"""
    ports = []
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        match = PORT.match(statement)
        if match:
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
            ports.append((match.group(1), match.group(5), width))
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            assigns.append((target.strip(), source.strip()))
            continue
        match = STATEMENT.match(statement)
        if match:
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                pin = pin.lstrip("\\").strip()
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            instances.append((match.group(1), match.group(2), pins))
    return ports, instances, assigns


class Chains:
    """Scan paths of one module: from each net, the next net along the chain"""

    def __init__(self, instances, assigns, block_chains):
        self.forward = {}
        self.flops = {}
        for master, name, pins in instances:
            if master.startswith("SDFH"):
                self.flops.setdefault(pins.get("SI"), []).append((pins.get("QN"), 1, 1))
            elif re.match(r"(BUF|HB)", master):
                self.forward.setdefault(pins.get("A"), []).append((pins.get("Y"), 0, 0))
            elif re.match(r"(INV|CKINV)", master):
                self.forward.setdefault(pins.get("A"), []).append((pins.get("Y"), 0, 1))
            elif master.startswith("DLL"):
                self.forward.setdefault(pins.get("D"), []).append((pins.get("Q"), 0, 0))
            elif master == PARTITION:
                for index, (length, inverted) in block_chains.items():
                    source = pins.get(f"scan_in[{index}]")
                    target = pins.get(f"scan_out[{index}]")
                    self.forward.setdefault(source, []).append((target, length, inverted))
        for target, source in assigns:
            self.forward.setdefault(source, []).append((target, 0, 0))

    def trace(self, start, ends):
        """Flops and inversions from a scan input net to the scan output net that it reaches"""
        net = start
        length = 0
        inverted = 0
        seen = set()
        while net not in ends:
            if net in seen:
                return None
            seen.add(net)
            if len(self.flops.get(net, [])) == 1:
                net, flops, inversion = self.flops[net][0]
            else:
                steps = [step for step in self.forward.get(net, []) if self.leads_on(step[0], ends)]
                if len(steps) != 1:
                    return None
                net, flops, inversion = steps[0]
            length += flops
            inverted ^= inversion
        return length, inverted, ends[net]

    def leads_on(self, net, ends, depth=64):
        if net in ends or net in self.flops:
            return True
        if depth == 0:
            return False
        return any(self.leads_on(step[0], ends, depth - 1) for step in self.forward.get(net, []))


def chain_table(ports, instances, assigns, block_chains):
    """scan_in index to (flops, inversion, scan_out index)"""
    chains = Chains(instances, assigns, block_chains)
    widths = {name: width for _, name, width in ports}
    ends = {f"scan_out[{index}]": index for index in range(widths["scan_out"])}
    table = {}
    for index in range(widths["scan_in"]):
        found = chains.trace(f"scan_in[{index}]", ends)
        if found is None:
            sys.exit(f"scan_shift: FAIL scan_in[{index}] reaches no scan output")
        table[index] = found
    return table


def cell_models(liberty_files, masters, folder):
    """Cell models from the Liberty functions; flops update 1 ns after the edge so that the clock tree does not race"""
    script = folder / "models.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files if "fake" not in path]
    lines += [f"read_liberty -lib {path}" for path in liberty_files if "fake" in path]
    lines.append(f"write_verilog -noattr {folder / 'liberty_cells.v'}")
    lines.append(f"write_verilog -noattr -blackboxes {folder / 'liberty_macros.v'}")
    script.write_text("\n".join(lines) + "\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True)
    text = (folder / "liberty_cells.v").read_text() + (folder / "liberty_macros.v").read_text()
    text = re.sub(r"(always @\(posedge \w+\)\s+\S+) <= ", r"\1 <= #1 ", text)

    # Clock gates, as the Liberty's latch_posedge_precontrol states
    for master in sorted(name for name in masters if name.startswith("ICG")):
        text += (f"\nmodule {master}(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n  reg enabled;\n"
                 "  always @* if (!CLK) enabled = ENA | SE;\n  assign GCLK = CLK & enabled;\nendmodule\n")
    # Tap, fill and decap cells have no signal pins
    defined = set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
    for master in sorted(masters - defined):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            text += f"\nmodule {master}();\nendmodule\n"
    path = folder / "cells.v"
    path.write_text("`timescale 1ns/1ps\n" + text)
    return path


def testbench(top, ports, cycles, folder):
    """Shift a random pattern into every chain with scan_en high, and print scan_out each cycle"""
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
    widths = {name: width for _, name, width in ports}
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, name, _ in ports)});")
    lines.append(f"  reg [{widths['scan_in'] - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction == "input" and name not in ("core_clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = 0;")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append("    core_clk = 0;")
    lines.append("    scan_en = 1;")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #4 $display(\"out %0d %b\", cycle, scan_out);")
    lines.append("      #1 core_clk = 1;")
    lines.append("      #5 core_clk = 0;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = folder / "scan_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ecmp_partition", "ecmp_top"])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--partition-netlist", type=pathlib.Path, help="the partition's final netlist, for the top")
    parser.add_argument("--liberty-list", default="build/kit/ss.list", type=pathlib.Path)
    parser.add_argument("--output", default=None, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    folder = args.output or pathlib.Path("build/scan_shift") / args.level
    folder.mkdir(parents=True, exist_ok=True)
    netlists = [args.netlist]
    for path in netlists + ([args.partition_netlist] if args.partition_netlist else []):
        if not path.is_file():
            sys.exit(f"scan_shift: FAIL {path} is missing")

    # Trace the chains in the netlists
    text = args.netlist.read_text()
    found = modules(text)
    if args.level not in found:
        sys.exit(f"scan_shift: FAIL {args.netlist} holds no module {args.level}")
    block_chains = {}
    if args.level == "ecmp_top":
        if not args.partition_netlist:
            sys.exit("scan_shift: FAIL the top needs --partition-netlist")
        block_text = args.partition_netlist.read_text()
        block_modules = modules(block_text)
        if PARTITION not in block_modules:
            sys.exit(f"scan_shift: FAIL {args.partition_netlist} holds no module {PARTITION}")
        block_ports, block_instances, block_assigns = parse_module(block_modules[PARTITION])
        for index, (length, inverted, out) in chain_table(block_ports, block_instances, block_assigns, {}).items():
            if out != index:
                sys.exit(f"scan_shift: FAIL partition scan_in[{index}] ends at scan_out[{out}]")
            block_chains[index] = (length, inverted)
        log(f"partition chains: {', '.join(str(length) for length, _ in block_chains.values())} flops")
        netlists.append(args.partition_netlist)
        text += block_text
    ports, instances, assigns = parse_module(found[args.level])
    table = chain_table(ports, instances, assigns, block_chains)
    for index, (length, inverted, out) in sorted(table.items()):
        log(f"chain scan_in[{index}] to scan_out[{out}]: {length} flops, {'inverted' if inverted else 'not inverted'}")

    # Simulate
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE))
    lines = pathlib.Path(args.liberty_list).read_text().split()
    models = cell_models(lines, masters, folder)
    cycles = max(length for length, _, _ in table.values()) + EXTRA_CYCLES
    width = len(table)
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (folder / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = testbench(args.level, ports, cycles, folder)
    log(f"compiling {len(instances)} instances and {len(masters)} cell masters")
    compiled = subprocess.run(["iverilog", "-g2005", "-o", str(folder / "scan.vvp"), "-s", "scan_tb",
                               str(bench), str(models)] + [str(path) for path in netlists],
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        sys.stderr.write(compiled.stderr[-3000:])
        sys.exit("scan_shift: FAIL the netlist does not compile")
    log(f"shifting {cycles} cycles through {width} chains")
    result = subprocess.run(["vvp", "-n", "scan.vvp"], cwd=folder, capture_output=True, text=True)
    outputs = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "out":
            outputs[int(fields[1])] = fields[2][::-1]
    if len(outputs) != cycles:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"scan_shift: FAIL the simulation gave {len(outputs)} of {cycles} cycles")

    # Each output must repeat its input, chain length cycles later, inverted as the QN flops dictate
    failures = 0
    for index, (length, inverted, out) in sorted(table.items()):
        compared = 0
        wrong = 0
        for cycle in range(length, cycles):
            expected = pattern[cycle - length][index] ^ inverted
            seen = outputs[cycle][out]
            compared += 1
            if seen != str(expected):
                wrong += 1
        if wrong or not compared:
            failures += 1
            log(f"FAIL chain {index}: {wrong} of {compared} bits wrong at scan_out[{out}]")
        else:
            log(f"chain {index}: {compared} bits out as expected")
    if failures:
        sys.exit(f"scan_shift: FAIL {args.level}, {failures} of {width} chains")
    log(f"PASS {args.level}, {width} chains")


if __name__ == "__main__":
    main()
