#!/usr/bin/env python3
"""Self-checks of the reference model against rules worked out by hand."""

import os
import sys

from concurrent.futures import ProcessPoolExecutor

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tape_signal  # noqa: E402
import tre_model as tm  # noqa: E402

FAILURES = []


def expect(condition, text):
    if not condition:
        FAILURES.append(text)
        print("  FAIL " + text)


def quiet_stream(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-16, 17, size=(tm.TRACKS, tm.WINDOW))


def state(phi=0, V=0, dr=0, env=1024):
    start = tm.reset_state()
    start.phi = np.full(tm.TRACKS, phi, dtype=np.int64) if np.isscalar(phi) else np.array(phi)
    start.V = V
    start.dr = np.full(tm.TRACKS, dr, dtype=np.int64) if np.isscalar(dr) else np.array(dr)
    start.env = np.full(tm.TRACKS, env, dtype=np.int64) if np.isscalar(env) else np.array(env)
    return start


def direct_interpolation(samples, c, phase, table, taps, tail=None):
    """Interpolator formula on the buffer and tail, without the delay line or stream array."""
    ps = min(max(phase, -16384), 16383)
    whole = ps >> 12
    mu = (ps >> 6) & 63
    acc = 0
    for m, offset in enumerate(tm.tap_offsets(taps)):
        address = max(c + whole + offset, -5) - tm.MARGIN
        if address >= 0:
            value = samples[min(address, 511)]
        elif tail is None:
            value = samples[0]
        else:
            value = tail[address + tm.TAIL]
        acc += int(table[mu, m]) * int(value)
    return min(max((acc + 512) >> 10, -128), 127)


def forward(samples, start, config, table, tail=None, span_end=tm.WINDOW):
    return tm.forward_pass(tm.window_stream(samples, tail), start, config, table, span_end)


def test_reset_values():
    want = {"SLICE_TH": 24, "DROP_LO": 10, "DROP_HI": 20, "KP_SHIFT": 0, "KI_SHIFT": 4,
            "OFF_SHIFT": 5}
    expect(tm.load_config({}) == want, f"reset configuration {tm.load_config({})}")
    start = tm.reset_state()
    zero = [start.phi, start.off_lo, start.off_hi, start.dr, start.y, start.d]
    expect(all(np.all(values == 0) for values in zero) and start.V == 0 and start.Q == 0,
           "saved state after a core reset is not zero")
    expect(np.all(start.env == 1024), "envelope after a core reset is not 64.0")


def test_coefficients():
    table = tm.coefficient_table(4)
    expect(list(table[32]) == [-64, 576, 576, -64], f"4 taps at mu 32: {list(table[32])}")
    for taps in range(3, 7):
        table = tm.coefficient_table(taps)
        center = tm.tap_offsets(taps).index(0)
        unit = [1024 if m == center else 0 for m in range(taps)]
        expect(list(table[0]) == unit, f"{taps} taps at mu 0: {list(table[0])}")
        worst = int(np.max(np.abs(table.sum(axis=1) - 1024)))
        expect(worst <= taps // 2, f"{taps} taps: a row sums {worst} away from 1024")
        expect(table.min() >= -2048 and table.max() <= 2047, f"{taps} taps: outside 12 bits")
    expect(tm.tap_offsets(3) == [-1, 0, 1] and tm.tap_offsets(6) == [-2, -1, 0, 1, 2, 3],
           "tap offsets of 3 and 6 taps")


def test_edges():
    config = tm.load_config({"DROP_LO": 0})
    for taps in (3, 4, 6):
        table = tm.coefficient_table(taps)
        stream = quiet_stream(taps)
        tail = quiet_stream(taps + 10)[:, :tm.TAIL]
        for phase in (-3 * 4096, -4096 - 2048, 0, 1024 + 32, 2 * 4096 + 4000, 4 * 4096):
            for carried in (None, tail):
                result = forward(stream, state(phi=phase), config, table, carried)
                expect(result.beats == 512 and np.all(result.phase == phase),
                       f"{taps} taps: quiet stream moved the phase or the count")
                for c in (0, 1, 5, 6, 7, 12, 13, 100, 505, 506, 510, 511):
                    for track in (0, 9):
                        want = direct_interpolation(stream[track], c, phase, table, taps,
                                                    None if carried is None else carried[track])
                        got = int(result.loop_y[c, track])
                        expect(got == want,
                               f"{taps} taps, phase {phase}, step {c}, tail {carried is not None}: "
                               f"{got} != {want}")
        edge = forward(stream, state(phi=-3 * 4096), config, table).loop_y
        expect(np.all(edge[0] == stream[:, 0]) and np.all(edge[10] == stream[:, 0]),
               f"{taps} taps: a fresh window does not read address 0 before its first sample")
        edge = forward(stream, state(phi=-2 * 4096), config, table, tail).loop_y
        expect(np.all(edge[3] == tail[:, 6]) and np.all(edge[9] == tail[:, 12]),
               f"{taps} taps: positions before the first sample do not read the tail")
        edge = forward(stream, state(phi=3 * 4096), config, table).loop_y
        expect(np.all(edge[508] == stream[:, 503]) and np.all(edge[511] == stream[:, 506]),
               f"{taps} taps: the stream is not eight samples behind the buffer")


def held_start(seed):
    """Every track in dropout with zero phases and offsets, so the loop samples at phase 0."""
    rng = np.random.default_rng(seed)
    begin = state(dr=1, env=0)
    begin.y = rng.integers(-100, 101, tm.TRACKS)
    begin.d = rng.integers(-1, 2, tm.TRACKS)
    return begin


def test_detector():
    table = tm.coefficient_table(4)
    config = tm.load_config({"DROP_HI": 255})
    th = config["SLICE_TH"]
    rng = np.random.default_rng(7)
    stream = rng.integers(-60, 61, size=(tm.TRACKS, tm.WINDOW))
    stream[:, 2:8] = [th - 1, th, th + 1, 1 - th, -th, -th - 1]
    begin = held_start(7)
    tail = rng.integers(-60, 61, size=(tm.TRACKS, tm.TAIL))
    result = forward(stream, begin, config, table, tail)
    seen = tm.window_stream(stream, tail)[:, -tm.STREAM_FIRST:-tm.STREAM_FIRST + 512].T
    expect(np.all(result.phase == 0) and np.array_equal(result.loop_y, seen),
           "the held loop does not sample the stream itself")

    # slicer is strict at the threshold, error uses the start history at step 0
    y = seen
    d = (y > th).astype(np.int64) - (y < -th).astype(np.int64)
    y_prev = np.vstack([begin.y, y[:-1]])
    d_prev = np.vstack([begin.d, d[:-1]])
    want = d_prev * y - d * y_prev
    got = result.trace["error"]
    expect(np.array_equal(got, want),
           f"error differs at {int(np.sum(got != want))} track-steps, first "
           f"{np.argwhere(got != want)[:1].tolist()}")

    # a late sample gives a negative error
    for late, sign in ((0.15, -1), (-0.15, 1), (0.3, -1), (-0.3, 1)):
        signal = tape_signal.TapeSignal(windows=1, seed=8, skew=[-late] * tm.TRACKS,
                                        amplitude=90)
        result = forward(signal.capture()[0].T, held_start(8), config, table)
        mean = float(np.mean(result.trace["error"][12:]))
        expect(np.sign(mean) == sign, f"sampling {late:+.2f} late gives mean error {mean:+.2f}")


def test_dropout_detector():
    table = tm.coefficient_table(4)
    config = tm.load_config({})
    rng = np.random.default_rng(11)
    level = np.ones(tm.WINDOW, dtype=np.int64) * 60
    level[150:300] = 3
    level[420:] = 12
    stream = rng.integers(-1, 2, size=(tm.TRACKS, tm.WINDOW)) * level
    begin = state(dr=np.arange(tm.TRACKS) % 2, env=np.arange(tm.TRACKS) * 40)
    result = forward(stream, begin, config, table)

    env = begin.env.copy()
    dr = begin.dr.copy()
    want = np.zeros((tm.WINDOW, tm.TRACKS), dtype=np.int64)
    for c in range(tm.WINDOW):
        env = np.clip(env + ((16 * np.abs(result.loop_y[c]) - env) >> 4), 0, 4095)
        dr = np.where(dr == 1, (env <= 16 * config["DROP_HI"]).astype(np.int64),
                      (env < 16 * config["DROP_LO"]).astype(np.int64))
        want[c] = dr
    expect(np.array_equal(result.dropout, want),
           f"dropout flags differ at {int(np.sum(result.dropout != want))} track-steps")
    rises = np.sum(np.diff(result.dropout, axis=0) == 1, axis=0)
    falls = np.sum(np.diff(result.dropout, axis=0) == -1, axis=0)
    expect(np.all(rises >= 1) and np.all(falls >= 1), "a track never enters or leaves dropout")

    # an envelope held exactly at a threshold does not change the flag
    low = np.arange(tm.TRACKS) < 8
    stream = np.repeat(np.where(low, 20, -10)[:, None], tm.WINDOW, axis=1)
    edge = state(dr=low.astype(np.int64),
                 env=np.where(low, 16 * config["DROP_HI"], 16 * config["DROP_LO"]))
    held = forward(stream, edge, config, table)
    expect(np.all(held.loop_y == stream.T), "a flat stream is not sampled flat")
    expect(np.all(held.dropout[:, :8] == 1) and np.all(held.dropout[:, 8:] == 0),
           "a flag changed with the envelope exactly at DROP_HI or DROP_LO")

    # the loop sees the flag four steps late
    usable = result.trace["usable"]
    expect(np.all(usable[:4] == 1 - begin.dr), "usable flag before step 4")
    expect(np.array_equal(usable[4:tm.WINDOW], 1 - result.dropout[:-4]), "usable flag delay")
    expect(np.all(usable[tm.WINDOW:] == 1 - result.dropout[-1]) and len(usable) == 512 + 7,
           "usable flag in the drain")


def test_slip():
    for beats, sigma in ((512, 0), (510, 2), (511, 1), (513, -1), (515, -3)):
        expect(tm.slip_of(beats) == sigma, f"slip of {beats} beats: {tm.slip_of(beats)}")

    saved = tm.reset_state()
    saved.Q = 9000
    saved.phi = np.arange(tm.TRACKS, dtype=np.int64) * 300 + 7000
    saved.phi[3] = -32768 + 100
    saved.off_lo = np.arange(tm.TRACKS, dtype=np.int64) - 5
    start, sigma = tm.forward_start(saved, 510)
    want = np.clip(saved.phi - 8192, -32768, 32767)
    expect(sigma == 2 and start.Q == 9000 - 8192, f"slip {sigma}, Q {start.Q}")
    expect(np.array_equal(start.phi, want), "every track loses the same two samples")
    expect(start.phi[3] == -32768, "slip saturates at -8.0")
    expect(np.array_equal(start.off_lo, saved.off_lo), "slip changed an offset")

    # the span test on Q sets the count, a quiet window keeps v fixed
    table = tm.coefficient_table(4)
    config = tm.load_config({"DROP_LO": 0})
    for q_start, v, span_end in ((0, 0, 512), (2047, 0, 512), (-2048, 0, 512), (-2048, 16, 512),
                                 (2063, 16, 512), (-2048, -16, 512), (-2048, -40, 512),
                                 (0, 16, 8), (-2048, -16, 8), (2047, 0, 8)):
        begin = state(phi=100, V=v << 8)
        begin.Q = q_start
        result = forward(quiet_stream(1), begin, config, table, span_end=span_end)
        want = next(c for c in range(520)
                    if c == tm.MAX_BEATS or 4096 * c + q_start + v * c >= 4096 * span_end - 2048)
        expect(result.beats == want, f"Q {q_start}, v {v}, span {span_end}: {result.beats} beats, "
               f"want {want}")
        expect(result.end.Q == q_start + v * want and np.all(result.end.phi == 100 + v * want),
               f"Q {q_start}, v {v}: end Q {result.end.Q}, end phi {result.end.phi[0]}")
        expect(len(result.phase) == want + 1 and len(result.velocity) == want,
               f"path rows {len(result.phase)} for {want} beats")
        if span_end == 512 and want < tm.MAX_BEATS:
            start, sigma = tm.forward_start(result.end, result.beats)
            expect(sigma == 512 - want and -2048 <= start.Q < 2048 + abs(v),
                   f"Q {q_start}, v {v}: next start Q {start.Q} outside the half sample")


def test_bridge_step():
    for overrides in ({}, {"KP_SHIFT": 5, "OFF_SHIFT": 3}):
        bridge_step(tm.load_config(overrides))


def bridge_step(config):
    kp = config["KP_SHIFT"]
    shift = config["OFF_SHIFT"]
    rng = np.random.default_rng(5)
    phi = rng.integers(-4000, 4000, tm.TRACKS)
    nb = rng.integers(-4000, 4000, tm.TRACKS)
    off_lo = rng.integers(-300, 300, tm.TRACKS)
    off_hi = rng.integers(-300, 300, tm.TRACKS)
    E = rng.integers(-256, 257, tm.TRACKS)
    u = np.ones(tm.TRACKS, dtype=np.int64)
    u[[0, 5, 6, 15]] = 0
    nu = np.ones(tm.TRACKS, dtype=np.int64)
    nu[9] = 0
    v = -13
    # track 5 gets an odd negative sum, so floor and truncation differ
    nb[4] = -1001
    nb[6] = 0
    nb[7] = 2000
    off_lo[5] = 0
    off_hi[5] = 0
    off_hi[6] = 0

    new_phi, new_lo, new_hi = tm.phase_step(phi, off_lo, off_hi, u, E, nb, nu, v, 0, config)

    # one neighbor at each end of the head
    expect(new_phi[0] == nb[1] + 2 * v + off_hi[0] + v, f"track 0 bridge {new_phi[0]}")
    expect(new_phi[15] == nb[14] + 2 * v + off_lo[15] + v, f"track 15 bridge {new_phi[15]}")

    # two neighbors, the upper one itself in dropout, mean rounded down
    total = (nb[4] + 2 * v + off_lo[5]) + (nb[6] + 2 * v + off_hi[5])
    expect(new_phi[5] == total // 2 + v, f"track 5 bridge {new_phi[5]} != {total // 2 + v}")
    total = (nb[5] + 2 * v + off_lo[6]) + (nb[7] + 2 * v + off_hi[6])
    expect(new_phi[6] == total // 2 + v, f"track 6 bridge {new_phi[6]}")

    # usable tracks and their offsets
    for k in (1, 2, 8, 10, 14):
        want = phi[k] + v + E[k] // 2 ** kp
        expect(new_phi[k] == want, f"KP_SHIFT {kp}, track {k} accumulator {new_phi[k]} != {want}")
    want = off_lo[2] + (phi[2] - (nb[1] + 2 * v) - off_lo[2]) // 2 ** shift
    expect(new_lo[2] == want, f"track 2 lower offset {new_lo[2]} != {want}")
    want = off_hi[3] + (phi[3] - (nb[4] + 2 * v) - off_hi[3]) // 2 ** shift
    expect(new_hi[3] == want, f"track 3 upper offset {new_hi[3]} != {want}")
    expect(new_hi[8] == off_hi[8] and new_lo[10] == off_lo[10],
           "offset to a neighbor in dropout must hold")
    expect(new_lo[5] == off_lo[5] and new_hi[5] == off_hi[5], "a dropped track must not learn")
    expect(new_lo[0] == off_lo[0] and new_hi[15] == off_hi[15], "missing neighbors learn nothing")


def test_bridge_pass():
    table = tm.coefficient_table(4)
    config = tm.load_config({"DROP_LO": 0, "DROP_HI": 255})
    v = 16
    phases = np.arange(tm.TRACKS, dtype=np.int64) * 50 + 300
    drops = np.zeros(tm.TRACKS, dtype=np.int64)
    drops[[0, 7, 8]] = 1
    envs = np.where(drops == 1, 0, 1024)
    begin = state(phi=phases, V=v << 8, dr=drops, env=envs)
    begin.off_hi[0] = 40
    begin.off_lo[7] = 10
    begin.off_hi[7] = -30
    begin.off_lo[8] = 20
    begin.off_hi[8] = 60
    result = forward(quiet_stream(2), begin, config, table)
    path = result.phase

    steps = result.beats
    c = np.arange(steps + 1)
    expect(steps == 510, f"{steps} beats at 1/256 from Q 0")
    expect(np.array_equal(path[:, 1], phases[1] + v * c), "usable track 1 is not a clean ramp")

    # one neighbor, two steps late, velocity compensated
    source = path[np.maximum(c[:-1] - 2, 0), 1]
    want = source + 2 * v + 40 + v
    expect(np.array_equal(path[1:, 0], want), "track 0 does not follow track 1")
    expect(path[3, 0] - path[3, 1] == 40 and path[500, 0] - path[500, 1] == 40,
           f"track 0 sits {path[500, 0] - path[500, 1]} from track 1, not 40")

    # two adjacent dropped tracks fill from both ends
    late = np.maximum(c[:-1] - 2, 0)
    for step in range(steps):
        b_lo = path[late[step], 6] + 2 * v + 10
        b_hi = path[late[step], 8] + 2 * v - 30
        expect(path[step + 1, 7] == (b_lo + b_hi) // 2 + v, f"track 7 at step {step + 1}")
        b_lo = path[late[step], 7] + 2 * v + 20
        b_hi = path[late[step], 9] + 2 * v + 60
        if path[step + 1, 8] != (b_lo + b_hi) // 2 + v:
            expect(False, f"track 8 at step {step + 1}")
            break


def test_all_dropout():
    config = tm.load_config({})
    rng = np.random.default_rng(6)
    phi = rng.integers(-4000, 4000, tm.TRACKS)
    u = rng.integers(0, 2, tm.TRACKS)
    E = rng.integers(-256, 257, tm.TRACKS)
    new_phi, _, _ = tm.phase_step(phi, phi * 0, phi * 0, u, E, phi, u, 21, 1, config)
    expect(np.array_equal(new_phi, phi + 21), "all_drop must give phi + v on every track")

    # every track in dropout from the start: the flag reaches the tracks at step 6
    table = tm.coefficient_table(4)
    config = tm.load_config({"DROP_HI": 255})
    phases = np.arange(tm.TRACKS, dtype=np.int64) * 97 - 700
    begin = state(phi=phases, V=-(9 << 8), dr=1, env=0)
    result = forward(quiet_stream(3), begin, config, table)
    expect(list(result.count[:5]) == [16, 16, 16, 0, 0], f"count path {list(result.count[:5])}")
    steps = np.diff(result.phase[6:], axis=0)
    expect(np.all(steps == -9), "phases do not follow the velocity alone from step 6")
    expect(not np.all(np.diff(result.phase[:7], axis=0) == -9),
           "steps 0 to 5 must still bridge")
    expect(np.all(result.velocity == -(9 << 8)) and result.end.V == -(9 << 8),
           "velocity moved with no usable track")


def test_backward_reversal():
    table = tm.coefficient_table(4)
    config = tm.load_config({"DROP_LO": 0})
    stream = quiet_stream(4)
    capture = stream.T[None, :, :]
    result = tm.run(capture, {"DROP_LO": 0}, taps=4)[0]
    want = stream[:, :512 - tm.MARGIN][:, ::-1].T
    expect(result.beats == 512 and result.sent == 504 and np.array_equal(result.data, want),
           "beats are not buffer address 503 first and address 0 last, without the lead-in")
    expect(list(result.last) == [0] * 503 + [1], "det_last is not on the last beat alone")

    # phases and offsets change sign with saturation, the velocity keeps its own
    forward_end = tm.reset_state()
    forward_end.V = -(1 << 23)
    forward_end.off_lo[:] = -32768
    forward_end.off_hi[:] = 1234
    forward_end.y[:] = 77
    forward_end.d[:] = 1
    back = tm.backward_start(forward_end, np.full(tm.TRACKS, -32768))
    expect(back.V == -(1 << 23), f"backward start velocity {back.V} != V_end {-(1 << 23)}")
    expect(np.all(back.phi == 32767) and np.all(back.off_lo == 32767)
           and np.all(back.off_hi == -1234), "backward start does not negate with saturation")
    expect(np.all(back.y == 0) and np.all(back.d == 0), "backward start keeps detector history")

    # a steady velocity: the backward loop starts at -tau_f[N-1] and also runs at +v
    tail = quiet_stream(14)[:, :tm.TAIL]
    pass_stream = tm.window_stream(stream, tail)
    begin = state(phi=-5000, V=16 << 8)
    ahead = tm.forward_pass(pass_stream, begin, config, table)
    steps = ahead.beats
    behind = tm.backward_pass(pass_stream, ahead, config, table)
    c = np.arange(steps)[:, None]
    want = -(-5000 + 16 * (steps - 1)) + 16 * c
    expect(steps == 510 and np.array_equal(behind.phase[:steps],
                                           np.broadcast_to(want, (steps, tm.TRACKS))),
           f"backward path starts at {behind.phase[0, 0]} and ends at {behind.phase[steps - 1, 0]}")
    expect(np.array_equal(behind.phase[:steps], -ahead.phase[:steps][::-1]),
           "backward phase is not the negative forward phase at the same sample")
    want = (want - ahead.phase[:steps][::-1]) >> 1
    expect(np.array_equal(behind.smoothed, want), "smoothed phase")

    # output taps read the true samples on both sides: beat c' sits at forward position N-1-c'
    for c in (0, 1, 2, 255, steps - 8, steps - 2, steps - 1):
        for track in (0, 15):
            want = direct_backward(pass_stream[track], steps, c, int(behind.smoothed[c, track]),
                                   table)
            expect(behind.output[c, track] == want, f"output at beat {c}, track {track}")


def direct_backward(forward_stream, steps, c, phase, table):
    """Backward interpolation from the forward stream: s_b[q] = s[N - 1 - q]."""
    ps = min(max(phase, -16384), 16383)
    whole = ps >> 12
    mu = (ps >> 6) & 63
    acc = 0
    for m, offset in enumerate(tm.tap_offsets(table.shape[1])):
        q = max(c + whole + offset, -7)
        acc += int(table[mu, m]) * int(forward_stream[steps - 1 - q - tm.STREAM_FIRST])
    return min(max((acc + 512) >> 10, -128), 127)


def test_velocity_loop():
    signal = tape_signal.TapeSignal(windows=2, seed=9, skew=[0.1] * 16, speed=0.001, noise=2.0,
                                    amplitude=90, dropouts=[[3, 200, 300]])
    capture = signal.capture()
    table = tm.coefficient_table(4)
    for overrides in ({}, {"KP_SHIFT": 3, "KI_SHIFT": 6}):
        config = tm.load_config(overrides)
        velocity_loop(capture, table, config)


def velocity_loop(capture, table, config):
    kp = config["KP_SHIFT"]
    ki = config["KI_SHIFT"]
    begin = tm.reset_state()
    begin.V = 3000
    result = forward(capture[0].T, begin, config, table)
    steps = result.beats
    errors = result.trace["error"]
    usable = result.trace["usable"]

    # E[c] = e[c-4] up to N+3; S[c] sums E[c-3] of the usable tracks
    S = np.zeros(steps + 8, dtype=np.int64)
    for c in range(3, steps + 8):
        E = errors[c - 7] if 4 <= c - 3 <= steps + 3 else np.zeros(tm.TRACKS, dtype=np.int64)
        S[c] = int(np.sum(E * usable[c - 3]))
    V = [3000]
    rest = 0
    for c in range(steps + 7):
        V.append(V[-1] + ((int(S[c]) + rest) >> ki))
        rest = (int(S[c]) + rest) % (1 << ki)
    expect(list(result.velocity) == V[:steps],
           f"velocity path does not integrate S[c] >> {ki} with the remainder carried")
    expect(result.end.V == V[steps + 7], f"end velocity {result.end.V} != V[N+7] {V[steps + 7]}")

    # usable tracks add v[c] = (V[c-2] + 128) >> 8 and E[c] >> KP
    for c in range(4, steps):
        v = (V[max(c - 2, 0)] + 128) >> 8
        for k in (0, 10):
            if usable[c, k]:
                want = result.phase[c, k] + v + (int(errors[c - 4, k]) >> kp)
                if result.phase[c + 1, k] != want:
                    expect(False, f"KP_SHIFT {kp}, track {k} step {c}: accumulator")
                    return
    expect(np.sum(usable[:, 3] == 0) > 200, "track 3 never left the loop")


def test_tracking():
    skew = [0.0, 0.1, -0.08, 0.15, 0.05, -0.12, 0.2, -0.05,
            0.12, -0.15, 0.08, 0.0, -0.1, 0.18, -0.04, 0.06]
    signal = tape_signal.TapeSignal(windows=3, seed=10, skew=skew, speed=0.001, noise=1.0,
                                    amplitude=90)
    results = tm.run(signal.capture(), {}, taps=4)
    last = results[-1]
    positions = {
        "forward": tm.forward_position(last),
        "backward": tm.backward_position(last, last.backward_phase),
        "smoothed": tm.backward_position(last),
    }
    for name, position in positions.items():
        error = np.array([np.mean(np.abs(signal.phase_error(k, position[:, k])))
                          for k in range(tm.TRACKS)])
        expect(np.all(error < 0.05), f"{name} phase off by {error.max():.3f} sample on "
               f"track {int(error.argmax())} in the third window")
    want = 0.001 * 4096 * 256
    expect(abs(last.end.V - want) < 0.05 * want, f"end velocity {last.end.V}, want {want:.0f}")


SKEW = [0.0, 0.1, -0.08, 0.15, 0.05, -0.12, 0.2, -0.05,
        0.12, -0.15, 0.08, 0.0, -0.1, 0.18, -0.04, 0.06]


def symbol_runs(signal, results):
    """Symbols of every track in tape order for each run of windows joined by a tail.

    Windows are framed by det_last. A fresh window starts a new run and keeps
    back its lead-in.
    """
    positions = np.concatenate([tm.backward_position(r) for r in results])
    last = np.concatenate([r.last for r in results])
    ends = np.nonzero(last)[0]
    runs = []
    for result, begin, end in zip(results, np.concatenate(([0], ends[:-1] + 1)), ends):
        window = positions[begin:end + 1][::-1]
        symbols = np.stack([np.rint(signal.symbol_time(k, window[:, k])).astype(np.int64)
                            for k in range(tm.TRACKS)], axis=1)
        if result.fresh:
            runs.append([symbols])
        else:
            runs[-1].append(symbols)
    return [np.concatenate(run) for run in runs], len(ends) == len(results)


def steady_offset(speed, seed):
    signal = tape_signal.TapeSignal(windows=304, seed=seed, skew=SKEW, speed=speed, noise=1.0,
                                    amplitude=90, ramp=2048)
    results = tm.run(signal.capture(), {})
    runs, framed = symbol_runs(signal, results)
    steps = np.diff(runs[0], axis=0)
    slips = [(r.slip, 512 - p.beats) for p, r in zip(results, results[1:])]
    return (int(np.sum(np.abs(steps - 1))), framed, len(runs), [r.beats for r in results],
            sum(1 for s, want in slips if s != want))


def test_steady_offset():
    seen = set()
    cases = ((1.0 / 256, 21), (-1.0 / 256, 22), (0.0, 23))
    with ProcessPoolExecutor(max_workers=3) as pool:
        outcomes = list(pool.map(steady_offset, *zip(*cases)))
    for (speed, _), (bad, framed, runs, beats, wrong) in zip(cases, outcomes):
        seen.update(beats)
        expect(framed and runs == 1, f"speed {speed:+.5f}: windows not framed by det_last alone")
        expect(bad == 0, f"speed {speed:+.5f}: {bad} track-positions lost or sent twice "
               f"over 304 windows")
        expect(wrong == 0, f"speed {speed:+.5f}: {wrong} slips differ from 512 - N")
    expect(set(range(510, 516)) <= seen, f"beat counts seen {sorted(seen)}, want 510 to 515")


def joined_run(seed, windows=6, **events):
    signal = tape_signal.TapeSignal(windows=windows, seed=seed, skew=SKEW, speed=0.0,
                                    noise=1.0, amplitude=90)
    capture = signal.capture()
    return signal, capture, tm.run(capture, {}, **events)


def same_window(a, b):
    return (a.beats == b.beats and np.array_equal(a.data, b.data)
            and np.array_equal(a.phase, b.phase) and np.array_equal(a.dropout, b.dropout))


def test_dropped_neighbor():
    signal, capture, results = joined_run(51, dropped=(2,))
    expect([r.index for r in results] == [0, 1, 3, 4, 5], "replayed windows around a drop")
    after = results[2]
    expect(after.fresh and after.slip == 0 and not results[3].fresh,
           "the window after a dropped one is not fresh, or the one after it is")

    # the fresh window equals a first window; the next one joins it as usual
    alone = tm.run(capture[3:5], {})
    expect(same_window(after, alone[0]) and same_window(results[3], alone[1]),
           "a window next to a dropped one carries state or samples over the drop")
    runs, framed = symbol_runs(signal, results)
    steps = [int(np.sum(np.abs(np.diff(run, axis=0) - 1))) for run in runs]
    expect(framed and len(runs) == 2 and steps == [0, 0],
           f"positions lost or sent twice on either side of the drop: {steps}")
    expect(runs[1][0, 0] > runs[0][-1, 0], "windows out of tape order around the drop")


def test_flush():
    signal, capture, results = joined_run(52, windows=4, flush_after=(1, 3))
    kinds = [(r.index, r.flush) for r in results]
    expect(kinds == [(0, False), (1, False), (1, True), (2, False), (3, False), (3, True)],
           f"windows and flushes {kinds}")
    flush = results[2]
    expect(7 <= flush.beats <= 9 and flush.last[-1] == 1 and np.sum(flush.last) == 1,
           f"flush window of {flush.beats} beats")
    expect(flush.slip == 512 - results[1].beats and results[3].fresh and results[3].slip == 0,
           "the flush window does not continue window 1, or window 2 is not fresh")
    expect([r.replay for r in results] == list(range(6)), "a flush window is not a replayed window")

    # the flush window re-times the tail and copies of its last sample only
    stream = tm.window_stream(None, capture[1][-tm.TAIL:].T)
    expect(np.all(stream[:, -tm.STREAM_FIRST + tm.MARGIN:] == capture[1][-1][:, None]),
           "the flush stream does not hold the last sample past the tail")

    # every position of window 1 up to its last sample goes out once
    runs, framed = symbol_runs(signal, results)
    steps = [int(np.sum(np.abs(np.diff(run, axis=0) - 1))) for run in runs]
    end = np.array([np.ceil(signal.symbol_time(k, 1023.5)) - 1 for k in range(tm.TRACKS)])
    reach = runs[0][-1] - end
    expect(framed and steps == [0, 0] and np.all(np.abs(reach) <= 1),
           f"positions around the flush: {steps}, last symbols off by {reach.tolist()}")

    # a flush with no tail held does nothing
    quiet = tm.run(capture, {}, core_reset_before=(2,), dropped=(2,), flush_after=(2,))
    expect([(r.index, r.flush) for r in quiet] == [(0, False), (1, False), (3, False)],
           "a flush with no tail held replayed a window")


def test_core_reset_order():
    # one window completes during the reset: 2 is cut short, 3 is replayed first
    signal, capture, results = joined_run(53, windows=8, dropped=(2,), core_reset_before=(3,))
    expect([r.index for r in results] == [0, 1, 3, 4, 5, 6, 7], "one window: replay order")
    expect(results[2].fresh and results[2].replay == 0 and results[3].replay == 1,
           "after a core reset the first window is not fresh or the count does not restart")
    expect(same_window(results[2], tm.run(capture[3:4], {})[0]),
           "the first window after a core reset carries state")

    # two windows complete: 2 is cut short, 3 and 4 fill, 5 is dropped
    _, _, two = joined_run(53, windows=8, dropped=(2, 5), core_reset_before=(3,))
    expect([r.index for r in two] == [0, 1, 3, 4, 6, 7], "two windows: replay order")
    expect([r.fresh for r in two] == [True, False, True, False, True, False],
           "two windows: fresh windows")
    # judged at the joins: a fresh window re-acquires, and a track can slip
    # a symbol while it does (listed in the model's README)
    runs, framed = symbol_runs(signal, two)
    joins = []
    for run, first, second in ((runs[0], two[0], two[1]), (runs[1], two[2], two[3]),
                               (runs[2], two[4], two[5])):
        cut = first.sent
        joins.append(int(np.sum(np.abs(run[cut] - run[cut - 1] - 1))))
    order = all(b[0, 0] > a[-1, 0] for a, b in zip(runs, runs[1:]))
    expect(framed and joins == [0, 0, 0] and order,
           f"positions lost or sent twice at the joins {joins}, runs in tape order {order}")


TESTS = [test_reset_values, test_coefficients, test_edges, test_detector, test_dropout_detector,
         test_slip, test_bridge_step, test_bridge_pass, test_all_dropout, test_backward_reversal,
         test_velocity_loop, test_tracking, test_dropped_neighbor, test_flush,
         test_core_reset_order, test_steady_offset]


def main():
    for test in TESTS:
        before = len(FAILURES)
        test()
        print(("PASS " if len(FAILURES) == before else "FAIL ") + test.__name__)
    print(f"{len(TESTS)} tests, {len(FAILURES)} failed checks")
    print("TEST_MODEL " + ("FAIL" if FAILURES else "PASS"))
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
