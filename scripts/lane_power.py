#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

LANES = 16
WORKLOADS = ("full", "idle", "partial")
INPUT_BITS = 241
OUTPUT_BITS = 325
LANE_SCOPE = re.compile(r"^// (?:\w+\.)*g_lane\[(\d+)\]\.u_lane\.probe$")
REPLAY_SCOPE = "lane_power_replay.dut"
PERIOD_NS = 1.0
METHOD = ("gate-level replay: each lane's input ports recorded cycle by cycle in the top's RTL bench, "
          "replayed into a zero-delay Verilator simulation of the lane's final netlist whose outputs "
          "match the RTL's, and the value-change dump read by OpenSTA (read_vcd, report_power) on that "
          "netlist with its extracted parasitics at TT; glitches are left out")
STA = ["sta", "-no_init", "-no_splash", "-exit"]


def fail(message):
    print(f"lane_power: FAIL: {message}", flush=True)
    sys.exit(1)


def run_logged(command, log_path, **options):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, **options).returncode


def liberty_files():
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    names = ["asap7sc7p5t_AO_{}_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{}_TT_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_{}_TT_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{}_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_{}_TT_nldm_220123.lib"]
    paths = [os.path.join(library, name.format(vt)) for vt in ("LVT", "SLVT") for name in names]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    return paths


# recording in the top's RTL bench
def build_recorder(folder, jobs):
    os.makedirs(folder, exist_ok=True)
    with open("design.json") as handle:
        design = json.load(handle)
    cells = os.path.join(folder, "cells.v")
    sequential = [path for path in liberty_files() if "_SEQ_LVT_" in path]
    subprocess.run([sys.executable, "scripts/cell_models.py", "--out", cells,
                    "--cell", "ICGx1_ASAP7_75t_L"] + sequential, check=True, stdout=subprocess.DEVNULL)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(jobs), "--Mdir", os.path.join(folder, "obj"),
               "--top-module", "lane_power_record", "-o", "record", "-Irtl", "-Itb", cells]
    command += design["files"] + design["bench"]["files"] + ["tb/lane_power_probe.sv", "tb/lane_power_record.sv"]
    if run_logged(command, os.path.join(folder, "build.log")):
        fail(f"verilator stopped on the recording bench, see {folder}/build.log")
    return os.path.join(folder, "obj", "record")


def record(binary, folder, workload):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    log = f"{folder}.log"
    if run_logged([binary, f"+test={workload}", f"+record={folder}"], log):
        fail(f"bench run test={workload} stopped, see {log}")
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        fail(f"bench run test={workload} did not pass, see {log}")
    period = re.search(r"^run \w+: .*, period ([0-9.]+) ns$", text, re.M)
    if not period or float(period.group(1)) != PERIOD_NS:
        fail(f"bench run test={workload} gives no period of {PERIOD_NS} ns, which the replay's clock has")
    return read_recording(folder, workload)


def read_recording(folder, workload):
    lanes = {}
    files = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
    if not files:
        fail(f"test={workload}: no lane recording in {folder}")
    line_format = re.compile(r"^[0-9a-f]{%d} [0-9a-f]{%d}$" % ((INPUT_BITS + 3) // 4, (OUTPUT_BITS + 3) // 4))
    for name in files:
        path = os.path.join(folder, name)
        with open(path) as handle:
            header = handle.readline().rstrip("\n")
            lines = handle.read().splitlines()
        match = LANE_SCOPE.match(header)
        if not match or int(match.group(1)) >= LANES:
            fail(f"{path}: scope {header[3:]!r} is not one of g_lane[0..{LANES - 1}].u_lane")
        lane = int(match.group(1))
        if lane in lanes:
            fail(f"test={workload}: lane {lane} recorded twice")
        bad = next((number for number, line in enumerate(lines) if not line_format.match(line)), None)
        if bad is not None:
            fail(f"{path}: cycle {bad} cannot be read: {lines[bad][:40]!r}")
        if not lines:
            fail(f"{path} holds no cycle")
        lane_id = int(lines[-1].split()[0], 16) >> (INPUT_BITS - 5) & 0xF
        if lane_id != lane:
            fail(f"{path}: the lane in scope g_lane[{lane}] reads lane_id {lane_id}")
        lanes[lane] = lines
    missing = sorted(set(range(LANES)) - set(lanes))
    if missing:
        fail(f"test={workload}: no recording of lanes {missing}")
    lengths = {len(lines) for lines in lanes.values()}
    if len(lengths) != 1:
        fail(f"test={workload}: the lanes' recordings differ in length ({sorted(lengths)})")
    return lanes


# gate-level replay of one lane
def write_netlist(netlist, path):
    kept = []
    cells = set()
    empty = re.compile(r"^\s*(\w+)\s+\S+\s*\(\);\s*$")
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")
    with open(netlist) as handle:
        for line in handle:
            match = empty.match(line)
            if match and re.match(r"(FILLER|TAPCELL|DECAP)", match.group(1)):
                continue
            match = instance.match(line)
            if match:
                cells.add(match.group(1))
            kept.append(line)
    if not any(re.match(r"^module rast_lane\b", line) for line in kept):
        fail(f"{netlist} defines no rast_lane")
    with open(path, "w") as handle:
        handle.writelines(kept)
    return cells


# Flops are plain edge blocks without the delays of the four-state models,
# since Verilator settles the clock tree and the gates before it runs any
# edge block; a race would show in the comparison with the RTL's outputs.
# Only the pins are traced, because OpenSTA takes its activity by pin.
def cell_model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines.append("  /* verilator tracing_off */")
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= set(pins):
            raise ValueError(f"{name}: clock gate type {cell['gate']} is not modelled")
        lines += ["  reg state;", "  always_latch if (!CLK) state = ENA | SE;", "  assign GCLK = CLK & state;"]
    elif cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff or ff["clocked_on"].strip() not in pins:
            raise ValueError(f"{name}: only flops on a plain rising clock are modelled")
        state, inverse = ff["names"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @(posedge {ff['clocked_on'].strip()}) {state} <= {cell_models.to_verilog(ff['next_state'])};"]
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["names"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({cell_models.to_verilog(latch['enable'])}) "
                  f"{state} = {cell_models.to_verilog(latch['data_in'])};"]
    for pin in outputs:
        if cell["gate"] and pin == "GCLK":
            continue
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {cell_models.to_verilog(function)};")
    lines += ["  /* verilator tracing_on */", "endmodule"]
    return "\n".join(lines) + "\n"


def write_cells(names, path):
    written = {}
    for liberty in liberty_files():
        for name, cell in cell_models.parse_cells(cell_models.read_text(liberty)).items():
            if name in names:
                try:
                    written[name] = cell_model(name, cell)
                except ValueError as error:
                    fail(str(error))
    missing = sorted(names - set(written))
    if missing:
        fail(f"no Liberty model of {' '.join(missing)}")
    with open(path, "w") as handle:
        for name in sorted(written):
            handle.write(written[name])


def build_replay(folder, netlist, jobs):
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        fail(f"cannot read {netlist}")
    lane = os.path.join(folder, "rast_lane.v")
    cells = os.path.join(folder, "cells.v")
    write_cells(write_netlist(netlist, lane), cells)
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(jobs), "--output-split", "20000",
               "--Mdir", os.path.join(folder, "obj"), "--top-module", "lane_power_replay", "-o", "replay",
               cells, lane, "tb/lane_power_replay.sv"]
    if run_logged(command, os.path.join(folder, "build.log")):
        fail(f"verilator stopped on the lane netlist, see {folder}/build.log")
    return os.path.join(folder, "obj", "replay")


def replay(binary, stimulus, dump):
    log = dump[:-len(".vcd")] + ".log"
    if os.path.exists(dump):
        os.remove(dump)
    code = run_logged([binary, f"+stimulus={stimulus}", f"+vcd={dump}"], log)
    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"^replay: (\d+) cycles, (\d+) compared, (\d+) valid beats, (\d+) mismatches$", text, re.M)
    if code or not summary:
        fail(f"replay of {stimulus} stopped, see {log}")
    cycles, compared, beats, mismatches = (int(value) for value in summary.groups())
    if mismatches or not compared or "REPLAY PASS" not in text:
        fail(f"the netlist's outputs differ from the RTL's in {mismatches} of {compared} cycles, see {log}")
    return {"cycles": cycles, "compared": compared, "beats": beats}


def read_replays(path):
    try:
        with open(path) as handle:
            run = json.load(handle)
        lanes = sorted(lane for group in run["groups"] for lane in group["lanes"])
        dumps = [group["dump"] for group in run["groups"]]
        cycles = run["cycles"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {path}: {error}")
    if lanes != list(range(LANES)) or not all(isinstance(dump, str) for dump in dumps) or not isinstance(cycles, int):
        fail(f"{path} does not give every lane from 0 to {LANES - 1} one dump, and the run its cycles")
    return run


# A dump covers the lane when it holds the lane's scope with its ports and
# cells and runs exactly as long as the recording.
def check_dump(path, cycles, period_ns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    target = REPLAY_SCOPE.split(".")
    scope = []
    names = set()
    cells = 0
    unit = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle, "").strip()
                match = re.match(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text)
                if match:
                    unit = int(match.group(1)) * units[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
                if scope[:-1] == target:
                    cells += 1
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == target:
                names.add(words[4])
            elif words[0] == "$enddefinitions":
                break
    if unit is None:
        fail(f"{path} gives no time scale")
    ports = {"clk", "rst_n", "lane_id", "bcast_wake", "bcast_valid", "bcast_data", "bcast_credit",
             "pack_valid", "pack_data", "pack_ready", "scan_en", "scan_in", "scan_out"}
    if ports - names:
        fail(f"{path} holds no scope {REPLAY_SCOPE} with the lane's ports")
    if not cells:
        fail(f"{path} holds no cell pins under {REPLAY_SCOPE}")
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 65536))
        stamps = re.findall(rb"^#(\d+)\s*$", handle.read(), re.M)
    if not stamps:
        fail(f"{path} holds no time stamp in its last 64 kB")
    end_ns = int(stamps[-1]) * unit
    if abs(end_ns - cycles * period_ns) > 1e-6:
        fail(f"{path} ends at {end_ns:.1f} ns, the recording runs {cycles} cycles of {period_ns} ns")
    return end_ns


# power reports in up to --jobs OpenSTA sessions, each reading the netlist
# and parasitics once
def run_sta(log, netlist, spef, sdc, dumps):
    # sta reads its script while it runs, so it sources the script whole
    script = log[:-len(".log")] + ".tcl"
    with open(script, "w") as handle:
        handle.write("source scripts/lane_power.tcl\n")
    environment = dict(os.environ, NETLIST=netlist, SPEF=spef, SDC=sdc, VCD_SCOPE=REPLAY_SCOPE.replace(".", "/"),
                       LANE_VCDS=" ".join(f"{label} {path}" for label, path in dumps))
    code = run_logged(STA + [script], log, env=environment)
    if code:
        fail(f"sta stopped with status {code}, see {log}")


ROWS = ("Sequential", "Combinational", "Clock", "Total")


def parse_report(log, labels):
    if not os.path.isfile(log):
        fail(f"cannot read {log}")
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^Error.*$", text, re.M)
    if errors:
        fail(f"{log}: {errors[0]}")
    figures = {}
    for label in labels:
        section = re.search(rf"^lane_power: lane {re.escape(label)} from (\S+)\n(.*?)^lane_power: end of lane {re.escape(label)}$",
                            text, re.M | re.S)
        if not section:
            fail(f"{log} holds no complete report of lane {label}")
        # The session's annotation outlives each read, so the pins that this
        # read annotated must be every pin, not just the summary's count.
        body = section.group(2)
        read = re.search(r"^Annotated (\d+) pin activities\.$", body, re.M)
        annotated = re.search(r"^vcd\s+(\d+)$", body, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)$", body, re.M)
        if not read or not annotated or not unannotated:
            fail(f"{log}: lane {label} has no activity annotation summary")
        pins = int(annotated.group(1)) + int(unannotated.group(1))
        if int(read.group(1)) != pins or int(unannotated.group(1)) or not pins:
            fail(f"{log}: the dump of lane {label} annotates {read.group(1)} of {pins} pins, "
                 "so it does not cover the lane")
        rows = {}
        for row in ROWS:
            match = re.search(rf"^{row}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", body, re.M)
            if not match:
                fail(f"{log}: the power report of lane {label} has no {row} line")
            try:
                rows[row] = [1e3 * float(value) for value in match.groups()]
            except ValueError:
                fail(f"{log}: cannot read the {row} line of lane {label}")
        total = rows["Total"]
        if not all(value == value and abs(value) != float("inf") for value in total) or total[3] <= 0:
            fail(f"{log}: lane {label} gives total power {total[3]} mW")
        figures[label] = {"power_mw": total[3], "internal_mw": total[0], "switching_mw": total[1],
                          "leakage_mw": total[2], "sequential_mw": rows["Sequential"][3],
                          "combinational_mw": rows["Combinational"][3], "clock_mw": rows["Clock"][3],
                          "annotated_pins": pins, "dump": section.group(1)}
    return figures


def main():
    parser = argparse.ArgumentParser(description="each lane's power at TT from its own activity in the top's bench")
    parser.add_argument("--build", default="build/lane_power")
    parser.add_argument("--netlist", default="build/rast_lane/10_final.v")
    parser.add_argument("--spef", default="build/rast_lane/10_final.spef")
    parser.add_argument("--sdc", default="constraints/rast_lane.func.sdc")
    parser.add_argument("--workloads", nargs="+", default=list(WORKLOADS), choices=WORKLOADS)
    parser.add_argument("--jobs", type=int, default=3, help="processes at a time, and threads of each build")
    parser.add_argument("--from-dumps", action="store_true",
                        help="skip the bench and the replay, and read the dumps of an earlier run with --keep-dumps")
    parser.add_argument("--keep-dumps", action="store_true")
    args = parser.parse_args()

    start = time.time()
    print(f"lane_power: method: {METHOD}", flush=True)
    for path in (args.netlist, args.spef, args.sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"cannot read {path}")
    os.makedirs(args.build, exist_ok=True)
    if args.jobs < 1:
        fail("--jobs must be at least 1")
    pool = concurrent.futures.ThreadPoolExecutor(args.jobs)

    # bench runs and replays
    runs = {}
    if args.from_dumps:
        for workload in args.workloads:
            runs[workload] = read_replays(os.path.join(args.build, workload, "replay.json"))
    else:
        recorder = build_recorder(os.path.join(args.build, "record"), args.jobs)
        replayer = build_replay(os.path.join(args.build, "replay"), args.netlist, args.jobs)
        print(f"lane_power: benches built ({time.time() - start:.0f} s)", flush=True)
        jobs = []
        for workload in args.workloads:
            folder = os.path.join(args.build, workload)
            lanes = record(recorder, os.path.join(folder, "recording"), workload)
            groups = {}
            for lane, lines in sorted(lanes.items()):
                groups.setdefault(hashlib.sha1("\n".join(lines).encode()).hexdigest(), []).append(lane)
            runs[workload] = {"workload": workload, "cycles": len(lanes[0]), "period_ns": PERIOD_NS, "groups": []}
            for members in groups.values():
                stimulus = os.path.join(folder, f"lane{members[0]}.hex")
                with open(stimulus, "w") as handle:
                    handle.write("\n".join(lanes[members[0]]) + "\n")
                group = {"lanes": members, "dump": os.path.join(folder, f"lane{members[0]}.vcd")}
                runs[workload]["groups"].append(group)
                jobs.append((group, pool.submit(replay, replayer, stimulus, group["dump"])))
        for group, job in jobs:
            group.update(job.result())
        for workload, run in runs.items():
            for group in run["groups"]:
                if group["cycles"] != run["cycles"]:
                    fail(f"test={workload}: the replay of lanes {group['lanes']} ran {group['cycles']} of "
                         f"{run['cycles']} recorded cycles")
        for workload, run in runs.items():
            with open(os.path.join(args.build, workload, "replay.json"), "w") as handle:
                json.dump(run, handle, indent=1)
            print(f"lane_power: test={workload}: {run['cycles']} cycles, {len(run['groups'])} replays for "
                  f"{LANES} lanes, outputs equal to the RTL's", flush=True)
        print(f"lane_power: replays done ({time.time() - start:.0f} s)", flush=True)

    # dumps and power
    checks = [pool.submit(check_dump, group["dump"], run["cycles"], run.get("period_ns", PERIOD_NS))
              for run in runs.values() for group in run["groups"]]
    for job in checks:
        job.result()
    dumps = sorted(((os.path.getsize(group["dump"]), f"{workload}/{','.join(str(lane) for lane in group['lanes'])}",
                     group["dump"]) for workload, run in runs.items() for group in run["groups"]), reverse=True)
    sessions = [[] for _ in range(min(args.jobs, len(dumps)))]
    loads = [0] * len(sessions)
    for size, label, path in dumps:
        least = loads.index(min(loads))
        sessions[least].append((label, path))
        loads[least] += size
    logs = [os.path.join(args.build, f"power{number}.log") for number in range(len(sessions))]
    jobs = [pool.submit(run_sta, log, args.netlist, args.spef, args.sdc, session) for log, session in zip(logs, sessions)]
    for job in jobs:
        job.result()
    figures = {}
    for log, session in zip(logs, sessions):
        figures.update(parse_report(log, [label for label, _ in session]))
    print(f"lane_power: power reports done ({time.time() - start:.0f} s)", flush=True)

    # per-lane figures
    for workload, run in runs.items():
        lanes = []
        for group in run["groups"]:
            label = f"{workload}/{','.join(str(lane) for lane in group['lanes'])}"
            for lane in group["lanes"]:
                lanes.append(dict(lane=lane, replayed_with=group["lanes"], **figures[label]))
        lanes.sort(key=lambda entry: entry["lane"])
        result = {"workload": workload, "test": f"test={workload}", "corner": "TT", "method": METHOD,
                  "netlist": args.netlist, "spef": args.spef, "sdc": args.sdc, "cycles": run["cycles"],
                  "period_ns": run.get("period_ns", PERIOD_NS), "lanes": lanes,
                  "total_mw": sum(entry["power_mw"] for entry in lanes)}
        path = os.path.join(args.build, f"{workload}.json")
        with open(path, "w") as handle:
            json.dump(result, handle, indent=1)
        print(f"test={workload}: {run['cycles']} cycles, {path}")
        print(f"{'lane':>4} {'mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'clock':>9}")
        for entry in lanes:
            print(f"{entry['lane']:>4} {entry['power_mw']:9.4f} {entry['internal_mw']:9.4f} "
                  f"{entry['switching_mw']:9.4f} {entry['leakage_mw']:9.4f} {entry['clock_mw']:9.4f}")
        print(f"{'all':>4} {result['total_mw']:9.4f}")

    if not args.keep_dumps:
        for run in runs.values():
            for group in run["groups"]:
                os.remove(group["dump"])
    print(f"lane_power: passed in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
