#!/usr/bin/env python3
# fellbach-rcal reference model

import argparse
import math
import os
import re
import sys
from fractions import Fraction

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 4
BINS = 64
REFIT_BUDGET = 4000
LATENCY_LIMIT = 15


def read_package(name):
    # take sizes from the package so that the cases follow a change there
    path = os.path.join(REPO, "rtl", "rcal_pkg.sv")
    with open(path) as handle:
        match = re.search(r"\b%s\s*=\s*(\d+)" % name, handle.read())
    if not match:
        raise RuntimeError("%s not found in rtl/rcal_pkg.sv" % name)
    return int(match.group(1))


K = read_package("NUM_KNOTS")
TX_LATENCY = read_package("TX_LATENCY")
if not 12 <= K <= 20:
    raise RuntimeError("NUM_KNOTS %d lies outside 12 to 20" % K)
if TX_LATENCY > LATENCY_LIMIT:
    raise RuntimeError("TX_LATENCY %d exceeds %d" % (TX_LATENCY, LATENCY_LIMIT))


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def saturate(value, low, high):
    return max(low, min(high, value))


# TX path

def drive_level(i, q, scale):
    power = i * i + q * q
    return min((power * scale) >> 30, 65535)


def tx_sample(word, valid, table_i, table_q, scale):
    """Corrected output word of one TX sample, exact integer arithmetic."""
    if not valid:
        return 0
    i, q = split_sample(word)
    u = drive_level(i, q, scale) * (K - 1)
    k = u >> 16
    f = u & 0xFFFF
    gain_i = table_i[k] + ((f * (table_i[k + 1] - table_i[k])) >> 16)
    gain_q = table_q[k] + ((f * (table_q[k + 1] - table_q[k])) >> 16)
    y_i = (i * gain_i - q * gain_q + (1 << 15)) >> 16
    y_q = (i * gain_q + q * gain_i + (1 << 15)) >> 16
    return join_sample(saturate(y_i, -32768, 32767), saturate(y_q, -32768, 32767))


# Statistics records and accumulators

def record(x_word, y_word, shift, scale):
    x_i, x_q = split_sample(x_word)
    y_i, y_q = split_sample(y_word)
    bin_index = drive_level(x_i, x_q, scale) >> 10
    corr_re = (y_i * x_i + y_q * x_q) >> shift
    corr_im = (y_q * x_i - y_i * x_q) >> shift
    power = (x_i * x_i + x_q * x_q) >> shift
    return bin_index, corr_re, corr_im, power


class Accumulator:
    def __init__(self):
        self.clear()

    def clear(self):
        self.corr_re = [0] * BINS
        self.corr_im = [0] * BINS
        self.power = [0] * BINS
        self.count = [0] * BINS

    def add(self, rec, times=1):
        bin_index, corr_re, corr_im, power = rec
        self.corr_re[bin_index] = signed(self.corr_re[bin_index] + times * corr_re, 32)
        self.corr_im[bin_index] = signed(self.corr_im[bin_index] + times * corr_im, 32)
        self.power[bin_index] = (self.power[bin_index] + times * power) & ((1 << 40) - 1)
        self.count[bin_index] = (self.count[bin_index] + times) & ((1 << 24) - 1)

    def register_words(self):
        """Bins as the four chain registers read them, bin by bin."""
        words = []
        for b in range(BINS):
            words.append(self.corr_re[b] & 0xFFFFFFFF)
            words.append(self.corr_im[b] & 0xFFFFFFFF)
            words.append(self.power[b] & 0xFFFFFFFF)
            words.append(((self.power[b] >> 32) << 24) | self.count[b])
        return words


def window_length(length_register, shifts):
    return min(length_register & 0xFFFFFF, (1 << min(shifts)) - 1, (1 << 24) - 1)


# Loop model of the bench: complex gain with mild AM-AM and AM-PM

def loop_sample(x_word, gain):
    g0_re, g0_im, g2_re, g2_im = gain
    x_i, x_q = split_sample(x_word)
    power = x_i * x_i + x_q * x_q
    g_re = g0_re + ((g2_re * power) >> 31)
    g_im = g0_im + ((g2_im * power) >> 31)
    y_i = (x_i * g_re - x_q * g_im) >> 15
    y_q = (x_i * g_im + x_q * g_re) >> 15
    return join_sample(saturate(y_i, -32768, 32767), saturate(y_q, -32768, 32767))


# IEEE single precision, round to nearest even, subnormals flushed

F32_MIN_NORMAL = Fraction(1, 1 << 126)


def bits_to_f32(word):
    value = float(np.array([word], dtype=np.uint32).view(np.float32)[0])
    if value != 0.0 and math.isfinite(value) and abs(value) < 2.0 ** -126:
        return math.copysign(0.0, value)
    return value


def f32_to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def round_f32(exact):
    """Round an exact rational to single precision."""
    if exact == 0:
        return 0.0
    sign = -1.0 if exact < 0 else 1.0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if exponent < -126:
        return sign * 0.0
    mantissa = magnitude / Fraction(2) ** (exponent - 23)
    whole = mantissa.numerator // mantissa.denominator
    rest = mantissa - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        exponent += 1
    if exponent > 127:
        return sign * math.inf
    result = sign * math.ldexp(whole, exponent - 23)
    if abs(result) < 2.0 ** -126:
        return sign * 0.0
    return result


class Fpu:
    """Single-precision operations, counted for the cycle estimate."""

    def __init__(self):
        self.operations = 0
        self.reciprocals = 0

    def mul(self, a, b):
        self.operations += 1
        if not (math.isfinite(a) and math.isfinite(b)):
            with np.errstate(invalid="ignore", over="ignore"):
                return float(np.float32(a) * np.float32(b))
        return round_f32(Fraction(a) * Fraction(b))

    def fma(self, a, b, c):
        self.operations += 1
        if not (math.isfinite(a) and math.isfinite(b) and math.isfinite(c)):
            with np.errstate(invalid="ignore", over="ignore"):
                return float(np.float32(np.float64(a) * np.float64(b) + np.float64(c)))
        return round_f32(Fraction(a) * Fraction(b) + Fraction(c))

    def recip(self, a):
        self.reciprocals += 1
        if a == 0:
            return math.copysign(math.inf, a)
        if math.isinf(a):
            return math.copysign(0.0, a)
        if math.isnan(a):
            return a
        return round_f32(1 / Fraction(a))


def to_f32(value):
    return round_f32(Fraction(value))


def near_floor(value, floor):
    """Within 1 ulp of a floor, where the contract leaves the code open."""
    if not (math.isfinite(value) and floor > 0):
        return False
    return abs(value - floor) <= 2.0 ** (math.frexp(floor)[1] - 24)


def bin_knot(b):
    return ((2 * b + 1) * (K - 1)) >> 7


def knots_with_data(power):
    """A knot has data when some bin that weights it has a non-zero power sum."""
    has_data = [False] * K
    for b in range(BINS):
        if power[b] != 0:
            has_data[bin_knot(b)] = True
            has_data[bin_knot(b) + 1] = True
    return has_data


def fit_chain(power, corr_re, corr_im, table_i, table_q, params, stats_valid=True, fpu=None, solution=None):
    """One chain's refit. Returns (code, new_i, new_q); a failed fit returns the old table.

    Statistics that are no longer valid give code 5 whatever the fit would
    give, because the flag is what decides the hand-over. A list passed as
    solution receives h as (real, imaginary) pairs once the solve is done.
    """
    if not stats_valid:
        return 5, list(table_i), list(table_q)
    fpu = fpu or Fpu()
    lam = bits_to_f32(params["lambda"])
    mu = bits_to_f32(params["mu"])
    gain = bits_to_f32(params["gain"])
    pivot_floor = bits_to_f32(params["pivot_floor"])
    h_floor = bits_to_f32(params["h_floor"])
    failed = (list(table_i), list(table_q))

    # Scale by the largest power sum
    largest = max(power)
    if largest == 0:
        return 1, failed[0], failed[1]
    e = largest.bit_length() - 1
    step = Fraction(1, 1 << e)
    p = [round_f32(Fraction(to_f32(value)) * step) for value in power]
    cr = [round_f32(Fraction(to_f32(value)) * step) for value in corr_re]
    ci = [round_f32(Fraction(to_f32(value)) * step) for value in corr_im]

    # Initialise the bands and the right-hand side
    c0 = [1, 5] + [6] * (K - 4) + [5, 1]
    c1 = [-2] + [-4] * (K - 3) + [-2]
    a0 = [fpu.fma(lam, float(c0[k]), mu) for k in range(K)]
    a1 = [fpu.mul(lam, float(c1[k])) for k in range(K - 1)]
    a2 = [lam] * (K - 2)
    r_re = [fpu.mul(mu, gain)] * K
    r_im = [0.0] * K

    # Add the bins
    for b in range(BINS):
        u = (2 * b + 1) * (K - 1)
        k = bin_knot(b)
        f = (u & 127) / 128.0
        w0 = 1.0 - f
        w1 = f
        t0 = fpu.mul(p[b], w0)
        t1 = fpu.mul(p[b], w1)
        a0[k] = fpu.fma(t0, w0, a0[k])
        a1[k] = fpu.fma(t0, w1, a1[k])
        a0[k + 1] = fpu.fma(t1, w1, a0[k + 1])
        r_re[k] = fpu.fma(cr[b], w0, r_re[k])
        r_im[k] = fpu.fma(ci[b], w0, r_im[k])
        r_re[k + 1] = fpu.fma(cr[b], w1, r_re[k + 1])
        r_im[k + 1] = fpu.fma(ci[b], w1, r_im[k + 1])

    # Factor A = L D L^T
    d = [0.0] * K
    rd = [0.0] * K
    e_sub = [0.0] * K
    g_sub = [0.0] * K
    for i in range(K):
        gd = None
        if i >= 2:
            g_sub[i] = fpu.mul(a2[i - 2], rd[i - 2])
            gd = fpu.mul(g_sub[i], d[i - 2])
        ed = None
        if i >= 1:
            if gd is None:
                partial = a1[i - 1]
            else:
                partial = fpu.fma(-gd, e_sub[i - 1], a1[i - 1])
            e_sub[i] = fpu.mul(partial, rd[i - 1])
            ed = fpu.mul(e_sub[i], d[i - 1])
        value = a0[i]
        if ed is not None:
            value = fpu.fma(-ed, e_sub[i], value)
        if gd is not None:
            value = fpu.fma(-gd, g_sub[i], value)
        d[i] = value
        if near_floor(value, pivot_floor):
            raise ValueError("pivot %d lies within 1 ulp of PIVOT_FLOOR" % i)
        if not math.isfinite(value):
            return 4, failed[0], failed[1]
        if value < pivot_floor:
            return 2, failed[0], failed[1]
        rd[i] = fpu.recip(value)

    # Solve, real and imaginary parts alike
    h = []
    for r in (r_re, r_im):
        z = [0.0] * K
        for i in range(K):
            value = r[i]
            if i >= 1:
                value = fpu.fma(-e_sub[i], z[i - 1], value)
            if i >= 2:
                value = fpu.fma(-g_sub[i], z[i - 2], value)
            z[i] = value
        y = [fpu.mul(z[i], rd[i]) for i in range(K)]
        x = [0.0] * K
        for i in range(K - 1, -1, -1):
            value = y[i]
            if i + 1 < K:
                value = fpu.fma(-e_sub[i + 1], x[i + 1], value)
            if i + 2 < K:
                value = fpu.fma(-g_sub[i + 2], x[i + 2], value)
            x[i] = value
        h.append(x)
    h_re, h_im = h
    if solution is not None:
        solution.extend(zip(h_re, h_im))

    # New knots; a knot without data keeps its active value and skips its checks
    has_data = knots_with_data(power)
    new_i = []
    new_q = []
    for k in range(K):
        if not has_data[k]:
            new_i.append(table_i[k])
            new_q.append(table_q[k])
            continue
        m = fpu.fma(h_re[k], h_re[k], fpu.mul(h_im[k], h_im[k]))
        if near_floor(m, h_floor):
            raise ValueError("|h|^2 of knot %d lies within 1 ulp of H_FLOOR" % k)
        if not math.isfinite(m):
            return 4, failed[0], failed[1]
        if m < h_floor:
            return 3, failed[0], failed[1]
        q = fpu.mul(gain, fpu.recip(m))
        old_re = to_f32(Fraction(table_i[k], 65536))
        old_im = to_f32(Fraction(table_q[k], 65536))
        t_re = fpu.fma(old_re, h_re[k], fpu.mul(old_im, h_im[k]))
        t_im = fpu.fma(old_im, h_re[k], -fpu.mul(old_re, h_im[k]))
        n_re = fpu.mul(t_re, q)
        n_im = fpu.mul(t_im, q)
        if not (math.isfinite(n_re) and math.isfinite(n_im)):
            return 4, failed[0], failed[1]
        new_i.append(saturate(round(n_re * 65536.0), -131072, 131071))
        new_q.append(saturate(round(n_im * 65536.0), -131072, 131071))
    return 0, new_i, new_q


def fit_status(codes):
    """FIT_STATUS after a refit, code of chain k in bits 4k+3:4k."""
    return sum((code & 0xF) << (4 * index) for index, code in enumerate(codes))


def refit_cycles_bound(chains):
    # per-chain budget of the plan plus the command and hand-over
    return min(REFIT_BUDGET, 950 * chains + 200)


# Deterministic windows: periodic stimulus that both the model and the bench know

DEFAULT_PARAMS = {
    "lambda": 0x3D800000,
    "mu": 0x3A800000,
    "gain": 0x3F800000,
    "pivot_floor": 0x35800000,
    "h_floor": 0x3B800000,
}


def unity_table():
    return [65536] * K, [0] * K


class ChainCase:
    def __init__(self, loop_delay, shift, scale, pattern, pattern_valid, orx_valid, gain, table):
        self.loop_delay = loop_delay
        self.shift = shift
        self.scale = scale
        self.pattern = pattern
        self.pattern_valid = pattern_valid
        self.orx_valid = orx_valid
        self.gain = gain
        self.table = table
        self.pairs = len(orx_valid)
        assert len(pattern) == 2 * self.pairs and len(pattern_valid) == 2 * self.pairs


def window_bins(chain, w):
    """Sums of a window of w records over the periodic stimulus.

    The bench starts the pattern so that every record takes an even
    pattern entry as its reference, so record j of a period uses entry 2j.
    The loop sees the corrected sample, and the record pairs the ORX sample
    with the input sample that the correction was made from. A half edge
    whose ORX sample or reference is invalid makes no record.
    """
    assert w % chain.pairs == 0, "window must hold whole periods"
    acc = Accumulator()
    table_i, table_q = chain.table
    for j in range(chain.pairs):
        if not (chain.orx_valid[j] and chain.pattern_valid[2 * j]):
            continue
        reference = chain.pattern[2 * j]
        y = loop_sample(tx_sample(reference, 1, table_i, table_q, chain.scale), chain.gain)
        acc.add(record(reference, y, chain.shift, chain.scale), w // chain.pairs)
    return acc


def run_case(chains, length_register, mask, params, stats_valid=None):
    """Window and refit of every chain; stats_valid gives each chain's flag at its hand-over."""
    w = window_length(length_register, [c.shift for c in chains])
    stats_valid = stats_valid or [True] * CHAINS
    results = []
    for index, chain in enumerate(chains):
        acc = window_bins(chain, w)
        if mask >> index & 1:
            code, new_i, new_q = fit_chain(acc.power, acc.corr_re, acc.corr_im,
                                           chain.table[0], chain.table[1], params, stats_valid[index])
        else:
            code, new_i, new_q = 15, list(chain.table[0]), list(chain.table[1])
        results.append((acc, code, new_i, new_q))
    return w, results


# Case files, read by the bench with $readmemh

GLOBAL_WORDS = 32
CHAIN_WORDS = 1024
CASE_WORDS = GLOBAL_WORDS + CHAINS * CHAIN_WORDS
OFFSET_TABLE = 16
OFFSET_NEW_TABLE = 64
OFFSET_PATTERN = 128
OFFSET_PATTERN_VALID = 384
OFFSET_ORX_VALID = 640
OFFSET_BINS = 768


def write_case(path, name, chains, length_register, mask, params, note):
    w, results = run_case(chains, length_register, mask, params)
    words = [0] * CASE_WORDS
    words[0] = K
    words[1] = length_register
    words[2] = params["lambda"]
    words[3] = params["mu"]
    words[4] = params["gain"]
    words[5] = params["pivot_floor"]
    words[6] = params["h_floor"]
    words[7] = mask
    words[8] = refit_cycles_bound(bin(mask).count("1"))
    words[9] = w
    words[10] = TX_LATENCY
    for index, chain in enumerate(chains):
        base = GLOBAL_WORDS + index * CHAIN_WORDS
        acc, code, new_i, new_q = results[index]
        words[base + 0] = chain.loop_delay
        words[base + 1] = chain.shift
        words[base + 2] = chain.scale
        words[base + 3] = chain.pairs
        for n, value in enumerate(chain.gain):
            words[base + 4 + n] = value & 0xFFFFFFFF
        words[base + 8] = code
        words[base + 9] = sum(1 << k for k, used in enumerate(knots_with_data(acc.power)) if not used)
        for k in range(K):
            words[base + OFFSET_TABLE + 2 * k] = chain.table[0][k] & 0xFFFFFFFF
            words[base + OFFSET_TABLE + 2 * k + 1] = chain.table[1][k] & 0xFFFFFFFF
            words[base + OFFSET_NEW_TABLE + 2 * k] = new_i[k] & 0xFFFFFFFF
            words[base + OFFSET_NEW_TABLE + 2 * k + 1] = new_q[k] & 0xFFFFFFFF
        for n in range(2 * chain.pairs):
            words[base + OFFSET_PATTERN + n] = chain.pattern[n]
            words[base + OFFSET_PATTERN_VALID + n] = chain.pattern_valid[n]
        for n in range(chain.pairs):
            words[base + OFFSET_ORX_VALID + n] = chain.orx_valid[n]
        for n, value in enumerate(acc.register_words()):
            words[base + OFFSET_BINS + n] = value
    with open(path, "w") as handle:
        handle.write("// generated by model/rcal_model.py (case %s), do not edit\n" % name)
        handle.write("// %s\n" % note)
        handle.write("// window %d records, refit mask %x, codes %s\n"
                     % (w, mask, " ".join(str(r[1]) for r in results)))
        for n, value in enumerate(words):
            if n == GLOBAL_WORDS or (n > GLOBAL_WORDS and (n - GLOBAL_WORDS) % CHAIN_WORDS == 0):
                handle.write("// chain %d\n" % ((n - GLOBAL_WORDS) // CHAIN_WORDS))
            handle.write("%08x\n" % value)
    return w, results


def q15_gain(magnitude, degrees):
    angle = math.radians(degrees)
    return int(round(magnitude * 32768 * math.cos(angle))), int(round(magnitude * 32768 * math.sin(angle)))


def random_sample(rng, low, high):
    amplitude = rng.uniform(low, high) * 32767
    angle = rng.uniform(0, 2 * math.pi)
    return join_sample(int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle))))


def random_table(rng, spread_i, spread_q):
    table_i = [65536 + int(rng.integers(-spread_i, spread_i + 1)) for _ in range(K)]
    table_q = [int(rng.integers(-spread_q, spread_q + 1)) for _ in range(K)]
    return table_i, table_q


def random_pattern(rng, pairs, low, high):
    pattern = [random_sample(rng, low, high) for _ in range(2 * pairs)]
    return pattern, [1] * (2 * pairs)


def case_workload():
    rng = np.random.default_rng(1228)
    chains = []
    delays = [3, 6, 10, 13]
    scales = [0x8000, 0x9000, 0x7400, 0xA000]
    for index in range(CHAINS):
        pattern, valid = random_pattern(rng, 64, 0.05, 0.97)
        g0 = q15_gain(0.86 + 0.03 * index, 15 + 12 * index)
        g2 = q15_gain(0.10, 200 + 10 * index)
        chains.append(ChainCase(delays[index], 14, scales[index], pattern, valid, [1] * 64,
                                (g0[0], g0[1], g2[0], g2[1]), random_table(rng, 6000, 5000)))
    return chains, 960, 0xF, dict(DEFAULT_PARAMS), "four chains, random tables and loops, refit of all"


def case_fitter():
    rng = np.random.default_rng(307)
    chains = []

    # full-scale single bin, loop of exactly one; the top knots keep the output saturated
    full = join_sample(-32768, -32768)
    table_i, table_q = random_table(rng, 6000, 4000)
    table_i[K - 2:] = [72000, 72000]
    table_q[K - 2:] = [3000, 3000]
    chains.append(ChainCase(2, 12, 0x8000, [full, full], [1, 1], [1], (32768, 0, 0, 0), (table_i, table_q)))

    # one mid-level bin, complex loop gain
    pattern = []
    for _ in range(2 * 45):
        angle = rng.uniform(0, 2 * math.pi)
        pattern.append(join_sample(int(round(26200 * math.cos(angle))), int(round(26200 * math.sin(angle)))))
    g0 = q15_gain(0.8, 20)
    chains.append(ChainCase(4, 13, 0x8000, pattern, [1] * 90, [1] * 45, (g0[0], g0[1], 0, 0), unity_table()))

    # ORX valid but zero
    pattern, valid = random_pattern(rng, 63, 0.1, 0.9)
    chains.append(ChainCase(7, 14, 0x8000, pattern, valid, [1] * 63, (0, 0, 0, 0), unity_table()))

    # no ORX at all
    pattern, valid = random_pattern(rng, 1, 0.1, 0.9)
    chains.append(ChainCase(11, 15, 0x8000, pattern, valid, [0], q15_gain(0.9, 0) + (0, 0), unity_table()))
    return chains, 0xFFFFFF, 0xF, dict(DEFAULT_PARAMS), "full scale, one bin, zero ORX, no ORX"


def case_loop_delay():
    rng = np.random.default_rng(16)
    chains = []
    for index, delay in enumerate([0, 1, 15, 16]):
        pattern, valid = random_pattern(rng, 64, 0.05, 0.97)
        # a few invalid TX samples, which make no record
        valid[6] = 0
        valid[40] = 0
        g0 = q15_gain(0.7 + 0.05 * index, -30 + 25 * index)
        g2 = q15_gain(0.08, 170)
        chains.append(ChainCase(delay, 16, 0x8000, pattern, valid, [1] * 64,
                                (g0[0], g0[1], g2[0], g2[1]), unity_table()))
    return chains, 1024, 0x0, dict(DEFAULT_PARAMS), "loop delays 0, 1, 15, 16"


def level_sample(rng, scale, low_bin, high_bin):
    """Random-phase sample whose drive level lies in bins low_bin to high_bin."""
    while True:
        power = int(rng.integers(low_bin << 10, (high_bin + 1) << 10)) << 30
        amplitude = math.sqrt(power / scale)
        angle = rng.uniform(0, 2 * math.pi)
        word = join_sample(int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle))))
        i, q = split_sample(word)
        if abs(i) <= 32767 and abs(q) <= 32767 and low_bin <= drive_level(i, q, scale) >> 10 <= high_bin:
            return word


def case_empty_knots():
    rng = np.random.default_rng(1212)
    chains = []
    spans = [(0, 20), (0, 40), (24, 40), (0, 5)]
    scales = [0x8000, 0x8000, 0x8000, 0x9000]
    for index, (low_bin, high_bin) in enumerate(spans):
        pattern = [level_sample(rng, scales[index], low_bin, high_bin) for _ in range(128)]
        g0 = q15_gain(0.8, -10 + 15 * index)
        chains.append(ChainCase(2 + 3 * index, 14, scales[index], pattern, [1] * 128, [1] * 64,
                                (g0[0], g0[1], 0, 0), random_table(rng, 9000, 7000)))
    params = dict(DEFAULT_PARAMS)
    params["lambda"] = f32_to_bits(1.0)
    params["mu"] = f32_to_bits(0.01)
    params["gain"] = f32_to_bits(1.0)
    return chains, 1024, 0xF, params, "lambda 1, mu 0.01, data in the lower bins only, knots without data"


def case_tx_gap():
    rng = np.random.default_rng(200)
    chains = []
    held = [join_sample(32767, 32767), join_sample(-32768, 30000), join_sample(23170, -23170),
            join_sample(-32768, -32768)]
    for index in range(CHAINS):
        # 56 valid samples, then tx_in valid low for 200 cycles with a large sample held
        pattern = [level_sample(rng, 0x8000, 2, 30) for _ in range(56)] + [held[index]] * 200
        valid = [1] * 56 + [0] * 200
        g0 = q15_gain(0.75 + 0.05 * index, 40 - 20 * index)
        g2 = q15_gain(0.06, 180)
        chains.append(ChainCase(5 + 2 * index, 15, 0x8000, pattern, valid, [1] * 128,
                                (g0[0], g0[1], g2[0], g2[1]), random_table(rng, 5000, 5000)))
    return chains, 1024, 0x0, dict(DEFAULT_PARAMS), "TX valid low for 200 cycles of each 256 with a large sample held"


def case_floors():
    # With LAMBDA 0, a knot that no bin weights has MU as its pivot exactly, which lies 16 ulps below PIVOT_FLOOR.
    # Both are negative, so the floor check compares two negative numbers that differ only in their low bits.
    rng = np.random.default_rng(2048)
    chains = []
    spans = [(12, 40), (0, 63), (0, 20), (20, 50)]
    for index, (low_bin, high_bin) in enumerate(spans):
        pattern = [level_sample(rng, 0x8000, low_bin, high_bin) for _ in range(128)]
        g0 = q15_gain(0.85, 10 * index)
        chains.append(ChainCase(3 + index, 14, 0x8000, pattern, [1] * 128, [1] * 64,
                                (g0[0], g0[1], 0, 0), random_table(rng, 5000, 4000)))
    params = dict(DEFAULT_PARAMS)
    params["lambda"] = 0x00000000
    params["mu"] = 0xBA800020
    params["pivot_floor"] = 0xBA800010
    return chains, 256, 0xF, params, "LAMBDA 0, negative MU just below a negative PIVOT_FLOOR"


def case_parameters():
    rng = np.random.default_rng(754)
    chains = []

    # data in most bins, a loop with AM-AM and AM-PM
    pattern, valid = random_pattern(rng, 64, 0.05, 0.97)
    chains.append(ChainCase(5, 14, 0x8000, pattern, valid, [1] * 64, q15_gain(0.85, 25) + q15_gain(0.08, 190),
                            random_table(rng, 6000, 5000)))

    # one mid-level bin
    pattern = [level_sample(rng, 0x8000, 20, 20) for _ in range(64)]
    chains.append(ChainCase(8, 14, 0x8000, pattern, [1] * 64, [1] * 32, q15_gain(0.8, -35) + (0, 0),
                            random_table(rng, 4000, 4000)))

    # ORX valid but zero, so |h|^2 stays far below H_FLOOR
    pattern, valid = random_pattern(rng, 64, 0.1, 0.9)
    chains.append(ChainCase(11, 14, 0x8000, pattern, valid, [1] * 64, (0, 0, 0, 0), unity_table()))

    # no ORX at all
    pattern, valid = random_pattern(rng, 1, 0.1, 0.9)
    chains.append(ChainCase(14, 14, 0x8000, pattern, valid, [0], q15_gain(0.9, 0) + (0, 0), unity_table()))
    return chains, 1024, 0xF, dict(DEFAULT_PARAMS), "wide data, one bin, zero ORX, no ORX; see the parameter trials"


def case_knot_gap():
    # Each chain has data on both sides of one knot and none in the bins that weight it. The table changes sign
    # across that knot, so h passes near zero there, and its |h|^2 lies below H_FLOOR while every knot with data
    # lies well above it. The knot without data is not checked, so every fit passes.
    rng = np.random.default_rng(3312)
    gaps = [(3, (8, 10), (24, 26)), (5, (20, 22), (35, 37)), (7, (31, 33), (47, 49)), (9, (43, 45), (59, 61))]
    params = dict(DEFAULT_PARAMS)
    params["h_floor"] = f32_to_bits(0.0625)
    h_floor = bits_to_f32(params["h_floor"])
    chains = []
    for index, (gap, low, high) in enumerate(gaps):
        pattern = [level_sample(rng, 0x8000, *(low if (n // 2) % 2 == 0 else high)) for n in range(128)]
        table_i, table_q = random_table(rng, 3000, 3000)
        table_i[gap + 1:] = [value - 131072 for value in table_i[gap + 1:]]
        g0 = q15_gain(0.85, 20 - 15 * index)
        chain = ChainCase(3 + 2 * index, 14, 0x8000, pattern, [1] * 128, [1] * 64, (g0[0], g0[1], 0, 0),
                          (table_i, table_q))

        # Check the premise: no data at the gap, |h|^2 there well below the floor, every knot with data above it
        acc = window_bins(chain, 1024)
        has_data = knots_with_data(acc.power)
        solution = []
        fit_chain(acc.power, acc.corr_re, acc.corr_im, table_i, table_q, params, solution=solution)
        magnitude = [h_re * h_re + h_im * h_im for h_re, h_im in solution]
        assert not has_data[gap] and has_data[gap - 1] and has_data[gap + 1]
        assert magnitude[gap] < h_floor / 2
        assert all(magnitude[k] > 4 * h_floor for k in range(K) if has_data[k])
        chains.append(chain)
    return chains, 1024, 0xF, params, "knots without data where |h|^2 lies below H_FLOOR, which is not checked there"


CASES = {
    "workload": case_workload,
    "fitter": case_fitter,
    "loop_delay": case_loop_delay,
    "empty_knots": case_empty_knots,
    "tx_gap": case_tx_gap,
    "floors": case_floors,
    "parameters": case_parameters,
    "knot_gap": case_knot_gap,
}


# Parameter trials: refits of one case's window, each with other values in the FP32 registers

PARAMETER_NAMES = ["lambda", "mu", "gain", "pivot_floor", "h_floor"]
TRIAL_SLOTS = 16
TRIAL_WORDS = 256
OFFSET_TRIAL_STATUS = 5
OFFSET_TRIAL_TABLE = 16
TRIAL_TABLE_STRIDE = 64

# NaN and infinity in every register, subnormal values, the largest finite GAIN and a negative LAMBDA
PARAMETER_TRIALS = [
    ("LAMBDA quiet NaN", {"lambda": 0x7FC00000}),
    ("LAMBDA +Inf", {"lambda": 0x7F800000}),
    ("MU -Inf", {"mu": 0xFF800000}),
    ("MU signalling NaN", {"mu": 0x7F800001}),
    ("GAIN negative NaN", {"gain": 0xFFC00000}),
    ("GAIN +Inf", {"gain": 0x7F800000}),
    ("GAIN -Inf with MU 0", {"gain": 0xFF800000, "mu": 0x00000000}),
    ("PIVOT_FLOOR +Inf", {"pivot_floor": 0x7F800000}),
    ("PIVOT_FLOOR NaN", {"pivot_floor": 0x7FC00000}),
    ("PIVOT_FLOOR -Inf", {"pivot_floor": 0xFF800000}),
    ("H_FLOOR +Inf", {"h_floor": 0x7F800000}),
    ("H_FLOOR negative NaN", {"h_floor": 0xFFC00000}),
    ("subnormal LAMBDA and floors", {"lambda": 0x00400000, "pivot_floor": 0x807FFFFF, "h_floor": 0x00000001}),
    ("subnormal negative GAIN", {"gain": 0x80000001}),
    ("largest finite GAIN", {"gain": 0x7F7FFFFF}),
    ("LAMBDA -1", {"lambda": 0xBF800000}),
]

TRIALS = {
    "parameters": PARAMETER_TRIALS,
}


def write_trials(path, name, chains, length_register, trials):
    assert len(trials) <= TRIAL_SLOTS
    words = [0] * (GLOBAL_WORDS + TRIAL_SLOTS * TRIAL_WORDS)
    words[0] = K
    words[1] = len(trials)
    notes = []
    for index, (note, changes) in enumerate(trials):
        params = dict(DEFAULT_PARAMS)
        params.update(changes)
        _, results = run_case(chains, length_register, 0xF, params)
        status = fit_status([result[1] for result in results])
        base = GLOBAL_WORDS + index * TRIAL_WORDS
        for n, key in enumerate(PARAMETER_NAMES):
            words[base + n] = params[key]
        words[base + OFFSET_TRIAL_STATUS] = status
        for chain, (_, _, new_i, new_q) in enumerate(results):
            for k in range(K):
                words[base + OFFSET_TRIAL_TABLE + TRIAL_TABLE_STRIDE * chain + 2 * k] = new_i[k] & 0xFFFFFFFF
                words[base + OFFSET_TRIAL_TABLE + TRIAL_TABLE_STRIDE * chain + 2 * k + 1] = new_q[k] & 0xFFFFFFFF
        notes.append("trial %d, %s: FIT_STATUS %04x" % (index, note, status))
    with open(path, "w") as handle:
        handle.write("// generated by model/rcal_model.py (trials of case %s), do not edit\n" % name)
        for line in notes:
            handle.write("// %s\n" % line)
        for value in words:
            handle.write("%08x\n" % value)
    return notes


# Self-check of the arithmetic helpers

def self_check():
    rng = np.random.default_rng(5)
    fpu = Fpu()
    for _ in range(2000):
        a = float(np.float32(rng.normal() * 2.0 ** rng.integers(-20, 20)))
        b = float(np.float32(rng.normal() * 2.0 ** rng.integers(-20, 20)))
        expect = float(np.float32(np.float64(a) * np.float64(b)))
        if fpu.mul(a, b) != expect:
            raise AssertionError("mul %r %r" % (a, b))
    # an FMA that a double-rounded float64 sum gets wrong
    a = 1.0 + 2.0 ** -23
    c = -(1.0 + 2.0 ** -22)
    if fpu.fma(a, a, c) != 2.0 ** -46:
        raise AssertionError("fma exactness")
    table_i, table_q = unity_table()
    for word in (0x7FFF8000, 0x80008000, 0x12345678, 0):
        if tx_sample(word, 1, table_i, table_q, 0x8000) != word:
            raise AssertionError("unity table changes %08x" % word)
    # a knot without data keeps its value exactly, and stale statistics give code 5
    power = [0] * BINS
    corr_re = [0] * BINS
    corr_im = [0] * BINS
    power[0] = 1 << 30
    corr_re[0] = 1 << 29
    table_i = [65536 + 1000 * k for k in range(K)]
    table_q = [-500 * k for k in range(K)]
    code, new_i, new_q = fit_chain(power, corr_re, corr_im, table_i, table_q, DEFAULT_PARAMS)
    if code != 0 or new_i[2:] != table_i[2:] or new_q[2:] != table_q[2:]:
        raise AssertionError("knots without data moved")
    code, new_i, new_q = fit_chain(power, corr_re, corr_im, table_i, table_q, DEFAULT_PARAMS, stats_valid=False)
    if code != 5 or new_i != table_i or new_q != table_q:
        raise AssertionError("stale statistics handed over")
    # a refit of no chain reports every chain not fitted and keeps every table
    chains, length_register, _, params, _ = case_fitter()
    _, results = run_case(chains, length_register, 0x0, params)
    if fit_status([result[1] for result in results]) != 0xFFFF:
        raise AssertionError("FIT_STATUS of an empty mask")
    if any(result[2:] != chain.table for result, chain in zip(results, chains)):
        raise AssertionError("empty mask changed a table")
    # a NaN or infinite LAMBDA, MU or GAIN fails a fit with data, and a NaN floor checks nothing
    for key, word in (("lambda", 0x7FC00000), ("mu", 0xFF800000), ("gain", 0x7F800000)):
        params = dict(DEFAULT_PARAMS)
        params[key] = word
        if fit_chain(power, corr_re, corr_im, table_i, table_q, params)[0] != 4:
            raise AssertionError("%s %08x did not fail with code 4" % (key.upper(), word))
    params = dict(DEFAULT_PARAMS)
    params["pivot_floor"] = 0x7FC00000
    params["h_floor"] = 0x7FC00000
    if fit_chain(power, corr_re, corr_im, table_i, table_q, params) != \
            fit_chain(power, corr_re, corr_im, table_i, table_q, dict(DEFAULT_PARAMS, pivot_floor=0xFF800000,
                                                                     h_floor=0xFF800000)):
        raise AssertionError("a NaN floor differs from -Inf")
    print("model self-check passed")


def main():
    parser = argparse.ArgumentParser(description="fellbach-rcal reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate", help="write the bench case files")
    gen.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    sub.add_parser("check", help="self-check the arithmetic")
    args = parser.parse_args()

    if args.command == "check":
        self_check()
        return 0

    os.makedirs(args.out, exist_ok=True)
    for name, builder in CASES.items():
        chains, length_register, mask, params, note = builder()
        path = os.path.join(args.out, name + ".hex")
        w, results = write_case(path, name, chains, length_register, mask, params, note)
        codes = " ".join(str(r[1]) for r in results)
        print("wrote %s: window %d, codes %s, refit bound %d, TX latency %d"
              % (os.path.relpath(path, REPO), w, codes, refit_cycles_bound(bin(mask).count("1")), TX_LATENCY))
    for name, trials in TRIALS.items():
        chains, length_register, _, _, _ = CASES[name]()
        path = os.path.join(args.out, name + "_trials.hex")
        notes = write_trials(path, name, chains, length_register, trials)
        print("wrote %s: %d trials" % (os.path.relpath(path, REPO), len(notes)))
        for line in notes:
            print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
