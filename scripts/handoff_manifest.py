#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

SRAM_MODEL = "the SRAM by its typical-only model at every corner (derated by 10% each way)"
LANE_MODEL = "the lanes by their own timing models"


def fail(message):
    print(f"handoff_manifest: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the checkout's commit: {error}")
    return commit, bool(changes)


# view, the files it was written from, and why it is an estimate
def views(top, lane, lane_views):
    top_db = os.path.join(top, "10_final.odb")
    top_spef = os.path.join(top, "10_final.spef")
    lane_db = os.path.join(lane, "10_final.odb")
    lane_spef = os.path.join(lane, "10_final.spef")
    table = [
        ("rast_top/rast_top.gds", [os.path.join(top, "10_final.def"), os.path.join(lane, "rast_lane.gds")],
         "the SRAM cell fakeram_256x64 is empty, since the kit has no layout for it"),
        ("rast_top/rast_top.lef", [top_db], None),
        ("rast_top/rast_top.v", [top_db], None),
        ("rast_top/rast_top.spef", [top_db],
         "one extraction serves SS, TT and FF; the wires inside the lanes and the SRAM are not seen, "
         "since the top holds them as abstracts"),
    ]
    for corner in ("ss", "tt", "ff"):
        table.append((f"rast_top/rast_top_{corner}.lib",
                      [top_db, top_spef, os.path.join(lane_views, f"rast_lane_{corner}.lib")],
                      f"{SRAM_MODEL}, {LANE_MODEL}"))
    for mode in ("func", "scan_shift"):
        table.append((f"rast_top/rast_top.{mode}.sdc", [top_db, top_spef, f"constraints/rast_top.{mode}.sdc"], None))
    table.append(("rast_lane/rast_lane.lef", [lane_db], None))
    for corner in ("ss", "tt", "ff"):
        table.append((f"rast_lane/rast_lane_{corner}.lib", [lane_db, lane_spef], None))
    table.append(("rast_lane/rast_lane.gds", [os.path.join(lane, "10_final.def")], None))
    table.append(("rast_lane/rast_lane.v", [lane_db], None))
    return table


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("--top", required=True, help="the top's build folder")
    parser.add_argument("--lane", required=True, help="the lane's build folder")
    parser.add_argument("--lane-views", required=True, help="folder of the lane's LEF and Liberty")
    parser.add_argument("--out", required=True, help="hand-off folder, where MANIFEST is written")
    args = parser.parse_args()

    commit, changed = checkout()
    table = views(args.top, args.lane, args.lane_views)
    sources = sorted({source for _, froms, _ in table for source in froms})
    source_sums = {source: sha256(source) for source in sources}
    view_sums = {view: sha256(os.path.join(args.out, view)) for view, _, _ in table}
    found = sorted(os.path.relpath(os.path.join(folder, name), args.out)
                   for folder, _, names in os.walk(args.out) for name in names if name != "MANIFEST")
    extra = sorted(set(found) - set(view_sums))
    if extra:
        fail(f"{args.out} holds files that no manifest row names: {', '.join(extra)}")

    lines = [f"commit {commit}" + (" with local changes" if changed else ""), "", "sources"]
    lines += [f"{source_sums[source]}  {source}" for source in sources]
    lines += ["", "views"]
    for view, froms, estimate in table:
        lines.append(f"{view_sums[view]}  {view}")
        lines.append(f"    from {' '.join(froms)}")
        lines.append(f"    estimate: {estimate}" if estimate else "    exact")
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(table)} views from {len(sources)} sources, commit {commit[:12]}"
          + (" with local changes" if changed else ""))


if __name__ == "__main__":
    main()
