#!/usr/bin/env python3
"""Bridged phase of one dropped track across a window start with a slip."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tape_signal  # noqa: E402
import tre_model  # noqa: E402

WINDOWS = 6
BOUNDARY = 4
TRACK = 9
LIMIT = 0.1

# Tracks 8 and 10 sit 0.3 sample apart around the half sample, so one rounds to
# the next whole sample and the other does not while the common phase is near
# a whole sample. The speed gives a slip of one sample at every window start.
SKEW = [0.0, 0.1, -0.08, 0.15, 0.05, -0.12, 0.2, -0.05,
        0.35, 0.5, 0.65, 0.0, -0.1, 0.18, -0.04, 0.06]
SPEED = 1.0 / 512
DROPOUT = [TRACK, 512 * BOUNDARY - 160, 320]


def whole_part(phase):
    return (int(phase) + 2048) >> 12


def bridged_errors(signal, result, backward):
    if backward:
        usable = result.backward_usable[:, TRACK]
        position = tre_model.backward_position(result, result.backward_phase)
    else:
        usable = result.forward_usable[:, TRACK]
        position = tre_model.forward_position(result)
    steps = np.nonzero(usable == 0)[0]
    errors = signal.phase_error(TRACK, position[steps, TRACK])
    anchors = [signal.phase_error(k, position[steps, k]) for k in (TRACK - 1, TRACK + 1)]
    return steps, errors, np.concatenate(anchors) if len(steps) else np.zeros(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", action="append", default=[], metavar="REG=VALUE",
                        help="configuration register override")
    args = parser.parse_args()
    config = dict(item.split("=") for item in args.set)

    signal = tape_signal.TapeSignal(windows=WINDOWS, seed=31, skew=SKEW, speed=SPEED,
                                    noise=1.0, amplitude=90, dropouts=[DROPOUT])
    results = tre_model.run(signal.capture(), config)
    before = results[BOUNDARY - 1]
    after = results[BOUNDARY]

    lower = whole_part(before.end.phi[TRACK - 1])
    upper = whole_part(before.end.phi[TRACK + 1])
    print(f"track {TRACK} in dropout from sample {DROPOUT[1]} for {DROPOUT[2]}, "
          f"window start {512 * BOUNDARY}, speed {SPEED:.6f}")
    print(f"slip at that start {after.slip}; whole-sample parts of the carried phases: "
          f"track {TRACK - 1} {lower}, track {TRACK + 1} {upper}")

    # the case exists only if every condition holds in the forward passes at the join
    conditions = {
        "the replayed windows are the captured ones": (before.index == BOUNDARY - 1
                                                      and after.index == BOUNDARY),
        f"track {TRACK} is bridged at the last step before the start":
            before.forward_usable[-1, TRACK] == 0,
        f"track {TRACK} is bridged at the first step after the start":
            after.forward_usable[0, TRACK] == 0,
        "both neighbors are usable on either side of the start":
            bool(np.all(before.forward_usable[-1, [TRACK - 1, TRACK + 1]] == 1)
                 and np.all(after.forward_usable[0, [TRACK - 1, TRACK + 1]] == 1)),
        "the neighbors' whole-sample parts differ": lower != upper,
        "the window start has a slip": after.slip != 0,
    }
    setup = all(conditions.values())
    for text, met in conditions.items():
        print(f"  setup {'met    ' if met else 'NOT MET'} {text}")

    worst = 0.0
    print("  window pass      bridged steps  max|err|  mean|err|  neighbors max|err|")
    for result in (before, after):
        for backward in (False, True):
            steps, errors, anchors = bridged_errors(signal, result, backward)
            name = "backward" if backward else "forward"
            if len(steps) == 0:
                print(f"  {result.index:6d} {name:9s} {0:6d}")
                continue
            worst = max(worst, float(np.max(np.abs(errors))))
            print("  %6d %-9s %6d (%3d-%3d) %8.3f %9.3f %10.3f" % (
                result.index, name, len(steps), steps[0], steps[-1],
                np.max(np.abs(errors)), np.mean(np.abs(errors)), np.max(np.abs(anchors))))

    ok = setup and worst <= LIMIT
    print(f"largest bridged phase error {worst:.3f} sample, limit {LIMIT}")
    if not setup:
        print("the case is not set up, so the error above is not judged")
    print("CHECK_SLIP_OFFSETS " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
