# Multipath link scenarios

from typing import NamedTuple

import numpy as np

from model import fde_model as fde

# Sample level and channel profile
SAMPLE_FULL_SCALE = 2047
RMS_BACKOFF = 4.5
MAX_DELAY = 16
DELAY_SPREAD = 4.0

# Inner level of the equalized constellation in LLR steps
INNER_LLR = {True: 8, False: 16}


class Link(NamedTuple):
    samples: list
    bins: list
    sigma2: int
    scale: int
    bits: list


def gray_levels(bits, mod16):
    """Per-dimension levels of Gray bits (sign bit first), inner level 1."""
    if mod16:
        sign, magnitude = bits[..., 0], bits[..., 1]
        return (1 - 2 * sign) * (1 + 2 * magnitude)
    return 1 - 2 * bits[..., 0]


def channel_taps(rng):
    count = int(rng.integers(3, 7))
    delays = np.sort(rng.choice(np.arange(1, MAX_DELAY), size=count - 1, replace=False))
    delays = np.concatenate(([0], delays))
    power = np.exp(-delays / DELAY_SPREAD)
    gains = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * np.sqrt(power / 2)
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
    return delays, gains


def make_link(seed, mod16, snr_db, blocks=1):
    """Samples, channel set and transmitted bits of a multipath link."""
    rng = np.random.default_rng(seed)
    mod16 = bool(mod16)
    bits_per_dimension = 2 if mod16 else 1
    energy = 10.0 if mod16 else 2.0

    # Draw bits in LLR order and map them
    bits = rng.integers(0, 2, size=(blocks, fde.POINTS, 2, bits_per_dimension))
    levels = gray_levels(bits, mod16)
    symbols = levels[:, :, 0] + 1j * levels[:, :, 1]

    # Add the prefix and pass the stream through the channel
    delays, taps = channel_taps(rng)
    stream = np.concatenate([np.concatenate((x[-fde.PREFIX:], x)) for x in symbols])
    received = np.zeros(len(stream), dtype=complex)
    for delay, tap in zip(delays, taps):
        received[delay:] += tap * stream[:len(stream) - delay]

    # Add noise
    noise_power = energy / 10 ** (snr_db / 10)
    noise = rng.standard_normal(len(stream)) + 1j * rng.standard_normal(len(stream))
    received += noise * np.sqrt(noise_power / 2)

    # Scale to 12 bits, backing off further where a peak would clip
    rms = np.sqrt((energy + noise_power) / 2)
    peak = max(np.max(np.abs(received.real)), np.max(np.abs(received.imag)))
    sample_scale = min(SAMPLE_FULL_SCALE / (RMS_BACKOFF * rms), (SAMPLE_FULL_SCALE + 0.49) / peak)
    quantized = np.rint(received * sample_scale).reshape(blocks, fde.PREFIX + fde.POINTS)
    samples = [list(zip(block.real.astype(int).tolist(), block.imag.astype(int).tolist()))
               for block in quantized]

    # Express channel bins in transform data units for a symbol of inner level 1
    phase = np.outer(np.arange(fde.POINTS), delays) / fde.POINTS
    response = np.exp(-2j * np.pi * phase) @ taps * sample_scale * (1 << fde.SAMPLE_TO_DATA)
    bins = [(fde.saturate(int(np.rint(h.real)), fde.BIN_BITS),
             fde.saturate(int(np.rint(h.imag)), fde.BIN_BITS)) for h in response]

    # Express the noise variance in the same units, per unit of symbol energy
    sigma2 = int(np.rint(sample_scale ** 2 * (1 << 2 * fde.SAMPLE_TO_DATA) * noise_power / energy))

    # Set the inner level of the equalized symbols to INNER_LLR steps
    power = np.array([i * i + q * q for i, q in bins], dtype=float)
    bias = np.mean(power / np.maximum(power + sigma2, 1)) or 1.0
    unit = 2.0 ** (fde.LLR_SHIFT + fde.WEIGHT_SHIFT + 2 * fde.SAMPLE_TO_DATA - fde.RECIP_EXP)
    scale = int(min(np.rint(INNER_LLR[mod16] * unit / bias), (1 << fde.SCALE_BITS) - 1))

    llr_bits = [block.reshape(-1).tolist() for block in bits]
    return Link(samples, bins, sigma2, scale, llr_bits)
