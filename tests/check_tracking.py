#!/usr/bin/env python3
"""Tracking of every test case: no track-window locked half a symbol off."""

import argparse
import json
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tape_signal  # noqa: E402
import tre_model  # noqa: E402
from gen_cases import flag_figures  # noqa: E402

SCENARIOS = os.path.join(ROOT, "tests", "cases", "scenarios.json")

# A track-window whose mean distance to the nearest symbol instant is above
# this is slipping or locked half a symbol off.
OFF_LOCK = 0.25

# start-up procedure
SLICE_PERCENT = 55
ACQUISITION_GAINS = {"KP_SHIFT": 0, "KI_SHIFT": 2}


def schedule(entry, options):
    """Registers before window 0 and the writes between windows, on top of the scenario's own."""
    own = tre_model.load_config(entry.get("config", {}))
    if options.reset_values:
        return own, {}
    threshold = (options.slice_percent * int(entry["signal"]["amplitude"]) + 50) // 100
    start = dict(own, SLICE_TH=threshold, **ACQUISITION_GAINS)
    if options.keep_gains:
        return start, {}
    return start, {1: {name: own[name] for name in ACQUISITION_GAINS}}


def describe(start, writes):
    text = "SLICE_TH %d KP_SHIFT %d KI_SHIFT %d" % (start["SLICE_TH"], start["KP_SHIFT"], start["KI_SHIFT"])
    for window, values in sorted(writes.items()):
        text += f", from window {window} " + " ".join(f"{name} {value}" for name, value in values.items())
    return text


def track_case(args):
    entry, taps, options = args
    signal = tape_signal.from_scenario(entry)
    config, writes = schedule(entry, options)
    results = tre_model.run(signal.capture(), config, taps=taps,
                            dropped=entry.get("dropped", []),
                            core_reset_before=entry.get("core_reset_before", []),
                            config_before=writes)
    errors = []
    off = 0
    for result in results:
        position = tre_model.backward_position(result)
        error = np.abs(np.array([signal.phase_error(k, position[:, k])
                                 for k in range(tre_model.TRACKS)]))
        errors.append(error.ravel())
        off += int(np.sum(error.mean(axis=1) > OFF_LOCK))
    errors = np.concatenate(errors)
    false_flags, _ = flag_figures(entry, results)
    return (entry["name"], len(results) * tre_model.TRACKS, float(errors.mean()), float(errors.max()), off,
            false_flags, describe(config, writes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=None, help="interpolator taps (default: the RTL package's)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reset-values", action="store_true",
                        help="each scenario's own configuration only, without the start-up procedure")
    parser.add_argument("--slice-percent", type=int, default=SLICE_PERCENT,
                        help="SLICE_TH in percent of the scenario's level")
    parser.add_argument("--keep-gains", action="store_true",
                        help="keep the acquisition gains after window 0")
    args = parser.parse_args()

    with open(SCENARIOS) as handle:
        scenarios = json.load(handle)
    taps = tre_model.package_taps() if args.taps is None else args.taps
    if args.reset_values:
        setting = "the scenarios' own configuration"
    else:
        setting = f"the start-up procedure, SLICE_TH {args.slice_percent}% of the level"
        if args.keep_gains:
            setting += ", acquisition gains kept"

    print(f"{taps} taps, {setting}")
    print(f"{'case':16s} {'track-windows':>13s} {'mean':>6s} {'worst':>6s} {'off':>4s} {'flags':>5s}   registers")
    total_off = 0
    with ProcessPoolExecutor(args.jobs) as pool:
        jobs = [(s, taps, args) for s in scenarios]
        for name, track_windows, mean, worst, off, flags, applied in pool.map(track_case, jobs):
            total_off += off
            print(f"{name:16s} {track_windows:13d} {mean:6.3f} {worst:6.3f} {off:4d} {flags:5d}   {applied}")
    print("flags: dropout flags raised more than 64 samples from any dropout, a figure and not judged")
    verdict = "PASS" if total_off == 0 else "FAIL"
    print(f"{total_off} track-windows off lock under {setting}: CHECK_TRACKING {verdict}")
    return 0 if total_off == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
