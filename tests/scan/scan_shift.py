#!/usr/bin/env python3
"""Scan shift simulation set-up"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VT_TAGS = ["R", "L", "SL"]
CLOCK_TO_OUTPUT = "0.05"


def log(text):
    print(f"scan: {text}", flush=True)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = name_of(token)
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        index = tokens[position + 2]
        if tokens[position + 3] == ":":
            msb, lsb = int(index), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 6
        return [f"{name}[{index}]"], position + 4
    return module.bits(name), position + 1


def read_netlist(path, known):
    """Modules of a structural netlist, with each instance's pins by bit"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            known[module.name] = module
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if token in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            else:
                span = None
            for item in rest:
                if item == ",":
                    continue
                name = name_of(item)
                if span:
                    module.ranges[name] = span
                if token != "wire":
                    module.ports.append((name, token, span))
            continue
        if token == "assign":
            split = statement.index("=")
            left, _ = parse_expression(statement, 1, module)
            right, _ = parse_expression(statement, split + 1, module)
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        cell = name_of(token)
        instance = name_of(statement[1])
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = name_of(statement[index + 1])
                if statement[index + 3] == ")":
                    index += 4
                    continue
                bits, after = parse_expression(statement, index + 3, module)
                pins[pin] = bits
                index = after + 1
            else:
                index += 1
        module.instances[instance] = (cell, pins)
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if len(bits) == 1:
                    names = [pin]
                else:
                    child = known.get(cell)
                    if child is None or pin not in child.ranges:
                        names = [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]
                    else:
                        names = child.bits(pin)
                for pin_bit, net in zip(names, bits):
                    module.loads.setdefault(module.net(net), []).append((instance, pin_bit))
    return modules


def pin_net(module, instance, pin):
    cell, pins = module.instances[instance]
    if pin in pins:
        return module.net(pins[pin][0])
    base, _, rest = pin.partition("[")
    if base in pins:
        bits = pins[base]
        index = int(rest.rstrip("]"))
        return module.net(bits[len(bits) - 1 - index])
    return None


def next_on_chain(module, net, end_net):
    """Chain element behind a net, through buffers and inverters"""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        if current == end_net:
            found.append(("end", None, None, inverted))
        for instance, pin in module.loads.get(current, []):
            cell = module.instances[instance][0]
            if cell.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                output = pin_net(module, instance, "Y")
                if output:
                    queue.append((output, inverted ^ cell.startswith(("INV", "CKINV"))))
            elif cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, pin, inverted))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, pin, inverted))
            elif cell == "bgu_bank" and pin.startswith("scan_in["):
                found.append(("partition", instance, pin, inverted))
    return found


def trace_chain(module, chain, partition_chains):
    """Flops, latches and inversions from scan_in[chain] to scan_out[chain]"""
    end_net = module.net(f"scan_out[{chain}]")
    net = module.net(f"scan_in[{chain}]")
    flops = 0
    latches = 0
    inversions = 0
    wire_inverters = 0
    path = []
    while True:
        found = next_on_chain(module, net, end_net)
        if len(found) != 1:
            names = ", ".join(f"{kind} {instance}" for kind, instance, _, _ in found) or "nothing"
            raise ValueError(f"chain {chain} forks or stops after {flops} flops at net {net}: {names}")
        kind, instance, pin, inverted = found[0]
        wire_inverters += inverted
        inversions += inverted
        if kind == "end":
            break
        path.append(instance)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = pin_net(module, instance, "QN")
        elif kind == "latch":
            latches += 1
            net = pin_net(module, instance, "Q")
        else:
            index = int(pin[len("scan_in["):-1])
            inner = partition_chains[index]
            flops += inner["flops"]
            latches += inner["latches"]
            inversions += inner["inversions"]
            net = pin_net(module, instance, f"scan_out[{index}]")
        if net is None or len(path) > 1000000:
            raise ValueError(f"chain {chain} stops at {instance}")
    return {"flops": flops, "latches": latches, "inversions": inversions,
            "wire_inverters": wire_inverters, "first": path[0], "last": path[-1]}


def flow_lengths(report, partition_lengths):
    """Chain lengths that the stitching step printed"""
    lengths = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) holds (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            match = re.match(r"scan: chain (\d+) runs through \S+ chain (\d+), then (\d+) spine flops", line)
            if match:
                inner = partition_lengths[int(match.group(2))]
                lengths[int(match.group(1))] = inner + int(match.group(3))
    return lengths


def write_models(kit_dir, out_dir):
    """Kit cell models for every threshold voltage, with a delay on each register output

    The kit ships its models for the regular threshold voltage only, so each
    is copied under the low and super-low names as well. Flops and latches get
    a small clock-to-output delay, so that a register clocked through a gate
    or buffer never sees its neighbour's new value in the same time step.
    """
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for model in KIT_MODELS:
        with open(os.path.join(kit_dir, model)) as handle:
            text = handle.read()
        text = re.sub(r"(\n\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #{CLOCK_TO_OUTPUT} (\2, \3);", text)
        for tag in VT_TAGS:
            out = os.path.join(out_dir, model.replace("RVT", f"{tag}VT").replace(".v", f"_{tag}.v"))
            with open(out, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            files.append(out)
    return files


def write_wrapper(module, chain_count, path):
    """Harness around the level: one shift clock, test controls, the rest held"""
    lines = ["// Generated by tests/scan/scan_shift.py", "",
             "module scan_shift_dut (",
             "  input logic clk,", "  input logic scan_en,", "  input logic test_mode,",
             f"  input logic [{chain_count - 1}:0] scan_in,",
             f"  output logic [{chain_count - 1}:0] scan_out", ");", ""]
    connections = []
    for name, direction, span in module.ports:
        if name in ("clk", "cfg_clk"):
            value = "clk"
        elif name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = name
        elif name.endswith("rst_n"):
            value = "1'b1"
        elif direction == "input":
            width = abs(span[0] - span[1]) + 1 if span else 1
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["bgu_bank", "bgu"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--report", required=True, help="log of the stitching stage")
    parser.add_argument("--partition-report")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    known = {}
    partition_chains = {}
    partition_lengths = {}
    failures = 0

    # Trace the partition first, for the top
    if args.level == "bgu":
        log(f"reading {args.partition_netlist}")
        partition = read_netlist(args.partition_netlist, known)["bgu_bank"]
        for chain in range(2):
            partition_chains[chain] = trace_chain(partition, chain, {})
        partition_lengths = flow_lengths(args.partition_report, {})

    # Trace the level's chains
    log(f"reading {args.netlist}")
    module = read_netlist(args.netlist, known)[args.level]
    chain_count = len(module.bits("scan_in"))
    expected = flow_lengths(args.report, partition_lengths)
    chains = []
    for chain in range(chain_count):
        try:
            traced = trace_chain(module, chain, partition_chains)
        except ValueError as error:
            log(f"chain {chain}: {error}")
            traced = None
            failures += 1
        if chain not in expected:
            log(f"chain {chain}: the stitching report gives no length")
            failures += 1
            chains.append((0, 0))
            continue
        length = expected[chain]
        if traced is None:
            inverts = length % 2
            log(f"chain {chain}: {length} flops by the stitching report, polarity taken from the flop count alone")
        else:
            inverts = traced["inversions"] % 2
            log(f"chain {chain}: {traced['flops']} flops and {traced['latches']} lockup latches in the netlist, "
                f"{traced['wire_inverters']} inverters between them, {traced['inversions']} inversions in all, "
                f"so scan_out is {'inverted' if inverts else 'true'}")
            if traced["flops"] != length:
                log(f"chain {chain}: the stitching report gives {length} flops, the netlist {traced['flops']}")
                failures += 1
        chains.append((length, inverts))

    # Expected chains for the testbench
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write("// Generated by tests/scan/scan_shift.py from the stitching report and the netlist\n\n")
        handle.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                     + ", ".join(str(length) for length, _ in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
                     + ", ".join(str(inverts) for _, inverts in chains) + "};\n")

    # File list for the simulator
    wrapper = os.path.join(args.out, "scan_shift_dut.sv")
    write_wrapper(module, chain_count, wrapper)
    files = write_models(args.kit, os.path.join(args.out, "cells"))
    files += args.macro
    if args.partition_netlist:
        files.append(args.partition_netlist)
    files += [args.netlist, wrapper, args.testbench]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log(f"{chain_count} chains set up in {args.out}, {failures} netlist checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
