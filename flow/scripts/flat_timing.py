#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing of the top with every tile, each mode and corner
# ============================================================================
#
# Runs flat_timing.tcl in sta for func and shift at SS, TT and FF, a few
# sessions side by side, and writes one table. A session that fails, a
# missing netlist or SPEF, a net without parasitics, a scan input left
# untimed or a line that cannot be read fails the check. Negative slack is
# reported as a miss.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
KEYS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


def fail(message):
    print(f"FLAT TIMING FAIL: {message}", flush=True)
    sys.exit(1)


def run_session(build, out_dir, mode, corner, fault):
    tag = f"{mode}_{corner}"
    result = out_dir / f"{tag}.txt"
    log = out_dir / f"{tag}.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_DIR=str(build),
               FLAT_OUT=str(result), FLAT_SKIP_TILE="1" if fault == "tile_without_spef" else "0",
               FLAT_HOLD_SCAN_EN="1" if fault == "scan_en_held" else "0")
    command = ["sta", "-no_splash", "-exit", str(PROJECT / "flow/scripts/flat_timing.tcl")]
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                              timeout=3600).returncode
    return tag, code, result, log


def read_result(tag, code, result, log):
    if code != 0:
        fail(f"{tag}: sta ended with code {code}, see {log}")
    if not result.is_file():
        fail(f"{tag}: no result file, see {log}")
    values = {}
    for line in result.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        if not match:
            fail(f"{tag}: unreadable line '{line}' in {result}")
        values[match.group(1)] = match.group(2)
    for key in KEYS + ["tiles", "port_reference_mean_ps"]:
        if key not in values:
            fail(f"{tag}: {key} missing from {result}")
    if values["tiles"] != "12":
        fail(f"{tag}: {values['tiles']} tiles linked")
    for key in ("scan_inputs", "scan_inputs_timed"):
        if not values.get(key, "").isdigit():
            fail(f"{tag}: {key} missing from {result}")
    if int(values["scan_inputs"]) == 0 or values["scan_inputs_timed"] != values["scan_inputs"]:
        fail(f"{tag}: {values['scan_inputs_timed']} of {values['scan_inputs']} scan inputs timed for hold")
    text = log.read_text()
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    gaps = re.findall(r"Annotation: (\d+) unannotated drivers with loads, (\d+) without loads", text)
    if len(counts) != 2 or len(gaps) != 1:
        fail(f"{tag}: parasitic annotation report missing from {log}")
    if int(gaps[0][0]) != 0:
        fail(f"{tag}: {gaps[0][0]} unannotated drivers with loads, see {log}")
    for count, kind in counts:
        if kind == "partially unannotated" and int(count) != 0:
            fail(f"{tag}: {count} {kind} drivers, see {log}")
    return {key: float(values[key]) for key in KEYS + ["port_reference_mean_ps"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--fault", default="", choices=["", "tile_without_spef", "scan_en_held"])
    args = parser.parse_args()

    build = Path(args.build).resolve()
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    needed = [build / "meq_tile" / "6_final.v", build / "meq_tile" / "6_final.spef",
              build / "cooper_meq" / "6_final.v", build / "cooper_meq" / "6_final.spef"]
    for path in needed:
        if not path.is_file():
            fail(f"{path} missing")

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.fault == "tile_without_spef":
        print("fault: the first tile has no parasitics")
        sessions = [("func", "slow")]
    elif args.fault == "scan_en_held":
        print("fault: scan_en held at 1 in shift, so the clock gates pass no edge")
        sessions = [("shift", "slow")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda item: run_session(build, out_dir, *item, args.fault),
                                 sessions))
    table = [(tag, read_result(tag, code, result, log)) for tag, code, result, log in finished]

    lines = ["mode_corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps port_reference_mean_ps"]
    misses = 0
    for tag, values in table:
        lines.append(f"{tag} " + " ".join(f"{values[key]:.1f}" for key in KEYS + ["port_reference_mean_ps"]))
        if values["setup_wns_ps"] < 0 or values["hold_wns_ps"] < 0:
            misses += 1
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"FLAT TIMING MISS: {misses} of {len(table)} mode and corner pairs have negative slack")
        sys.exit(2)
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
