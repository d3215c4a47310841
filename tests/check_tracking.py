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

SCENARIOS = os.path.join(ROOT, "tests", "cases", "scenarios.json")

# A track-window whose mean distance to the nearest symbol instant is above
# this is slipping or locked half a symbol off.
OFF_LOCK = 0.25


def track_case(args):
    entry, taps = args
    signal = tape_signal.from_scenario(entry)
    results = tre_model.run(signal.capture(), entry.get("config", {}), taps=taps,
                            dropped=entry.get("dropped", []),
                            core_reset_before=entry.get("core_reset_before", []))
    errors = []
    off = 0
    for result in results:
        position = tre_model.backward_position(result)
        error = np.abs(np.array([signal.phase_error(k, position[:, k])
                                 for k in range(tre_model.TRACKS)]))
        errors.append(error.ravel())
        off += int(np.sum(error.mean(axis=1) > OFF_LOCK))
    errors = np.concatenate(errors)
    return entry["name"], len(results) * tre_model.TRACKS, float(errors.mean()), float(errors.max()), off


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=None, help="interpolator taps (default: the RTL package's)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(SCENARIOS) as handle:
        scenarios = json.load(handle)
    taps = tre_model.package_taps() if args.taps is None else args.taps

    print(f"{'case':14s} {'track-windows':>13s} {'mean':>6s} {'worst':>6s} {'off':>4s}   ({taps} taps)")
    total_off = 0
    with ProcessPoolExecutor(args.jobs) as pool:
        for name, track_windows, mean, worst, off in pool.map(track_case, [(s, taps) for s in scenarios]):
            total_off += off
            print(f"{name:14s} {track_windows:13d} {mean:6.3f} {worst:6.3f} {off:4d}")
    print(f"track-windows off lock in all cases: {total_off}")
    print("CHECK_TRACKING " + ("PASS" if total_off == 0 else "FAIL"))
    return 0 if total_off == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
