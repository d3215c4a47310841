"""Bit-exact reference model of the Garua-TRE replay loops."""

import os
import re
from dataclasses import dataclass, field, replace

import numpy as np

TRACKS = 16
PARTITIONS = 4
WINDOW = 512
LINE = 13
LOOP_START = 6
TICKS = 538

# Window joins: the stream runs MARGIN samples behind the buffer, and the
# last TAIL samples of a window are kept for the next one.
MARGIN = 8
TAIL = 13
MAX_BEATS = 515
READ_LAST = 521
FLUSH_SPAN = MARGIN
LEAD_IN = MARGIN

# A forward stream array holds positions STREAM_FIRST to READ_LAST.
STREAM_FIRST = -6
STREAM_LENGTH = READ_LAST - STREAM_FIRST + 1

RESET_CONFIG = {
    "SLICE_TH": 24,
    "DROP_LO": 10,
    "DROP_HI": 20,
    "KP_SHIFT": 0,
    "KI_SHIFT": 4,
    "OFF_SHIFT": 5,
}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "common", "tre_pkg.sv")
DEFAULT_TAPS = 4

TRACK = np.arange(TRACKS)
HAS_LO = TRACK > 0
HAS_HI = TRACK < TRACKS - 1
BOTH = HAS_LO & HAS_HI
LOWER = np.maximum(TRACK - 1, 0)
UPPER = np.minimum(TRACK + 1, TRACKS - 1)


def package_taps(path=PACKAGE):
    if not os.path.exists(path):
        return DEFAULT_TAPS
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+INTERP_TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no INTERP_TAPS line")
    return int(match.group(1))


def tap_offsets(taps):
    return [m - (taps - 1) // 2 for m in range(taps)]


def coefficient_table(taps):
    """64 rows of Lagrange coefficients, 10 fraction bits, rounded half up."""
    if not 3 <= taps <= 6:
        raise ValueError(f"INTERP_TAPS {taps} outside 3 to 6")
    offsets = tap_offsets(taps)
    table = np.zeros((64, taps), dtype=np.int64)
    for mu in range(64):
        for m, tm in enumerate(offsets):
            a = 1024
            b = 64 ** (taps - 1)
            for j, tj in enumerate(offsets):
                if j != m:
                    a *= mu - 64 * tj
                    b *= tm - tj
            if b < 0:
                a, b = -a, -b
            table[mu, m] = (2 * a + b) // (2 * b)
    return table


def sat16(value):
    return np.minimum(np.maximum(value, -32768), 32767)


def velocity_send(V):
    """Q4.20 integrator to the Q4.12 velocity, rounded half up."""
    return min((V + 128) >> 8, 32767)


def integrator_step(S, rest, shift):
    """Error sum scaled by KI_SHIFT, and the remainder carried to the next step."""
    total = S + rest
    return total >> shift, total & ((1 << shift) - 1)


def sat24(value):
    return int(min(max(value, -(1 << 23)), (1 << 23) - 1))


def wrap20(value):
    return ((value + (1 << 19)) & ((1 << 20) - 1)) - (1 << 19)


def window_stream(samples, tail=None):
    """Forward stream of one window, positions STREAM_FIRST to READ_LAST.

    samples is the window's buffer (16, 512), or None for the flush window.
    tail holds the previous window's samples 499 to 511 (16, 13), or None
    for a fresh window, which reads buffer address 0 in their place.
    """
    position = np.arange(STREAM_FIRST, READ_LAST + 1)
    address = position - MARGIN
    tail_index = np.clip(position + 5, 0, TAIL - 1)
    if samples is None:
        return np.asarray(tail, dtype=np.int64)[:, tail_index]
    samples = np.asarray(samples, dtype=np.int64)
    stream = samples[:, np.clip(address, 0, WINDOW - 1)]
    if tail is not None:
        before = address < 0
        stream[:, before] = np.asarray(tail, dtype=np.int64)[:, tail_index[before]]
    return stream


def backward_stream(stream, beats):
    """Backward stream s_b[q] = s[N - 1 - q] for q = -7 to N + 5."""
    q = np.arange(-7, beats + 6)
    return stream[:, beats - 1 - q - STREAM_FIRST]


class Interpolator:
    """Interpolators of all 16 tracks reading one pass's stream directly.

    Position q of the pass stream sits in column q - first. Positions below
    floor read the floor entry, which is what the delay line holds there.
    """

    def __init__(self, stream, first, floor, table):
        self.flat = np.ascontiguousarray(stream, dtype=np.int64).reshape(-1)
        self.width = stream.shape[1]
        self.first = first
        self.floor = floor
        self.table = table
        offsets = np.array(tap_offsets(table.shape[1]), dtype=np.int64)
        self.base = (TRACK * self.width - first)[:, None] + offsets[None, :]
        self.low = (TRACK * self.width + floor - first)[:, None]

    def __call__(self, c, phase):
        clamped = np.minimum(np.maximum(phase, -16384), 16383)
        whole = clamped >> 12
        mu = (clamped >> 6) & 63
        index = np.maximum(self.base + (whole + c)[:, None], self.low)
        acc = np.einsum("ij,ij->i", self.table[mu], self.flat[index])
        return np.minimum(np.maximum((acc + 512) >> 10, -128), 127)


@dataclass
class LoopState:
    phi: np.ndarray
    off_lo: np.ndarray
    off_hi: np.ndarray
    env: np.ndarray
    dr: np.ndarray
    y: np.ndarray
    d: np.ndarray
    V: int = 0
    Q: int = 0

    def copy(self):
        return replace(self, phi=self.phi.copy(), off_lo=self.off_lo.copy(),
                       off_hi=self.off_hi.copy(), env=self.env.copy(), dr=self.dr.copy(),
                       y=self.y.copy(), d=self.d.copy())


def reset_state():
    zero = np.zeros(TRACKS, dtype=np.int64)
    return LoopState(phi=zero.copy(), off_lo=zero.copy(), off_hi=zero.copy(),
                     env=np.full(TRACKS, 1024, dtype=np.int64), dr=zero.copy(),
                     y=zero.copy(), d=zero.copy(), V=0, Q=0)


def slip_of(beats):
    return WINDOW - beats


def forward_start(saved, beats):
    """Remove the slip of the last window's beat count from its saved state."""
    sigma = slip_of(beats)
    start = saved.copy()
    start.Q = wrap20(saved.Q - 4096 * sigma)
    start.phi = sat16(saved.phi - 4096 * sigma)
    return start, sigma


def backward_start(forward_end, tau_last):
    start = forward_end.copy()
    start.phi = sat16(-tau_last)
    start.V = forward_end.V
    start.off_lo = sat16(-forward_end.off_lo)
    start.off_hi = sat16(-forward_end.off_hi)
    start.y = np.zeros(TRACKS, dtype=np.int64)
    start.d = np.zeros(TRACKS, dtype=np.int64)
    return start


def neighbor_view(values):
    """Values of the lower and upper neighbor of every track.

    Track 0 sees itself as its lower neighbor and track 15 as its upper one.
    Every use of a missing neighbor is masked by HAS_LO or HAS_HI.
    """
    return values[LOWER], values[UPPER]


def phase_step(phi, off_lo, off_hi, u, E, nb_phi, nb_u, v, all_drop, config):
    """Accumulator, bridge and offset update of every track at one output step."""
    n_lo, n_hi = neighbor_view(nb_phi)
    n_lo += 2 * v
    n_hi += 2 * v
    nu_lo, nu_hi = neighbor_view(nb_u)

    b_lo = n_lo + off_lo
    b_hi = n_hi + off_hi
    bridge = np.where(BOTH, (b_lo + b_hi) >> 1, np.where(HAS_LO, b_lo, b_hi))

    if all_drop:
        new_phi = sat16(phi + v)
    else:
        tracked = sat16(phi + v + (E >> config["KP_SHIFT"]))
        new_phi = np.where(u == 0, sat16(bridge + v), tracked)

    shift = config["OFF_SHIFT"]
    learn = u == 1
    learn_lo = HAS_LO & learn & (nu_lo == 1)
    learn_hi = HAS_HI & learn & (nu_hi == 1)
    new_lo = np.where(learn_lo, sat16(off_lo + ((phi - n_lo - off_lo) >> shift)), off_lo)
    new_hi = np.where(learn_hi, sat16(off_hi + ((phi - n_hi - off_hi) >> shift)), off_hi)
    return new_phi, new_lo, new_hi


@dataclass
class PassResult:
    beats: int
    phase: np.ndarray
    velocity: np.ndarray
    count: np.ndarray
    loop_y: np.ndarray
    dropout: np.ndarray
    smoothed: np.ndarray = None
    output: np.ndarray = None
    end: LoopState = None
    velocity_end: int = 0
    trace: dict = field(default_factory=dict)


def run_pass(stream, first, floor, start, config, table, span_end=None, beats=None, tau=None):
    """One pass over a pass stream whose column 0 is position first.

    A forward pass gives span_end (512, or 8 for the flush window) and finds
    its beat count from the span test on Q. A backward pass gives beats and
    tau, the forward phase path (beats, 16), and also drives the output
    interpolator.
    """
    interpolator = Interpolator(stream, first, floor, table)
    backward = tau is not None
    rows = MAX_BEATS + 1

    phi = start.phi.copy()
    off_lo = start.off_lo.copy()
    off_hi = start.off_hi.copy()
    env = start.env.copy()
    dr = start.dr.copy()
    y_prev = start.y.copy()
    d_prev = start.d.copy()
    Q = start.Q
    th = config["SLICE_TH"]
    drop_lo = 16 * config["DROP_LO"]
    drop_hi = 16 * config["DROP_HI"]
    limit = 4096 * span_end - 2048 if span_end is not None else None

    phase = np.zeros((rows + 1, TRACKS), dtype=np.int64)
    phase[0] = phi
    usable = np.zeros((rows + 12, TRACKS), dtype=np.int64)
    errors = np.zeros((rows + 12, TRACKS), dtype=np.int64)
    drops = np.zeros((rows, TRACKS), dtype=np.int64)
    loop_y = np.zeros((rows, TRACKS), dtype=np.int64)
    velocity = np.zeros(rows, dtype=np.int64)
    count = np.zeros(rows, dtype=np.int64)
    smoothed = np.zeros((rows, TRACKS), dtype=np.int64) if backward else None
    output = np.zeros((rows, TRACKS), dtype=np.int64) if backward else None
    start_usable = 1 - start.dr

    # velocity loop, stages 2 to 5 loaded at tick 0
    PS = np.zeros(PARTITIONS, dtype=np.int64)
    PC = np.full(PARTITIONS, 4, dtype=np.int64)
    R = np.zeros(PARTITIONS, dtype=np.int64)
    RC = np.full(PARTITIONS, 4, dtype=np.int64)
    S = 0
    K = TRACKS
    V = start.V
    Z = 0
    rest = 0

    # stages 6 and 7 advance in ticks 0 to 5 and already hold the start values
    VS = velocity_send(V)
    ZS = 0
    v = velocity_send(V)
    all_drop = 0

    N = beats
    c = 0
    while True:
        if N is None and (c == MAX_BEATS or 4096 * c + Q >= limit):
            N = c
        active = N is None or c < N
        if not active and (backward or c > N + 6):
            break

        # interpolator and detectors
        if active:
            y = interpolator(c, phi)
            d = (y > th).astype(np.int64) - (y < -th)
            errors[c + 4] = d_prev * y - d * y_prev
            y_prev, d_prev = y, d
            env = np.minimum(np.maximum(env + ((16 * np.abs(y) - env) >> 4), 0), 4095)
            dr = np.where(dr == 1, env <= drop_hi, env < drop_lo).astype(np.int64)
            drops[c] = dr
            loop_y[c] = y
            if backward:
                smoothed[c] = (phi - tau[N - 1 - c]) >> 1
                output[c] = interpolator(c, smoothed[c])

        # error pipeline, errors[c] holds e[c - 4]
        E = errors[c]
        if c < 4:
            u = start_usable
        elif active or c - 4 < N:
            u = 1 - drops[c - 4]
        elif N > 0:
            u = 1 - drops[N - 1]
        else:
            u = start_usable
        usable[c] = u

        # phase accumulators and bridge
        if active:
            velocity[c] = V
            count[c] = K
            nb = max(c - 2, 0)
            phi, off_lo, off_hi = phase_step(phi, off_lo, off_hi, u, E, phase[nb], usable[nb],
                                             v, all_drop, config)
            phase[c + 1] = phi
            Q = wrap20(Q + v)

        # velocity loop registers
        weighted = E * u
        part_sum = weighted[0::4] + weighted[1::4] + weighted[2::4] + weighted[3::4]
        part_count = u[0::4] + u[1::4] + u[2::4] + u[3::4]
        step, carry = integrator_step(S, rest, config["KI_SHIFT"])
        PS, PC, R, RC, S, K, V, rest, Z, VS, ZS, v, all_drop = (
            part_sum, part_count, PS, PC, int(R.sum()), int(RC.sum()), sat24(V + step), carry,
            int(K == 0), velocity_send(V), Z, VS, ZS)
        c += 1

    # errors and flags of the steps after N are held at zero and dr_{N-1}
    end = LoopState(phi=phi.copy(), off_lo=off_lo.copy(), off_hi=off_hi.copy(),
                    env=env.copy(), dr=dr.copy(), y=y_prev.copy(), d=d_prev.copy(),
                    V=V, Q=Q)
    return PassResult(beats=N, phase=phase[:N + 1], velocity=velocity[:N], count=count[:N],
                      loop_y=loop_y[:N], dropout=drops[:N],
                      smoothed=None if smoothed is None else smoothed[:N],
                      output=None if output is None else output[:N], end=end, velocity_end=V,
                      trace={"error": errors[4:N + 4], "usable": usable[:c]})


def forward_pass(stream, start, config, table, span_end=WINDOW):
    """Forward pass over a stream from window_stream()."""
    return run_pass(stream, STREAM_FIRST, -5, start, config, table, span_end=span_end)


def backward_pass(stream, forward, config, table):
    """Backward pass of the same window, from the forward pass's end state."""
    beats = forward.beats
    tau = forward.phase[:beats]
    start = backward_start(forward.end, tau[beats - 1])
    return run_pass(backward_stream(stream, beats), -7, -7, start, config, table,
                    beats=beats, tau=tau)


def load_config(overrides=None):
    config = dict(RESET_CONFIG)
    for name, value in (overrides or {}).items():
        if name not in config:
            raise KeyError(f"unknown configuration register {name}")
        config[name] = int(value)
    return config


@dataclass
class WindowResult:
    index: int
    replay: int
    fresh: bool
    flush: bool
    slip: int
    beats: int
    base: int
    sent: int
    data: np.ndarray
    dropout: np.ndarray
    last: np.ndarray
    phase: np.ndarray
    velocity: np.ndarray
    count: np.ndarray
    end: LoopState
    backward_phase: np.ndarray
    smoothed: np.ndarray
    forward_usable: np.ndarray
    backward_usable: np.ndarray


def forward_position(result, phase=None):
    """Tape sample positions of a window's forward steps, shape (N, 16)."""
    phase = result.phase if phase is None else phase
    steps = np.arange(result.beats)[:, None]
    return result.base + steps + np.asarray(phase[:result.beats]) / 4096.0


def backward_position(result, phase=None):
    """Tape sample positions of a window's sent beats in detector order, shape (sent, 16).

    phase is in backward stream positions (the smoothed phase by default).
    """
    phase = result.smoothed if phase is None else phase
    steps = np.arange(result.beats)[::-1, None][:result.sent]
    return result.base + steps - np.asarray(phase[:result.sent]) / 4096.0


def run(capture, config=None, taps=None, dropped=(), core_reset_before=(),
        capture_reset_before=(), flush_after=(), config_before=None):
    """Replay the captured windows in tape order.

    capture has shape (windows, 512, 16), sample p of track k at [w, p, k].
    dropped lists the windows that capture discarded, core_reset_before and
    capture_reset_before the windows before which that reset came, and
    flush_after the windows after which the ring requested a flush.
    config_before maps a capture window to the register writes made while
    the core is idle before it, which hold from that window on.
    """
    capture = np.asarray(capture, dtype=np.int64)
    written = dict(config or {})
    config = load_config(written)
    table = coefficient_table(package_taps() if taps is None else taps)
    dropped = set(dropped)
    core_resets = set(core_reset_before)
    capture_resets = set(capture_reset_before)
    flushes = set(flush_after)

    saved = None
    last_beats = WINDOW
    tail = None
    tail_index = None
    replay = 0
    follows_drop = False
    results = []

    def replay_window(index, samples, flush):
        nonlocal saved, last_beats, tail, tail_index, replay
        fresh = saved is None
        if fresh:
            start, sigma = reset_state(), 0
        else:
            start, sigma = forward_start(saved, last_beats)
        stream = window_stream(samples, None if fresh else tail)
        span_end = FLUSH_SPAN if flush else WINDOW
        forward = forward_pass(stream, start, config, table, span_end)
        backward = backward_pass(stream, forward, config, table)
        beats = forward.beats
        # A fresh window keeps back its lead-in, the steps ahead of its first sample.
        sent = beats - LEAD_IN if fresh else beats
        last = np.zeros(sent, dtype=np.int64)
        last[-1] = 1
        base = WINDOW * (index + 1 if flush else index) - MARGIN
        results.append(WindowResult(
            index=index, replay=replay, fresh=fresh, flush=flush, slip=int(sigma), beats=beats,
            base=base, sent=sent, data=backward.output[:sent], dropout=backward.dropout[:sent], last=last,
            phase=forward.phase[:beats], velocity=forward.velocity, count=forward.count,
            end=forward.end, backward_phase=backward.phase[:beats], smoothed=backward.smoothed,
            forward_usable=forward.trace["usable"][:beats],
            backward_usable=backward.trace["usable"][:beats]))
        replay += 1
        saved = forward.end
        last_beats = beats
        if flush:
            saved = None
            tail = None
        else:
            tail = samples[:, WINDOW - TAIL:]
            tail_index = index

    for index in range(capture.shape[0]):
        if config_before and index in config_before:
            written.update(config_before[index])
            config = load_config(written)
        if index in core_resets:
            saved = None
            tail = None
            replay = 0
        if index in capture_resets:
            follows_drop = True
        if index in dropped:
            follows_drop = True
        else:
            if follows_drop:
                saved = None
                tail = None
            follows_drop = False
            replay_window(index, capture[index].T, flush=False)
        if index in flushes and tail is not None:
            replay_window(tail_index, None, flush=True)
    return results
