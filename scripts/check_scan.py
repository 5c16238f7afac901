#!/usr/bin/env python3
import argparse
import glob
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

CHAINS = {"rast_lane": 2, "rast_top": 32}
LANES = 16
LANE_INSTANCE = re.compile(r"^\\?g_lane\[(\d+)\]\.u_lane$")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL = os.path.join(ROOT, "tb/fakeram_256x64.v")
BENCH = os.path.join(ROOT, "tb/scan_tb.v")


class Broken(Exception):
    pass


def fail(message):
    print(f"check_scan: FAIL: {message}")
    sys.exit(1)


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:=\#])
""", re.S | re.X)


def tokenize(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != "space":
            found.append(match.group(match.lastgroup))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ValueError(f"cannot read line {line}: {text[position:position + 40]!r}")
    return found


def constant_bits(token):
    width, _, rest = token.replace(" ", "").partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * step if digit in "xz?" else format(int(digit, 16), f"0{step}b")
                       for digit in digits)
    width = int(width) if width else 32
    bits = bits.rjust(width, "x" if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


def read_range(tokens, at):
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        msb = int(tokens[at + 1])
        lsb = int(tokens[at + 3]) if tokens[at + 2] == ":" else msb
        return (msb, lsb), close + 1
    return None, at


def read_expression(module, tokens):
    bits = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in "{},":
            at += 1
        elif token[0].isdigit() or token[0] == "'":
            bits += constant_bits(token)
            at += 1
        else:
            selected, after = read_range(tokens, at + 1)
            if selected is None:
                bits += module.bits(token)
            else:
                msb, lsb = selected
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            at = after
    return bits


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            ports = [word for word in words[3:-1] if word != ","] if len(words) > 2 else []
            module = modules[words[1]] = Module(words[1], ports)
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            selected, at = read_range(words, 1)
            for name in words[at:]:
                if name == ",":
                    continue
                if selected:
                    module.ranges[name] = selected
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
        elif keyword == "assign":
            equal = words.index("=")
            left = read_expression(module, words[1:equal])
            right = read_expression(module, words[equal + 1:])
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths: {' '.join(words)}")
            module.aliases.update(zip(left, right))
        else:
            at = 1
            if words[at] == "#":
                depth = 0
                for at in range(at + 1, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[at], 0)
                    if depth == 0:
                        break
                at += 1
            instance = words[at]
            body = words[at + 2:-1]
            connections = {}
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != ".":
                    raise ValueError(f"{path}: {instance} connects pins by position")
                pin = body[position + 1]
                depth = 0
                for end in range(position + 2, len(body)):
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                connections[pin] = read_expression(module, body[position + 3:end])
                position = end + 1
            module.instances[instance] = (keyword, connections)
    return modules


def sram_directions(path):
    with open(path) as handle:
        text = handle.read()
    ports = re.findall(r"\b(input|output)\s+(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", text)
    name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    module = Module(name, [port[4] for port in ports])
    for direction, selected, msb, lsb, port in ports:
        module.directions[port] = direction
        if selected:
            module.ranges[port] = (int(msb), int(lsb))
    return module


# cells: what each library cell does in shift, from its Liberty functions

def evaluate(function, values):
    expression = cell_models.to_verilog(function).replace("1'b0", "0").replace("1'b1", "1")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


def output_inversion(cell, pin, state, inverse, source):
    # 1 if the pin gives the inverse of source, 0 if it follows it, None otherwise
    results = set()
    for value in (0, 1):
        stored = source(value)
        if stored is None:
            return None
        function = cell["pins"][pin].get("function") or cell["pins"][pin].get("state_function")
        output = evaluate(function, {state: stored, inverse: 1 - stored})
        results.add(output ^ value)
    return results.pop() if len(results) == 1 else None


def classify(cell):
    pins = cell["pins"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    kind = {"kind": "other", "inputs": inputs, "outputs": outputs}
    if cell["gate"]:
        kind["kind"] = "gate"
    elif cell["ff"]:
        kind["kind"] = "flop"
        state, inverse = cell["ff"]["names"]
        if {"SE", "SI"} <= set(inputs) and len(outputs) == 1:

            def shifted(value):
                loaded = set()
                for data in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update({"SE": 1, "SI": value, "D": data})
                    loaded.add(evaluate(cell["ff"]["next_state"], values))
                return loaded.pop() if len(loaded) == 1 else None

            inversion = output_inversion(cell, outputs[0], state, inverse, shifted)
            if inversion is not None:
                kind.update(kind="scan", data="SI", enable="SE", output=outputs[0], inversion=inversion)
    elif cell["latch"]:
        kind["kind"] = "latch"
        state, inverse = cell["latch"]["names"]
        if len(outputs) == 1 and {"CLK", "D"} <= set(inputs):
            enable = cell["latch"]["enable"]
            low_open = evaluate(enable, {"CLK": 0}) == 1 and evaluate(enable, {"CLK": 1}) == 0

            def passed(value):
                return evaluate(cell["latch"]["data_in"], {"D": value})

            inversion = output_inversion(cell, outputs[0], state, inverse, passed)
            if low_open and inversion is not None:
                kind.update(kind="lockup", data="D", output=outputs[0], inversion=inversion)
    elif len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].get("function")
        if function:
            values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if values == [0, 1]:
                kind.update(kind="buffer", inversion=0)
            elif values == [1, 0]:
                kind.update(kind="buffer", inversion=1)
    return kind


def read_library(path):
    return cell_models.parse_cells(cell_models.read_text(path))


def read_cells(liberty, names):
    cells = {}
    with multiprocessing.Pool(4) as pool:
        for library in pool.map(read_library, liberty):
            cells.update((name, cell) for name, cell in library.items() if name in names)
    return cells


def liberty_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        fail("set FLOW_HOME")
    directory = f"{home}/platforms/asap7/lib/NLDM"
    files = []
    for vt in ("LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += glob.glob(f"{directory}/asap7sc7p5t_{family}_{vt}_TT_nldm_2*.lib.gz")
        files += glob.glob(f"{directory}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    if len(files) != 10:
        fail(f"found {len(files)} of the 10 typical Liberty files under {directory}")
    return files


# structural trace

class Level:
    def __init__(self, module, kinds, blocks):
        self.module = module
        self.kinds = kinds
        self.blocks = blocks
        self.drivers = {}
        self.shorted = []
        for bit in module.port_bits("input"):
            self.drivers[bit] = ("port", bit, None)
        for instance, (cell, connections) in module.instances.items():
            for pin, bits in connections.items():
                if self.direction(cell, pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if bit in self.drivers:
                        self.shorted.append(f"net {bit} is driven by {self.drivers[bit][1]} and {instance}")
                    self.drivers[bit] = ("cell", instance, self.pin_bit(cell, pin, len(bits), index))

    def direction(self, cell, pin):
        if cell in self.kinds:
            return "output" if pin in self.kinds[cell]["outputs"] else "input"
        if cell in self.blocks:
            return self.blocks[cell].directions.get(pin)
        return None

    def pin_bit(self, cell, pin, width, index):
        if cell in self.blocks and pin in self.blocks[cell].ranges:
            return self.blocks[cell].bits(pin)[index]
        return pin if width == 1 else f"{pin}[{width - 1 - index}]"

    def connected(self, instance, pin_bit):
        cell, connections = self.module.instances[instance]
        pin = pin_bit.split("[")[0]
        bits = connections.get(pin)
        if not bits:
            raise Broken(f"{instance} pin {pin_bit} is unconnected")
        if len(bits) == 1:
            return bits[0]
        return bits[self.blocks[cell].bits(pin).index(pin_bit)]

    def driver(self, net):
        seen = set()
        while net in self.module.aliases and net not in self.drivers:
            if net in seen:
                raise Broken(f"net {net} is assigned in a loop")
            seen.add(net)
            net = self.module.aliases[net]
        if net.startswith("1'b"):
            raise Broken(f"tied to constant {net}")
        if net not in self.drivers:
            raise Broken(f"net {net} has no driver")
        return self.drivers[net]

    def source_port(self, net, expected):
        # follows buffers back to a port, for SE pins
        inversion = 0
        for _ in range(1000):
            kind, name, pin = self.driver(net)
            if kind == "port":
                return name if name == expected and inversion == 0 else None
            cell = self.module.instances[name][0]
            cell_kind = self.kinds.get(cell, {})
            if cell_kind.get("kind") != "buffer":
                return None
            inversion ^= cell_kind["inversion"]
            net = self.connected(name, cell_kind["inputs"][0])
        return None

    def trace(self, chain, lane_chains, owner):
        net = self.connected_port(f"scan_out[{chain}]")
        steps = []
        length = 0
        parity = 0
        seen = set()
        while True:
            if net in seen:
                raise Broken(f"loops back to net {net}")
            seen.add(net)
            kind, name, pin = self.driver(net)
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    raise Broken(f"reaches port {name}")
                break
            cell = self.module.instances[name][0]
            cell_kind = self.kinds.get(cell)
            if cell_kind is None:
                if cell != "rast_lane" or lane_chains is None:
                    raise Broken(f"reaches {cell} {name} pin {pin}")
                match = LANE_INSTANCE.match(name)
                lane_pin = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match or not lane_pin:
                    raise Broken(f"reaches lane {name} pin {pin}")
                lane_chain = int(lane_pin.group(1))
                if self.source_port(self.connected(name, "scan_en"), "scan_en") is None:
                    raise Broken(f"{name} pin scan_en is not driven by scan_en")
                lane_length, lane_parity = lane_chains[lane_chain]
                steps.append(("lane", name, int(match.group(1)), lane_chain))
                length += lane_length
                parity ^= lane_parity
                net = self.connected(name, f"scan_in[{lane_chain}]")
                continue
            role = cell_kind["kind"]
            if role == "buffer":
                parity ^= cell_kind["inversion"]
                net = self.connected(name, cell_kind["inputs"][0])
                continue
            if role not in ("scan", "lockup") or pin != cell_kind["output"]:
                raise Broken(f"reaches {cell} {name} pin {pin}, which is no scan path")
            if name in owner:
                raise Broken(f"{name} is also on chain {owner[name]}")
            owner[name] = chain
            parity ^= cell_kind["inversion"]
            if role == "scan":
                length += 1
                if self.source_port(self.connected(name, cell_kind["enable"]), "scan_en") is None:
                    raise Broken(f"{name} pin {cell_kind['enable']} is not driven by scan_en")
            steps.append((role, name))
            net = self.connected(name, cell_kind["data"])
        steps.reverse()
        return length, parity, steps

    def connected_port(self, bit):
        if bit not in self.module.port_bits("output"):
            raise Broken(f"no output port {bit}")
        return bit


def trace_level(level, module, kinds, blocks, lane_chains):
    traced = Level(module, kinds, blocks)
    count = CHAINS[level]
    problems = list(traced.shorted)
    ins = module.port_bits("input")
    outs = module.port_bits("output")
    found = len([bit for bit in ins if bit.startswith("scan_in[")])
    driven = len([bit for bit in outs if bit.startswith("scan_out[")])
    if found != count or driven != count:
        problems.append(f"{found} scan_in and {driven} scan_out ports, expected {count} chains")

    chains = {}
    owner = {}
    for chain in range(count):
        try:
            chains[chain] = traced.trace(chain, lane_chains, owner)
        except Broken as error:
            problems.append(f"chain {chain} is broken: {error}")

    # every scan flop and lock-up latch on exactly one chain
    for instance, (cell, _) in module.instances.items():
        role = kinds.get(cell, {}).get("kind")
        if role in ("flop", "latch"):
            problems.append(f"{instance} ({cell}) is a register that cannot shift")
        elif role in ("scan", "lockup") and instance not in owner:
            problems.append(f"{instance} ({cell}) is on no chain")

    if level == "rast_top":
        lanes = [instance for instance, (cell, _) in module.instances.items() if cell == "rast_lane"]
        if len(lanes) != LANES:
            problems.append(f"{len(lanes)} lane instances, expected {LANES}")
        problems += check_top_order(chains)
    return traced, chains, problems


def check_top_order(chains):
    # chain 2k + j: top flops, one lock-up latch, then lane k's chain j
    problems = []
    used = {}
    for chain, (_, _, steps) in chains.items():
        roles = [step[0] for step in steps]
        if roles.count("lane") != 1 or roles.count("lockup") != 1:
            problems.append(f"chain {chain} passes {roles.count('lane')} lanes and "
                            f"{roles.count('lockup')} lock-up latches, expected one of each")
            continue
        lane = roles.index("lane")
        if lane != len(steps) - 1 or roles[lane - 1] != "lockup":
            problems.append(f"chain {chain}: the lane is not entered from the lock-up latch at the chain's end")
        _, instance, k, j = steps[lane]
        if chain != 2 * k + j:
            problems.append(f"chain {chain} runs through lane {k} chain {j}")
        if (k, j) in used:
            problems.append(f"lane {k} chain {j} is on chains {used[(k, j)]} and {chain}")
        used[(k, j)] = chain
    return problems


# shift cone: with scan_en high the scan flops ignore D and the clock gates
# ignore ENA, so only these pins can reach a scan_out
SHIFT_PINS = {"scan": {"SI", "SE", "CLK"}, "gate": {"SE", "CLK"}, "lockup": {"D", "CLK"}}


def shift_cone(traced, lane_inputs, chains):
    module = traced.module
    needed = set()
    ports = set()
    seen = set()
    stack = [f"scan_out[{chain}]" for chain in chains]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in traced.drivers:
            if net in module.aliases:
                stack.append(module.aliases[net])
            continue
        kind, name, _ = traced.drivers[net]
        if kind == "port":
            ports.add(name)
            continue
        if name in needed:
            continue
        needed.add(name)
        cell, connections = module.instances[name]
        keep = SHIFT_PINS.get(traced.kinds.get(cell, {}).get("kind"))
        for pin, bits in connections.items():
            if traced.direction(cell, pin) == "output" or (keep and pin not in keep):
                continue
            for index, bit in enumerate(bits):
                if cell == "rast_lane" and traced.pin_bit(cell, pin, len(bits), index) not in lane_inputs:
                    continue
                stack.append(bit)
    return needed, ports


def net_text(module, net):
    if net.startswith("1'b"):
        return net
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in module.ranges:
        return f"{match.group(1)} [{match.group(2)}] "
    return f"{net} "


def write_cone(handle, module, needed):
    handle.write(f"module {module.name} ({', '.join(module.ports)});\n")
    for port in module.ports:
        selected = module.ranges.get(port)
        width = f"[{selected[0]}:{selected[1]}] " if selected else ""
        handle.write(f"  {module.directions[port]} {width}{port};\n")
    nets = set()
    for name in needed:
        for bits in module.instances[name][1].values():
            nets.update(bits)
    for left, right in module.aliases.items():
        nets.update((left, right))
    names = set()
    for net in nets:
        if net.startswith("1'b"):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", net)
        names.add(match.group(1) if match and match.group(1) in module.ranges else net)
    for name in sorted(names - set(module.ports)):
        selected = module.ranges.get(name)
        width = f"[{selected[0]}:{selected[1]}] " if selected else ""
        handle.write(f"  wire {width}{name} ;\n")
    for left, right in module.aliases.items():
        handle.write(f"  assign {net_text(module, left)} = {net_text(module, right)};\n")
    for name in sorted(needed):
        cell, connections = module.instances[name]
        pins = []
        for pin, bits in connections.items():
            joined = ", ".join(net_text(module, bit) for bit in bits)
            pins.append(f".{pin}({{{joined}}})" if len(bits) > 1 else f".{pin}({joined})")
        handle.write(f"  {cell} {name} ({', '.join(pins)});\n")
    handle.write("endmodule\n")


# simulation

def simulate(level, run_dir, groups, lengths, parities, seed):
    count = CHAINS[level]
    longest = max(lengths)
    flush = longest + 8
    pattern = 2 * longest + 20
    cycles = flush + pattern
    generator = random.Random(seed)
    stimulus = [[0] * count for _ in range(flush)]
    stimulus += [[generator.getrandbits(1) for _ in range(count)] for _ in range(pattern)]
    stimulus_path = os.path.join(run_dir, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # one Icarus run a group of chains, all groups at once
    start = time.time()
    runs = []
    for index, (chains, netlists) in enumerate(groups):
        group_dir = os.path.join(run_dir, f"group{index}")
        os.makedirs(group_dir, exist_ok=True)
        response_path = os.path.join(group_dir, "response.txt")
        if os.path.exists(response_path):
            os.remove(response_path)
        command = ["iverilog", "-g2012", "-o", os.path.join(group_dir, "sim"), "-s", "scan_tb",
                   f"-Pscan_tb.CYCLES={cycles}", BENCH, os.path.join(run_dir, "cells.v")]
        if level == "rast_lane":
            command.insert(1, "-DLANE_LEVEL")
        else:
            command.append(SRAM_MODEL)
        command += netlists
        with open(os.path.join(group_dir, "compile.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                fail(f"iverilog stopped, see {group_dir}/compile.log")
        runs.append((chains, group_dir, response_path))
    compiled = time.time()

    processes = []
    for chains, group_dir, response_path in runs:
        log = open(os.path.join(group_dir, "sim.log"), "w")
        process = subprocess.Popen(["vvp", "-n", os.path.join(group_dir, "sim"), f"+stimulus={stimulus_path}",
                                    f"+response={response_path}"], stdout=log, stderr=subprocess.STDOUT)
        processes.append((process, log))

    for process, log in processes:
        process.wait()
        log.close()

    failures = []
    for (chains, group_dir, response_path), (process, _) in zip(runs, processes):
        with open(os.path.join(group_dir, "sim.log")) as handle:
            text = handle.read()
        if process.returncode != 0 or f"scan_tb: shifted {cycles} cycles" not in text:
            fail(f"vvp stopped, see {group_dir}/sim.log")
        with open(response_path) as handle:
            response = [line.strip() for line in handle if line.strip()]
        if len(response) != cycles:
            fail(f"{len(response)} response lines for {cycles} cycles in {group_dir}")
        failures += compare(chains, response, stimulus, lengths, parities)
    print(f"check_scan: {level}: Icarus compile {compiled - start:.0f} s, "
          f"{cycles} shift cycles {time.time() - compiled:.0f} s, {len(groups)} Icarus runs, seed {seed}")
    return cycles, failures


def compare(chains, response, stimulus, lengths, parities):
    # scan_out sampled before the rising edge of cycle n holds scan_in of cycle n - L
    failures = []
    count = len(stimulus[0])
    cycles = len(stimulus)
    for chain in chains:
        length, parity = lengths[chain], parities[chain]
        mismatches = 0
        first = None
        for cycle in range(length, cycles):
            seen = response[cycle][count - 1 - chain]
            expected = str(stimulus[cycle - length][chain] ^ parity)
            if seen != expected:
                mismatches += 1
                if first is None:
                    first = (cycle, seen, expected)
        if mismatches:
            cycle, seen, expected = first
            failures.append(f"chain {chain}: {mismatches} of {cycles - length} bits differ, first at cycle {cycle} "
                            f"(scan_out {seen}, expected {expected})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane netlist, for the top")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--seed", type=int, default=None)
    parser.add_argument("--trace-only", action="store_true", help="stop after the structural trace")
    parser.add_argument("--shift-cone", action="store_true",
                        help="simulate only the cells that can reach a scan_out with scan_en high")
    parser.add_argument("--jobs", type=int, default=4, help="Icarus runs at once with --shift-cone")
    args = parser.parse_args()

    start = time.time()
    netlists = [args.netlist]
    if args.level == "rast_top":
        if not args.lane_netlist:
            fail("the top needs --lane-netlist")
        netlists.append(args.lane_netlist)
    for path in netlists:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"cannot read {path}")
    os.makedirs(args.run_dir, exist_ok=True)

    modules = {}
    for path in netlists:
        try:
            modules.update(read_netlist(path))
        except ValueError as error:
            fail(str(error))
    for name in dict.fromkeys(["rast_lane", args.level]):
        if name not in modules:
            fail(f"no module {name} in {' '.join(netlists)}")
    blocks = {"rast_lane": modules["rast_lane"]} if args.level == "rast_top" else {}
    if args.level == "rast_top":
        blocks["fakeram_256x64"] = sram_directions(SRAM_MODEL)

    names = {cell for module in modules.values() for cell, _ in module.instances.values()}
    names -= set(modules) | set(blocks)
    cells = read_cells(liberty_files(), names)
    missing = {name for name in names - set(cells) if not re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    if missing:
        fail(f"not in the Liberty files: {' '.join(sorted(missing))}")
    kinds = {name: classify(cell) for name, cell in cells.items()}
    for name in names - set(cells):
        kinds[name] = {"kind": "other", "inputs": [], "outputs": []}

    # the lane alone first; the top reuses its chains
    levels = ["rast_lane"] if args.level == "rast_lane" else ["rast_lane", "rast_top"]
    lane_chains = None
    traced = {}
    for level in levels:
        traced[level], chains, problems = trace_level(level, modules[level], kinds,
                                       blocks if level == "rast_top" else {}, lane_chains)
        for problem in problems[:20]:
            print(f"check_scan: {level}: {problem}")
        if problems:
            fail(f"{level}: {len(problems)} problems in the chains")
        print(f"check_scan: {level}: {len(chains)} chains traced")
        print("chain  flops  inverting   lock-up latch  lane")
        for chain, (length, parity, steps) in sorted(chains.items()):
            latch = next((step[1] for step in steps if step[0] == "lockup"), "-")
            lane = next((f"{step[2]}/{step[3]}" for step in steps if step[0] == "lane"), "-")
            print(f"{chain:5d}  {length:5d}  {'yes' if parity else 'no':>9}  {latch:>14}  {lane}")
        if level == "rast_lane":
            lane_chains = {chain: (length, parity) for chain, (length, parity, _) in chains.items()}
    print(f"check_scan: trace took {time.time() - start:.0f} s")
    if args.trace_only:
        print(f"check_scan: {args.level}: trace passed, shift not simulated")
        return

    models = {name: cell_models.model(name, cell, primitive=True) for name, cell in cells.items()}
    models.update((name, f"module {name} ();\nendmodule\n") for name in names - set(cells))
    cell_models.write_models(os.path.join(args.run_dir, "cells.v"), models, primitive=True)

    seed = args.seed if args.seed is not None else random.SystemRandom().randrange(1 << 31)
    lengths = [chains[chain][0] for chain in range(CHAINS[args.level])]
    parities = [chains[chain][1] for chain in range(CHAINS[args.level])]
    count = CHAINS[args.level]
    groups = [(list(range(count)), netlists)]
    if args.shift_cone:
        # the two chains of a lane stay in one run, so that no lane is simulated twice
        unit = 2 if args.level == "rast_top" else 1
        jobs = max(1, min(args.jobs, count // unit))
        groups = []
        for index in range(jobs):
            members = list(range(unit * (index * count // unit // jobs), unit * ((index + 1) * count // unit // jobs)))
            simulated = []
            lane_inputs = None
            for level in levels:
                selected = members if level == args.level else range(CHAINS[level])
                needed, ports = shift_cone(traced[level], lane_inputs, selected)
                lane_inputs = ports
                path = os.path.join(args.run_dir, f"{level}_cone{index}.v")
                with open(path, "w") as handle:
                    write_cone(handle, modules[level], needed)
                simulated.append(path)
                print(f"check_scan: {level}: chains {members[0]} to {members[-1]}, shift cone of {len(needed)} "
                      f"of {len(modules[level].instances)} instances, inputs {' '.join(sorted(ports))}")
            groups.append((members, simulated))
    cycles, failures = simulate(args.level, args.run_dir, groups, lengths, parities, seed)
    for failure in failures[:40]:
        print(f"check_scan: {args.level}: {failure}")
    if failures:
        fail(f"{args.level}: {len(failures)} chains do not shift")
    print(f"check_scan: {args.level} passed, {CHAINS[args.level]} chains of {min(lengths)} to {max(lengths)} flops "
          f"shifted {cycles} cycles in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
