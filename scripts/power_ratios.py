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
# is replaced by the block's run of the same workload, after checking from
# the report's note that the full-load figure is the one counted.
def block_counted(path, block):
    checks = read_report(path).get("checks")
    notes = checks.get("power", {}).get("notes", []) if isinstance(checks, dict) else []
    for note in notes:
        match = re.fullmatch(rf"each {re.escape(block)} counts with the ([0-9.]+) mW of its own run", note)
        if match:
            return float(match.group(1))
    raise SystemExit(f"FAIL: {path} does not say what power each {block} counts with")


def main():
    parser = argparse.ArgumentParser(description="idle and partial power against full load")
    parser.add_argument("full", help="report.json of the test=full power run")
    parser.add_argument("idle", help="report.json of the test=idle power run")
    parser.add_argument("partial", help="report.json of the test=partial power run")
    parser.add_argument("--block", nargs=5, metavar=("NAME", "COPIES", "FULL", "IDLE", "PARTIAL"),
                        help="a hardened block's name, its copies and the report.json of its three runs")
    args = parser.parse_args()

    power = {}
    for workload in ("full", "idle", "partial"):
        path = getattr(args, workload)
        power[workload], name = read_power(path)
        print(f"{workload:8s} {power[workload]:10.3f} mW  ({name}, {path})")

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
            power[workload] += copies * (block_power - counted)
            print(f"{workload:8s} {power[workload]:10.3f} mW  with {copies} x {block} at {block_power:.3f} mW ({name}, {path})")

    failed = False
    for workload, limit in LIMITS.items():
        ratio = power[workload] / power["full"]
        verdict = "pass" if ratio <= limit else "FAIL"
        failed |= ratio > limit
        print(f"{verdict}: {workload}/full {100 * ratio:.1f}% (at most {100 * limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
