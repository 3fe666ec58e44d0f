#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CELL_VT = re.compile(r"^(.*_ASAP7_75t)_(R|L|SL)$")

# cells that pass a scan bit on unchanged in time: buffers, inverters and lockup latches
PASS_CELLS = re.compile(r"^(BUFx|HB\dx|INVx|INVxp|CKINVDCx|DLLx|DHLx)")
INVERTING = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d")
CLOCK_GATE = re.compile(r"^ICGx")


def fail(message):
    print(f"FAIL scan trace: {message}")
    sys.exit(1)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE.match(name) else token
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path, modules):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', found '{token}' near token {position}")
        return token

    def peek():
        return stream[position]

    def parse_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def parse_expression(module):
        # a list of bit keys, most significant first; None for an open pin
        token = peek()
        if token == ")":
            return None
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(parse_expression(module))
                if take() == "}":
                    return bits
        token = take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(bin(int(d, 16))[2:].zfill(4) if d not in "xXzZ" else d * 4 for d in digits)
            else:
                text = bin(int(digits, 8 if base == "o" else 10))[2:]
            text = text.rjust(width, "0")[-width:]
            return [f"'{bit.lower()}" for bit in text]
        name = identifier(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(identifier(take()))
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(identifier(token))
        take(")")
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bus = parse_range() if peek() == "[" else None
                while True:
                    name = identifier(take())
                    if bus:
                        module.ranges[name] = bus
                    if token != "wire":
                        module.direction[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = parse_expression(module)
                take("=")
                right = parse_expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                master = token
                if peek() == "#":
                    fail(f"{path}: parameterized instance of {master} is not expected in a netlist")
                name = identifier(take())
                take("(")
                pins = {}
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = parse_expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append((master, name, pins))
        modules[module.name] = module


def parse_models(paths):
    # pin directions and widths of the kit's cells, by module name
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            pins = {}
            order = [pin.strip() for pin in header.split(",")] if header else []
            for declaration in re.finditer(r"^\s*(input|output)\s+(?:reg\s+)?(\[[^\]]+\])?\s*([^;]+);", body, re.M):
                direction, bus, names = declaration.groups()
                width = 1
                if bus:
                    high, low = (int(eval(side, {"BITS": 128, "ADDR_WIDTH": 8})) for side in bus[1:-1].split(":"))
                    width = abs(high - low) + 1
                for pin in names.split(","):
                    pins[pin.strip()] = (direction, width)
            cells[name] = (order, pins)
    return cells


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.parent = []
        self.constant = {}
        self.leaves = []
        self.local_names = []

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def cell_pins(self, master):
        if master in self.cells:
            return self.cells[master]
        match = CELL_VT.match(master)
        if match and f"{match.group(1)}_R" in self.cells:
            return self.cells[f"{match.group(1)}_R"]
        fail(f"no model for cell {master}")

    def elaborate(self, module_name, prefix, binding):
        module = self.modules[module_name]
        local = dict(binding)

        def net_of(key):
            if key.startswith("'"):
                net = self.new_net()
                self.constant[net] = key[1:]
                return net
            if key not in local:
                local[key] = self.new_net()
            return local[key]

        for left, right in module.assigns:
            if len(left) != len(right):
                fail(f"{module_name}: assign of unequal widths")
            for a, b in zip(left, right):
                self.union(net_of(a), net_of(b))
        for master, name, pins in module.instances:
            path = prefix + (name[1:] if name.startswith("\\") else name)
            if master in self.modules:
                child = self.modules[master]
                child_binding = {}
                for pin, bits in pins.items():
                    if bits is None:
                        continue
                    if pin in child.ranges:
                        high, low = child.ranges[pin]
                        step = -1 if high >= low else 1
                        formals = [f"{pin}[{i}]" for i in range(high, low + step, step)]
                    else:
                        formals = [pin]
                    if len(formals) != len(bits):
                        fail(f"{path}: pin {pin} has {len(bits)} bits, {master} declares {len(formals)}")
                    for formal, bit in zip(formals, bits):
                        child_binding[formal] = net_of(bit)
                self.elaborate(master, path + ".", child_binding)
                continue
            order, directions = self.cell_pins(master)
            connections = {}
            for pin, bits in pins.items():
                if bits is None:
                    continue
                if pin not in directions:
                    fail(f"{path}: cell {master} has no pin {pin}")
                connections[pin] = [net_of(bit) for bit in bits]
            self.leaves.append((path, master, connections))
            self.local_names.append(name)
        return local


def build(netlists, top, models):
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if top not in modules:
        fail(f"module {top} is not in {' '.join(netlists)}")
    cells = parse_models(models)
    design = Design(modules, cells)
    ports = {}
    top_module = modules[top]
    for port in top_module.ports:
        if port in top_module.ranges:
            high, low = top_module.ranges[port]
            step = -1 if high >= low else 1
            keys = [f"{port}[{i}]" for i in range(high, low + step, step)]
        else:
            keys = [port]
        for key in keys:
            ports[key] = design.new_net()
    design.elaborate(top, "", ports)
    return design, top_module, ports


def connectivity(design, top_module, ports):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, (path, master, connections) in enumerate(design.leaves):
        directions = design.cell_pins(master)[1]
        for pin, nets in connections.items():
            for bit, net in enumerate(nets):
                root = design.find(net)
                entry = (index, pin, bit)
                (drivers if directions[pin][0] == "output" else loads)[root].append(entry)
    for key, net in ports.items():
        name = key.split("[")[0]
        root = design.find(net)
        if top_module.direction[name] == "input":
            drivers[root].append(("port", key, 0))
        else:
            loads[root].append(("port", key, 0))
    for net, value in design.constant.items():
        drivers[design.find(net)].append(("constant", value, 0))
    return drivers, loads


def clock_root(design, drivers, net):
    for _ in range(64):
        sources = drivers.get(design.find(net), [])
        if len(sources) != 1:
            return "?"
        index, pin, _ = sources[0]
        if index == "port":
            return pin
        if index == "constant":
            return f"constant {pin}"
        path, master, connections = design.leaves[index]
        if CLOCK_GATE.match(master):
            net = connections["CLK"][0]
        elif PASS_CELLS.match(master) and "A" in connections:
            net = connections["A"][0]
        else:
            return f"{master} {path}"
    return "?"


def trace(design, drivers, loads, start_key, ports):
    # returns (flops, inversions, latches, end port) or an error text
    net = ports[start_key]
    flops = []
    inversions = 0
    latches = 0
    seen = set()
    while True:
        frontier = [(design.find(net), 0, 0)]
        ends = []
        while frontier:
            root, parity, latch_count = frontier.pop()
            if root in seen:
                return f"a loop through the net after {len(flops)} flops"
            seen.add(root)
            for index, pin, _ in loads.get(root, []):
                if index == "port":
                    if pin.startswith("scan_out["):
                        ends.append(("port", pin, parity, latch_count))
                    continue
                path, master, connections = design.leaves[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append((index, path, parity, latch_count))
                elif PASS_CELLS.match(master) and pin in ("A", "D"):
                    output = connections.get("Y", connections.get("Q"))
                    if output:
                        frontier.append((design.find(output[0]), parity ^ bool(INVERTING.match(master)),
                                         latch_count + bool(master.startswith(("DLL", "DHL")))))
        last = design.leaves[flops[-1]][0] if flops else start_key
        if not ends:
            return f"broken after {len(flops)} flops: nothing after {last} reaches a scan input or scan_out"
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            return f"forks after {len(flops)} flops at {last}: {names}"
        index, name, parity, latch_count = ends[0]
        inversions += parity
        latches += latch_count
        if index == "port":
            return flops, inversions, latches, name
        sources = drivers.get(design.find(design.leaves[index][2]["SI"][0]), [])
        if len(sources) != 1:
            return f"scan input of {name} has {len(sources)} drivers"
        path, master, connections = design.leaves[index]
        if SCAN_FLOP.match(master).group(1) != "H":
            return f"{path} is a falling-edge scan flop, which this bench does not time"
        flops.append(index)
        # a scan flop of this kit drives QN only
        inversions += 1
        net = connections["QN"][0]


def read_report(path):
    chains = {}
    if not os.path.exists(path):
        return chains
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\S+) -> (\S+)", line)
            if match:
                index, _, count, first, last = match.groups()
                chains[int(index)] = (int(count), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def apply_edits(netlists, edit_path, chains, design, out_dir):
    # an edit names a chain, a flop position counted from scan_in (1 first) and a pin to tie low
    edits = []
    with open(edit_path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                kind, chain, position = line.split()
                if kind not in ("tie_enable", "tie_scan_input"):
                    fail(f"{edit_path}: unknown edit {kind}")
                edits.append((kind, int(chain), int(position)))
    # an edit inside a block changes its module, so every instance of it
    targets = {}
    for kind, chain, position in edits:
        if chain not in chains:
            fail(f"{edit_path}: chain {chain} is not traced")
        flops = chains[chain][0]
        if not 1 <= position <= len(flops):
            fail(f"{edit_path}: chain {chain} has no flop {position}")
        flop = flops[position - 1]
        targets[design.local_names[flop]] = "SE" if kind == "tie_enable" else "SI"
        print(f"edit: {kind} on flop {position} of chain {chain} ({design.leaves[flop][0]})")
    edited = []
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        for name, pin in list(targets.items()):
            written = name + " " if name.startswith("\\") else name
            match = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
            if not match:
                continue
            end = text.find(";", match.start())
            instance = text[match.start():end]
            changed = re.sub(r"\.%s\([^)]*\)" % pin, f".{pin}(1'b0)", instance, count=1)
            text = text[:match.start()] + changed + text[end:]
            del targets[name]
        copy = os.path.join(out_dir, "edited_" + os.path.basename(netlist))
        with open(copy, "w") as handle:
            handle.write(text)
        edited.append(copy)
    if targets:
        fail(f"edit targets not found in the netlists: {', '.join(targets)}")
    return edited


def write_cells(design, path):
    # the kit ships RVT models only, so other threshold flavours become thin wrappers
    masters = sorted({master for _, master, _ in design.leaves})
    with open(path, "w") as handle:
        for master in masters:
            if master in design.cells:
                continue
            match = CELL_VT.match(master)
            base = f"{match.group(1)}_R"
            order, directions = design.cells[base]
            handle.write(f"module {master} ({', '.join(order)});\n")
            for pin in order:
                handle.write(f"  {directions[pin][0]} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in order)
            handle.write(f"  {base} base ({connections});\n")
            handle.write("endmodule\n\n")


def write_header(out_dir, top, top_module, table, pattern_cycles, ports):
    clocks = sorted({root for row in table for root in row["clocks"] if root in ports})
    inputs = [p for p in top_module.ports if top_module.direction[p] == "input"]
    outputs = [p for p in top_module.ports if top_module.direction[p] == "output"]
    width = len([key for key in ports if key.startswith("scan_in[")])
    longest = max(row["length"] for row in table)
    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int SCAN_WIDTH = {width};\n")
        handle.write(f"localparam int CHAINS = {len(table)};\n")
        handle.write(f"localparam int CYCLES = {longest + pattern_cycles};\n")
        names = (("chain_port", "port"), ("chain_length", "length"), ("chain_inverts", "inverts"))
        for name, _ in names:
            handle.write(f"int {name} [CHAINS];\n")
        handle.write("initial begin\n")
        for k, row in enumerate(table):
            handle.write("  " + " ".join(f"{name}[{k}] = {int(row[key])};" for name, key in names) + "\n")
        handle.write("end\n")
    with open(os.path.join(out_dir, "scan_dut.svh"), "w") as handle:
        for port in outputs:
            bus = top_module.ranges.get(port)
            if port != "scan_out":
                handle.write(f"wire {f'[{bus[0]}:{bus[1]}] ' if bus else ''}{port};\n")
        connections = []
        for port in inputs:
            if port == "scan_in":
                value = "scan_in"
            elif port in clocks or re.search(r"clk\d*$", port):
                value = "shift_clock"
            elif port in ("scan_en", "test_mode") or re.search(r"rst\d*_n$|^presetn$", port):
                value = "1'b1"
            else:
                value = "'0"
            connections.append(f"  .{port}({value})")
        connections += [f"  .{port}({port})" for port in outputs]
        handle.write(f"\n{top} dut (\n" + ",\n".join(connections) + "\n);\n")
    return clocks


def analyse(netlists, top, models):
    design, top_module, ports = build(netlists, top, models)
    drivers, loads = connectivity(design, top_module, ports)
    chain_ports = sorted(int(key[8:-1]) for key in ports if key.startswith("scan_in["))
    if not chain_ports:
        fail(f"{top} has no scan_in port")

    # a chain that cannot be traced is reported and left out of the simulation
    problems = []
    traced = {}
    for index in chain_ports:
        result = trace(design, drivers, loads, f"scan_in[{index}]", ports)
        if isinstance(result, str):
            problems.append(f"chain {index} (scan_in[{index}]) {result}")
            continue
        flops, inversions, latches, end = result
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from scan_in[{index}] to {end}")
        elif not flops:
            problems.append(f"chain {index} holds no flop")
        else:
            traced[index] = (flops, inversions, latches)

    # a leftover tie cell on a scan_out net fights the chain, which the simulation then shows
    for index in chain_ports:
        sources = drivers.get(design.find(ports[f"scan_out[{index}]"]), [])
        if len(sources) != 1:
            described = ", ".join(design.leaves[s[0]][1] + " " + design.leaves[s[0]][0]
                                  if isinstance(s[0], int) else f"{s[0]} {s[1]}" for s in sources)
            problems.append(f"scan_out[{index}] has {len(sources)} drivers: {described}")
    return design, top_module, ports, drivers, traced, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--link", nargs="*", default=[], help="netlists of the blocks that it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--edit", help="a bad case: scan pins to tie low, applied to a copy of the netlists")
    parser.add_argument("--pattern", type=int, default=256, help="checked shifts beyond the longest chain")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlists = [args.netlist] + args.link
    for path in netlists + args.models:
        if not os.path.exists(path):
            fail(f"{path} does not exist")

    # a bad case places its edits by chain position on the real netlist, then
    # the edited copy is checked as if it were the real one
    if args.edit:
        design, _, _, _, traced, _ = analyse(netlists, args.top, args.models)
        netlists = apply_edits(netlists, args.edit, traced, design, args.out)
    design, top_module, ports, drivers, traced, problems = analyse(netlists, args.top, args.models)

    in_chains = {flop for flops, _, _ in traced.values() for flop in flops}
    all_scan_flops = [i for i, (_, master, _) in enumerate(design.leaves) if SCAN_FLOP.match(master)]
    off_chain = [design.leaves[i][0] for i in all_scan_flops if i not in in_chains]

    # the flow's own report beside the netlist, for the chains that it lists
    report = read_report(os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "reports", "scan_chains.rpt"))
    table = []
    for index in sorted(traced):
        flops, inversions, latches = traced[index]
        names = [design.leaves[flop][0] for flop in flops]
        clocks = sorted({clock_root(design, drivers, design.leaves[flop][2]["CLK"][0]) for flop in flops})
        row = {"port": index, "length": len(flops), "inverts": inversions % 2, "latches": latches,
               "clocks": clocks, "names": names}
        table.append(row)
        if index in report:
            count, first, last = report[index]
            if (count, first, last) != (len(flops), names[0], names[-1]):
                problems.append(f"chain {index}: report {count} flops {first} -> {last}, "
                                f"netlist {len(flops)} flops {names[0]} -> {names[-1]}")
    if not table:
        fail("no chain could be traced")

    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for row in table:
            handle.write(f"chain {row['port']} {row['length']} flops, inverts {row['inverts']}, "
                         f"lockup latches {row['latches']}, clock {' '.join(row['clocks'])}\n")
            for position, name in enumerate(row["names"], 1):
                handle.write(f"  {position} {name}\n")

    print(f"{args.top}: {len(table)} chains traced, {len(in_chains)} scan flops on them, "
          f"{len(off_chain)} scan flops on none, flow report {'compared' if report else 'absent'}")
    for row in table:
        print(f"chain {row['port']:2d}  {' '.join(row['clocks']):10s} {row['length']:5d} flops  "
              f"inverts {row['inverts']}  lockup latches {row['latches']}")
    for name in off_chain[:10]:
        print(f"scan flop on no chain: {name}")

    write_cells(design, os.path.join(args.out, "cells_vt.v"))
    clocks = write_header(args.out, args.top, top_module, table, args.pattern, ports)
    print(f"clocks driven at 10 ns: {' '.join(clocks)}")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in args.models + [os.path.join(args.out, "cells_vt.v")] + netlists:
            handle.write(os.path.abspath(path) + "\n")
    for line in problems:
        print(f"FAIL scan trace: {line}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
