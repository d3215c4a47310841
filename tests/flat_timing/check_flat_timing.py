#!/usr/bin/env python3
"""Setup and hold of the paths that cross a partition boundary, timed flat across both levels."""
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).with_name("flat_timing.tcl")
MODES = ["full_speed", "speed_matched", "scan_shift"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Groups that must have constrained paths, by mode
# In scan_shift the functional inputs of the scan flops are cut by case
# analysis, so only the chains and resets cross there.
FUNCTIONAL = ["neighbor", "velocity", "result", "sequencer", "sample", "register"]
REQUIRED = {"full_speed": FUNCTIONAL, "speed_matched": FUNCTIONAL, "scan_shift": ["scan"]}


def spef_path(pattern, corner, design):
    path = Path(pattern.replace("CORNER", CORNERS[corner]))
    if not path.is_file():
        return None, f"cannot read {path}"
    with path.open() as stream:
        head = [next(stream, "") for _ in range(12)]
    named = [line.split('"')[1] for line in head if line.startswith('*DESIGN "')]
    if named != [design]:
        return None, f"{path} is not a SPEF of {design}"
    return path, None


def liberty(corner, netlists):
    """The kit's views, or the copy that a sign-off run made of one."""
    copies = {}
    for netlist in netlists:
        folder = Path(netlist).resolve().parent.parent / "liberty"
        if folder.is_dir():
            for path in folder.rglob("*.lib"):
                copies.setdefault(path.name, path)
    flow = Path(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/ihp-sg13g2/lib")
    sram = Path(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    paths = [flow / f"sg13g2_stdcell_{CORNERS[corner]}.lib"]
    for name in SRAMS:
        file = f"{name}_{SRAM_CORNERS[corner]}.lib"
        paths.append(copies.get(file, sram / file))
    return paths


def time_flat(args, mode, corner):
    top_spef, error = spef_path(args.top_spef, corner, "garua_tre")
    if error:
        return None, error
    partition_spef, error = spef_path(args.partition_spef, corner, "tre_partition")
    if error:
        return None, error
    libraries = liberty(corner, [args.top_netlist, args.partition_netlist])
    env = dict(os.environ, FLAT_SDC=str(Path(args.sdc_dir, "garua_tre", f"{mode}.sdc")),
               FLAT_LIBERTY=" ".join(str(path) for path in libraries),
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=str(top_spef),
               FLAT_PARTITION_NETLIST=args.partition_netlist, FLAT_PARTITION_SPEF=str(partition_spef))
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=env,
                             capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"sta did not finish: {error}"
    if args.reports:
        Path(args.reports).mkdir(parents=True, exist_ok=True)
        Path(args.reports, f"{mode}_{corner}.txt").write_text(
            "\n".join(f"liberty {path}" for path in libraries) + f"\nspef {top_spef}\nspef {partition_spef}\n"
            + run.stdout + run.stderr)
    found, unannotated, done = {}, [], False
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "GROUP":
            found[(words[1], words[2])] = words[3:]
        elif words[0] == "UNANNOTATED":
            unannotated.append(words[1])
        elif words[0] == "DONE":
            done = True
        elif words[0] == "ERROR" or line.startswith("Error"):
            return None, line
    warnings = [line for line in run.stderr.splitlines() if "Warning" in line and ".spef" in line]
    if warnings:
        return None, f"{len(warnings)} SPEF warnings, first: {warnings[0]}"
    if not done or run.returncode != 0:
        tail = " | ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
        return None, f"sta exit {run.returncode}: {tail}"
    return {"groups": found, "unannotated": unannotated, "spef": (top_spef, partition_spef)}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True,
                        help="path with CORNER for the corner name (slow_1p08V_125C, fast_1p32V_m40C)")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True,
                        help="path with CORNER for the corner name (slow_1p08V_125C, fast_1p32V_m40C)")
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints"), help="folder with garua_tre/MODE.sdc")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once")
    parser.add_argument("--reports", help="folder for each session's full paths")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.modes = [mode for mode in MODES if mode in args.modes]
    for name in ("top_netlist", "top_spef", "partition_netlist", "partition_spef", "sdc_dir"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(runs, pool.map(lambda run: time_flat(args, *run), runs)))

    failures = 0
    print(f"{'mode':14} {'corner':6} {'group':10} {'check':5} {'slack':>8} {'failing':>7}  worst path (start -> pin -> end)")
    for mode, corner in runs:
        result, error = results[(mode, corner)]
        if error:
            print(f"FAIL flat_timing {mode} {corner}: {error}")
            failures += 1
            continue
        for name in result["unannotated"]:
            print(f"FAIL flat_timing {mode} {corner}: loaded net without parasitics at {name}")
            failures += 1
        groups = result["groups"]
        for group in REQUIRED[mode]:
            for delay in ("max", "min"):
                if groups.get((group, delay), ["none"])[0] == "none":
                    print(f"FAIL flat_timing {mode} {corner}: no constrained {'setup' if delay == 'max' else 'hold'} "
                          f"path through the {group} pins")
                    failures += 1
        for (group, delay), words in sorted(groups.items()):
            check = "setup" if delay == "max" else "hold"
            if words[0] == "none":
                print(f"{mode:14} {corner:6} {group:10} {check:5} {'-':>8} {'-':>7}  no constrained path")
                continue
            slack, failing = float(words[0]), int(words[1])
            bad = slack < 0.0
            failures += bad
            print(f"{mode:14} {corner:6} {group:10} {check:5} {slack:8.3f} {failing:7d}  {words[2]} -> "
                  f"{words[3]} -> {words[4]}{'  FAIL' if bad else ''}")
    for corner in args.corners:
        for mode in args.modes:
            result, error = results[(mode, corner)]
            if result:
                print(f"parasitics {corner}: {result['spef'][0]} and {result['spef'][1]}")
                break
    if failures:
        print(f"FAIL flat_timing: {failures} misses")
        sys.exit(1)
    print("PASS flat_timing")


if __name__ == "__main__":
    main()
