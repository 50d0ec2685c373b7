"""Integer arithmetic of the estimator, bit-exact with the RTL."""

import math

# CONSTANTS
PHASOR_ONE = 16384
ROT_COS = (16384, 15137, 11585, 6270)
ROT_SIN = (0, 6270, 11585, 15137)
HALF_STEP = 12
GRID = 64
LS_FIRST = 65
LS_LAST = 86
TRAIN_FIRST = 61
TRAIN_COUNT = 26
SYMBOLS = 156
REEST_LAST_SAMPLE = 151
LAST_DECISION = 147
DECISIONS = 148
TAPS = 5
BRANCHES = 4
PHASE_OF_BRANCH = (0, 1, 0, 1)
LOAD_FLOOR = 1 << 8
FLOOR_TRACE_SHIFT = 12
NORM_BITS = 30
KN_TRAINING = 19212
KN_REEST = 50499
H_BITS = 18
M_BITS = 16
WHITE_SHIFT_BASE = 39
TAP_EXTRA_SHIFT = 4
SOLVE_SHIFT = 12
SLOT_BITS = 34
MIDDLE_BITS = 32
H_SCALE_BITS = 4 + 14
DEFAULT_LOAD_R = 655
DEFAULT_LOAD_G = 0


# HELPERS
def shift_round(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << (-shift)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift_floor(value, shift):
    if shift >= 0:
        return value >> shift
    return value << (-shift)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times the conjugate of b."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cround(value, shift):
    return (shift_round(value[0], shift), shift_round(value[1], shift))


# PHASOR
def quarter_table():
    return [int(math.floor(PHASOR_ONE * math.sin(2 * math.pi * j / 1024) + 0.5)) for j in range(257)]


QUARTER = quarter_table()


def phasor(phase):
    """cos and sin of a 16-bit phase, amplitude 16384."""
    index = ((phase + 32) >> 6) & 1023
    quadrant = index >> 8
    offset = index & 255
    if quadrant == 0:
        return (QUARTER[256 - offset], QUARTER[offset])
    if quadrant == 1:
        return (-QUARTER[offset], QUARTER[256 - offset])
    if quadrant == 2:
        return (-QUARTER[256 - offset], -QUARTER[offset])
    return (QUARTER[offset], -QUARTER[256 - offset])


def sample_phase(hypothesis, symbol, sample_phase_index):
    return (HALF_STEP * (hypothesis - 32) * (2 * symbol + sample_phase_index)) & 0xFFFF


def derotate(sample, phase):
    cos_value, sin_value = phasor(phase)
    real = sample[0] * cos_value + sample[1] * sin_value
    imag = sample[1] * cos_value - sample[0] * sin_value
    return (shift_round(real, 14), shift_round(imag, 14))


# FIXED ROTATION BY MULTIPLES OF PI/8
def rotate(value, index):
    index &= 15
    fine = index & 3
    coarse = index >> 2
    real = shift_round(value[0] * ROT_COS[fine] - value[1] * ROT_SIN[fine], 14)
    imag = shift_round(value[0] * ROT_SIN[fine] + value[1] * ROT_COS[fine], 14)
    if coarse == 0:
        return (real, imag)
    if coarse == 1:
        return (-imag, real)
    if coarse == 2:
        return (-real, -imag)
    return (imag, -real)


def unit_phasor(index):
    return rotate((PHASOR_ONE, 0), index)


# OFFSET SEARCH LANE
def derotated_window(samples, hypothesis, first, last):
    """samples[i][n] is the raw sample of branch i, symbol n."""
    result = []
    for branch in range(BRANCHES):
        row = {}
        for symbol in range(first, last + 1):
            phase = sample_phase(hypothesis, symbol, PHASE_OF_BRANCH[branch])
            row[symbol] = derotate(samples[branch][symbol], phase)
        result.append(row)
    return result


def lane(samples, hypothesis, training, ginv):
    """training[n] for n in 61..86, ginv[l][m] 16-bit complex pairs at 2^18."""
    window = derotated_window(samples, hypothesis, LS_FIRST, LS_LAST)
    corr = [[(0, 0)] * TAPS for _ in range(BRANCHES)]
    energy = 0
    for branch in range(BRANCHES):
        for symbol in range(LS_FIRST, LS_LAST + 1):
            value = window[branch][symbol]
            energy += value[0] * value[0] + value[1] * value[1]
            for tap in range(TAPS):
                term = rotate(value, -training[symbol - tap])
                old = corr[branch][tap]
                corr[branch][tap] = (old[0] + term[0], old[1] + term[1])
    channel = [[(0, 0)] * TAPS for _ in range(BRANCHES)]
    explained = 0
    for branch in range(BRANCHES):
        for tap in range(TAPS):
            acc_re = 0
            acc_im = 0
            for other in range(TAPS):
                product = cmul(ginv[tap][other], corr[branch][other])
                acc_re += product[0]
                acc_im += product[1]
            value = (saturate(shift_round(acc_re, 14), H_BITS), saturate(shift_round(acc_im, 14), H_BITS))
            channel[branch][tap] = value
            explained += corr[branch][tap][0] * value[0] + corr[branch][tap][1] * value[1]
    metric = 16 * energy - explained
    return metric, corr, channel


def search(samples, training, ginv):
    best = None
    for hypothesis in range(GRID):
        metric, corr, channel = lane(samples, hypothesis, training, ginv)
        if best is None or metric < best[0]:
            best = (metric, hypothesis, corr, channel)
    return best


# COVARIANCE
def pairs():
    return [(i, j) for i in range(BRANCHES) for j in range(i, BRANCHES)]


def sample_covariance(rows, first, last):
    """rows[i][n] is branch i, symbol n, already derotated by the winning hypothesis."""
    result = {}
    for i, j in pairs():
        acc_re = 0
        acc_im = 0
        for symbol in range(first, last + 1):
            product = cmul_conj(rows[i][symbol], rows[j][symbol])
            acc_re += product[0]
            acc_im += product[1]
        result[(i, j)] = (acc_re, acc_im)
    return result


def derotated_covariance(samples, hypothesis, first, last):
    return sample_covariance(derotated_window(samples, hypothesis, first, last), first, last)


def residual_covariance(corrected, corr, channel):
    """16 times the residual sum, upper triangle; corr and channel by branch and tap."""
    result = {}
    for i, j in pairs():
        acc_re = 16 * corrected[(i, j)][0]
        acc_im = 16 * corrected[(i, j)][1]
        for tap in range(TAPS):
            product = cmul_conj(corr[i][tap], channel[j][tap])
            acc_re -= product[0]
            acc_im -= product[1]
        if i == j:
            acc_im = 0
        result[(i, j)] = (acc_re, acc_im)
    return result


# FACTORING WITH DIAGONAL LOADING
def bit_length(value):
    return int(value).bit_length()


def factor(upper, size, load):
    """Cholesky factor and triangular inverse of a loaded Hermitian matrix.

    Returns the inverse at 2^31, the normalising shift, and the pivot flags.
    """
    trace = sum(max(upper[(i, i)][0], 0) for i in range(size))
    if trace == 0:
        shift = 0
    else:
        shift = bit_length(trace) - NORM_BITS
        if shift & 1:
            shift += 1
    scaled = {}
    for (i, j), value in upper.items():
        real = shift_floor(value[0], shift)
        imag = shift_floor(value[1], shift)
        if i != j:
            real = saturate(real, SLOT_BITS)
            imag = saturate(imag, SLOT_BITS)
        scaled[(i, j)] = (real, imag)
    trace_scaled = shift_floor(trace, shift)
    loading = max((trace_scaled * load) >> 16, LOAD_FLOOR)

    def entry(i, j):
        if i <= j:
            return scaled[(i, j)]
        value = scaled[(j, i)]
        return (value[0], -value[1])

    lower = {}
    recip = [0] * size
    clamped = [False] * size
    at_floor = [False] * size
    for j in range(size):
        pivot = max(entry(j, j)[0], 0) + loading
        for k in range(j):
            value = lower[(j, k)]
            pivot -= value[0] * value[0] + value[1] * value[1]
        at_floor[j] = pivot < max(2 * loading, trace_scaled >> FLOOR_TRACE_SHIFT)
        if pivot < loading:
            pivot = loading
            clamped[j] = True
        root = math.isqrt(pivot)
        lower[(j, j)] = (root, 0)
        recip[j] = (1 << 31) // root
        for i in range(j + 1, size):
            acc_re, acc_im = entry(i, j)
            for k in range(j):
                product = cmul_conj(lower[(i, k)], lower[(j, k)])
                acc_re -= product[0]
                acc_im -= product[1]
            # The first column scales the loaded entry directly, so only later columns saturate
            if j > 0:
                acc_re = saturate(acc_re, SLOT_BITS)
                acc_im = saturate(acc_im, SLOT_BITS)
            lower[(i, j)] = (shift_round(acc_re * recip[j], 31), shift_round(acc_im * recip[j], 31))

    inverse = {}
    for j in range(size):
        inverse[(j, j)] = (recip[j], 0)
        for i in range(j + 1, size):
            acc_re = 0
            acc_im = 0
            for k in range(j, i):
                product = cmul(lower[(i, k)], inverse[(k, j)])
                acc_re += product[0]
                acc_im += product[1]
            partial_re = saturate(shift_round(acc_re, 16), SLOT_BITS)
            partial_im = saturate(shift_round(acc_im, 16), SLOT_BITS)
            inverse[(i, j)] = (
                saturate(-shift_round(partial_re * recip[i], 15), SLOT_BITS),
                saturate(-shift_round(partial_im * recip[i], 15), SLOT_BITS),
            )
    return {
        "inverse": inverse,
        "shift": shift,
        "loading": loading,
        "clamped": clamped,
        "at_floor": at_floor,
        "lower": lower,
    }


# WHITENING FILTER
def whitening_filter(residual, load, kn):
    """Mantissas M[i][j] (j <= i), the output shift, and the pivot flags."""
    factored = factor(residual, BRANCHES, load)
    scaled = {key: (v[0] * kn, v[1] * kn) for key, v in factored["inverse"].items()}
    widest = max(bit_length(abs(c)) for v in scaled.values() for c in v)
    drop = max(0, widest - (M_BITS - 1))
    mantissa = {key: (v[0] >> drop, v[1] >> drop) for key, v in scaled.items()}
    out_shift = WHITE_SHIFT_BASE + factored["shift"] // 2 - drop
    return {
        "mantissa": mantissa,
        "out_shift": out_shift,
        "clamped": any(factored["at_floor"]),
        "factored": factored,
    }


def whiten(filt, vector, extra_shift=0):
    """vector[j] complex, one per branch; returns four saturated 8-bit pairs."""
    result = []
    for i in range(BRANCHES):
        acc_re = 0
        acc_im = 0
        for j in range(i + 1):
            product = cmul(filt["mantissa"][(i, j)], vector[j])
            acc_re += product[0]
            acc_im += product[1]
        shift = filt["out_shift"] + extra_shift
        result.append((saturate(shift_round(acc_re, shift), 8), saturate(shift_round(acc_im, shift), 8)))
    return result


def pack_vector(values):
    word = 0
    for real, imag in values:
        word = (word << 16) | ((real & 0xFF) << 8) | (imag & 0xFF)
    return word


def tap_beats(filt, channel):
    beats = []
    for tap in range(TAPS):
        column = [channel[branch][tap] for branch in range(BRANCHES)]
        beats.append(pack_vector(whiten(filt, column, TAP_EXTRA_SHIFT)))
    return beats


def pass_vectors(filt, samples, hypothesis):
    window = derotated_window(samples, hypothesis, 0, SYMBOLS - 1)
    return [pack_vector(whiten(filt, [window[b][n] for b in range(BRANCHES)])) for n in range(SYMBOLS)]


# RE-ESTIMATION
def decision_valid(decisions, symbol):
    return 0 <= symbol <= LAST_DECISION and decisions[symbol] is not None


def gram(decisions):
    result = {}
    for l in range(TAPS):
        for m in range(l, TAPS):
            acc_re = 0
            acc_im = 0
            for symbol in range(REEST_LAST_SAMPLE + 1):
                if decision_valid(decisions, symbol - l) and decision_valid(decisions, symbol - m):
                    term = unit_phasor(decisions[symbol - m] - decisions[symbol - l])
                    acc_re += term[0]
                    acc_im += term[1]
            result[(l, m)] = (acc_re, acc_im)
    return result


def cross_correlation(samples, hypothesis, decisions):
    window = derotated_window(samples, hypothesis, 0, REEST_LAST_SAMPLE)
    corr = [[(0, 0)] * TAPS for _ in range(BRANCHES)]
    for branch in range(BRANCHES):
        for symbol in range(REEST_LAST_SAMPLE + 1):
            for tap in range(TAPS):
                if not decision_valid(decisions, symbol - tap):
                    continue
                term = rotate(window[branch][symbol], -decisions[symbol - tap])
                old = corr[branch][tap]
                corr[branch][tap] = (old[0] + term[0], old[1] + term[1])
    return corr


def solve_channel(gram_upper, corr, load):
    """Channel at 16 times its value from the Gram matrix and the correlations."""
    factored = factor(gram_upper, TAPS, load)
    if any(factored["at_floor"]):
        return None, factored
    inverse = factored["inverse"]
    channel = [[(0, 0)] * TAPS for _ in range(BRANCHES)]
    for branch in range(BRANCHES):
        middle = []
        for l in range(TAPS):
            acc_re = 0
            acc_im = 0
            for k in range(l + 1):
                product = cmul(inverse[(l, k)], corr[branch][k])
                acc_re += product[0]
                acc_im += product[1]
            middle.append(
                (saturate(shift_round(acc_re, SOLVE_SHIFT), MIDDLE_BITS), saturate(shift_round(acc_im, SOLVE_SHIFT), MIDDLE_BITS))
            )
        for l in range(TAPS):
            acc_re = 0
            acc_im = 0
            for k in range(l, TAPS):
                weight = inverse[(k, l)]
                product = cmul((weight[0], -weight[1]), middle[k])
                acc_re += product[0]
                acc_im += product[1]
            shift = 2 * 31 - H_SCALE_BITS - SOLVE_SHIFT + factored["shift"]
            channel[branch][l] = (
                saturate(shift_round(acc_re, shift), H_BITS),
                saturate(shift_round(acc_im, shift), H_BITS),
            )
    return channel, factored
