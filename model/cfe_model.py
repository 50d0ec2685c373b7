"""Burst-level model of the estimator as seen at its ports, built on the bit-exact arithmetic."""

import cmath
import math
from dataclasses import dataclass

import cfe_arith as arith

# CONSTANTS
GMSK = 0
PSK8 = 1
SYMBOL_RATE_HZ = 13e6 / 48
TRANSMITTED = arith.DECISIONS
SAMPLE_BITS = 12
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
DECISION_BEATS = 37
PASSES = 3
DEFAULT_LOADING = (arith.DEFAULT_LOAD_G << 16) | arith.DEFAULT_LOAD_R

# GSM training sequence codes 0 and 1 (3GPP TS 45.002, clause 5.2.3)
TRAINING_CODES = (
    (0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1),
)

# 8PSK Gray mapping of three bits to a constellation position (3GPP TS 45.004)
PSK8_POSITION = {
    (1, 1, 1): 0,
    (0, 1, 1): 1,
    (0, 1, 0): 2,
    (0, 0, 0): 3,
    (0, 0, 1): 4,
    (1, 0, 1): 5,
    (1, 0, 0): 6,
    (1, 1, 0): 7,
}


# SYMBOL INDICES
def gmsk_index(symbol, bit):
    return (4 * symbol + 8 * bit) % 16


def psk8_index(symbol, position):
    return (3 * symbol + 2 * position) % 16


def point(index):
    return cmath.exp(1j * math.pi * index / 8)


def training_indices(modulation, code=0):
    """Phase indices of symbols 61..86.

    The 8PSK training sends each code bit on position 0 or 4, so both sets carry the same bits and differ only in
    the symbol rotation.
    """
    bits = TRAINING_CODES[code]
    result = {}
    for offset, bit in enumerate(bits):
        symbol = arith.TRAIN_FIRST + offset
        if modulation == GMSK:
            result[symbol] = gmsk_index(symbol, bit)
        else:
            result[symbol] = psk8_index(symbol, 4 * bit)
    return result


def transmitted_indices(rng, modulation, code=0):
    """Random data with the training sequence in place, symbols 0..147."""
    training = training_indices(modulation, code)
    indices = []
    for symbol in range(TRANSMITTED):
        if symbol in training:
            indices.append(training[symbol])
        elif modulation == GMSK:
            indices.append(gmsk_index(symbol, random_bit(rng)))
        else:
            bits = (random_bit(rng), random_bit(rng), random_bit(rng))
            indices.append(psk8_index(symbol, PSK8_POSITION[bits]))
    return indices


def symbol_error(index, modulation, direction):
    """The nearest wrong point, which is what an equalizer usually picks."""
    if modulation == GMSK:
        return (index + 8) % 16
    return (index + 2 * direction) % 16


# RANDOM DRAWS
# Only random() is used, because Python keeps its sequence fixed across versions and the case files must not change.
def random_bit(rng):
    return int(rng.random() < 0.5)


def random_integer(rng, count):
    return min(int(rng.random() * count), count - 1)


def complex_gaussian(rng, variance):
    radius = math.sqrt(-variance * math.log(1.0 - rng.random()))
    return cmath.rect(radius, 2 * math.pi * rng.random())


# TRAINING PAGE
def solve_linear(matrix, right):
    """Gauss-Jordan elimination with partial pivoting on complex lists."""
    size = len(matrix)
    work = [list(row) + list(extra) for row, extra in zip(matrix, right)]
    for column in range(size):
        pivot_row = max(range(column, size), key=lambda row: abs(work[row][column]))
        work[column], work[pivot_row] = work[pivot_row], work[column]
        pivot = work[column][column]
        work[column] = [value / pivot for value in work[column]]
        for row in range(size):
            if row != column and work[row][column] != 0:
                factor = work[row][column]
                work[row] = [value - factor * lead for value, lead in zip(work[row], work[column])]
    return [row[size:] for row in work]


def gram_of_training(training):
    size = arith.TAPS
    matrix = [[0j] * size for _ in range(size)]
    for symbol in range(arith.LS_FIRST, arith.LS_LAST + 1):
        for l in range(size):
            for m in range(size):
                matrix[l][m] += point(training[symbol - l]).conjugate() * point(training[symbol - m])
    return matrix


def inverse_gram(training):
    """Inverse Gram matrix of the LS window as 16-bit pairs at 2^18."""
    size = arith.TAPS
    identity = [[1.0 + 0j if l == m else 0j for m in range(size)] for l in range(size)]
    inverse = solve_linear(gram_of_training(training), identity)
    result = []
    for l in range(size):
        row = []
        for m in range(size):
            pair = (round(inverse[l][m].real * (1 << 18)), round(inverse[l][m].imag * (1 << 18)))
            if any(abs(part) >= 1 << 15 for part in pair):
                raise ValueError("inverse Gram entry does not fit 16 bits")
            row.append(pair)
        result.append(row)
    return result


def training_words(training):
    words = [0, 0]
    for offset in range(arith.TRAIN_COUNT):
        word, position = divmod(offset, 16)
        words[word] |= training[arith.TRAIN_FIRST + offset] << (4 * position)
    return words


def gram_words(ginv):
    words = [0] * 13
    for l in range(arith.TAPS):
        for m in range(arith.TAPS):
            entry = 5 * l + m
            real, imag = ginv[l][m]
            value = ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
            words[entry // 2] |= value << (32 * (entry % 2))
    return words


def page_image(gmsk_code=0, psk8_code=0):
    gmsk = training_indices(GMSK, gmsk_code)
    psk8 = training_indices(PSK8, psk8_code)
    words = training_words(gmsk) + training_words(psk8)
    words += gram_words(inverse_gram(gmsk)) + gram_words(inverse_gram(psk8))
    words += [0, 0]
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def page_training(words, modulation):
    """Training indices and inverse Gram matrix that a burst of this modulation reads from a page."""
    base = 0 if modulation == GMSK else 2
    training = {}
    for offset in range(arith.TRAIN_COUNT):
        word, position = divmod(offset, 16)
        training[arith.TRAIN_FIRST + offset] = (words[base + word] >> (4 * position)) & 15
    base = 4 if modulation == GMSK else 17
    ginv = [[None] * arith.TAPS for _ in range(arith.TAPS)]
    for entry in range(arith.TAPS * arith.TAPS):
        value = (words[base + entry // 2] >> (32 * (entry % 2))) & 0xFFFFFFFF
        ginv[entry // 5][entry % 5] = (signed(value >> 16, 16), signed(value, 16))
    return training, ginv


# CHANNEL
PULSE_SIGMA = 0.6  # symbols
PULSE_CENTRE = 1.0  # tap of the earliest path
PATH_SPREAD = 1.5  # symbols


def pulse(time):
    return math.exp(-time * time / (2 * PULSE_SIGMA * PULSE_SIGMA))


def multipath_channel(rng, rms, paths=3):
    """Five taps per branch from one set of path delays, faded independently on each antenna.

    Phase 1 samples the same pulses half a symbol later, so the two phases of an antenna get related but distinct
    taps.
    """
    delays = sorted(PATH_SPREAD * rng.random() for _ in range(paths))
    taps = []
    for antenna in range(2):
        gains = [complex_gaussian(rng, math.exp(-delay)) for delay in delays]
        for phase in range(2):
            row = []
            for tap in range(arith.TAPS):
                time = tap + phase / 2 - PULSE_CENTRE
                row.append(sum(gain * pulse(time - delay) for gain, delay in zip(gains, delays)))
            taps.append(row)
    power = sum(abs(value) ** 2 for row in taps for value in row) / arith.BRANCHES
    scale = rms / math.sqrt(power)
    return [[value * scale for value in row] for row in taps]


# NOISE
def white_noise(rng, variance):
    noise = [[complex_gaussian(rng, variance) for _ in range(arith.SYMBOLS)] for _ in range(arith.BRANCHES)]
    covariance = [[variance if i == j else 0.0 for j in range(arith.BRANCHES)] for i in range(arith.BRANCHES)]
    return noise, covariance


def coloured_noise(rng, variance, interference_share=0.8):
    """One interferer seen by both antennas, plus white noise.

    The interferer is low-pass at the half-symbol rate (two-sample average), so phases 0 and 1 of one symbol are
    correlated by one half as well.
    """
    gains = [cmath.rect(1.0, 2 * math.pi * rng.random()) for _ in range(2)]
    raw = [complex_gaussian(rng, 1.0) for _ in range(2 * arith.SYMBOLS + 1)]
    smooth = [(raw[index + 1] + raw[index]) / math.sqrt(2) for index in range(2 * arith.SYMBOLS)]
    interference = variance * interference_share
    floor = variance - interference
    noise = []
    for branch in range(arith.BRANCHES):
        antenna, phase = divmod(branch, 2)
        row = []
        for symbol in range(arith.SYMBOLS):
            value = math.sqrt(interference) * gains[antenna] * smooth[2 * symbol + phase]
            row.append(value + complex_gaussian(rng, floor))
        noise.append(row)
    covariance = []
    for i in range(arith.BRANCHES):
        row = []
        for j in range(arith.BRANCHES):
            same_phase = (i % 2) == (j % 2)
            value = interference * gains[i // 2] * gains[j // 2].conjugate() * (1.0 if same_phase else 0.5)
            if i == j:
                value += floor
            row.append(value)
        covariance.append(row)
    return noise, covariance


# BURST
def hypothesis_offset(hypothesis):
    """Offset of a grid hypothesis in units of 2^-16 turn per half symbol."""
    return arith.HALF_STEP * (hypothesis - 32)


def hertz_offset(hertz):
    return hertz * 65536 / (2 * SYMBOL_RATE_HZ)


@dataclass
class Burst:
    modulation: int
    offset: float  # 2^-16 turn per half symbol
    indices: list  # transmitted phase indices, symbols 0..147
    channel: list  # complex taps by branch and tap
    noise: list  # complex noise by branch and symbol, before the offset
    noise_covariance: list
    samples: list  # integer (I, Q) by branch and symbol
    clipped: int = 0


def received_signal(indices, channel):
    signal = []
    for branch in range(arith.BRANCHES):
        row = []
        for symbol in range(arith.SYMBOLS):
            value = 0j
            for tap in range(arith.TAPS):
                source = symbol - tap
                if 0 <= source < TRANSMITTED:
                    value += channel[branch][tap] * point(indices[source])
            row.append(value)
        signal.append(row)
    return signal


def quantize(value):
    """Round to a 12-bit sample and report whether it clipped."""
    real = round(value.real)
    imag = round(value.imag)
    clipped_real = max(SAMPLE_MIN, min(SAMPLE_MAX, real))
    clipped_imag = max(SAMPLE_MIN, min(SAMPLE_MAX, imag))
    return (clipped_real, clipped_imag), (clipped_real, clipped_imag) != (real, imag)


def make_burst(
    rng,
    modulation,
    offset,
    snr_db,
    rms=400.0,
    noise_kind="white",
    dead_antenna=False,
    silent=False,
    code=0,
):
    """One received burst.

    The SNR is the mean signal power of the four branches over the mean noise power of a branch. A dead antenna
    delivers zero samples on both of its phases, and a silent burst is zero everywhere.
    """
    indices = transmitted_indices(rng, modulation, code)
    channel = multipath_channel(rng, rms)
    variance = rms * rms / 10 ** (snr_db / 10)
    if noise_kind == "white":
        noise, covariance = white_noise(rng, variance)
    elif noise_kind == "coloured":
        noise, covariance = coloured_noise(rng, variance)
    else:
        raise ValueError(noise_kind)
    signal = received_signal(indices, channel)

    samples = []
    clipped = 0
    for branch in range(arith.BRANCHES):
        row = []
        for symbol in range(arith.SYMBOLS):
            if silent or (dead_antenna and branch >= 2):
                row.append((0, 0))
                continue
            turn = offset * (2 * symbol + arith.PHASE_OF_BRANCH[branch]) / 65536
            value = (signal[branch][symbol] + noise[branch][symbol]) * cmath.exp(2j * math.pi * turn)
            sample, hit = quantize(value)
            clipped += hit
            row.append(sample)
        samples.append(row)
    return Burst(modulation, offset, indices, channel, noise, covariance, samples, clipped)


def with_errors(indices, modulation, rng, count):
    """Copy of the decisions with count symbol errors in the data fields."""
    result = list(indices)
    data = [symbol for symbol in range(3, TRANSMITTED - 3) if not arith.TRAIN_FIRST <= symbol <= arith.LS_LAST]
    chosen = set()
    while len(chosen) < count:
        chosen.add(data[random_integer(rng, len(data))])
    for symbol in sorted(chosen):
        direction = 1 if random_bit(rng) else -1
        result[symbol] = symbol_error(result[symbol], modulation, direction)
    return result


# ESTIMATOR
@dataclass
class Pass:
    channel: list  # 16 times the channel, by branch and tap
    filter: dict
    residual: dict
    kept: bool
    beats: list


@dataclass
class Estimate:
    hypothesis: int
    metric: int
    passes: list

    @property
    def clamped(self):
        return any(one.filter["clamped"] for one in self.passes)

    @property
    def kept(self):
        return any(one.kept for one in self.passes)


def pass_beats(filt, channel, samples, hypothesis):
    return arith.tap_beats(filt, channel) + arith.pass_vectors(filt, samples, hypothesis)


def training_estimate(samples, training, ginv, load_r):
    metric, hypothesis, corr, channel = arith.search(samples, training, ginv)
    window = arith.derotated_covariance(samples, hypothesis, arith.LS_FIRST, arith.LS_LAST)
    residual = arith.residual_covariance(window, corr, channel)
    filt = arith.whitening_filter(residual, load_r, arith.KN_TRAINING)
    return hypothesis, metric, channel, filt, residual


def burst_covariance(samples, hypothesis):
    return arith.derotated_covariance(samples, hypothesis, 0, arith.REEST_LAST_SAMPLE)


def reestimate(samples, hypothesis, decisions, previous, load_r, load_g, covariance=None):
    """Channel and filter for the next pass; the previous ones are kept when a Gram pivot is at the floor."""
    gram = arith.gram(decisions)
    corr = arith.cross_correlation(samples, hypothesis, decisions)
    channel, _ = arith.solve_channel(gram, corr, load_g)
    if channel is None:
        return previous.channel, previous.filter, previous.residual, True
    if covariance is None:
        covariance = burst_covariance(samples, hypothesis)
    residual = arith.residual_covariance(covariance, corr, channel)
    filt = arith.whitening_filter(residual, load_r, arith.KN_REEST)
    return channel, filt, residual, False


def estimate_burst(samples, training, ginv, decisions, loading=DEFAULT_LOADING):
    """All three passes of one burst; decisions holds the two lists returned after passes 0 and 1."""
    load_r = loading & 0xFFFF
    load_g = (loading >> 16) & 0xFFFF
    hypothesis, metric, channel, filt, residual = training_estimate(samples, training, ginv, load_r)
    beats = pass_beats(filt, channel, samples, hypothesis)
    passes = [Pass(channel, filt, residual, False, beats)]

    covariance = burst_covariance(samples, hypothesis)
    for returned in decisions[: PASSES - 1]:
        channel, filt, residual, kept = reestimate(
            samples, hypothesis, returned, passes[-1], load_r, load_g, covariance
        )
        beats = pass_beats(filt, channel, samples, hypothesis)
        passes.append(Pass(channel, filt, residual, kept, beats))
    return Estimate(hypothesis, metric, passes)


# PORT WORDS
def pack_sample(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def unpack_sample(value):
    return (signed(value >> 12, 12), signed(value, 12))


def burst_words(samples, antenna):
    phase0 = samples[2 * antenna]
    phase1 = samples[2 * antenna + 1]
    return [(pack_sample(phase0[n]) << 24) | pack_sample(phase1[n]) for n in range(arith.SYMBOLS)]


def samples_of_words(antenna0, antenna1):
    samples = [[], [], [], []]
    for antenna, words in enumerate((antenna0, antenna1)):
        for word in words:
            samples[2 * antenna].append(unpack_sample(word >> 24))
            samples[2 * antenna + 1].append(unpack_sample(word))
    return samples


def decision_beats(decisions):
    beats = []
    for beat in range(DECISION_BEATS):
        value = 0
        for slot in range(4):
            index = decisions[4 * beat + slot]
            value |= (0 if index is None else index & 15) << (4 * slot)
        beats.append(value)
    return beats


def decisions_of_beats(beats):
    return [(beats[symbol // 4] >> (4 * (symbol % 4))) & 15 for symbol in range(TRANSMITTED)]


def unpack_vector(word):
    """Four complex 8-bit values, branch 0 first."""
    values = []
    for branch in range(arith.BRANCHES):
        field_value = (word >> (48 - 16 * branch)) & 0xFFFF
        values.append(complex(signed(field_value >> 8, 8), signed(field_value, 8)))
    return values
