# Grassland-FDE bit-exact model

import math
from dataclasses import dataclass, field

import numpy as np

# Arithmetic constants, equal to rtl/fde_pkg.sv
TWIDDLE_SHIFT = 10
WEIGHT_SHIFT = 4
RECIP_EXP = 9
THRESHOLD_SHIFT = 26
LLR_SHIFT = 4

# Formats
POINTS = 256
PREFIX = 64
BLOCK_BEATS = 160
PREFIX_BEATS = 32
SAMPLE_BITS = 12
SAMPLE_TO_DATA = 4
DATA_BITS = 16
COEFF_BITS = 12
BIN_BITS = 16
SCALE_BITS = 12
THRESHOLD_MAX = 65535
LLR_BITS = 6
LLR_MIN = -31
LLR_LANES = 32
BEAT_LANES = 8
CHANNEL_BEATS = 128

# Passes 0 to 3 are the FFT and 4 to 7 the inverse
PASSES = 8
WEIGHT_PASS = 3
VARIED_DIGIT = (3, 2, 1, 0, 0, 1, 2, 3)

# Pair counter bits 4 to 0 of each pass
PAIR_ORDER = (
    ("d2h", "d1h", "d2l", "d1l", "b1"),
    ("d3h", "d1h", "d3l", "d1l", "b1"),
    ("d3h", "d3l", "d2h", "d2l", "b1"),
    ("d3h", "d3l", "d2h", "d2l", "e"),
    ("d3h", "d3l", "d2h", "d2l", "e"),
    ("d3h", "d3l", "d2h", "d2l", "b1"),
    ("d3h", "d3l", "d1h", "d1l", "b1"),
    ("d2h", "d2l", "d1h", "d1l", "b1"),
)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def digits(n):
    return (n >> 6) & 3, (n >> 4) & 3, (n >> 2) & 3, n & 3


def digit_reverse(n):
    d3, d2, d1, d0 = digits(n)
    return 64 * d0 + 16 * d1 + 4 * d2 + d3


# Bank mapping

def bank_of(n):
    d3, d2, d1, d0 = digits(n)
    return (d3 + d2 + d1 + 2 * (d0 >> 1)) % 4


def word_of(n, slot=0):
    d3, d2, _, d0 = digits(n)
    return ((slot & 3) << 5) | (d3 << 3) | (d2 << 1) | (d0 >> 1)


def half_of(n):
    return n & 1


def pack_complex(i, q, bits=DATA_BITS):
    return to_field(i, bits) | (to_field(q, bits) << 16)


def bank_image(data, slot=0):
    """Return {(bank, word): 64-bit value} for one block of transform data."""
    image = {}
    for n, (i, q) in enumerate(data):
        key = (bank_of(n), word_of(n, slot))
        image[key] = image.get(key, 0) | (pack_complex(i, q) << (32 * half_of(n)))
    return image


# Twiddles

def twiddle(exponent):
    angle = 2 * math.pi * (exponent % POINTS) / POINTS
    unit = 1 << TWIDDLE_SHIFT
    return math.floor(unit * math.cos(angle) + 0.5), math.floor(-unit * math.sin(angle) + 0.5)


TWIDDLES = tuple(twiddle(e) for e in range(POINTS))


def twiddle_exponent(pass_index, n):
    """Exponent of the twiddle applied to output position n, None in the weight pass."""
    d3, d2, d1, d0 = digits(n)
    q = (d0, d1, d2, d3)[VARIED_DIGIT[pass_index]]
    if pass_index == 0:
        return q * (16 * d2 + 4 * d1 + d0)
    if pass_index == 1:
        return 4 * q * (4 * d1 + d0)
    if pass_index == 2:
        return 16 * q * d0
    if pass_index == WEIGHT_PASS:
        return None
    if pass_index == 4:
        return -q * (16 * d1 + 4 * d2 + d3)
    if pass_index == 5:
        return -4 * q * (4 * d2 + d3)
    if pass_index == 6:
        return -16 * q * d3
    return 0


# Pair order

def pair_butterflies(pass_index, counter):
    """Sample positions of butterflies A and B of a pair, each listed by m = 0..3."""
    names = PAIR_ORDER[pass_index]
    bits = {name: (counter >> (4 - position)) & 1 for position, name in enumerate(names)}
    varied = VARIED_DIGIT[pass_index]
    butterflies = []
    for member in range(2):

        # Fill fixed digits, then the bit that splits A from B
        digit = {3: 0, 2: 0, 1: 0, 0: 0}
        for name, bit in bits.items():
            if name == "b1":
                digit[0] |= bit << 1
            elif name == "e":
                digit[1] |= bit << 1
            else:
                digit[int(name[1])] |= bit << (1 if name[2] == "h" else 0)
        if varied == 0:
            digit[1] |= member
        else:
            digit[0] |= member

        positions = []
        for m in range(4):
            digit[varied] = m
            positions.append(64 * digit[3] + 16 * digit[2] + 4 * digit[1] + digit[0])
        butterflies.append(positions)
    return butterflies


# Transform engine

def _rotate(re, im, quarter_turns):
    quarter_turns %= 4
    if quarter_turns == 0:
        return re, im
    if quarter_turns == 1:
        return -im, re
    if quarter_turns == 2:
        return -re, -im
    return im, -re


@dataclass
class EngineStats:
    saturated: list = field(default_factory=lambda: [0] * PASSES)


def run_pass(re, im, pass_index, factor_re, factor_im, shift, stats=None):
    """One radix-4 pass over a block held by position, factors indexed by output position."""
    varied = VARIED_DIGIT[pass_index]
    stride = 4 ** varied
    positions = np.arange(POINTS)
    bases = positions[(positions // stride) % 4 == 0]
    inputs = [(re[bases + m * stride], im[bases + m * stride]) for m in range(4)]

    # Turn c = -j in the FFT and c = +j in the inverse
    turn = 1 if pass_index >= 4 else 3

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for q in range(4):

        # Sum the four rotated inputs exactly
        sum_re = np.zeros(len(bases), dtype=np.int64)
        sum_im = np.zeros(len(bases), dtype=np.int64)
        for m in range(4):
            term_re, term_im = _rotate(*inputs[m], turn * q * m)
            sum_re += term_re
            sum_im += term_im

        # Scale by 1/4
        y_re = round_shift(sum_re, 2)
        y_im = round_shift(sum_im, 2)

        # Multiply by twiddle or weight
        targets = bases + q * stride
        f_re = factor_re[targets]
        f_im = factor_im[targets]
        product_re = round_shift(y_re * f_re - y_im * f_im, shift)
        product_im = round_shift(y_re * f_im + y_im * f_re, shift)
        out_re[targets] = saturate(product_re, DATA_BITS)
        out_im[targets] = saturate(product_im, DATA_BITS)
        if stats is not None:
            stats.saturated[pass_index] += int(np.count_nonzero(out_re[targets] != product_re))
            stats.saturated[pass_index] += int(np.count_nonzero(out_im[targets] != product_im))
    return out_re, out_im


def _twiddle_factors(pass_index):
    exponents = [twiddle_exponent(pass_index, n) for n in range(POINTS)]
    factor_re = np.array([TWIDDLES[e % POINTS][0] for e in exponents], dtype=np.int64)
    factor_im = np.array([TWIDDLES[e % POINTS][1] for e in exponents], dtype=np.int64)
    return factor_re, factor_im


TWIDDLE_FACTORS = tuple(
    None if p == WEIGHT_PASS else _twiddle_factors(p) for p in range(PASSES))
REVERSE = np.array([digit_reverse(n) for n in range(POINTS)], dtype=np.int64)


def _weight_factors(weights):
    """Weights by position n, taken from bin rev(n)."""
    if weights is None:
        zero = np.zeros(POINTS, dtype=np.int64)
        return zero, zero
    table = np.array(weights, dtype=np.int64)
    return table[REVERSE, 0], table[REVERSE, 1]


def run_passes(re, im, passes, weights=None, stats=None):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for pass_index in passes:
        if pass_index == WEIGHT_PASS:
            factor_re, factor_im = _weight_factors(weights)
            shift = WEIGHT_SHIFT
        else:
            factor_re, factor_im = TWIDDLE_FACTORS[pass_index]
            shift = TWIDDLE_SHIFT
        re, im = run_pass(re, im, pass_index, factor_re, factor_im, shift, stats)
    return re, im


UNIT_WEIGHTS = [(1 << WEIGHT_SHIFT, 0)] * POINTS


def fft_fixed(data):
    """FFT of 256 transform data pairs with unit weights, returned in bin order."""
    data = np.array(data, dtype=np.int64)
    re, im = run_passes(data[:, 0], data[:, 1], range(4), UNIT_WEIGHTS)
    return list(zip(re[REVERSE].tolist(), im[REVERSE].tolist()))


def ifft_fixed(spectrum):
    """Inverse FFT of 256 transform data pairs given in bin order."""
    spectrum = np.array(spectrum, dtype=np.int64)
    re, im = run_passes(spectrum[REVERSE, 0], spectrum[REVERSE, 1], range(4, PASSES))
    return list(zip(re.tolist(), im.tolist()))


def equalize(data, weights, stats=None):
    """All eight passes of one block, natural order in and out."""
    data = np.array(data, dtype=np.int64)
    re, im = run_passes(data[:, 0], data[:, 1], range(PASSES), weights, stats)
    return list(zip(re.tolist(), im.tolist()))


# Framer

def pack_block(samples):
    """320 sample pairs (prefix first) to 160 (tdata, tlast) beats."""
    if len(samples) != PREFIX + POINTS:
        raise ValueError("a block is 320 samples")
    beats = []
    for beat in range(BLOCK_BEATS):
        (i0, q0), (i1, q1) = samples[2 * beat], samples[2 * beat + 1]
        for value in (i0, q0, i1, q1):
            if not -2048 <= value <= 2047:
                raise ValueError(f"sample {value} is not 12-bit")
        tdata = (to_field(i0, SAMPLE_BITS) | to_field(q0, SAMPLE_BITS) << 16
                 | to_field(i1, SAMPLE_BITS) << 32 | to_field(q1, SAMPLE_BITS) << 48)
        beats.append((tdata, int(beat == BLOCK_BEATS - 1)))
    return beats


def frame_block(beats):
    """Transform data of one block from its 160 beats, the prefix dropped."""
    data = []
    for tdata, _ in beats[PREFIX_BEATS:]:
        for lane in range(2):
            i = to_signed(tdata >> (32 * lane), SAMPLE_BITS)
            q = to_signed(tdata >> (32 * lane + 16), SAMPLE_BITS)
            data.append((i << SAMPLE_TO_DATA, q << SAMPLE_TO_DATA))
    return data


# Channel link

def pack_set(bins, sigma2, target, scale):
    """Header and 128 bin beats of one channel set, as (data, hdr)."""
    if len(bins) != POINTS:
        raise ValueError("a set is 256 bins")
    header = to_field(sigma2, 32) | to_field(target, 16) << 32 | to_field(scale, SCALE_BITS) << 48
    beats = [(header, 1)]
    for j in range(CHANNEL_BEATS):
        low = pack_complex(*bins[2 * j], BIN_BITS)
        high = pack_complex(*bins[2 * j + 1], BIN_BITS)
        beats.append((low | high << 32, 0))
    return beats


# Weight unit

@dataclass
class BinWeight:
    p: int
    d: int
    z: int
    m: int
    r: int
    g: int
    a: int
    b: int
    h: int
    mp: int
    u: int
    wi: int
    wq: int


def weight_bin(i, q, sigma2, scale):
    p = i * i + q * q
    d = p + sigma2
    if d == 0:
        d = 1

    # Normalize to 16 bits and take the reciprocal
    z = 33 - d.bit_length()
    m = ((d << z) >> 17) & 0xFFFF
    r = ((1 << 31) - 1) // m

    # Fold in the LLR scale
    g = round_shift(scale * r, 12)
    a = i * g
    b = -q * g

    # Denormalize
    h = 48 - RECIP_EXP - 12 - z
    if h > 0:
        wi = saturate(round_shift(a, h), COEFF_BITS)
        wq = saturate(round_shift(b, h), COEFF_BITS)
    else:
        wi = saturate(a << -h, COEFF_BITS)
        wq = saturate(b << -h, COEFF_BITS)

    # Form the bias p / d with 16 fraction bits
    mp = ((p << z) >> 17) & 0xFFFF
    u = (mp * r) >> 15
    return BinWeight(p, d, z, m, r, g, a, b, h, mp, u, wi, wq)


@dataclass
class WeightSet:
    weights: list
    threshold: int
    bias_sum: int
    sigma2: int = 0
    scale: int = 0

    def words(self):
        return weight_words(self.weights)


def compute_set(bins, sigma2, scale):
    """Weights by bin k, threshold and bias sum of one channel set."""
    if len(bins) != POINTS:
        raise ValueError("a set is 256 bins")
    if not 0 <= sigma2 < 1 << 32 or not 0 <= scale < 1 << SCALE_BITS:
        raise ValueError("noise variance is 32-bit and scale 12-bit unsigned")
    weights = [None] * POINTS
    bias_sum = 0
    for k in WEIGHT_ORDER:
        result = weight_bin(*bins[k], sigma2, scale)
        weights[k] = (result.wi, result.wq)
        bias_sum += result.u
    threshold = min(round_shift(scale * bias_sum, THRESHOLD_SHIFT), THRESHOLD_MAX)
    return WeightSet(weights, threshold, bias_sum, sigma2, scale)


def weight_address(n):
    """u_wgt word (within a half) and lane of the weight used at position n."""
    d3, d2, d1, d0 = digits(n)
    return (d3 << 3) | (d2 << 1) | (d1 >> 1), 4 * (d1 & 1) + d0


# List bins in the order the weight unit reads them
WEIGHT_ORDER = tuple(
    digit_reverse(n) for n in sorted(range(POINTS), key=lambda n: weight_address(n)))


def weight_words(weights):
    """32 words of 256 bits holding a set, word index within the half."""
    words = [0] * 32
    for n in range(POINTS):
        word, lane = weight_address(n)
        wi, wq = weights[digit_reverse(n)]
        words[word] |= (to_field(wi, COEFF_BITS) | to_field(wq, COEFF_BITS) << 16) << (32 * lane)
    return words


# Demapper

def llr_value(value):
    return saturate(round_shift(value, LLR_SHIFT), LLR_BITS)


def demap(symbols, threshold, mod16):
    """LLRs of 256 symbols (zi, zq) in output order."""
    llrs = []
    for zi, zq in symbols:
        if not mod16:
            llrs += [llr_value(zi), llr_value(zq)]
            continue
        for v in (zi, zq):
            if abs(v) <= threshold:
                sign = v
            elif v > 0:
                sign = 2 * v - threshold
            else:
                sign = 2 * v + threshold
            llrs += [llr_value(sign), llr_value(threshold - abs(v))]
    return llrs


def llr_words(llrs):
    """LLR memory words of 32 lanes of 8 bits."""
    words = []
    for start in range(0, len(llrs), LLR_LANES):
        word = 0
        for lane, llr in enumerate(llrs[start:start + LLR_LANES]):
            word |= to_field(llr, 8) << (8 * lane)
        words.append(word)
    return words


def symmetric_llr(llr):
    """The output stage sends -32 as -31, so that the decoder can negate every LLR."""
    return max(llr, LLR_MIN)


def llr_beats(llrs):
    """64-bit (tdata, tlast) beats of eight LLRs, tlast on the block's last beat."""
    count = len(llrs) // BEAT_LANES
    beats = []
    for beat in range(count):
        tdata = 0
        for lane, llr in enumerate(llrs[BEAT_LANES * beat:BEAT_LANES * (beat + 1)]):
            tdata |= to_field(symmetric_llr(llr), 8) << (8 * lane)
        beats.append((tdata, int(beat == count - 1)))
    return beats


def beats_to_llrs(beats):
    return [to_signed(tdata >> (8 * lane), 8) for tdata, _ in beats for lane in range(BEAT_LANES)]


# Whole block

def block_llrs(samples, weight_set, mod16, stats=None):
    data = frame_block(pack_block(samples))
    if weight_set is None:
        weights, threshold = None, 0
    else:
        weights, threshold = weight_set.weights, weight_set.threshold
    symbols = equalize(data, weights, stats)
    return demap(symbols, threshold, mod16)


def process_block(samples, weight_set, mod16):
    """LLR beats of one block of 320 samples, zero weights when weight_set is None."""
    return llr_beats(block_llrs(samples, weight_set, mod16))
