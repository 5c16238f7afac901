#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile

ICG_CELL = "ICGx1_ASAP7_75t_L"
SEQ_LIB = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
SRAM_LIB = "fakeram_256x64.lib"


def fail(message):
    print(f"check_reset_gates: FAIL {message}")
    sys.exit(1)


def yosys(script, workdir):
    path = os.path.join(workdir, "run.ys")
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(workdir, "run.log"), "-s", path],
                            capture_output=True, text=True)
    with open(os.path.join(workdir, "run.log")) as handle:
        log = handle.read()
    if result.returncode != 0:
        fail(f"yosys stopped:\n{result.stderr[-2000:]}")
    return log


def main():
    if len(sys.argv) < 2:
        fail("usage: check_reset_gates.py DESIGN_JSON")
    design = json.load(open(sys.argv[1]))
    top = design["top"]
    files = [os.path.abspath(name) for name in design["files"]]
    # hardened blocks named after DESIGN_JSON are checked on their own and emptied
    blackboxes = sys.argv[2:]
    libs = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM", name)
            for name in (SEQ_LIB, SRAM_LIB)]
    for lib in libs:
        if not os.path.exists(lib):
            fail(f"missing {lib}")
    reads = "\n".join(f"read_liberty -lib {lib}" for lib in libs)
    empty = " ".join(f"--blackboxed-module {name}" for name in blackboxes)

    workdir = tempfile.mkdtemp(prefix="reset_gates_")
    netlist = os.path.join(workdir, "design.json")
    yosys(f"""{reads}
read_slang {' '.join(files)} --top {top} {empty}
hierarchy -top {top}
proc
flatten
opt_clean
opt_dff -nodffe
opt_clean
write_json {netlist}
""", workdir)

    design_json = json.load(open(netlist))
    module = design_json["modules"][top]
    cells = module["cells"]

    # a readable name for every bit
    bit_name = {}
    def plain(item):
        name, net = item
        return (net.get("hide_name", 0), any(char in name for char in "[] \\"), len(name))

    for name, net in sorted(module["netnames"].items(), key=plain):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name

    clock_port = module["ports"]["clk"]["bits"][0]
    reset_port = module["ports"]["rst_n"]["bits"][0]
    gate_of = {}
    for name, cell in cells.items():
        if cell["type"] == ICG_CELL:
            gate_of[cell["connections"]["GCLK"][0]] = (name, cell)

    # the registered reset: flops that sample rst_n directly
    reset_registers = [bit for cell in cells.values() if cell["type"] in ("$dff", "$sdff")
                       for port_bit, bit in zip(cell["connections"]["D"], cell["connections"]["Q"])
                       if port_bit == reset_port]
    if not reset_registers:
        fail("no register samples rst_n")

    candidates = {}
    for name, cell in cells.items():
        if not cell["type"].startswith("$sdff"):
            continue
        reset = cell["connections"]["SRST"][0]
        active = int(str(cell["parameters"]["SRST_POLARITY"]), 2) & 1
        if isinstance(reset, str):
            continue
        candidates.setdefault((reset, active), []).append(name)

    # fresh plain names for every signal that a proof names
    def named(bit):
        name = f"proof_signal_{bit}"
        module["netnames"].setdefault(name, {"bits": [bit], "hide_name": 0, "attributes": {}})
        return name

    # register outputs become free inputs: the proofs are combinational
    boxes = " ".join(f"t:{name}" for name in blackboxes + ["fakeram_256x64"])
    prelude = [f"read_json {netlist}", f"hierarchy -top {top}", f"delete t:$*dff* t:$*latch* t:{ICG_CELL} {boxes}"]

    # bits driven by logic that stays in the proofs
    cut = ("$dff", "$sdff", "$adff", "$dffe", "$sdffe", "$sdffce", "$dlatch", ICG_CELL, "fakeram_256x64", *blackboxes)
    driven = set()
    for cell in cells.values():
        if cell["type"] in cut or cell["type"].startswith("$_"):
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                driven.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
    held_low = set(reset_registers) | {reset_port}

    def prove(goals):
        in_reset = " ".join(["-set rst_n 0"] + [f"-set {named(bit)} 0" for bit in reset_registers])
        for signal, _ in goals:
            named(signal)
        with open(netlist, "w") as handle:
            json.dump(design_json, handle)
        script = list(prelude)
        answers = {}
        for number, (signal, value) in enumerate(goals):
            if signal in held_low:
                answers[number] = value == 0
            elif signal not in driven:
                answers[number] = False
            else:
                script.append(f"log PROOF {number}")
                script.append(f"sat {in_reset} -prove {named(signal)} {value} w:{named(signal)} %ci*")
        log = yosys("\n".join(script) + "\n", workdir)
        for text in log.split("PROOF ")[1:]:
            number = int(text.split()[0])
            answers[number] = "SUCCESS" in text and "FAIL" not in text
        if len(answers) != len(goals):
            fail(f"expected {len(goals)} proofs, found {len(answers)}")
        return [answers[number] for number in range(len(goals))]

    # registers whose synchronous reset ($sdff) is proved active whenever
    # rst_n and the registers that sample it are low
    keys = sorted(candidates)
    held = prove(keys)
    registers = [name for key, ok in zip(keys, held) if ok for name in candidates[key]]
    if not registers:
        fail("no register is reset by rst_n")

    # each clock traced back through the gates to clk, every enable on the way
    # to be proved high in the same state, undecided proofs failing
    proofs = {}
    for name in registers:
        clock = cells[name]["connections"]["CLK"][0]
        depth = 0
        while clock != clock_port:
            if clock not in gate_of:
                fail(f"register {name}: clock bit {bit_name.get(clock, clock)} is neither clk nor a gate output")
            gate_name, gate = gate_of[clock]
            enable = gate["connections"]["ENA"][0]
            if isinstance(enable, str):
                if enable != "1":
                    fail(f"gate {gate_name} has a constant enable {enable}")
            else:
                proofs.setdefault(enable, set()).add(gate_name)
            clock = gate["connections"]["CLK"][0]
            depth += 1
            if depth > 8:
                fail(f"register {name}: gate chain too deep")

    order = sorted(proofs)
    results = prove([(enable, 1) for enable in order])
    failed = 0
    for enable, ok in zip(order, results):
        gates = ", ".join(sorted(proofs[enable]))
        if ok:
            print(f"  proved open in reset: {bit_name[enable]} ({gates})")
        else:
            failed += 1
            print(f"  FAILED, can be shut in reset: {bit_name[enable]} ({gates})")
    print(f"{top}: {len(registers)} registers reset by rst_n, {len(order)} gate enables in front of them, {failed} can be shut in reset")
    if failed:
        fail(f"{failed} gate enable(s) can shut a register's clock during reset")
    print("check_reset_gates: PASS")


main()
