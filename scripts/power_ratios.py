#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

LIMITS = {"idle": 0.15, "partial": 0.40}


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error}")
    if not isinstance(report, dict):
        raise SystemExit(f"FAIL: {path} is not a sign-off report")
    return report


def read_power(path):
    report = read_report(path)
    figures = report.get("figures")
    value = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SystemExit(f"FAIL: {path} gives no power_mw figure")
    if value <= 0:
        raise SystemExit(f"FAIL: {path} gives power_mw {value}, which cannot be a load's power")
    return float(value), report.get("name", "?")


# Sign-off counts every copy of a hardened block with the power of the
# block's own full-load run, whatever the top's workload. The block's share
# is replaced by the block's run of the same workload, or by the sum of each
# copy's own figure where those are given, after checking from the report's
# note that the full-load figure is the one counted.
def block_counted(path, block):
    checks = read_report(path).get("checks")
    notes = checks.get("power", {}).get("notes", []) if isinstance(checks, dict) else []
    for note in notes:
        match = re.fullmatch(rf"each {re.escape(block)} counts with the ([0-9.]+) mW of its own run", note)
        if match:
            return float(match.group(1))
    raise SystemExit(f"FAIL: {path} does not say what power each {block} counts with")


# Per-copy figures come from lane-power, one JSON a workload with every
# copy's own power.
def read_copies(path, workload, copies):
    try:
        with open(path) as handle:
            figures = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error}")
    if not isinstance(figures, dict) or not isinstance(figures.get("lanes"), list):
        raise SystemExit(f"FAIL: {path} holds no list of lanes")
    if figures.get("workload") != workload:
        raise SystemExit(f"FAIL: {path} is of workload {figures.get('workload')!r}, expected {workload}")
    method = figures.get("method")
    if not isinstance(method, str) or not method:
        raise SystemExit(f"FAIL: {path} does not say how its figures were obtained")
    power = {}
    for entry in figures["lanes"]:
        lane = entry.get("lane") if isinstance(entry, dict) else None
        value = entry.get("power_mw") if isinstance(entry, dict) else None
        if isinstance(lane, bool) or not isinstance(lane, int) or not 0 <= lane < copies:
            raise SystemExit(f"FAIL: {path} names lane {lane!r}, expected 0 to {copies - 1}")
        if lane in power:
            raise SystemExit(f"FAIL: {path} gives lane {lane} twice")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            raise SystemExit(f"FAIL: {path} gives lane {lane} power_mw {value!r}")
        power[lane] = float(value)
    missing = sorted(set(range(copies)) - set(power))
    if missing:
        raise SystemExit(f"FAIL: {path} lacks lanes {', '.join(str(lane) for lane in missing)}")
    return power, method


def main():
    parser = argparse.ArgumentParser(description="idle and partial power against full load")
    parser.add_argument("full", help="report.json of the test=full power run")
    parser.add_argument("idle", help="report.json of the test=idle power run")
    parser.add_argument("partial", help="report.json of the test=partial power run")
    parser.add_argument("--block", nargs=5, metavar=("NAME", "COPIES", "FULL", "IDLE", "PARTIAL"),
                        help="a hardened block's name, its copies and the report.json of its three runs")
    parser.add_argument("--per-copy", nargs=3, metavar=("FULL", "IDLE", "PARTIAL"),
                        help="lane-power's JSON of each workload, which counts every copy with its own power")
    args = parser.parse_args()
    if args.per_copy and not args.block:
        raise SystemExit("FAIL: --per-copy needs --block")

    power = {}
    for workload in ("full", "idle", "partial"):
        path = getattr(args, workload)
        power[workload], name = read_power(path)
        print(f"{workload:8s} {power[workload]:10.3f} mW  ({name}, {path})")

    methods = {}
    if args.block:
        block, copies, *paths = args.block
        if not copies.isdigit() or int(copies) < 1:
            raise SystemExit(f"FAIL: {copies} is not a number of copies")
        copies = int(copies)
        for workload, path in zip(("full", "idle", "partial"), paths):
            block_power, name = read_power(path)
            counted = block_counted(getattr(args, workload), block)
            full_block = read_power(paths[0])[0]
            if abs(counted - full_block) > 0.005:
                raise SystemExit(f"FAIL: {block} counted with {counted} mW, its full-load run gives {full_block:.3f} mW")
            if copies * counted >= power[workload]:
                raise SystemExit(f"FAIL: {copies} copies of {counted} mW exceed the {workload} run's {power[workload]:.3f} mW")
            if not args.per_copy:
                power[workload] += copies * (block_power - counted)
                print(f"{workload:8s} {power[workload]:10.3f} mW  with {copies} x {block} at {block_power:.3f} mW ({name}, {path})")
                continue
            copy_path = args.per_copy[("full", "idle", "partial").index(workload)]
            per_copy, method = read_copies(copy_path, workload, copies)
            share = sum(per_copy.values())
            power[workload] += share - copies * counted
            print(f"{workload:8s} {power[workload]:10.3f} mW  with {copies} {block} copies at {share:.3f} mW in all, "
                  f"{min(per_copy.values()):.3f} to {max(per_copy.values()):.3f} mW each ({copy_path}); "
                  f"the {block}'s own run gives {block_power:.3f} mW ({name}, {path})")
            methods.setdefault(method, []).append(workload)

    for method, workloads in methods.items():
        print(f"per-copy figures of {', '.join(workloads)}: {method}")

    failed = False
    for workload, limit in LIMITS.items():
        ratio = power[workload] / power["full"]
        verdict = "pass" if ratio <= limit else "FAIL"
        failed |= ratio > limit
        print(f"{verdict}: {workload}/full {100 * ratio:.1f}% (at most {100 * limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
