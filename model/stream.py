import math

import numpy as np

SYMBOL_RATE = 28e9
ROLLOFF = 0.1
PULSE_SPAN = 16
PULSE_STEPS = 1024


def root_raised_cosine(t, rolloff=ROLLOFF):
    t = np.asarray(t, dtype=float)
    value = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(4 * rolloff * t) - 1) < 1e-9
    rest = ~(centre | edge)
    x = t[rest]
    value[rest] = ((np.sin(math.pi * x * (1 - rolloff)) + 4 * rolloff * x * np.cos(math.pi * x * (1 + rolloff)))
                   / (math.pi * x * (1 - (4 * rolloff * x) ** 2)))
    value[centre] = 1 - rolloff + 4 * rolloff / math.pi
    quarter = math.pi / (4 * rolloff)
    value[edge] = rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(quarter) + (1 - 2 / math.pi) * math.cos(quarter))
    return value


class DualPolStream:
    """DP-QPSK at one sample per `ratio` symbols, X and Y from independent symbol sequences.

    Symbol k of X is centred at time k (in symbols), symbol k of Y at k + skew. Sample n is
    taken at time start + n * ratio.
    """

    def __init__(self, samples_per_symbol, ppm=150.0, skew=0.0, snr_db=22.0, rolloff=ROLLOFF, rms=11.0,
                 carrier=(0.4, -1.1), start=0.25, seed=1):
        self.samples_per_symbol = samples_per_symbol
        self.ppm = ppm
        self.ratio = (1.0 / samples_per_symbol) * (1 + ppm * 1e-6)
        self.skew = skew
        self.start = start
        self.rms = rms
        self.carrier = carrier
        self.noise = rms * 10 ** (-snr_db / 20)
        self.rng = np.random.default_rng(seed)
        grid = np.arange(-PULSE_SPAN * PULSE_STEPS, PULSE_SPAN * PULSE_STEPS + 2) / PULSE_STEPS
        self.pulse = root_raised_cosine(grid, rolloff)
        self.symbols = np.zeros((2, 0), dtype=complex)
        self.first_symbol = -PULSE_SPAN - 2 - int(math.ceil(abs(skew)))
        self.produced = 0

    def _extend_symbols(self, last_index):
        needed = last_index - self.first_symbol + 1 - self.symbols.shape[1]
        if needed > 0:
            bits = self.rng.integers(0, 2, size=(2, 2, needed))
            more = (2 * bits[:, 0] - 1) + 1j * (2 * bits[:, 1] - 1)
            self.symbols = np.concatenate([self.symbols, more], axis=1)

    def _waveform(self, times, polarization):
        base = np.floor(times).astype(np.int64)
        offsets = np.arange(-PULSE_SPAN + 1, PULSE_SPAN + 1)
        index = base[:, None] + offsets[None, :]
        self._extend_symbols(int(index.max()))
        position = (times[:, None] - index + PULSE_SPAN) * PULSE_STEPS
        cell = np.floor(position).astype(np.int64)
        fraction = position - cell
        pulse = self.pulse[cell] * (1 - fraction) + self.pulse[cell + 1] * fraction
        return (self.symbols[polarization, index - self.first_symbol] * pulse).sum(axis=1)

    def samples(self, count, chunk=1 << 15):
        """Next `count` samples of both polarizations as (I, Q), each an int array (2, count)."""
        out_i = np.empty((2, count), dtype=np.int64)
        out_q = np.empty((2, count), dtype=np.int64)
        for first in range(0, count, chunk):
            n = np.arange(self.produced + first, self.produced + min(count, first + chunk))
            times = self.start + n * self.ratio
            for p in range(2):
                wave = self._waveform(times - (self.skew if p else 0.0), p)
                wave = wave * np.exp(1j * self.carrier[p]) * self.rms
                wave = wave + self.noise * (self.rng.standard_normal(wave.shape) + 1j * self.rng.standard_normal(wave.shape))
                span = slice(first, first + len(n))
                out_i[p, span] = np.clip(np.round(wave.real), -32, 31)
                out_q[p, span] = np.clip(np.round(wave.imag), -32, 31)
        self.produced += count
        return out_i, out_q

    def blocks(self, count):
        """`count` blocks of 32 samples as arrays (count, 2, 32) of I and Q."""
        sample_i, sample_q = self.samples(32 * count)
        return (sample_i.reshape(2, count, 32).transpose(1, 0, 2), sample_q.reshape(2, count, 32).transpose(1, 0, 2))

    def symbol(self, polarization, index):
        self._extend_symbols(int(np.max(index)))
        return self.symbols[polarization, np.asarray(index) - self.first_symbol]


def valid_pattern(kind, cycles, rng, rate=None):
    """smp_valid per cycle: "all", "single" (isolated empty cycles) or "long" (long gaps as well)."""
    valid = np.ones(cycles, dtype=bool)
    if kind == "all":
        return valid
    rate = 0.02 if rate is None else rate
    valid[rng.random(cycles) < rate] = False
    if kind == "single":
        return valid
    position = 200
    while position < cycles:
        length = int(rng.integers(20, 150))
        valid[position:position + length] = False
        position += length + int(rng.integers(300, 900))
    return valid
