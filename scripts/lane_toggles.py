#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import rast_model as rm  # noqa: E402

LANES = 16
SETTLE_CYCLES = 4
WORKLOADS = ("full", "idle", "partial")
LANE_ACTIVITY = ("bcast_wake", "bcast_valid", "bcast_credit", "pack_valid")
LANE_SCOPE = re.compile(r"\.g_lane[\[(](\d+)[\])]\.u_lane(\.|$)")
SEQ_LIBERTY = "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"

# Stages of the top: name, scope under the design, module, the nets that say
# the stage holds valid data, and the cycles it may settle after the last of
# them. A stage's own input ports are left out, since the stage before it
# drives them. The walker's depth runs one step behind its edges, and the
# issue unit counts each lane's recent tiles down for three cycles.
STAGES = (
    ("broadcast {}", r"g_lane[\[(](\d+)[\])]\.u_bcast", "rast_bcast_stage", ("in_valid", "out_valid"), 1),
    ("attribute south", r"u_attr_south", "rast_attr_stage", ("in_valid", "out_valid"), 1),
    ("attribute north", r"u_attr_north", "rast_attr_stage", ("in_valid", "out_valid"), 1),
    ("rate table", r"u_rate_table", "rast_rate_table", ("read_en", "write_en", "walked_valid"), 1),
    ("walker", r"u_walker", "rast_walker", ("prepared_valid", "busy", "walked_valid"), 2),
    ("prep", r"u_prep", "rast_prep", ("triangle_valid", "busy"), 1),
    ("issue", r"u_issue", "rast_issue", ("emit", "tile_valid", "load", "issue_valid", "credit"), 3),
)


def fail(message):
    print(f"lane_toggles: FAIL: {message}")
    sys.exit(1)


# bench build and runs
def build_bench(build):
    os.makedirs(build, exist_ok=True)
    with open("design.json") as handle:
        design = json.load(handle)
    liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM", SEQ_LIBERTY)
    cells = os.path.join(build, "cells.v")
    subprocess.run([sys.executable, "scripts/cell_models.py", "--out", cells,
                    "--cell", "ICGx1_ASAP7_75t_L", liberty], check=True)
    command = ["verilator", "--binary", "--trace", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "4", "--Mdir", os.path.join(build, "obj"),
               "--top-module", "rast_trace", "-o", "trace", "-Irtl", "-Itb", cells]
    command += design["files"] + design["bench"]["files"] + ["tb/rast_trace.sv"]
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"verilator stopped, see {build}/build.log")


def run_bench(build, test):
    vcd = os.path.join(build, f"{test}.vcd")
    run = subprocess.run([os.path.join(build, "obj", "trace"), f"+test={test}", f"+vcd={vcd}"],
                         capture_output=True, text=True)
    with open(os.path.join(build, f"{test}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode or "BENCH PASS" not in run.stdout:
        fail(f"bench run test={test} did not pass, see {build}/{test}.log")
    return vcd


# lanes that each triangle reaches, from the case data
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def box_lanes(fields, engine):
    lanes = set()
    for ty in range(fields["y0"] >> 4, (fields["y1"] >> 4) + 1):
        if ty % 2 != engine // 4:
            continue
        for tx in range(fields["x0"] >> 4, (fields["x1"] >> 4) + 1):
            if tx % 4 != engine % 4:
                continue
            for lane in range(LANES):
                left = 16 * tx + 4 * (lane % 4)
                top = 16 * ty + 4 * (lane // 4)
                if left <= fields["x1"] and left + 3 >= fields["x0"] and top <= fields["y1"] and top + 3 >= fields["y0"]:
                    lanes.add(lane)
    return lanes


def case_lanes(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    if len(meta) < 3:
        fail(f"{folder}/meta.hex is incomplete")
    engine = meta[0]
    counts = (meta[1], meta[2])
    packets = read_hex(os.path.join(folder, "packets.hex")) if sum(counts) else []
    if len(packets) < sum(counts):
        fail(f"{folder}/packets.hex holds {len(packets)} packets, meta.hex says {sum(counts)}")

    triangles = []
    beats = [0] * LANES
    model = rm.RastModel(engine)
    segments = (packets[:counts[0]], packets[counts[0]:sum(counts)])
    for number, segment in enumerate(segments):
        if number:
            model.reset()
        for packet in segment:
            if packet & 0xF != rm.PKT_TRIANGLE:
                continue
            fields = rm.decode_triangle(packet)
            if fields["x1"] < fields["x0"] or fields["y1"] < fields["y0"]:
                continue
            lanes = box_lanes(fields, engine)
            triangles.append(lanes)
            for lane in lanes:
                beats[lane] += 1
        for tile in model.run(segment).tiles:
            for lane in range(LANES):
                if tile.lanes >> lane & 1:
                    beats[lane] += 1
    return sum(counts), triangles, beats


def input_ports(module):
    path = os.path.join("rtl", f"{module}.sv")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        text = handle.read()
    header = text[:text.find(");")]
    names = set(re.findall(r"^\s*input\s+[^,\n]*?(\w+)\s*,?\s*$", header, re.M))
    if not names:
        fail(f"no input port found in {path}")
    return names


# Each lane and each stage of the top owns the nets in its scope. An owner is
# quiet once none of its activity nets has been high for its window, and
# while it is quiet none of its nets may change.
class Owner:
    def __init__(self, name, window):
        self.name = name
        self.window = window
        self.activity = set()
        self.ports = set()
        self.excluded = set()
        self.codes = set()
        self.last_active = None
        self.quiet = True
        self.toggles = 0
        self.inputs = 0
        self.quiet_toggles = 0
        self.quiet_cycles = 0
        self.active_cycles = 0
        self.beats = 0
        self.first_quiet = None


# value-change dump
def read_header(handle, lane_window):
    lanes = [Owner(f"lane {lane}", lane_window) for lane in range(LANES)]
    lane_inputs = input_ports("rast_lane")
    stage_inputs = {module: input_ports(module) for _, _, module, _, _ in STAGES}
    patterns = [(re.compile(r"\.dut\." + scope + r"(\.|$)"), label, module, activity, window)
                for label, scope, module, activity, window in STAGES]
    stages = {}
    labels = {}
    widths = {}
    lane_valids = {}
    clock = reset = None
    scope = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            path_name = ".".join(scope + [name])
            widths.setdefault(code, int(words[2]))
            labels.setdefault(code, path_name)
            if scope[-1] == "tb" and name == "clk":
                clock = code
            if scope[-1] == "tb" and name == "rst_n":
                reset = code

            match = LANE_SCOPE.search(path_name)
            if match:
                lane = lanes[int(match.group(1))]
                lane.codes.add(code)
                if scope[-1] == "u_lane":
                    if name in LANE_ACTIVITY:
                        lane.activity.add(code)
                    if name in lane_inputs:
                        lane.ports.add(code)
                    if name == "bcast_valid":
                        lane_valids[code] = lane

            for pattern, label, module, activity, window in patterns:
                match = pattern.search(path_name)
                if not match:
                    continue
                key = label.format(*match.groups()[:-1])
                stage = stages.setdefault(key, Owner(key, window))
                stage.codes.add(code)
                own = path_name[match.end():]
                if "." not in own:
                    if own in activity:
                        stage.activity.add(code)
                    if own in stage_inputs[module]:
                        stage.excluded.add(code)
        elif words[0] == "$enddefinitions":
            break
    if clock is None or reset is None:
        fail("the dump has no tb.clk or tb.rst_n")
    return lanes, stages, labels, widths, lane_valids, clock, reset


def parse_vcd(path, lane_window):
    with open(path) as handle:
        lanes, stages, labels, widths, lane_valids, clock, reset = read_header(handle, lane_window)

        expected = [label.format(k) for label, _, _, _, _ in STAGES[:1] for k in range(LANES)]
        expected += [label for label, _, _, _, _ in STAGES[1:]]
        missing = [name for name in expected if name not in stages]
        if missing:
            fail(f"{path} lacks the stages {', '.join(missing)}")
        owners = lanes + [stages[name] for name in expected]
        owners_of = {}
        for owner in owners:
            owner.codes -= owner.excluded
            owner.codes.discard(clock)
            if not owner.codes:
                fail(f"{path} holds no net of {owner.name}")
            if not owner.activity:
                fail(f"{path} holds no activity net of {owner.name}")
            for code in owner.codes:
                owners_of.setdefault(code, []).append(owner)
        if len(lane_valids) != LANES:
            fail(f"{path} holds bcast_valid of {len(lane_valids)} lanes, expected {LANES}")

        state = {}
        pending = []
        time = 0
        rises = []
        reset_rise = None
        period = None
        start = None
        cycles = 0

        def settle():
            nonlocal period, start, reset_rise, cycles
            clock_rises = any(code == clock and value == "1" for code, value in pending)
            if clock_rises:
                rises.append(time)
                if period is None and len(rises) >= 3:
                    period = rises[-1] - rises[-2]
                if reset_rise is not None and start is None and period is not None:
                    start = reset_rise + SETTLE_CYCLES * period
                # a valid beat is taken at the edge, from the value before it
                if start is not None and time >= start:
                    cycles += 1
                    for code, lane in lane_valids.items():
                        if state.get(code) == "1":
                            lane.beats += 1
            changed = []
            for code, value in pending:
                old = state.get(code)
                state[code] = value
                if code == reset:
                    if value == "1" and old != "1":
                        reset_rise = time
                    elif value != "1":
                        reset_rise = None
                        start = None
                if code in owners_of and old is not None and old != value:
                    changed.append((code, old, value))
            for owner in owners:
                if any(state.get(code, "0").strip("0") for code in owner.activity):
                    owner.last_active = time
            if start is None or time < start:
                return
            for owner in owners:
                owner.quiet = owner.last_active is None or time - owner.last_active > owner.window * period
                if clock_rises:
                    if owner.quiet:
                        owner.quiet_cycles += 1
                    else:
                        owner.active_cycles += 1
            for code, old, value in changed:
                width = widths[code]
                bits = sum(1 for a, b in zip(old.rjust(width, "0"), value.rjust(width, "0")) if a != b)
                for owner in owners_of[code]:
                    owner.toggles += bits
                    if code in owner.ports:
                        owner.inputs += bits
                    if owner.quiet:
                        owner.quiet_toggles += bits
                        if owner.first_quiet is None:
                            owner.first_quiet = (time, code)

        for line in handle:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                settle()
                pending = []
                time = int(line[1:])
            elif head in "01xzXZ":
                pending.append((line[1:].strip(), head.lower()))
            elif head in "bB":
                value, code = line[1:].split()
                pending.append((code, value.lower()))
        settle()
        if start is None:
            fail(f"{path}: reset never ended, or the clock never ran")
    return lanes, owners[LANES:], labels, start, period, cycles


def judge(test, vcd, lane_window):
    packets, triangles, expected_beats = case_lanes(os.path.join("tests/cases", test))
    if packets and not triangles:
        fail(f"tests/cases/{test} holds packets but no triangle")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"cannot read {vcd}")
    lanes, stages, labels, start, period, cycles = parse_vcd(vcd, lane_window)

    touched = [sum(1 for lanes_of in triangles if lane in lanes_of) for lane in range(LANES)]
    outside = [lane for lane in range(LANES) if touched[lane] == 0]
    print(f"test={test}: {len(triangles)} triangles, {cycles} cycles counted from cycle {start / period:.0f} "
          f"(reset released plus {SETTLE_CYCLES})")
    print(f"{'lane':>4} {'triangles':>9} {'beats':>6} {'model':>6} {'input':>8} {'internal':>9} "
          f"{'quiet cycles':>12} {'quiet toggles':>13}")
    failures = []
    for lane, entry in enumerate(lanes):
        print(f"{lane:>4} {touched[lane]:>9} {entry.beats:>6} {expected_beats[lane]:>6} {entry.inputs:>8} "
              f"{entry.toggles - entry.inputs:>9} {entry.quiet_cycles:>12} {entry.quiet_toggles:>13}")
        if entry.beats != expected_beats[lane]:
            failures.append(f"lane {lane} took {entry.beats} valid beats, the case gives {expected_beats[lane]}")
        if lane in outside and entry.toggles:
            failures.append(f"lane {lane} is outside every box and toggled {entry.toggles} bits")
    if outside:
        print(f"lanes outside every box: {outside}")

    print(f"{'stage':<16} {'window':>6} {'active cycles':>13} {'quiet cycles':>12} {'toggles':>9} {'quiet toggles':>13}")
    for entry in stages:
        print(f"{entry.name:<16} {entry.window:>6} {entry.active_cycles:>13} {entry.quiet_cycles:>12} "
              f"{entry.toggles:>9} {entry.quiet_toggles:>13}")

    for entry in lanes + stages:
        if entry.quiet_toggles:
            time, code = entry.first_quiet
            failures.append(f"{entry.name} toggled {entry.quiet_toggles} bits while quiet, first "
                            f"{labels[code]} at cycle {time / period:.0f}")
        if entry.quiet_cycles == 0:
            failures.append(f"{entry.name} was never quiet, so the run tests nothing there")
        if not packets and entry.active_cycles:
            failures.append(f"{entry.name} was active for {entry.active_cycles} cycles in a run without packets")
    for failure in failures:
        print(f"  FAIL: {failure}")
    print(f"test={test}: {'FAIL' if failures else 'pass'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="toggles of every lane and of the top's stages in bench runs")
    parser.add_argument("--build", default="build/toggles", help="folder for the traced bench and its dumps")
    parser.add_argument("--tests", nargs="+", default=list(WORKLOADS))
    parser.add_argument("--vcd", help="judge this dump of the one test given instead of running the bench")
    parser.add_argument("--window", type=int, default=6,
                        help="cycles a lane may settle after its last wake, valid, credit or result")
    args = parser.parse_args()

    if args.vcd:
        if len(args.tests) != 1:
            fail("--vcd needs exactly one test")
        passed = judge(args.tests[0], args.vcd, args.window)
    else:
        build_bench(args.build)
        passed = True
        for test in args.tests:
            passed &= judge(test, run_bench(args.build, test), args.window)
    if not passed:
        print("lane_toggles: FAIL")
        sys.exit(1)
    print("lane_toggles: passed")


if __name__ == "__main__":
    main()
