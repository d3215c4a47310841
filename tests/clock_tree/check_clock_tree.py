#!/usr/bin/env python3
"""Core clock insertion, skew and clock-pin slew on the final layout, flat across both levels."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MEASURE = Path(__file__).with_name("measure.tcl")
MODES = ["full_speed", "speed_matched", "scan_shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Targets, in ns
PARTITION_INSERTION = 2.7
BLOCK_INSERTION = 5.1
PARTITION_SKEW = 0.6
BLOCK_SKEW = 0.8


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


def clock_path_limits(sdc):
    """set_max_transition -clock_path limits of one SDC, by clock name ('*' for all)."""
    limits = {}
    if not sdc.is_file():
        return limits, f"cannot read {sdc}"
    text = sdc.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?\d+)?", word)]
        clocks = re.search(r"\[\s*(all_clocks|get_clocks)\s*([^\]]*)\]", line)
        if len(values) != 1 or not clocks:
            return limits, f"cannot read the clock slew limit in {sdc}: {line.strip()}"
        names = ["*"] if clocks.group(1) == "all_clocks" else clocks.group(2).replace("{", " ").replace("}", " ").split()
        for name in names:
            limits[name] = min(limits.get(name, 1e9), float(values[0]))
    return limits, None


def measure(args, mode, corner, sinks, scratch):
    top_spef, error = spef_path(args.top_spef, corner, "garua_tre")
    if error:
        return None, error
    partition_spef, error = spef_path(args.partition_spef, corner, "tre_partition")
    if error:
        return None, error
    libraries = liberty(corner, [args.top_netlist, args.partition_netlist])
    env = dict(os.environ, CLOCK_MODE=mode, CLOCK_SDC=str(Path(args.sdc_dir, "garua_tre", f"{mode}.sdc")),
               CLOCK_LIBERTY=" ".join(str(path) for path in libraries),
               CLOCK_TOP_NETLIST=args.top_netlist, CLOCK_TOP_SPEF=str(top_spef),
               CLOCK_PARTITION_NETLIST=args.partition_netlist, CLOCK_PARTITION_SPEF=str(partition_spef),
               CLOCK_SINKS=sinks)
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(MEASURE)], env=env, cwd=scratch,
                             capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"sta did not finish: {error}"
    if args.reports:
        Path(args.reports).mkdir(parents=True, exist_ok=True)
        Path(args.reports, f"{mode}_{corner}.log").write_text(
            "\n".join(f"liberty {path}" for path in libraries) + f"\nspef {top_spef}\nspef {partition_spef}\n"
            + run.stdout + run.stderr)
    result = {"ports": {}, "arrivals": {}, "slews": [], "unannotated": [], "spef": (top_spef, partition_spef)}
    count, done = None, False
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT":
            result["ports"][words[1]] = float(words[3])
        elif words[0] == "SINK":
            result["arrivals"][words[1]] = float(words[2])
        elif words[0] == "SINKS":
            count = int(words[1])
        elif words[0] == "SLEW":
            result["slews"].append((words[1], words[2], int(words[3]), words[4], float(words[5])))
        elif words[0] == "UNANNOTATED":
            result["unannotated"].append(words[1])
        elif words[0] == "DONE":
            done = True
        elif words[0] == "ERROR" or line.startswith("Error"):
            return None, line
    warnings = [line for line in run.stderr.splitlines() if "Warning" in line and ".spef" in line]
    if warnings:
        return None, f"{len(warnings)} SPEF warnings, first: {warnings[0]}"
    if run.returncode != 0 or not done or count != len(result["arrivals"]) or len(result["ports"]) != len(PARTITIONS):
        tail = " | ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
        return None, f"sta exit {run.returncode}: {tail}"
    if not result["arrivals"]:
        return None, "no clock sinks found"
    if not result["slews"]:
        return None, "no clock pin slews found"
    return result, None


def run_corner(args, corner, scratch):
    sinks = os.path.join(scratch, f"{corner}.sinks")
    results = {}
    for mode in args.modes:
        if mode == "scan_shift" and not os.path.exists(sinks):
            results[mode] = (None, "no sink list, since full_speed did not run first")
            continue
        results[mode] = measure(args, mode, corner, sinks, scratch)
    return corner, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True,
                        help="path with CORNER for the corner name (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True,
                        help="path with CORNER for the corner name (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)")
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints"), help="folder with garua_tre/MODE.sdc")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once, one for each corner")
    parser.add_argument("--reports", help="folder for each session's log")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.modes = [mode for mode in MODES if mode in args.modes]
    for name in ("top_netlist", "top_spef", "partition_netlist", "partition_spef", "sdc_dir"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    if "scan_shift" in args.modes and "full_speed" not in args.modes:
        parser.error("scan_shift takes its sinks from full_speed")

    # Clock-path slew limits of the mode's constraints at both levels
    failures = 0
    limits = {}
    for mode in args.modes:
        top, error = clock_path_limits(Path(args.sdc_dir, "garua_tre", f"{mode}.sdc"))
        partition, error_inside = clock_path_limits(Path(args.sdc_dir, "tre_partition", f"{mode}.sdc"))
        for message in (error, error_inside):
            if message:
                print(f"FAIL clock_tree {mode}: {message}")
                failures += 1
        limits[mode] = (top, partition)

    with tempfile.TemporaryDirectory() as scratch:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            done = dict(pool.map(lambda corner: run_corner(args, corner, scratch), args.corners))

    print(f"{'mode':14} {'corner':6} {'group':8} {'sinks':>6} {'port':>7} {'first':>7} {'last':>7} "
          f"{'insert':>7} {'skew':>7} {'slew':>7} {'limit':>7}  verdict")
    for mode in args.modes:
        for corner in args.corners:
            result, error = done[corner][mode]
            if error:
                print(f"FAIL clock_tree {mode} {corner}: {error}")
                failures += 1
                continue
            for name in result["unannotated"]:
                print(f"FAIL clock_tree {mode} {corner}: loaded net without parasitics at {name}")
                failures += 1
            ports, arrivals = result["ports"], result["arrivals"]
            top_limits, partition_limits = limits[mode]

            # Worst clock-pin slew of each group, against the tighter SDC limit
            slews = {}
            for clock, group, count, pin, value in result["slews"]:
                limit = min(top_limits.get(clock, 1e9), top_limits.get("*", 1e9))
                if group != "top":
                    limit = min([limit] + list(partition_limits.values()))
                worst, least, over = slews.get(group, ((0.0, "", ""), 1e9, False))
                if value > worst[0]:
                    worst = (value, pin, clock)
                slews[group] = (worst, min(least, limit), over or value > limit)
            block_slew = (max(value[0] for value in slews.values()), min(value[1] for value in slews.values()),
                          any(value[2] for value in slews.values()))

            rows = []
            for part in PARTITIONS:
                values = [value for pin, value in arrivals.items() if pin.startswith(part + "/")]
                if not values:
                    print(f"FAIL clock_tree {mode} {corner}: no core clock sinks in {part}")
                    failures += 1
                    continue
                insertion = max(values) - ports[part]
                skew = max(values) - min(values)
                rows.append((part, len(values), ports[part], min(values), max(values), insertion, skew,
                             slews.get(part), insertion > PARTITION_INSERTION or skew > PARTITION_SKEW))
            top = [value for pin, value in arrivals.items() if not pin.startswith("u_part")]
            everything = list(arrivals.values())
            if top:
                rows.append(("top", len(top), 0.0, min(top), max(top), max(top), max(top) - min(top),
                             slews.get("top"), False))
            skew = max(everything) - min(everything)
            rows.append(("block", len(everything), 0.0, min(everything), max(everything), max(everything), skew,
                         block_slew, max(everything) > BLOCK_INSERTION or skew > BLOCK_SKEW))
            for group, count, port, first, last, insertion, spread, slew, bad in rows:
                slew_text, limit_text = f"{'-':>7}", f"{'-':>7}"
                if slew:
                    slew_text = f"{slew[0][0]:7.3f}"
                    if slew[1] < 1e9:
                        limit_text = f"{slew[1]:7.3f}"
                    bad = bad or slew[2]
                failures += bad
                print(f"{mode:14} {corner:6} {group:8} {count:6d} {port:7.3f} {first:7.3f} {last:7.3f} "
                      f"{insertion:7.3f} {spread:7.3f} {slew_text} {limit_text}  {'FAIL' if bad else 'pass'}")
            worst = block_slew[0]
            print(f"{'':14} {'':6} worst clock-pin slew {worst[0]:.3f} ns at {worst[1]} ({worst[2]})")
    for corner in args.corners:
        for mode in args.modes:
            result, error = done[corner][mode]
            if result:
                print(f"parasitics {corner}: {result['spef'][0]} and {result['spef'][1]}")
                break
    print(f"limits: insertion {PARTITION_INSERTION} ns from a partition port and {BLOCK_INSERTION} ns from the "
          f"block port, skew {PARTITION_SKEW} ns in a partition and {BLOCK_SKEW} ns block-wide, late arrivals "
          f"with derates; clock-pin slew only where the SDC sets set_max_transition -clock_path")
    if not any(limits[mode][0] or limits[mode][1] for mode in args.modes):
        print("note: no SDC of these modes limits clock-path slew, so slews are reported and not judged")
    if failures:
        print(f"FAIL clock_tree: {failures} misses")
        sys.exit(1)
    print("PASS clock_tree")


if __name__ == "__main__":
    main()
