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
ACTIVITY_PORTS = ("bcast_wake", "bcast_valid", "bcast_credit", "pack_valid")
PORTS = ACTIVITY_PORTS + ("bcast_data", "pack_data", "pack_ready", "lane_id", "rst_n", "clk",
                          "scan_en", "scan_in", "scan_out")
LANE_SCOPE = re.compile(r"\.g_lane[\[(](\d+)[\])]")
SEQ_LIBERTY = "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"


def fail(message):
    print(f"lane_toggles: FAIL: {message}")
    sys.exit(1)


# bench build and run
def build_and_run(build, test):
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
    return triangles, beats


# value-change dump
def parse_vcd(path, window):
    ids = {}
    labels = {}
    inside = {}
    beside = {}
    outside = set()
    ports = {}
    clock = reset = None
    scope = []
    with open(path) as handle:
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
                ids.setdefault(code, int(words[2]))
                labels.setdefault(code, path_name)
                if scope[-1] == "tb" and name == "clk":
                    clock = code
                if scope[-1] == "tb" and name == "rst_n":
                    reset = code
                match = LANE_SCOPE.search(path_name)
                if not match:
                    outside.add(code)
                elif ".u_lane." in path_name[match.end():] + ".":
                    lane = int(match.group(1))
                    inside.setdefault(code, set()).add(lane)
                    if scope[-1] == "u_lane" and name in PORTS:
                        ports.setdefault(code, set()).add((lane, name))
                else:
                    beside.setdefault(code, set()).add(int(match.group(1)))
            elif words[0] == "$enddefinitions":
                break
        if clock is None or reset is None:
            fail(f"{path} has no tb.clk or tb.rst_n")

        # A net inside a lane counts for every lane that it reaches, so a bus
        # on several lanes' pins counts in each of them. A net of the top's
        # per-lane logic counts only if no other logic uses it.
        lanes_of = {}
        for code, lanes in inside.items():
            lanes_of[code] = set(lanes)
        for code, lanes in beside.items():
            if code not in outside and len(lanes) == 1:
                lanes_of.setdefault(code, set()).update(lanes)
        lanes_of.pop(clock, None)
        lanes_found = sorted(set().union(*lanes_of.values())) if lanes_of else []
        if lanes_found != list(range(LANES)):
            fail(f"{path} holds lanes {lanes_found}, expected 0 to {LANES - 1}")
        activity = {}
        for code, entries in ports.items():
            for lane, name in entries:
                if name in ACTIVITY_PORTS:
                    activity.setdefault(code, set()).add(lane)
        if len(set().union(*activity.values())) != LANES:
            fail(f"{path} lacks the activity ports of some lane")
        port_lanes = {code: {lane for lane, name in entries} for code, entries in ports.items()}

        state = {}
        pending = []
        time = 0
        rises = []
        reset_rise = None
        stats = [dict(input=0, internal=0, quiet_toggles=0, quiet_cycles=0, beats=0, first_quiet=None)
                 for _ in range(LANES)]
        last_active = [None] * LANES
        period = None
        start = None

        def settle():
            nonlocal period, start, reset_rise
            clock_rises = any(code == clock and value == "1" for code, value in pending)
            if clock_rises:
                rises.append(time)
                if period is None and len(rises) >= 3:
                    period = rises[-1] - rises[-2]
                if reset_rise is not None and start is None and period is not None:
                    start = reset_rise + SETTLE_CYCLES * period
                # a valid beat is taken at the edge, from the value before it
                if start is not None and time >= start:
                    for code, entries in ports.items():
                        for lane, name in entries:
                            if name == "bcast_valid" and state.get(code) == "1":
                                stats[lane]["beats"] += 1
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
                if code in lanes_of and old is not None and old != value:
                    changed.append((code, old, value))
            for code, lanes in activity.items():
                if state.get(code, "0").strip("0"):
                    for lane in lanes:
                        last_active[lane] = time
            if start is None or time < start:
                return
            quiet = [last_active[lane] is None or time - last_active[lane] > window * period
                     for lane in range(LANES)]
            if clock_rises:
                for lane in range(LANES):
                    stats[lane]["quiet_cycles"] += quiet[lane]
            for code, old, value in changed:
                width = ids[code]
                old = old.rjust(width, "0")
                value = value.rjust(width, "0")
                bits = sum(1 for a, b in zip(old, value) if a != b)
                for lane in lanes_of[code]:
                    kind = "input" if lane in port_lanes.get(code, ()) else "internal"
                    stats[lane][kind] += bits
                    if quiet[lane]:
                        stats[lane]["quiet_toggles"] += bits
                        if stats[lane]["first_quiet"] is None:
                            stats[lane]["first_quiet"] = (time, code)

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
            elif head in "rR":
                continue
        settle()
        if start is None:
            fail(f"{path}: reset never ended, or the clock never ran")
    return stats, start, period, labels


def main():
    parser = argparse.ArgumentParser(description="per-lane toggles of a bench run")
    parser.add_argument("--build", default="build/toggles", help="folder for the traced bench and its dump")
    parser.add_argument("--vcd", help="use this dump instead of building and running the bench")
    parser.add_argument("--test", default="partial")
    parser.add_argument("--window", type=int, default=6,
                        help="cycles a lane may settle after its last wake, valid, credit or result")
    args = parser.parse_args()

    triangles, expected_beats = case_lanes(os.path.join("tests/cases", args.test))
    if not triangles:
        fail(f"tests/cases/{args.test} holds no triangle")
    vcd = args.vcd or build_and_run(args.build, args.test)
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"cannot read {vcd}")
    stats, start, period, labels = parse_vcd(vcd, args.window)

    touched = [sum(1 for lanes in triangles if lane in lanes) for lane in range(LANES)]
    outside = [lane for lane in range(LANES) if touched[lane] == 0]
    print(f"test={args.test}: {len(triangles)} triangles, counting from {start / period:.0f} cycles "
          f"(reset released plus {SETTLE_CYCLES}), quiet after {args.window} cycles without activity")
    print(f"{'lane':>4} {'triangles':>9} {'beats':>6} {'model':>6} {'input':>8} {'internal':>9} "
          f"{'quiet cycles':>12} {'quiet toggles':>13}")
    failures = []
    for lane in range(LANES):
        entry = stats[lane]
        print(f"{lane:>4} {touched[lane]:>9} {entry['beats']:>6} {expected_beats[lane]:>6} {entry['input']:>8} "
              f"{entry['internal']:>9} {entry['quiet_cycles']:>12} {entry['quiet_toggles']:>13}")
        if entry["beats"] != expected_beats[lane]:
            failures.append(f"lane {lane} took {entry['beats']} valid beats, the case gives {expected_beats[lane]}")
        if entry["quiet_toggles"]:
            time, code = entry["first_quiet"]
            failures.append(f"lane {lane} toggled {entry['quiet_toggles']} bits while quiet, first "
                            f"{labels[code]} at cycle {time / period:.0f}")
        if lane in outside and entry["input"] + entry["internal"]:
            failures.append(f"lane {lane} is outside every box and toggled")
        if entry["quiet_cycles"] == 0:
            failures.append(f"lane {lane} was never quiet, so the run tests nothing there")

    if outside:
        print(f"lanes outside every box: {outside}")
    else:
        print("every lane is inside some triangle's box in this run, so each lane is held to its quiet cycles")
    for failure in failures:
        print(f"  FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("lane_toggles: passed")


if __name__ == "__main__":
    main()
