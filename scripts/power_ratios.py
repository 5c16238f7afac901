#!/usr/bin/env python3
import argparse
import json
import math
import sys

LIMITS = {"idle": 0.15, "partial": 0.40}


def read_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    value = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SystemExit(f"FAIL: {path} gives no power_mw figure")
    if value <= 0:
        raise SystemExit(f"FAIL: {path} gives power_mw {value}, which cannot be a load's power")
    return float(value), report.get("name", "?")


def main():
    parser = argparse.ArgumentParser(description="idle and partial power against full load")
    parser.add_argument("full", help="report.json of the test=full power run")
    parser.add_argument("idle", help="report.json of the test=idle power run")
    parser.add_argument("partial", help="report.json of the test=partial power run")
    args = parser.parse_args()

    power = {}
    for workload in ("full", "idle", "partial"):
        path = getattr(args, workload)
        power[workload], name = read_power(path)
        print(f"{workload:8s} {power[workload]:10.3f} mW  ({name}, {path})")

    failed = False
    for workload, limit in LIMITS.items():
        ratio = power[workload] / power["full"]
        verdict = "pass" if ratio <= limit else "FAIL"
        failed |= ratio > limit
        print(f"{verdict}: {workload}/full {100 * ratio:.1f}% (at most {100 * limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
