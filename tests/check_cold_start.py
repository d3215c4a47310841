#!/usr/bin/env python3
"""Cold starts at random phases, speed offsets, levels and noise under the start-up procedure.

Each start is a fresh data set: every track's symbol instants lie at a random
offset in [-0.5, 0.5) sample from the samples, the speed offset is drawn in
the specified range of +-1/256 sample per sample, the level at a symbol
instant between 60 and 120 codes and the noise between 1 and 3 codes rms.
The host applies the procedure of the specification's section Acquisition:
SLICE_TH at 0.55 of the level and GAINS 0x0520 before the first window, kept
while the data set is tracked. A track-window whose mean distance to the
nearest symbol instant is above a quarter sample is off lock (as in the
tracking check). The check passes only with no track-window off lock.

The draws come from fixed seeds, so every run replays the same starts.
With --reset-values the registers keep their reset values, and the check
must then fail.
"""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tape_signal  # noqa: E402
import tre_model  # noqa: E402

OFF_LOCK = 0.25
SLICE_PERCENT = 55
ACQUISITION_GAINS = {"KP_SHIFT": 0, "KI_SHIFT": 2, "OFF_SHIFT": 5}
SPEED_RANGE = 1.0 / 256.0
LEVELS = (60, 120)
NOISE = (1.0, 3.0)
WINDOWS = 4
STARTS = 96
SEED_BASE = 7000


def draw(index):
    """One cold start from its own seed."""
    rng = np.random.default_rng(SEED_BASE + index)
    return {
        "seed": SEED_BASE + index,
        "skew": [float(x) for x in rng.uniform(-0.5, 0.5, tape_signal.TRACKS)],
        "speed": float(rng.uniform(-SPEED_RANGE, SPEED_RANGE)),
        "amplitude": int(rng.integers(LEVELS[0], LEVELS[1] + 1)),
        "noise": float(rng.uniform(*NOISE)),
    }


def registers(start, reset_values):
    config = tre_model.load_config({})
    if reset_values:
        return config
    threshold = (SLICE_PERCENT * start["amplitude"] + 50) // 100
    return dict(config, SLICE_TH=threshold, **ACQUISITION_GAINS)


def run_start(args):
    index, reset_values = args
    start = draw(index)
    signal = tape_signal.TapeSignal(windows=WINDOWS, seed=start["seed"], skew=start["skew"],
                                    speed=start["speed"], noise=start["noise"],
                                    amplitude=start["amplitude"])
    config = registers(start, reset_values)
    results = tre_model.run(signal.capture(), config)
    if len(results) != WINDOWS:
        raise RuntimeError(f"start {index}: the model returned {len(results)} windows, not {WINDOWS}")
    off = [0] * WINDOWS
    worst = 0.0
    for window, result in enumerate(results):
        position = tre_model.backward_position(result)
        error = np.abs(np.array([signal.phase_error(k, position[:, k])
                                 for k in range(tre_model.TRACKS)]))
        means = error.mean(axis=1)
        if not np.all(np.isfinite(means)):
            raise RuntimeError(f"start {index}: phase error is not finite")
        off[window] = int(np.sum(means > OFF_LOCK))
        worst = max(worst, float(means.max()))
    return index, start, config["SLICE_TH"], off, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--starts", type=int, default=STARTS)
    parser.add_argument("--reset-values", action="store_true",
                        help="keep the registers' reset values (the check must then fail)")
    args = parser.parse_args()

    setting = "reset values" if args.reset_values else \
        f"the start-up procedure (SLICE_TH {SLICE_PERCENT}% of the level, GAINS 0x0520)"
    print(f"{args.starts} cold starts of {WINDOWS} windows, {tre_model.package_taps()} taps, {setting}")
    print(f"{'start':>5s} {'seed':>5s} {'speed':>9s} {'level':>5s} {'noise':>5s} {'SLICE_TH':>8s} "
          f"{'off by window':>15s} {'worst':>6s}")
    by_window = [0] * WINDOWS
    starts_off = 0
    worst_all = 0.0
    with ProcessPoolExecutor(args.jobs) as pool:
        jobs = [(i, args.reset_values) for i in range(args.starts)]
        for index, start, threshold, off, worst in pool.map(run_start, jobs):
            by_window = [a + b for a, b in zip(by_window, off)]
            starts_off += sum(off) > 0
            worst_all = max(worst_all, worst)
            counts = " ".join(f"{n:3d}" for n in off)
            print(f"{index:5d} {start['seed']:5d} {start['speed'] * 256:+9.3f} {start['amplitude']:5d} "
                  f"{start['noise']:5.2f} {threshold:8d} {counts:>15s} {worst:6.3f}")
    total_off = sum(by_window)
    track_windows = args.starts * WINDOWS * tre_model.TRACKS
    print("speed in 1/256 sample per sample; worst: largest mean distance of a track-window to the "
          "nearest symbol instant, in samples")
    print("track-windows off lock by window of the data set: " +
          ", ".join(f"window {w} {n} of {args.starts * tre_model.TRACKS}" for w, n in enumerate(by_window)))
    verdict = "PASS" if total_off == 0 else "FAIL"
    print(f"{total_off} of {track_windows} track-windows off lock in {starts_off} of {args.starts} starts, "
          f"worst {worst_all:.3f} sample, under {setting}: CHECK_COLD_START {verdict}")
    return 0 if total_off == 0 else 1


if __name__ == "__main__":
    # exit 1 is a failure of the design; a fault of the check itself exits 2
    try:
        status = main()
    except Exception:  # noqa: BLE001
        import traceback
        traceback.print_exc()
        status = 2
    sys.exit(status)
