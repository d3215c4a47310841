"""Synthetic 16-track PR4 read-back signal for the replay tests."""

from dataclasses import dataclass, field

import numpy as np

TRACKS = 16
WINDOW = 512
DROPOUT_GAIN = 0.08
ROLLOFF = 0.5
PULSE_SPAN = 10


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t)
    edge = 1.0 - (2.0 * ROLLOFF * t) ** 2
    near = np.abs(edge) < 1e-9
    shaped = np.cos(np.pi * ROLLOFF * t) / np.where(near, 1.0, edge)
    limit = np.pi / 4.0
    return out * np.where(near, limit, shaped)


def pr4_pulse(t):
    """Dipulse of the 1 - D^2 target: +1 at symbol 0, -1 at symbol 2, 0 at the others."""
    return raised_cosine(t) - raised_cosine(t - 2.0)


@dataclass
class TapeSignal:
    windows: int
    seed: int
    skew: list
    speed: float = 0.0
    noise: float = 0.0
    amplitude: float = 90.0
    dropouts: list = field(default_factory=list)
    ramp: int = 0

    @property
    def samples(self):
        return self.windows * WINDOW

    def symbol_time(self, track, position):
        """Symbol time (symbol units) of a global sample position of one track."""
        x = np.asarray(position, dtype=float) - self.skew[track]
        if self.ramp == 0 or self.speed == 0.0:
            return x / (1.0 + self.speed)
        # the speed offset rises linearly over the first ramp symbols
        rate = self.speed / self.ramp
        rising = (np.sqrt(np.maximum(1.0 + 2.0 * rate * x, 0.0)) - 1.0) / rate
        steady = (x + self.speed * self.ramp / 2.0) / (1.0 + self.speed)
        return np.where(x < self.ramp * (1.0 + self.speed / 2.0), rising, steady)

    def symbol_position(self, track, index):
        i = np.asarray(index, dtype=float)
        if self.ramp == 0:
            return self.skew[track] + i * (1.0 + self.speed)
        rising = i + self.speed * i * i / (2.0 * self.ramp)
        steady = i + self.speed * (i - self.ramp / 2.0)
        return self.skew[track] + np.where(i < self.ramp, rising, steady)

    def phase_error(self, track, position):
        """Distance in samples from a global position to the nearest symbol instant of a track."""
        index = np.rint(self.symbol_time(track, position))
        return np.asarray(position, dtype=float) - self.symbol_position(track, index)

    def generate(self):
        """Samples of shape (16, windows * 512), signed 8 bits."""
        rng = np.random.default_rng(self.seed)
        n = np.arange(self.samples, dtype=float)
        symbols = int(np.ceil(self.samples / (1.0 - abs(self.speed)))) + 4 * PULSE_SPAN
        data = rng.choice(np.array([-1.0, 1.0]), size=(TRACKS, symbols))
        noise = rng.normal(0.0, 1.0, size=(TRACKS, self.samples)) * self.noise

        clean = np.zeros((TRACKS, self.samples))
        for track in range(TRACKS):
            t = self.symbol_time(track, n)
            base = np.floor(t).astype(int)
            for lag in range(-PULSE_SPAN, PULSE_SPAN + 3):
                index = base - lag
                valid = (index >= 0) & (index < symbols)
                a = np.where(valid, data[track, np.clip(index, 0, symbols - 1)], 0.0)
                clean[track] += a * pr4_pulse(t - index)
        clean *= self.amplitude / 2.0

        gain = np.ones((TRACKS, self.samples))
        for track, first, length in self.dropouts:
            gain[track, first:first + length] = DROPOUT_GAIN

        analog = clean * gain + noise
        return np.clip(np.rint(analog), -128, 127).astype(np.int64)

    def capture(self):
        """Capture beats of shape (windows, 512, 16)."""
        samples = self.generate()
        return samples.reshape(TRACKS, self.windows, WINDOW).transpose(1, 2, 0)


def from_scenario(entry):
    signal = entry["signal"]
    return TapeSignal(windows=entry["windows"], seed=entry["seed"], skew=list(signal["skew"]),
                      speed=signal["speed"], noise=signal["noise"],
                      amplitude=signal["amplitude"], dropouts=[list(d) for d in signal["dropouts"]],
                      ramp=signal.get("ramp", 0))
