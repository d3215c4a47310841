#!/usr/bin/env python3
"""Bridged phases of tracks 0 to 3 anchored on track 4 under a speed offset."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tape_signal  # noqa: E402
import tre_model  # noqa: E402

WINDOWS = 6
DROPPED = [0, 1, 2, 3]
ANCHOR = 4
LIMIT = 0.1
SPEED = 1.0 / 256
SKEW = [0.0, 0.1, -0.08, 0.15, 0.05, -0.12, 0.2, -0.05,
        0.12, -0.15, 0.08, 0.0, -0.1, 0.18, -0.04, 0.06]

# from sample 430 of window 3 to sample 250 of window 4
FIRST = 512 * 3 + 430
LENGTH = 332

# start-up procedure at a level of 90
START = {"SLICE_TH": 50, "KP_SHIFT": 0, "KI_SHIFT": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", action="append", default=[], metavar="REG=VALUE",
                        help="configuration register override, in every window")
    parser.add_argument("--reset-values", action="store_true",
                        help="reset values from window 0, without the start-up procedure")
    args = parser.parse_args()
    overrides = dict(item.split("=") for item in args.set)

    tracking = tre_model.load_config(overrides)
    if args.reset_values:
        config, writes = tracking, {}
        setting = "reset values"
    else:
        config = tre_model.load_config(dict(START, **overrides))
        writes = {1: {name: tracking[name] for name in ("KP_SHIFT", "KI_SHIFT")}}
        setting = "start-up procedure"
    print("%s: SLICE_TH %d, window 0 KP_SHIFT %d KI_SHIFT %d, from window 1 KP_SHIFT %d KI_SHIFT %d" % (
        setting, config["SLICE_TH"], config["KP_SHIFT"], config["KI_SHIFT"],
        tracking["KP_SHIFT"], tracking["KI_SHIFT"]))

    dropouts = [[track, FIRST, LENGTH] for track in DROPPED]
    signal = tape_signal.TapeSignal(windows=WINDOWS, seed=41, skew=SKEW, speed=SPEED,
                                    noise=1.0, amplitude=90, dropouts=dropouts)
    results = tre_model.run(signal.capture(), config, config_before=writes)

    print(f"tracks 0-3 in dropout from sample {FIRST} for {LENGTH}, speed {SPEED:.6f}")
    print("  window pass      track  bridged  max|err|  mean|err|  usable mean|err|  anchor max|err|")
    worst = {"forward": 0.0, "backward": 0.0}
    seen = {"forward": 0, "backward": 0}
    for result in results[3:5]:
        for name in ("forward", "backward"):
            if name == "forward":
                usable = result.forward_usable
                position = tre_model.forward_position(result)
            else:
                usable = result.backward_usable
                position = tre_model.backward_position(result, result.backward_phase)
            for track in DROPPED:
                steps = np.nonzero(usable[:, track] == 0)[0]
                if len(steps) == 0:
                    continue
                errors = np.abs(signal.phase_error(track, position[:, track]))
                anchor = np.abs(signal.phase_error(ANCHOR, position[steps, ANCHOR]))
                bridged = errors[steps]
                tracked = errors[usable[:, track] == 1]
                worst[name] = max(worst[name], float(bridged.max()))
                seen[name] += len(steps)
                print("  %6d %-9s %5d  %7d  %8.3f  %9.3f  %16.3f  %15.3f" % (
                    result.index, name, track, len(steps), bridged.max(), bridged.mean(),
                    tracked.mean() if len(tracked) else float("nan"), anchor.max()))

    ok = True
    for name in ("forward", "backward"):
        if seen[name] == 0:
            print(f"no bridged step in the {name} passes")
            ok = False
        print(f"{name}: {seen[name]} bridged track-steps, largest error {worst[name]:.3f} "
              f"sample, limit {LIMIT}")
        ok = ok and worst[name] <= LIMIT
    verdict = "PASS" if ok else "FAIL"
    print(f"largest bridged error {worst['forward']:.3f} forward and {worst['backward']:.3f} backward "
          f"against {LIMIT} under the {setting}: CHECK_BRIDGE_VELOCITY {verdict}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
