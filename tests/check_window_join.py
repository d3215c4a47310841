#!/usr/bin/env python3
"""Every tape position sent once and in order across window joins."""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tape_signal  # noqa: E402
import tre_model  # noqa: E402

# The offset rises over the first RAMP symbols and then holds for 300 windows.
# A cold start at the full offset is not judged here (see the run record on
# interpolator taps): some tracks settle half a symbol off while the velocity
# is acquired.
STEADY = 300
RAMP = 2048
WINDOWS = STEADY + RAMP // 512
SPEEDS = (("+1/256", 1.0 / 256, 21), ("-1/256", -1.0 / 256, 22), ("0", 0.0, 23))
SKEW = [0.0, 0.1, -0.08, 0.15, 0.05, -0.12, 0.2, -0.05,
        0.12, -0.15, 0.08, 0.0, -0.1, 0.18, -0.04, 0.06]


def frame_by_last(results):
    """Beat positions cut into windows at det_last, each window in tape order."""
    positions = np.concatenate([tre_model.backward_position(r) for r in results])
    last = np.concatenate([r.last for r in results])
    ends = np.nonzero(last)[0]
    windows = [positions[begin:end + 1][::-1]
               for begin, end in zip(np.concatenate(([0], ends[:-1] + 1)), ends)]
    trailing = len(last) - (ends[-1] + 1 if len(ends) else 0)
    return windows, trailing


def symbols_of(signal, positions):
    return np.stack([np.rint(signal.symbol_time(k, positions[:, k])).astype(np.int64)
                     for k in range(tre_model.TRACKS)], axis=1)


def end_symbol(signal, position):
    """Last symbol of each track whose instant lies before a tape position."""
    position = np.broadcast_to(position, (tre_model.TRACKS,))
    return np.array([int(np.ceil(signal.symbol_time(k, position[k]))) - 1
                     for k in range(tre_model.TRACKS)])


def run_speed(name, speed, seed, config):
    signal = tape_signal.TapeSignal(windows=WINDOWS, seed=seed, skew=SKEW, speed=speed,
                                    noise=1.0, amplitude=90, ramp=RAMP)
    results = tre_model.run(signal.capture(), config, flush_after=(WINDOWS - 1,))
    lines = [f"speed {name} sample per sample, {WINDOWS} windows ({STEADY} at the full offset) "
             "and the flush window"]
    bad = 0

    windows, trailing = frame_by_last(results)
    if trailing or len(windows) != len(results):
        lines.append(f"  {len(windows)} windows framed by det_last for {len(results)} replayed, "
                     f"{trailing} beats after the last det_last")
        bad += 1

    # symbols in tape order; the first window keeps back its lead-in
    symbols = [symbols_of(signal, w) for w in windows]
    sequence = np.concatenate(symbols)
    steps = np.diff(sequence, axis=0)
    joins = np.cumsum([len(s) for s in symbols])[:-1] - 1
    at_join = np.zeros(len(steps), dtype=bool)
    at_join[joins] = True
    lost = np.maximum(steps - 1, 0)
    twice = np.maximum(1 - steps, 0)
    join_errors = int(np.sum((lost + twice)[at_join]))
    inside_errors = int(np.sum((lost + twice)[~at_join]))
    bad += join_errors + inside_errors

    # tracks half a symbol off in any window
    off_lock = 0
    for w in windows:
        error = np.array([np.mean(np.abs(signal.phase_error(k, w[:, k])))
                          for k in range(tre_model.TRACKS)])
        off_lock += int(np.sum(error > 0.25))

    # first and last symbols against the tape. Spans end on the common phase,
    # so a track's own end lies off it by that track's phi - Q.
    first = symbols_of(signal, windows[0][:1])[0]
    want_first = end_symbol(signal, -0.5) + 1
    final = sequence[-1]
    tape_end = tre_model.WINDOW * WINDOWS
    spread = np.abs(results[-1].end.phi - results[-1].end.Q) / 4096.0
    least = end_symbol(signal, tape_end - 1.5 - spread)
    most = end_symbol(signal, tape_end + 0.5 + spread)
    short_end = int(np.sum(np.maximum(least - final, 0) + np.maximum(final - most, 0)))
    short_start = int(np.sum(np.abs(first - want_first)))
    bad += short_end + short_start
    unflushed = least - symbols_of(signal, windows[-2][-1:])[0]

    beats = [r.beats for r in results if not r.flush]
    values, counts = np.unique(beats, return_counts=True)
    histogram = " ".join(f"{v}:{n}" for v, n in zip(values, counts))
    slips = [r.slip for r in results if not r.fresh]
    lines.append(f"  beats per window {histogram}, slips {min(slips)} to {max(slips)}, "
                 f"flush window {results[-1].beats} beats")
    lines.append(f"  track-positions lost {int(np.sum(lost))}, sent twice {int(np.sum(twice))}: "
                 f"{join_errors} at {len(joins)} joins, {inside_errors} inside windows")
    lines.append(f"  first position after the lead-in {short_start} track-symbols off, "
                 f"last position of the data set {short_end} off "
                 f"(without the flush window at least {int(np.min(unflushed))} to "
                 f"{int(np.max(unflushed))} would be missing a track)")
    lines.append(f"  track-windows off lock {off_lock}, phi - Q at the end {float(spread.min()):.2f} "
                 f"to {float(spread.max()):.2f} sample (magnitude)")
    return bad, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", action="append", default=[], metavar="REG=VALUE",
                        help="configuration register override")
    parser.add_argument("--jobs", type=int, default=3, help="speeds run side by side")
    args = parser.parse_args()
    config = dict(item.split("=") for item in args.set)

    jobs = [(name, speed, seed, config) for name, speed, seed in SPEEDS]
    with ProcessPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        outcomes = list(pool.map(run_speed, *zip(*jobs)))

    total = 0
    for bad, lines in outcomes:
        print("\n".join(lines))
        total += bad
    print(f"errors in all: {total}")
    print("CHECK_WINDOW_JOIN " + ("PASS" if total == 0 else "FAIL"))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
