#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def parse_cells(text):
    cells = {}
    stack = []
    for match in GROUP.finditer(text):
        group, argument, key, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "ff": None, "latch": None, "gate": None}
                cells[stack[-1][1]] = cell
            elif len(stack) == 3 and "cell" == stack[1][0]:
                cell = cells[stack[1][1]]
                if group == "pin":
                    cell["pins"][stack[-1][1]] = {}
                elif group in ("ff", "latch"):
                    cell[group] = {"names": [name.strip() for name in stack[-1][1].split(",")]}
        elif key:
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            value = value.strip().strip('"').strip()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = value
            elif len(stack) == 3 and stack[2][0] == "pin":
                cell["pins"][stack[2][1]][key] = value
            elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                cell[stack[2][0]][key] = value
        else:
            if not stack:
                raise ValueError("unbalanced braces")
            stack.pop()
    return cells


# Long runs can model flops with one shared primitive, because Icarus runs a
# table several times faster than an always block. It loads X on the same
# edges, but it sees the clock's first value at time zero, where the always
# block takes the first rising edge as one from X.
REGISTER = """primitive rising_edge_register (state, clock, data);
  output state;
  reg state;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : -;
    (0x) 1 : 1 : -;
    (x1) 0 : 0 : -;
    (x1) 1 : 1 : -;
    (?0) ? : ? : -;
    (1?) ? : ? : -;
    ? (??) : ? : -;
  endtable
endprimitive
"""


def write_models(path, models, primitive=False):
    with open(path, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        if primitive:
            handle.write(REGISTER)
        for name in sorted(models):
            handle.write(models[name])


# liberty expressions: ' and ! invert, then ^, then & * or juxtaposition, then + |
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'^&*+|()])")


def tokens(text):
    position = 0
    found = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        found.append(match.group(1))
        position = match.end()
    return found


def to_verilog(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = or_term()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token or ""):
            value = token
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def xor_term():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def and_term():
        value = xor_term()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {xor_term()})"
        return value

    def or_term():
        value = and_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {and_term()})"
        return value

    result = or_term()
    if position != len(items):
        raise ValueError(f"trailing text in function {text!r}")
    return result


# Registers update 1 ps after the clock edge, so that a zero-delay clock
# tree cannot race their data.
def model(name, cell, primitive=False):
    pins = cell["pins"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= set(pins):
            raise ValueError(f"{name}: clock gate type {cell['gate']} is not modelled")
        lines += [
            "  reg state;",
            "  always @(CLK or ENA or SE)",
            "    if (CLK === 1'b0)",
            "      state <= #1 ENA | SE;",
            "    else if (CLK !== 1'b1 && state !== (ENA | SE))",
            "      state <= #1 1'bx;",
            "  assign GCLK = CLK & state;",
        ]
    elif cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise ValueError(f"{name}: flops with clear or preset are not modelled")
        state, inverse = ff["names"]
        clock = to_verilog(ff["clocked_on"])
        data = to_verilog(ff["next_state"])
        if primitive:
            lines += [
                f"  wire {state};",
                f"  wire {inverse} = ~{state};",
                f"  wire clock = {clock};",
                "  wire data = " + data + ";",
                f"  rising_edge_register #1 register ({state}, clock, data);",
            ]
        else:
            # an edge to or from X loads X unless the data equals the state
            lines += [
                f"  reg {state};",
                f"  wire {inverse} = ~{state};",
                "  reg last_clock;",
                f"  wire clock = {clock};",
                "  wire data = " + data + ";",
                "  always @(clock) begin",
                "    if (last_clock === 1'b0 && clock === 1'b1)",
                f"      {state} <= #1 data;",
                f"    else if ((last_clock !== 1'b1 && clock !== 1'b0) && {state} !== data)",
                f"      {state} <= #1 1'bx;",
                "    last_clock = clock;",
                "  end",
            ]
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["names"]
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  wire enable = {to_verilog(latch['enable'])};",
            f"  wire data = {to_verilog(latch['data_in'])};",
            "  always @(enable or data)",
            "    if (enable === 1'b1)",
            f"      {state} <= #1 data;",
            f"    else if (enable !== 1'b0 && {state} !== data)",
            f"      {state} <= #1 1'bx;",
        ]

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            if cell["gate"] and pin == "GCLK":
                continue
            raise ValueError(f"{name}: output {pin} has no function")
        if cell["gate"] and pin == "GCLK":
            continue
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--cell", dest="cells", action="append", default=[], help="a cell to model")
    parser.add_argument("--netlist", action="append", default=[], help="model the kit cells that this netlist uses")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    for path in args.netlist:
        with open(path) as handle:
            args.cells += re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M)
    args.cells = sorted(set(args.cells))
    if not args.cells:
        sys.exit("cell_models: no cell to model")

    # The kit ships Verilog only for its RVT cells, built on UDPs and
    # timing-check nets, so four-state models of the cells in use are written
    # from their Liberty functions into a run-time folder.
    written = {}
    for path in args.liberty:
        for name, cell in parse_cells(read_text(path)).items():
            if name not in args.cells:
                continue
            written[name] = model(name, cell)
    if not written:
        sys.exit("cell_models: no cell found")
    # taps, fill and decap have no Liberty and no signal pins
    for name in set(args.cells) - set(written):
        if re.match(r"(TAPCELL|FILLER|DECAP)", name):
            written[name] = f"module {name} ();\nendmodule\n"
    missing = set(args.cells) - set(written)
    if missing:
        sys.exit(f"cell_models: not in the Liberty files: {' '.join(sorted(missing))}")
    write_models(args.out, written)
    print(f"cell_models: {len(written)} cells to {args.out}")


if __name__ == "__main__":
    main()
