# Generate the vectors and expected results of the fitter unit benches

"""Writes the refit cases and the arithmetic vectors for the fitter benches.

The expected results follow the fit step by step in single precision. Every
multiply-add is computed exactly on integers and rounded once, subnormal
operands and results are flushed, and a plain multiply is a multiply-add
with -0. The reciprocal is taken as the fitter computes it (chord, one
Newton step, rounding), and a second set of knots uses the correctly
rounded reciprocal for comparison.

Usage: python3 make_vectors.py OUTPUT_DIRECTORY [PACKAGE_FILE]
"""

import os
import re
import sys

import numpy as np

NUM_BINS = 64
KNOT_MIN = -131072
KNOT_MAX = 131071

MINUS_ZERO = 0x80000000
PLUS_ZERO = 0x00000000
NAN = 0x7FC00000


def read_num_knots(path):
    with open(path) as handle:
        match = re.search(r"NUM_KNOTS\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


# single precision on integers

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf", sign, 0, 0)
    if exponent == 0:
        return ("zero", sign, 0, 0)
    return ("number", sign, (1 << 23) | fraction, exponent - 150)


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def flush(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def negate(bits):
    return bits ^ 0x80000000


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent to nearest even.

    A value below the normal range before rounding is flushed, even where
    rounding would carry it up to the smallest normal number.
    """
    length = magnitude.bit_length()
    if exponent + length - 1 + 127 <= 0:
        return sign << 31
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length
    biased = exponent + 150
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    kind_a, sign_a, mantissa_a, exponent_a = decode(a)
    kind_b, sign_b, mantissa_b, exponent_b = decode(b)
    kind_c, sign_c, mantissa_c, exponent_c = decode(c)
    sign_p = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b, kind_c):
        return NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return NAN
        if kind_c == "inf" and sign_c != sign_p:
            return NAN
        return (sign_p << 31) | 0x7F800000
    if kind_c == "inf":
        return (sign_c << 31) | 0x7F800000
    if kind_a == "zero" or kind_b == "zero":
        if kind_c == "zero":
            return (sign_p & sign_c) << 31
        return c
    product = mantissa_a * mantissa_b
    exponent_p = exponent_a + exponent_b
    if kind_c == "zero":
        return round_pack(sign_p, product, exponent_p)
    low = min(exponent_p, exponent_c)
    total = (-1) ** sign_p * (product << (exponent_p - low)) + (-1) ** sign_c * (mantissa_c << (exponent_c - low))
    if total == 0:
        return PLUS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), low)


def mul(a, b):
    return fma(a, b, MINUS_ZERO)


def less(a, b):
    if is_nan(a) or is_nan(b):
        return False
    if a & 0x7FFFFFFF == 0 and b & 0x7FFFFFFF == 0:
        return False
    if a >> 31 != b >> 31:
        return bool(a >> 31)
    if a >> 31:
        return (a & 0x7FFFFFFF) > (b & 0x7FFFFFFF)
    return (a & 0x7FFFFFFF) < (b & 0x7FFFFFFF)


RECIPROCAL_TABLE = [((1 << 22) + (64 + i) // 2) // (64 + i) for i in range(65)]


def reciprocal_special(bits):
    kind, sign, _, _ = decode(bits)
    exponent = (bits >> 23) & 0xFF
    if kind == "nan":
        return NAN
    if kind == "inf":
        return sign << 31
    if kind == "zero":
        return (sign << 31) | 0x7F800000
    if bits & 0x7FFFFF == 0:
        if exponent == 254:
            return sign << 31
        return (sign << 31) | ((254 - exponent) << 23)
    if exponent >= 253:
        return sign << 31
    return None


def reciprocal_hardware(bits):
    special = reciprocal_special(bits)
    if special is not None:
        return special
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    segment = fraction >> 17
    offset = fraction & 0x1FFFF
    slope = RECIPROCAL_TABLE[segment] - RECIPROCAL_TABLE[segment + 1]
    estimate = RECIPROCAL_TABLE[segment] - ((slope * offset) >> 17)
    error = ((1 << 39) - ((1 << 23) | fraction) * estimate) >> 9
    refined = (estimate << 14) + ((estimate * error) >> 16)
    rounded = (refined + 32) >> 6
    return (sign << 31) | ((253 - exponent) << 23) | (rounded & 0x7FFFFF)


def reciprocal_exact(bits):
    special = reciprocal_special(bits)
    if special is not None:
        return special
    _, sign, mantissa, exponent = decode(bits)
    whole, rest = divmod(1 << 60, mantissa)
    return round_pack(sign, 2 * whole + (1 if rest else 0), -61 - exponent)


def from_int(value, scale):
    if value == 0:
        return PLUS_ZERO
    return round_pack(1 if value < 0 else 0, abs(value), -scale)


def to_fixed(bits):
    kind, sign, mantissa, exponent = decode(bits)
    if kind in ("nan", "zero"):
        return 0
    if kind == "inf":
        return KNOT_MIN if sign else KNOT_MAX
    exponent += 16
    if exponent >= 0:
        whole = mantissa << exponent
    else:
        shift = -exponent
        whole = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and whole & 1):
            whole += 1
    value = -whole if sign else whole
    return max(KNOT_MIN, min(KNOT_MAX, value))


def float_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def bits_float(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


# the fit, in the order of the specification

def knots_with_data(power, knots):
    """Knots weighted by at least one bin with a power sum."""
    found = [False] * knots
    for b in range(NUM_BINS):
        if power[b] != 0:
            k = ((2 * b + 1) * (knots - 1)) >> 7
            found[k] = True
            found[k + 1] = True
    return found


def fit_chain(power, corr_re, corr_im, table_i, table_q, params, knots, reciprocal, keep_empty=True):
    """Returns the code, the knots of a passed fit and where the fit ended.

    With keep_empty, a knot without data keeps its old value and skips its
    checks; without it, every knot is computed (for reporting only).
    """
    lam, mu, gain = params["lambda"], params["mu"], params["gain"]
    pivot_floor = flush(params["pivot_floor"])
    h_floor = flush(params["h_floor"])

    # scale
    largest = max(power)
    if largest == 0:
        return 1, None, "scan"
    scale = largest.bit_length() - 1
    p = [from_int(value, scale) for value in power]
    cr = [from_int(value, scale) for value in corr_re]
    ci = [from_int(value, scale) for value in corr_im]

    # normal equations
    c0 = [1, 5] + [6] * (knots - 4) + [5, 1]
    c1 = [-2] + [-4] * (knots - 3) + [-2]
    a0 = [fma(lam, float_bits(float(c0[k])), mu) for k in range(knots)]
    a1 = [mul(lam, float_bits(float(c1[k]))) for k in range(knots - 1)]
    a2 = [lam] * (knots - 2)
    r_re = [mul(mu, gain)] * knots
    r_im = [PLUS_ZERO] * knots
    for b in range(NUM_BINS):
        u = (2 * b + 1) * (knots - 1)
        k = u >> 7
        w1 = from_int(u & 127, 7)
        w0 = from_int(128 - (u & 127), 7)
        t0 = mul(p[b], w0)
        t1 = mul(p[b], w1)
        a0[k] = fma(t0, w0, a0[k])
        a1[k] = fma(t0, w1, a1[k])
        a0[k + 1] = fma(t1, w1, a0[k + 1])
        r_re[k] = fma(cr[b], w0, r_re[k])
        r_im[k] = fma(ci[b], w0, r_im[k])
        r_re[k + 1] = fma(cr[b], w1, r_re[k + 1])
        r_im[k + 1] = fma(ci[b], w1, r_im[k + 1])

    # LDL^T
    d = [None] * knots
    rd = [None] * knots
    e = [None] * knots
    g = [None] * knots
    for i in range(knots):
        gd = None
        if i >= 2:
            g[i] = mul(a2[i - 2], rd[i - 2])
            gd = mul(g[i], d[i - 2])
        value = a0[i]
        if i >= 1:
            partial = a1[i - 1] if gd is None else fma(negate(gd), e[i - 1], a1[i - 1])
            e[i] = mul(partial, rd[i - 1])
            ed = mul(e[i], d[i - 1])
            value = fma(negate(ed), e[i], value)
        if gd is not None:
            value = fma(negate(gd), g[i], value)
        d[i] = value
        if not is_finite(value):
            return 4, None, "pivot %d" % i
        if less(value, pivot_floor):
            return 2, None, "pivot %d" % i
        rd[i] = reciprocal(value)

    # substitutions
    h = []
    for r in (r_re, r_im):
        z = [None] * knots
        for i in range(knots):
            value = r[i]
            if i >= 1:
                value = fma(negate(e[i]), z[i - 1], value)
            if i >= 2:
                value = fma(negate(g[i]), z[i - 2], value)
            z[i] = value
        y = [mul(z[i], rd[i]) for i in range(knots)]
        x = [None] * knots
        for i in range(knots - 1, -1, -1):
            value = y[i]
            if i + 1 < knots:
                value = fma(negate(e[i + 1]), x[i + 1], value)
            if i + 2 < knots:
                value = fma(negate(g[i + 2]), x[i + 2], value)
            x[i] = value
        h.append(x)

    # new knots
    found = knots_with_data(power, knots)
    result = []
    for k in range(knots):
        if keep_empty and not found[k]:
            result.append((table_i[k], table_q[k]))
            continue
        h_re, h_im = h[0][k], h[1][k]
        m = fma(h_re, h_re, mul(h_im, h_im))
        if not is_finite(m):
            return 4, None, "knot %d" % k
        if less(m, h_floor):
            return 3, None, "knot %d" % k
        q = mul(gain, reciprocal(m))
        old_re = from_int(table_i[k], 16)
        old_im = from_int(table_q[k], 16)
        t_re = fma(old_re, h_re, mul(old_im, h_im))
        t_im = fma(old_im, h_re, negate(mul(old_re, h_im)))
        n_re = mul(t_re, q)
        n_im = mul(t_im, q)
        if not (is_finite(n_re) and is_finite(n_im)):
            return 4, None, "knot %d" % k
        result.append((to_fixed(n_re), to_fixed(n_im)))
    return 0, result, "passed"


# refit cases

DEFAULT_PARAMS = {
    "lambda": float_bits(0.05),
    "mu": float_bits(0.002),
    "gain": float_bits(0.0156),
    "pivot_floor": float_bits(1e-6),
    "h_floor": float_bits(1e-8),
}


def random_table(rng, knots, spread=0.08):
    table = []
    for _ in range(knots):
        re = int(round(65536 * (1.0 + rng.uniform(-spread, spread))))
        im = int(round(65536 * rng.uniform(-spread, spread)))
        table.append((re, im))
    return table


def window(rng, records, gain, noise=0.01, bins=None, power_scale=1 << 22, flat=False):
    """Bin sums of a window: records per bin, reference power and y * conj(x)."""
    power = [0] * NUM_BINS
    corr_re = [0] * NUM_BINS
    corr_im = [0] * NUM_BINS
    count = [0] * NUM_BINS
    for b in range(NUM_BINS):
        if bins is not None and b not in bins:
            continue
        n = int(rng.integers(records[0], records[1] + 1))
        if n == 0:
            continue
        level = (b + 0.5) / NUM_BINS
        pw = n * (0.5 if flat else level) * power_scale * rng.uniform(0.97, 1.03)
        response = gain * (1.0 - 0.25 * level * level) * np.exp(1j * 0.3 * level * level)
        response *= 1.0 + noise * (rng.normal() + 1j * rng.normal())
        power[b] = int(pw)
        corr_re[b] = int(round(pw * response.real))
        corr_im[b] = int(round(pw * response.imag))
        count[b] = n
    return power, corr_re, corr_im, count


def make_cases(knots):
    rng = np.random.default_rng(20240613)
    cases = []

    # stats: statistics valid flags at the start; dropped: flags that the
    # bench clears once the first commit has been accepted
    def case(name, chains, mask, params=None, ready=0, stats=0xF, dropped=0x0):
        cases.append({"name": name, "chains": chains, "mask": mask,
                      "params": dict(params or DEFAULT_PARAMS), "ready": ready,
                      "stats": stats, "dropped": dropped})

    def random_chain(gain=0.0156, records=(50, 4000), **options):
        return {"window": window(rng, records, gain, **options), "table": random_table(rng, knots)}

    case("random bins, four chains", [random_chain() for _ in range(4)], 0xF)
    case("random bins, loader stalls", [random_chain() for _ in range(4)], 0xF, ready=1)

    one = random_chain(bins={37})
    case("one bin only", [one, random_chain(), random_chain(bins={5}), random_chain()], 0xF)

    empty = {"window": ([0] * NUM_BINS, [0] * NUM_BINS, [0] * NUM_BINS, [0] * NUM_BINS),
             "table": random_table(rng, knots)}
    case("empty window", [random_chain(), empty, random_chain(), empty], 0xF)

    no_orx = random_chain(gain=0.0)
    case("no ORX", [no_orx, random_chain(), random_chain(gain=0.0), random_chain()], 0xF)

    full = []
    for _ in range(4):
        power = [int((1 << 40) - 1 - rng.integers(0, 1 << 20)) for _ in range(NUM_BINS)]
        corr_re = [int(((1 << 31) - 1 - rng.integers(0, 1 << 12)) * (1 if rng.random() < 0.5 else -1)) for _ in range(NUM_BINS)]
        corr_im = [int(((1 << 31) - 1 - rng.integers(0, 1 << 12)) * (1 if rng.random() < 0.5 else -1)) for _ in range(NUM_BINS)]
        full.append({"window": (power, corr_re, corr_im, [(1 << 24) - 1] * NUM_BINS), "table": random_table(rng, knots)})
    full[0]["window"] = (full[0]["window"][0], [(1 << 31) - 1] * NUM_BINS, [-(1 << 31)] * NUM_BINS, full[0]["window"][3])
    params = dict(DEFAULT_PARAMS, gain=float_bits(2.0 ** -9))
    case("full-scale sums", full, 0xF, params)

    params = dict(DEFAULT_PARAMS, pivot_floor=float_bits(0.097))
    gaps = set(range(0, 10)) | set(range(50, 64))
    case("pivot floor", [random_chain(flat=True), random_chain(), random_chain(flat=True, bins=set(range(0, 6))),
                         random_chain(flat=True, bins=gaps)], 0xF, params)

    params = dict(DEFAULT_PARAMS, h_floor=float_bits(2.4e-4))
    case("h floor", [random_chain(gain=0.014), random_chain(gain=0.0162), random_chain(gain=0.018), random_chain(gain=0.025)], 0xF, params)

    params = dict(DEFAULT_PARAMS, gain=float_bits(0.032))
    turned = [random_chain() for _ in range(4)]
    turned[2]["table"] = [(-re, im) for re, im in turned[2]["table"]]
    case("saturated knots, chains 0 and 2", turned, 0x5, params)

    case("chain 3 alone", [random_chain() for _ in range(4)], 0x8)
    case("chains 0, 1 and 3, stalls", [random_chain() for _ in range(4)], 0xB, ready=1)

    params = dict(DEFAULT_PARAMS, gain=float_bits(3.0e38))
    case("overflow of the knots", [random_chain() for _ in range(4)], 0x3, params)

    params = dict(DEFAULT_PARAMS, mu=0x7FC00000)
    case("NaN mu", [random_chain() for _ in range(4)], 0xC, params)

    params = dict(DEFAULT_PARAMS, pivot_floor=0x00000001, h_floor=0x80400000, mu=0x00400000)
    case("subnormal floors and mu", [random_chain(), random_chain(), random_chain(gain=0.0), empty], 0xF, params)

    # floors and gains one step past the largest that passes: the h floor
    # fails the last knot of slot 1, the gain overflows a knot of slot 1
    def passes(chain, params):
        power, corr_re, corr_im, _ = chain["window"]
        table = chain["table"]
        return fit_chain(power, corr_re, corr_im, [t[0] for t in table], [t[1] for t in table],
                         params, knots, reciprocal_hardware)[0] == 0

    def threshold(chain, key, low, high):
        while high - low > 1:
            middle = (low + high) // 2
            if passes(chain, dict(DEFAULT_PARAMS, **{key: middle})):
                low = middle
            else:
                high = middle
        return high

    last = [random_chain() for _ in range(4)]
    h_floor = threshold(last[3], "h_floor", float_bits(1e-8), float_bits(1.0))
    case("h floor at the last knot of slot 1", last, 0xF, dict(DEFAULT_PARAMS, h_floor=h_floor))
    gain = threshold(last[1], "gain", float_bits(0.0156), 0x7F7FFFFF)
    case("overflow one step above the largest gain that passes", last, 0x3, dict(DEFAULT_PARAMS, gain=gain))

    # knots without data: bins 24 to 39 alone, with a large lambda that
    # would pull the outer knots towards their neighbours
    middle = set(range(24, 40))
    params = dict(DEFAULT_PARAMS, **{"lambda": float_bits(1.0), "mu": float_bits(0.01)})
    case("knots without data, large lambda",
         [random_chain(bins=middle), random_chain(bins=set(range(0, 8))), random_chain(bins={63}),
          random_chain(bins=middle | {2})], 0xF, params)

    # an h floor that only the knots without data fall below
    sparse = [random_chain(gain=0.03, bins=middle, noise=0.0) for _ in range(4)]
    params = dict(DEFAULT_PARAMS, h_floor=float_bits(4.0e-4))
    case("h floor below the knots without data", sparse, 0xF, params)

    # statistics flags at the start, and cleared during the refit
    params = dict(DEFAULT_PARAMS, h_floor=float_bits(2.4e-4))
    case("statistics invalid for chains 1 and 2", [random_chain(gain=0.025), empty, random_chain(gain=0.014), random_chain(gain=0.025)], 0xF,
         params, stats=0x9)
    case("statistics invalid for chain 0 alone", [random_chain() for _ in range(4)], 0x1, stats=0xE)
    case("statistics cleared after the first commit", [random_chain() for _ in range(4)], 0xF, dropped=0xE)
    case("no chains in the mask", [random_chain() for _ in range(4)], 0x0)

    for chosen in cases:
        expected = []
        first_pair = [chain for chain in range(4) if chosen["mask"] >> chain & 1][:2]
        committed = False
        for chain in range(4):
            power, corr_re, corr_im, _ = chosen["chains"][chain]["window"]
            table = chosen["chains"][chain]["table"]
            runs = [fit_chain(power, corr_re, corr_im, [t[0] for t in table], [t[1] for t in table],
                              chosen["params"], knots, reciprocal) for reciprocal in (reciprocal_hardware, reciprocal_exact)]
            # the flag counts when the hand-over would begin, and a clear
            # flag gives code 5 whatever the fit gave
            valid = chosen["stats"] >> chain & 1
            if chain not in first_pair and committed:
                valid &= ~chosen["dropped"] >> chain & 1
            if not valid:
                runs = [(5, None, "statistics")] * 2
            if chain in first_pair and chosen["mask"] >> chain & 1 and runs[0][0] == 0:
                committed = True
            expected.append(runs)
        chosen["expected"] = expected
        chosen["kept"] = [sum(1 << k for k, found in enumerate(knots_with_data(chosen["chains"][chain]["window"][0], knots))
                              if not found) for chain in range(4)]
        chosen["unkept"] = [fit_chain(*chosen["chains"][chain]["window"][:3],
                                      [t[0] for t in chosen["chains"][chain]["table"]],
                                      [t[1] for t in chosen["chains"][chain]["table"]],
                                      chosen["params"], knots, reciprocal_hardware, keep_empty=False)[0]
                            for chain in range(4)]
    return cases


def write_case(path, chosen, knots):
    words = []
    words.append(chosen["mask"] | (chosen["ready"] << 8))
    for key in ("lambda", "mu", "gain", "pivot_floor", "h_floor"):
        words.append(chosen["params"][key])
    status = 0
    for chain in range(4):
        code = chosen["expected"][chain][0][0] if chosen["mask"] >> chain & 1 else 0xF
        status |= code << (4 * chain)
    words.append(status)
    words.append(chosen["stats"] | (chosen["dropped"] << 4))
    words.extend(chosen["kept"])
    for chain in range(4):
        power, corr_re, corr_im, count = chosen["chains"][chain]["window"]
        for b in range(NUM_BINS):
            word = ((corr_re[b] & 0xFFFFFFFF) << 96) | ((corr_im[b] & 0xFFFFFFFF) << 64) | (power[b] << 24) | count[b]
            for part in range(3, -1, -1):
                words.append((word >> (32 * part)) & 0xFFFFFFFF)
    for chain in range(4):
        for re, im in chosen["chains"][chain]["table"]:
            words.append(re & 0x3FFFF)
            words.append(im & 0x3FFFF)
    for variant in range(2):
        for chain in range(4):
            code, result, _ = chosen["expected"][chain][variant]
            for k in range(knots):
                re, im = result[k] if code == 0 else (0, 0)
                words.append(re & 0x3FFFF)
                words.append(im & 0x3FFFF)
    with open(path, "w") as handle:
        handle.write("// %s\n" % chosen["name"])
        for word in words:
            handle.write("%08x\n" % word)


# arithmetic vectors

def operand(rng, low=1, high=254):
    return (int(rng.integers(0, 2)) << 31) | (int(rng.integers(low, high + 1)) << 23) | int(rng.integers(0, 1 << 23))


def fma_vectors(rng, count):
    corners = [PLUS_ZERO, MINUS_ZERO, 0x7F800000, 0xFF800000, NAN, 0x00000001, 0x80400000,
               0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF]
    vectors = []
    for a in corners:
        for b in corners:
            for c in corners[:9]:
                vectors.append((a, b, c))
    while len(vectors) < count:
        kind = int(rng.integers(0, 6))
        a = operand(rng, 100, 154)
        b = operand(rng, 100, 154)
        if kind == 0:
            c = operand(rng, 1, 254)
        elif kind == 1:
            # cancellation: c near -a*b
            product = mul(a, b)
            if not is_finite(product) or product & 0x7FFFFFFF == 0:
                continue
            c = negate(product) ^ int(rng.integers(0, 1 << int(rng.integers(0, 24))))
        elif kind == 2:
            # addend far above or below the product
            c = operand(rng, 1, 254)
            a = operand(rng, 1, 254)
            b = operand(rng, 1, 254)
        elif kind == 3:
            # results near the overflow and underflow limits
            a = operand(rng, 180, 254) if rng.random() < 0.5 else operand(rng, 1, 70)
            b = operand(rng, 120, 140)
            c = operand(rng, 1, 254) if rng.random() < 0.5 else PLUS_ZERO
        elif kind == 4:
            # exact ties and short mantissas
            a = a & 0xFFFFF000
            b = b & 0xFFFFF000
            c = operand(rng, 110, 150) & 0xFFFFFF00
        else:
            # products just below the smallest normal number, which rounding
            # would carry up to it
            mantissa_a = (1 << 23) | int(rng.integers(1, 1 << 23))
            mantissa_b = -(-((1 << 47) - (1 << 23)) // mantissa_a)
            if mantissa_b >= 1 << 24 or mantissa_a * mantissa_b >= 1 << 47:
                continue
            exponent_a = int(rng.integers(1, 127))
            a = (int(rng.integers(0, 2)) << 31) | (exponent_a << 23) | (mantissa_a & 0x7FFFFF)
            b = (int(rng.integers(0, 2)) << 31) | ((127 - exponent_a) << 23) | (mantissa_b & 0x7FFFFF)
            c = PLUS_ZERO if rng.random() < 0.5 else 0x00000005
        vectors.append((a, b, c))
    return [(a, b, c, fma(a, b, c)) for a, b, c in vectors]


def reciprocal_vectors(rng, count):
    corners = [PLUS_ZERO, MINUS_ZERO, 0x7F800000, 0xFF800000, NAN, 0x00000001, 0x80400000, 0x00800000,
               0x3F800000, 0xBF800000, 0x7E800000, 0x7F000000, 0x7E800001, 0x7E7FFFFF, 0x7F7FFFFF, 0x3FFFFFFF]
    values = corners + [operand(rng) for _ in range(count - len(corners))]
    return [(value, reciprocal_hardware(value)) for value in values]


def fixed_vectors(rng, count):
    values = [PLUS_ZERO, MINUS_ZERO, 0x7F800000, 0xFF800000, NAN, 0x00000001, 0x3F800000, 0xBF800000,
              0x40000000, 0xC0000000, 0x3FFFFFFF, 0xBFFFFFFF]
    for whole in range(-8, 8):
        values.append(float_bits((whole + 0.5) / 65536.0))
        values.append(float_bits((131071 + whole + 0.5) / 65536.0))
        values.append(float_bits((-131072 + whole + 0.5) / 65536.0))
    while len(values) < count:
        values.append(operand(rng, 100, 135))
    return [(value, to_fixed(value) & 0x3FFFF) for value in values]


def main():
    out = sys.argv[1]
    package = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(__file__), "../../../rtl/rcal_pkg.sv")
    knots = read_num_knots(package)
    os.makedirs(out, exist_ok=True)
    print("make_vectors: NUM_KNOTS = %d" % knots)

    cases = make_cases(knots)
    for number, chosen in enumerate(cases):
        write_case(os.path.join(out, "case_%02d.hex" % number), chosen, knots)
        codes = []
        spread = 0
        for chain in range(4):
            if chosen["mask"] >> chain & 1:
                (code, result, where), (code_exact, result_exact, _) = chosen["expected"][chain]
                codes.append(str(code) if code == 0 else "%d (%s)" % (code, where))
                if chosen["kept"][chain]:
                    codes[-1] += " [%d kept" % bin(chosen["kept"][chain]).count("1")
                    if chosen["unkept"][chain] != code and code != 5:
                        codes[-1] += ", %d if computed" % chosen["unkept"][chain]
                    codes[-1] += "]"
                if code == 0 and code_exact == 0:
                    spread = max([spread] + [max(abs(x[0] - y[0]), abs(x[1] - y[1])) for x, y in zip(result, result_exact)])
                elif code != code_exact:
                    codes[-1] += "(exact reciprocal: %d)" % code_exact
            else:
                codes.append("-")
        print("make_vectors: case %02d %s: codes %s, knots against the exact reciprocal within %d LSB"
              % (number, chosen["name"], ", ".join(codes), spread))
    with open(os.path.join(out, "cases.txt"), "w") as handle:
        handle.write("%d\n" % len(cases))

    rng = np.random.default_rng(7)
    with open(os.path.join(out, "fma.hex"), "w") as handle:
        for vector in fma_vectors(rng, 30000):
            handle.write("%08x %08x %08x %08x\n" % vector)
    with open(os.path.join(out, "reciprocal.hex"), "w") as handle:
        for vector in reciprocal_vectors(rng, 20000):
            handle.write("%08x %08x\n" % vector)
    with open(os.path.join(out, "fixed.hex"), "w") as handle:
        for vector in fixed_vectors(rng, 5000):
            handle.write("%08x %05x\n" % vector)
    print("make_vectors: wrote %d cases and the arithmetic vectors to %s" % (len(cases), out))


if __name__ == "__main__":
    main()
