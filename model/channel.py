# Saloum-DET channel and estimator oracle

import math
from dataclasses import dataclass, field

import numpy as np

from saloum_model import H0, H1, PILOT_BITS, Estimate, sat

# Pulse correlations at two samples per bit
C0_ENERGY = sum(tap * tap for tap in H0)
C0_LAG2 = sum(H0[i] * H0[i + 4] for i in range(4))
C0_C1 = sum(x * y for x, y in zip(H0, H1))

SAMPLE_LIMIT = 511
GAIN_TARGET = 1800
RMS_TARGET = 120.0


def prbs_bits(count, seed=0x5A):
    """PRBS7 bits, used for the pilot so that it needs no generator state."""
    state = seed & 0x7F or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = (state << 1 | bit) & 0x7F
        bits.append(bit)
    return bits


PILOT = prbs_bits(PILOT_BITS)


def space_time(bits):
    """Antenna A and B bits of each frame step from the data bits."""
    a = []
    b = []
    for m in range(0, len(bits) - 1, 2):
        u0, u1 = bits[m], bits[m + 1]
        a += [u0, 1 - u1]
        b += [u1, u0]
    return a, b


def modulate(bits):
    """Complex baseband at two samples per bit: quarter turn per bit, pulses C0 and C1."""
    count = len(bits)
    alpha = 1 - 2 * np.asarray(bits, dtype=np.int64)
    previous = np.concatenate(([1], alpha[:-1]))
    rotation = np.array([1, 1j, -1, -1j])[np.arange(count) % 4]
    symbol0 = rotation * alpha
    symbol1 = rotation * alpha * previous
    signal = np.zeros(2 * count + len(H0), dtype=complex)
    for i, (tap0, tap1) in enumerate(zip(H0, H1)):
        signal[i:i + 2 * count:2] += tap0 * symbol0 + tap1 * symbol1
    return signal


@dataclass
class Path:
    gain: complex
    leak: complex
    delay: int


@dataclass
class Link:
    path_a: Path
    path_b: Path
    es_n0_db: float = 30.0

    def noise_sigma(self):
        energy = C0_ENERGY * (abs(self.path_a.gain) ** 2 + abs(self.path_b.gain) ** 2) / 2
        return math.sqrt(energy / (2 * 10 ** (self.es_n0_db / 10)))


def make_link(phase_a, phase_b, delay_a, delay_b, es_n0_db, leak=0.1, leak_phase=(0.3, -0.5),
              balance=1.0, rms=RMS_TARGET):
    """Link whose samples use about rms per component at the detector input."""
    signal_power = (C0_ENERGY + sum(tap * tap for tap in H1)) / 4 * (1 + leak * leak)
    noise_power = C0_ENERGY / (2 * 10 ** (es_n0_db / 10))
    amplitude = rms / math.sqrt(signal_power + noise_power)
    gain_a = amplitude * complex(math.cos(phase_a), math.sin(phase_a))
    gain_b = balance * amplitude * complex(math.cos(phase_b), math.sin(phase_b))
    leak_a = leak * abs(gain_b) * complex(math.cos(phase_b + leak_phase[0]), math.sin(phase_b + leak_phase[0]))
    leak_b = leak * abs(gain_a) * complex(math.cos(phase_a + leak_phase[1]), math.sin(phase_a + leak_phase[1]))
    return Link(Path(gain_a, leak_a, delay_a), Path(gain_b, leak_b, delay_b), es_n0_db)


@dataclass
class Frame:
    tag: int
    bits: list


@dataclass
class Transmission:
    frames: list
    samples: np.ndarray
    frame_beats: list
    pilot_last_beats: list
    estimates: list = field(default_factory=list)


def frame_bits(rng, length):
    data = rng.integers(0, 2, length - PILOT_BITS).tolist()
    return PILOT + data


def transmit(link, frames, rng, tail=16):
    """Samples of one transmission, one row per beat in the bit layout of smp_tdata."""
    bits = [bit for frame in frames for bit in frame.bits]
    a_bits, b_bits = [], []
    for frame in frames:
        a, b = space_time(frame.bits)
        a_bits += a
        b_bits += b
    beats = len(bits) + tail
    length = 2 * beats
    antenna = {"A": modulate(a_bits), "B": modulate(b_bits)}

    sigma = link.noise_sigma()
    noise = rng.standard_normal((2, length, 2)) * sigma
    samples = np.zeros((beats, 8), dtype=np.int64)
    for number, (name, other, path) in enumerate((("A", "B", link.path_a), ("B", "A", link.path_b))):
        shift = 2 * path.delay
        wanted = np.zeros(length, dtype=complex)
        leaked = np.zeros(length, dtype=complex)
        span = min(length - shift, len(antenna[name]))
        wanted[shift:shift + span] = antenna[name][:span]
        leaked[shift:shift + span] = antenna[other][:span]
        received = path.gain * wanted + path.leak * leaked
        real = np.clip(np.round(received.real + noise[number, :, 0]), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
        imag = np.clip(np.round(received.imag + noise[number, :, 1]), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
        base = 4 * number
        samples[:, base + 0] = real[0::2]
        samples[:, base + 1] = imag[0::2]
        samples[:, base + 2] = real[1::2]
        samples[:, base + 3] = imag[1::2]

    starts = []
    position = 0
    for frame in frames:
        starts.append(position)
        position += len(frame.bits)
    return Transmission(frames, samples, starts, [start + PILOT_BITS - 1 for start in starts])


def quantize_gain(value, scale):
    return (int(round(value.real * scale)), int(round(value.imag * scale)))


def oracle(link, tag, scale=None):
    """Estimate packet that the channel estimator would return for link."""
    if scale is None:
        scale = GAIN_TARGET / max(abs(link.path_a.gain), abs(link.path_b.gain))
    terms = {}
    for name, path in (("a", link.path_a), ("b", link.path_b)):
        gain = quantize_gain(path.gain, scale)
        estimate = complex(*gain)
        power = abs(estimate) ** 2
        matched = (estimate.conjugate() * path.gain).real
        leaked = (estimate.conjugate() * path.leak).real
        terms[name] = (gain, power, matched, leaked)

    (gain_a, power_a, matched_a, leaked_a) = terms["a"]
    (gain_b, power_b, matched_b, leaked_b) = terms["b"]
    rho_a = -C0_LAG2 * 32 * matched_a / power_a
    rho_b = -C0_LAG2 * 32 * matched_b / power_b
    kappa_a = -C0_C1 * 32 * matched_a / power_a
    kappa_b = -C0_C1 * 32 * matched_b / power_b
    cross = gain_a[0] * gain_b[0] + gain_a[1] * gain_b[1]
    xi = -C0_ENERGY * 32 * (leaked_a + leaked_b) / cross if cross else 0.0
    return Estimate(tag=tag, delay_a=link.path_a.delay + 3, delay_b=link.path_b.delay + 3,
                    gain_a=gain_a, gain_b=gain_b,
                    rho_a=sat(round(rho_a), 12), rho_b=sat(round(rho_b), 12),
                    kappa_a=sat(round(kappa_a), 12), kappa_b=sat(round(kappa_b), 12),
                    xi=sat(round(xi), 12))
