# Grassland-FDE model checks

import re
import sys
import time
from contextlib import contextmanager
from pathlib import Path

import numpy as np

from model import fde_model as fde
from model import scenario

ROOT = Path(__file__).resolve().parent.parent
LATENCIES = range(8, 17)
FFT_MAX_ERROR = 4.0
FFT_RMS_ERROR = 0.75


class CheckFailed(Exception):
    pass


class Output:
    quiet = False


def say(text):
    if not Output.quiet:
        print(text, flush=True)


def expect(condition, text):
    if not condition:
        raise CheckFailed(text)


def expect_equal(got, wanted, text):
    if got != wanted:
        raise CheckFailed(f"{text}: got {got}, expected {wanted}")


def random_disk(rng, radius, count=fde.POINTS):
    """Complex integers inside a circle, so that no pass can saturate."""
    magnitude = radius * np.sqrt(rng.random(count))
    angle = 2 * np.pi * rng.random(count)
    return np.stack([np.trunc(magnitude * np.cos(angle)),
                     np.trunc(magnitude * np.sin(angle))], axis=1).astype(np.int64)


def check_constants():
    package = (ROOT / "rtl" / "fde_pkg.sv").read_text()
    spec = (ROOT / "doc" / "spec.rst").read_text()
    for name in ("TWIDDLE_SHIFT", "WEIGHT_SHIFT", "RECIP_EXP", "THRESHOLD_SHIFT", "LLR_SHIFT"):
        value = getattr(fde, name)

        # Compare with the package and the specification table
        in_package = re.search(rf"localparam int {name} = (\d+);", package)
        in_spec = re.search(rf"^``{name}``\s+(\d+)\s", spec, re.MULTILINE)
        expect(in_package and in_spec, f"{name} not found in rtl/fde_pkg.sv or doc/spec.rst")
        expect_equal(int(in_package.group(1)), value, f"{name} in rtl/fde_pkg.sv")
        expect_equal(int(in_spec.group(1)), value, f"{name} in doc/spec.rst")
        say(f"  {name} = {value}")


def check_known_answers():

    # Round half up and saturate
    expect_equal([fde.round_shift(v, 2) for v in (2, -2, -3, 6, 5, -6)], [1, 0, -1, 2, 1, -1],
                 "round(v, 2)")
    expect_equal([fde.saturate(v, 16) for v in (40000, -40000, -32768)], [32767, -32768, -32768],
                 "sat(v, 16)")

    # Look up twiddles, none of which is near a rounding tie
    unit = 1 << fde.TWIDDLE_SHIFT
    margin = min(abs((unit * f(2 * np.pi * e / 256)) % 1 - 0.5) for e in range(256) for f in (np.cos, np.sin))
    expect(margin > 1e-6, "twiddle at a rounding tie")
    expect_equal([fde.TWIDDLES[e] for e in (0, 1, 2, 3, 32, 64, 128, 192)],
                 [(1024, 0), (1024, -25), (1023, -50), (1021, -75), (724, -724), (0, -1024),
                  (-1024, 0), (0, 1024)], "twiddles w(0..3, 32, 64, 128, 192)")

    # Exercise pass 7 rounding with one sample (2, -2) at position 0
    zero = np.zeros(fde.POINTS, dtype=np.int64)
    re, im = zero.copy(), zero.copy()
    re[0], im[0] = 2, -2
    out_re, out_im = fde.run_passes(re, im, [7])
    expect_equal([(int(out_re[64 * q]), int(out_im[64 * q])) for q in range(4)], [(1, 0)] * 4,
                 "pass 7 butterfly of (2, -2)")

    # Turn by c = -j in pass 0 with x[1] = (4, 0) at position 64
    re, im = zero.copy(), zero.copy()
    re[64] = 4
    out_re, out_im = fde.run_passes(re, im, [0])
    expect_equal([(int(out_re[64 * q]), int(out_im[64 * q])) for q in range(4)],
                 [(1, 0), (0, -1), (-1, 0), (0, 1)], "pass 0 butterfly of x[1] = 4")

    # Apply twiddles w(q) in pass 0 to x[0] = (4096, 0) at position 1
    re, im = zero.copy(), zero.copy()
    re[1] = 4096
    out_re, out_im = fde.run_passes(re, im, [0])
    expect_equal([(int(out_re[1 + 64 * q]), int(out_im[1 + 64 * q])) for q in range(4)],
                 [(1024, 0), (1024, -25), (1023, -50), (1021, -75)], "pass 0 twiddles at n = 1")

    # Demap QPSK and 16-QAM values with T = 256
    expect_equal(fde.demap([(8, -9)], 0, False), [1, -1], "QPSK LLRs of (8, -9)")
    expect_equal(fde.demap([(128, 384)], 256, True), [8, 8, 31, -8], "16-QAM LLRs of (128, 384)")
    expect_equal(fde.demap([(-300, -256)], 256, True), [-21, -3, -16, 0],
                 "16-QAM LLRs of (-300, -256)")
    say(f"  rounding, saturation, twiddles (nearest tie {margin:.4f} away), three butterflies, demapper")


def check_packing():
    rng = np.random.default_rng(11)

    # Pack a block and frame it back
    samples = [tuple(v) for v in rng.integers(-2048, 2048, size=(320, 2)).tolist()]
    samples[64], samples[65] = (-1, 2047), (-2048, 1)
    beats = fde.pack_block(samples)
    expect_equal(len(beats), 160, "sample beats")
    expect_equal([last for _, last in beats].count(1), 1, "tlast count")
    expect_equal(beats[-1][1], 1, "tlast on beat 159")
    expect_equal(beats[32][0], 0xFFF | 0x7FF << 16 | 0x800 << 32 | 0x001 << 48, "beat 32 fields")
    data = fde.frame_block(beats)
    expect_equal(data, [(i << 4, q << 4) for i, q in samples[64:]], "framed transform data")

    # Place a sample in its bank, word and half
    image = fde.bank_image(data, slot=2)
    expect_equal(len(image), 128, "bank words of a slot")
    n = 0b10_01_11_10
    expect_equal((fde.bank_of(n), fde.word_of(n, 2), fde.half_of(n)), ((2 + 1 + 3 + 2) % 4, 0b10_10_01_1, 0),
                 "bank mapping of n = 0x9E")

    # Pack a channel set
    bins = [tuple(v) for v in rng.integers(-32768, 32768, size=(256, 2)).tolist()]
    bins[0], bins[1] = (-1, 2), (3, -32768)
    link = fde.pack_set(bins, 0x89ABCDEF, 0x1234, 0xFED)
    expect_equal(len(link), 129, "channel beats")
    expect_equal(link[0], (0x0FED_1234_89AB_CDEF, 1), "channel header")
    expect_equal(link[1], (0xFFFF | 2 << 16 | 3 << 32 | 0x8000 << 48, 0), "first bin beat")

    # Pack LLRs into beats and words
    for mod16, count in ((True, 128), (False, 64)):
        llrs = rng.integers(fde.LLR_MIN, 32, size=count * 8).tolist()
        beats = fde.llr_beats(llrs)
        expect_equal(len(beats), count, "LLR beats")
        expect_equal([last for _, last in beats], [0] * (count - 1) + [1], "LLR tlast")
        expect_equal(fde.beats_to_llrs(beats), llrs, "LLR lanes")
        words = fde.llr_words(llrs)
        expect_equal(len(words), count // 4, "LLR words")
        expect_equal(words[0] & 0xFFFF_FFFF_FFFF_FFFF, beats[0][0], "beat 0 of word 0")
    expect_equal(fde.llr_beats([-1, 1, -31, 31, 0, 0, 0, 0])[0][0], 0x1FE101FF, "LLR sign extension")

    # Place weights in their words and lanes
    weights = [(k, -k) for k in range(256)]
    words = fde.weight_words(weights)
    n = 64 * 3 + 16 * 1 + 4 * (2 * 1 + 1) + 2
    word, lane = fde.weight_address(n)
    expect_equal((word, lane), (0b11_01_1, 6), "weight address of n")
    k = fde.digit_reverse(n)
    expect_equal((words[word] >> (32 * lane)) & 0xFFFF_FFFF, k | (-k & 0xFFF) << 16, "weight lane")
    expect_equal(sorted(fde.WEIGHT_ORDER), list(range(256)), "weight unit order")
    say("  sample beats, bank image, channel set, LLR beats and words, weight words")


def transform_errors(blocks, inverse, seed):
    rng = np.random.default_rng(seed)
    worst = 0.0
    square = 0.0
    count = 0
    stats = fde.EngineStats()
    for _ in range(blocks):
        if inverse:
            spectrum = random_disk(rng, 32767)
            re, im = fde.run_passes(spectrum[fde.REVERSE, 0], spectrum[fde.REVERSE, 1],
                                    range(4, 8), None, stats)
            reference = np.fft.ifft(spectrum[:, 0] + 1j * spectrum[:, 1])
        else:
            data = random_disk(rng, 2047) << fde.SAMPLE_TO_DATA
            re, im = fde.run_passes(data[:, 0], data[:, 1], range(4), fde.UNIT_WEIGHTS, stats)
            re, im = re[fde.REVERSE], im[fde.REVERSE]
            reference = np.fft.fft(data[:, 0] + 1j * data[:, 1]) / fde.POINTS
        error = np.concatenate([re - reference.real, im - reference.imag])
        worst = max(worst, float(np.max(np.abs(error))))
        square += float(np.sum(error ** 2))
        count += error.size
    return worst, np.sqrt(square / count), sum(stats.saturated)


def check_fft():
    worst, rms, saturated = transform_errors(300, False, 21)
    say(f"  300 blocks of 12-bit samples inside radius 2047: max {worst:.2f} LSB, "
        f"rms {rms:.3f} LSB (bounds {FFT_MAX_ERROR}, {FFT_RMS_ERROR}), {saturated} saturated")
    expect(worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR, "FFT error over bound")


def check_ifft():
    worst, rms, saturated = transform_errors(300, True, 22)
    say(f"  300 spectra inside radius 32767: max {worst:.2f} LSB, "
        f"rms {rms:.3f} LSB (bounds {FFT_MAX_ERROR}, {FFT_RMS_ERROR}), {saturated} saturated")
    expect(worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR, "inverse FFT error over bound")


def pass_words(pass_index):
    """Bank words read by each pair of a pass, in issue order."""
    pairs = []
    for counter in range(32):
        butterfly_a, butterfly_b = fde.pair_butterflies(pass_index, counter)
        pairs.append([(fde.bank_of(n), fde.word_of(n)) for n in butterfly_a + butterfly_b])
    return pairs


def boundary_bubbles(previous, following, latency):
    """Even number of idle cycles before a pass so that no word is read before it is written."""
    written = {}
    for counter, words in enumerate(previous):
        for word in words:
            written[word] = 2 * counter + latency
    shortfall = 0
    for counter, words in enumerate(following):
        ready = max(written[word] for word in words) + 1
        shortfall = max(shortfall, ready - (64 + 2 * counter))
    return shortfall + (shortfall & 1)


def check_pair_orders():
    passes = [pass_words(p) for p in range(fde.PASSES)]

    # Read one word of each bank per pair and every word once per pass
    for pass_index, pairs in enumerate(passes):
        for counter, words in enumerate(pairs):
            expect_equal(len(set(words)), 4, f"pass {pass_index} pair {counter} distinct words")
            expect_equal(sorted(bank for bank, _ in set(words)), [0, 1, 2, 3],
                         f"pass {pass_index} pair {counter} banks")
        every = [word for words in pairs for word in set(words)]
        expect_equal(len(set(every)), 128, f"pass {pass_index} words")
        positions = [n for counter in range(32)
                     for butterfly in fde.pair_butterflies(pass_index, counter)
                     for n in butterfly]
        expect_equal(sorted(positions), list(range(256)), f"pass {pass_index} samples")
    say("  every pair reads one word of each bank, every pass reads all 128 words and 256 samples once")

    # Count bubbles at each boundary
    say("  bubbles at pass boundaries 0/1 .. 6/7")
    for latency in LATENCIES:
        bubbles = [boundary_bubbles(passes[p - 1], passes[p], latency) for p in range(1, 8)]
        formula = max(0, latency - 14)
        formula += formula & 1
        say(f"    L = {latency:2d}: {bubbles}  (max(0, L - 14) rounded up to even: {formula})")
        expect_equal(bubbles[:6], [0] * 6, f"bubbles at the first six boundaries for L = {latency}")
        expect(bubbles[6] <= formula, f"last boundary needs {bubbles[6]} for L = {latency}")
        if latency % 2 == 0:
            expect_equal(bubbles[6], formula, f"last boundary for L = {latency}")

    # Find the pass 7 pair that completes each symbol group
    last_pair = {}
    for counter, words in enumerate(passes[7]):
        butterfly_a, butterfly_b = fde.pair_butterflies(7, counter)
        for n in butterfly_a + butterfly_b:
            last_pair[n // 8] = counter
    expect_equal([last_pair[g] for g in range(32)], [4 * (g % 8) + 3 for g in range(32)],
                 "last pass 7 pair of each symbol group")
    say("  pass 7 completes symbol group g (symbols 8g to 8g + 7) with pair 4 * (g mod 8) + 3")


def check_weight_unit():
    corner_cases = (
        ("zero bin, sigma^2 = 0 (d = 0)", (0, 0), 0, 4095, (0, 0), 0),
        ("zero bin, sigma^2 = 1000", (0, 0), 1000, 1024, (0, 0), 0),
        ("sigma^2 = 0, H = (16384, 0)", (16384, 0), 0, 1024, (32, 0), 65535),
        ("-32768 components, sigma^2 = 0", (-32768, -32768), 0, 4095, (-32, 32), 65535),
        ("-32768 components, largest d", (-32768, -32768), 2 ** 32 - 1, 4095, (-11, 11), 21845),
        ("h < 0, saturated", (1, 0), 0, 4095, (2047, 0), 65535),
        ("h < 0, exact", (1, 0), 0, 1, (512, 0), 65535),
        ("scale 0", (300, -200), 5, 0, (0, 0), 65533),
    )
    for text, (i, q), sigma2, scale, weight, bias in corner_cases:
        result = fde.weight_bin(i, q, sigma2, scale)
        expect_equal(((result.wi, result.wq), result.u), (weight, bias), text)
        say(f"  {text}: weight {weight}, u {bias}")

    # Sum the bias over a set and form the threshold
    weight_set = fde.compute_set([(16384, 0)] * 256, 0, 1024)
    expect_equal((weight_set.bias_sum, weight_set.threshold), (256 * 65535, 256), "flat set M and T")
    weight_set = fde.compute_set([(0, 0)] * 256, 0, 4095)
    expect_equal((weight_set.bias_sum, weight_set.threshold), (0, 0), "zero set M and T")

    # Compare random bins with the exact formula
    rng = np.random.default_rng(31)
    worst_weight = 0.0
    worst_ratio = 0.0
    worst_bias = 0.0
    for _ in range(10000):
        i, q = (int(v) for v in rng.integers(-32768, 32768, size=2) >> int(rng.integers(0, 15)))
        sigma2 = int(rng.integers(0, 1 << 32)) >> int(rng.integers(0, 33))
        scale = int(rng.integers(1, 4096))
        result = fde.weight_bin(i, q, sigma2, scale)
        d = max(i * i + q * q + sigma2, 1)
        ideal = complex(i, -q) * scale * 2 ** fde.RECIP_EXP / d
        if max(abs(ideal.real), abs(ideal.imag)) < 2047:

            # Allow the truncations of m and r, the rounding of g and the final rounding
            for got, wanted in ((result.wi, ideal.real), (result.wq, ideal.imag)):
                bound = 0.5 + abs(wanted) * (2 ** -14 + 0.5 / result.g)
                worst_weight = max(worst_weight, abs(got - wanted))
                worst_ratio = max(worst_ratio, abs(got - wanted) / bound)
        worst_bias = max(worst_bias, abs(result.u - 65536 * (i * i + q * q) / d))
    say(f"  10000 random bins: weight within {worst_weight:.3f} LSB of 2^RECIP_EXP * s * conj(H) / d "
        f"and at most {worst_ratio:.3f} of the bound 0.5 + |w| * (2^-14 + 1 / 2g)")
    say(f"  u within {worst_bias:.2f} of 2^16 * p / d (bound 5)")
    expect(worst_ratio <= 1 + 1e-9, "weight error over bound")
    expect(worst_bias <= 5.0, "bias error over 5")


def link_errors(link, weight_set, mod16, stats=None):
    errors = 0
    symbols = []
    for samples, bits in zip(link.samples, link.bits):
        beats = fde.process_block(samples, weight_set, mod16)
        expect_equal(len(beats), 128 if mod16 else 64, "LLR beats of a block")
        llrs = fde.beats_to_llrs(beats)
        errors += sum(1 for llr, bit in zip(llrs, bits) if llr == 0 or (llr < 0) != bool(bit))
        symbols.append(fde.equalize(fde.frame_block(fde.pack_block(samples)), weight_set.weights, stats))
    return errors, symbols


def check_high_snr():
    for mod16, name in ((False, "QPSK"), (True, "16-QAM")):
        errors = 0
        bits = 0
        for seed in range(1, 5):
            link = scenario.make_link(seed, mod16, 30, blocks=2)
            weight_set = fde.compute_set(link.bins, link.sigma2, link.scale)
            found, _ = link_errors(link, weight_set, mod16)
            errors += found
            bits += sum(len(b) for b in link.bits)
        say(f"  {name} at 30 dB, 4 channels, 8 blocks: {errors} of {bits} bits wrong")
        expect_equal(errors, 0, f"{name} bit errors at 30 dB")


def check_operating_point():
    say("  modulation  SNR  median|w|  max|w|  w sat  data sat  inner LLR  T  2*inner  BER")
    for mod16, name in ((False, "QPSK"), (True, "16-QAM")):
        for snr_db in (20, 25):
            medians, peaks, clipped, saturated, inner, thresholds, levels = [], [], 0, 0, [], [], []
            errors = 0
            bits = 0
            for seed in range(1, 5):
                link = scenario.make_link(seed, mod16, snr_db, blocks=2)
                weight_set = fde.compute_set(link.bins, link.sigma2, link.scale)
                magnitude = np.max(np.abs(np.array(weight_set.weights)), axis=1)
                medians.append(np.median(magnitude))
                peaks.append(int(magnitude.max()))
                clipped += int(np.sum(magnitude >= 2047))
                stats = fde.EngineStats()
                found, symbols = link_errors(link, weight_set, mod16, stats)
                errors += found
                bits += sum(len(b) for b in link.bits)
                saturated += sum(stats.saturated)

                # Measure the inner level from the equalized symbols
                for block_bits, block_symbols in zip(link.bits, symbols):
                    shape = (fde.POINTS, 2, 2 if mod16 else 1)
                    level = scenario.gray_levels(np.array(block_bits).reshape(shape), mod16)
                    values = np.array(block_symbols)
                    levels.append(np.mean(np.abs(values[np.abs(level) == 1])))
                thresholds.append(weight_set.threshold)

            inner_llr = np.mean(levels) / 2 ** fde.LLR_SHIFT
            median = float(np.median(medians))
            threshold = float(np.mean(thresholds))
            say(f"  {name:10s}  {snr_db:3d}  {median:9.0f}  {max(peaks):6d}  {clipped:5d}  {saturated:8d}"
                f"  {inner_llr:9.2f}  {threshold:.0f}  {2 * np.mean(levels):7.1f}  {errors / bits:.1e}")
            expect(median >= 128, f"{name} {snr_db} dB median weight under 8 bits")
            expect(clipped == 0, f"{name} {snr_db} dB weights saturate")
            expect(saturated == 0, f"{name} {snr_db} dB transform data saturates")
            expect(3.8 <= inner_llr <= 16.8, f"{name} {snr_db} dB inner LLR {inner_llr:.2f}")
            expect(abs(threshold - 2 * np.mean(levels)) <= 0.03 * threshold,
                   f"{name} {snr_db} dB threshold away from the decision boundary")


def check_symmetric_range():

    # Send -32 as -31 and pass every other value
    lanes = fde.beats_to_llrs(fde.llr_beats(list(range(-32, 32))))
    expect_equal(lanes.count(-32), 0, "lanes of -32 sent")
    expect_equal(lanes, [-31] + list(range(-31, 32)), "LLR lanes of -32 to 31")
    expect_equal(fde.llr_beats([-32] * 8)[0][0], 0xE1E1_E1E1_E1E1_E1E1, "beat of eight LLRs of -32")

    # Keep the demapper's -32 in the LLR memory word
    expect_equal(fde.llr_words([-32] * 32)[0] & 0xFF, 0xE0, "LLR memory lane of -32")

    # Saturate a link with the largest scale and compare the sent LLRs with the demapper's
    link = scenario.make_link(3, True, 25)
    weight_set = fde.compute_set(link.bins, link.sigma2, (1 << fde.SCALE_BITS) - 1)
    for mod16, name in ((True, "16-QAM"), (False, "QPSK")):
        demapped = fde.block_llrs(link.samples[0], weight_set, mod16)
        sent = fde.beats_to_llrs(fde.process_block(link.samples[0], weight_set, mod16))
        clamped = demapped.count(-32)
        expect(clamped > 0, f"{name} block at the largest scale has no LLR of -32 to clamp")
        expect_equal(sent.count(-32), 0, f"{name} LLRs of -32 sent")
        expect_equal(sent, [max(llr, fde.LLR_MIN) for llr in demapped], f"{name} sent LLRs")
        say(f"  {name} at the largest scale: {clamped} demapper LLRs of -32 sent as -31, "
            f"range {min(sent)} to {max(sent)}")


def check_zero_weights():
    link = scenario.make_link(3, True, 25)
    for mod16, count in ((True, 128), (False, 64)):
        beats = fde.process_block(link.samples[0], None, mod16)
        expect_equal(len(beats), count, "beats of a block without weights")
        expect_equal(beats[-1][1], 1, "tlast without weights")
        expect(all(tdata == 0 for tdata, _ in beats), "LLRs without weights are not zero")
    say("  blocks without a weight set give 128 (16-QAM) and 64 (QPSK) beats of zero LLRs")


@contextmanager
def broken(name, value):
    saved = getattr(fde, name)
    setattr(fde, name, value)
    Output.quiet = True
    try:
        yield
    finally:
        setattr(fde, name, saved)
        Output.quiet = False


def conjugated_pass(pass_index):
    factors = list(fde.TWIDDLE_FACTORS)
    factor_re, factor_im = factors[pass_index]
    factors[pass_index] = (factor_re, -factor_im)
    return tuple(factors)


def check_self_test():
    order = list(fde.PAIR_ORDER)
    order[0] = ("d2h", "d2l", "d1h", "d1l", "b1")
    mutations = (
        ("pass 0 in natural pair order", "PAIR_ORDER", tuple(order), check_pair_orders),
        ("bank mapping without 2*b1", "bank_of",
         lambda n: sum(fde.digits(n)[:3]) % 4, check_pair_orders),
        ("round half down", "round_shift",
         lambda v, k: (v + (1 << (k - 1)) - 1) >> k, check_known_answers),
        ("conjugate twiddles in pass 1", "TWIDDLE_FACTORS", conjugated_pass(1), check_fft),
        ("LLR sign flipped", "llr_value",
         lambda v: -fde.saturate(fde.round_shift(v, fde.LLR_SHIFT), fde.LLR_BITS), check_high_snr),
        ("LLR of -32 sent unchanged", "symmetric_llr", lambda llr: llr, check_symmetric_range),
    )
    for text, name, value, check in mutations:
        with broken(name, value):
            try:
                check()
                caught = None
            except CheckFailed as failure:
                caught = str(failure)
        say(f"  {text}: {'caught by ' + check.__name__ + ' (' + caught + ')' if caught else 'NOT caught'}")
        expect(caught is not None, f"{text} not caught")


CHECKS = (
    ("constants", check_constants),
    ("known answers", check_known_answers),
    ("packing", check_packing),
    ("FFT against numpy fft / 256", check_fft),
    ("inverse FFT against numpy ifft", check_ifft),
    ("pair orders and bubbles", check_pair_orders),
    ("weight unit", check_weight_unit),
    ("equalized link at high SNR", check_high_snr),
    ("operating point at 20 and 25 dB", check_operating_point),
    ("symmetric LLR range", check_symmetric_range),
    ("blocks without weights", check_zero_weights),
    ("self-test with broken model parts", check_self_test),
)


def main():
    passed = 0
    failed = 0
    for title, check in CHECKS:
        say(f"check {title}")
        start = time.monotonic()
        try:
            check()
            passed += 1
            say(f"  pass ({time.monotonic() - start:.1f} s)")
        except Exception as failure:
            failed += 1
            say(f"  FAIL: {type(failure).__name__}: {failure}")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict}: {passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
