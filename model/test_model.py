import functools
import math
import random
import re

import numpy as np
import pytest

import cfe_arith as arith
import cfe_model as model
import gen_cases

CASE_NAMES = list(gen_cases.CASES)
SIGNAL_CASES = [name for name in CASE_NAMES if name != "all_zero"]
HEX_LINE = re.compile(r"[0-9a-f]{16}")

# R against the direct residual at 30 dB, in units of the noise level sqrt(R_ii R_jj). The four fractional bits of
# H and the rounding of the derotated samples leave up to about 0.3 there.
DIRECT_TOLERANCE = 0.4
# R against the true noise covariance at 25 dB
NOISE_TOLERANCE = 0.1
# one pass against another, in dB of coherent matched-filter SINR
PASS_MARGIN_DB = 0.5


# HELPERS
@functools.lru_cache(maxsize=None)
def case(name):
    return gen_cases.build_case(name)


@functools.lru_cache(maxsize=None)
def burst(seed, modulation, hypothesis, snr_db, **options):
    offset = options.pop("hertz", None)
    offset = model.hypothesis_offset(hypothesis) if offset is None else model.hertz_offset(offset)
    return model.make_burst(random.Random(seed), modulation, offset, snr_db, **options)


def page_set(modulation):
    return model.page_training(model.page_image(), modulation)


def full_matrix(upper):
    matrix = np.zeros((arith.BRANCHES, arith.BRANCHES), complex)
    for (i, j), value in upper.items():
        matrix[i, j] = complex(*value)
        matrix[j, i] = complex(value[0], -value[1])
    return matrix


def regressors(decisions, symbol, last_decision):
    values = []
    for tap in range(arith.TAPS):
        source = symbol - tap
        present = 0 <= source <= last_decision and decisions[source] is not None
        values.append(model.point(decisions[source]) if present else 0)
    return np.array(values)


def direct_residual(samples, hypothesis, channel, decisions):
    """Sum of e e^H over symbols 0..151 from the derotated samples and the 16-times channel."""
    window = arith.derotated_window(samples, hypothesis, 0, arith.REEST_LAST_SAMPLE)
    taps = np.array([[complex(*channel[b][l]) / 16 for l in range(arith.TAPS)] for b in range(arith.BRANCHES)])
    total = np.zeros((arith.BRANCHES, arith.BRANCHES), complex)
    for symbol in range(arith.REEST_LAST_SAMPLE + 1):
        received = np.array([complex(*window[b][symbol]) for b in range(arith.BRANCHES)])
        error = received - taps @ regressors(decisions, symbol, arith.LAST_DECISION)
        total += np.outer(error, error.conj())
    return total


def noise_level_mismatch(estimate, reference):
    level = np.sqrt(np.outer(np.diag(reference).real, np.diag(reference).real))
    return float(np.max(np.abs(estimate - reference) / level))


def true_noise_covariance(one_burst, last_symbol):
    noise = np.array(one_burst.noise)[:, : last_symbol + 1]
    return noise @ noise.conj().T / noise.shape[1]


def coherent_sinr_db(one_pass, one_burst, hypothesis):
    """SINR of a coherent matched filter built from the tap beats, against the true channel and noise.

    The true channel is turned by the mean of the offset left after derotation over symbols 0..151, and the
    quadrature part of the filter output counts as interference, so a phase error of the taps costs SINR.
    """
    mantissa = one_pass.filter["mantissa"]
    whitening = np.zeros((arith.BRANCHES, arith.BRANCHES), complex)
    for (i, j), value in mantissa.items():
        whitening[i, j] = complex(*value) / 2.0 ** one_pass.filter["out_shift"]

    left = one_burst.offset - model.hypothesis_offset(hypothesis)
    symbols = np.arange(arith.REEST_LAST_SAMPLE + 1)
    drift = [np.mean(np.exp(2j * np.pi * left * (2 * symbols + phase) / 65536)) for phase in arith.PHASE_OF_BRANCH]
    true = (whitening @ (np.array(drift)[:, None] * np.array(one_burst.channel))).T
    seen = np.array([model.unpack_vector(word) for word in one_pass.beats[: arith.TAPS]])
    noise = whitening @ np.array(one_burst.noise_covariance) @ whitening.conj().T

    gain = np.sum(seen.conj() * true)
    interference = sum((row.conj() @ noise @ row).real for row in seen) + gain.imag**2
    return 10 * math.log10(gain.real**2 / interference)


def rotate_samples(samples, phase):
    return [[arith.derotate(sample, phase) for sample in row] for row in samples]


# CASE FILES
def case_file_problems(text, expected):
    lines = text.split("\n")
    if lines[-1] != "":
        return ["no newline at the end"]
    lines = lines[:-1]
    problems = []
    if len(lines) != gen_cases.IMAGE_WORDS:
        problems.append(f"{len(lines)} lines")
    for number, line in enumerate(lines):
        if not HEX_LINE.fullmatch(line):
            problems.append(f"line {number} is not 16 hex digits")
    if text != expected:
        problems.append("differs from the generator")
    return problems


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_matches_generator(name):
    path = gen_cases.CASE_FOLDER / f"{name}.hex"
    assert path.is_file(), f"{path} missing, run model/gen_cases.py"
    expected = gen_cases.image_text(gen_cases.case_image(case(name)))
    assert case_file_problems(path.read_text(), expected) == []


@pytest.mark.parametrize("fault", ["comment line", "changed beat", "short file"])
def test_case_file_check_catches(fault):
    expected = gen_cases.image_text(gen_cases.case_image(case("gmsk_nominal")))
    lines = expected.split("\n")
    if fault == "comment line":
        lines.insert(0, "// gmsk_nominal")
    elif fault == "changed beat":
        lines[500] = f"{int(lines[500], 16) ^ 1:016x}"
    else:
        lines = lines[:-2] + [""]
    assert case_file_problems("\n".join(lines), expected) != []


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_round_trip(name):
    """Decode the file as the testbench loads it and rerun the model on what it holds."""
    words = [int(line, 16) for line in (gen_cases.CASE_FOLDER / f"{name}.hex").read_text().split()]
    meta = words[901]
    modulation = (meta >> 8) & 1
    training, ginv = model.page_training(words[0:32], modulation)
    assert training == model.training_indices(modulation)
    assert ginv == model.inverse_gram(training)

    samples = model.samples_of_words(words[32:188], words[188:344])
    decisions = [model.decisions_of_beats(words[344:381]), model.decisions_of_beats(words[381:418])]
    estimate = model.estimate_burst(samples, training, ginv, decisions, words[902])
    for number, first in enumerate((418, 579, 740)):
        assert estimate.passes[number].beats == words[first : first + 161], f"pass {number}"
    assert meta & 0x3F == estimate.hypothesis
    assert (meta >> 9) & 1 == estimate.clamped
    assert (meta >> 10) & 1 == estimate.kept
    assert meta >> 11 == 0 and (meta >> 6) & 3 == 0
    assert words[903] == 0


# BURST MODEL
@pytest.mark.parametrize("name", CASE_NAMES)
def test_cases_do_not_clip(name):
    one_burst = case(name)["burst"]
    peak = max(max(abs(part) for part in sample) for row in one_burst.samples for sample in row)
    assert one_burst.clipped == 0
    assert peak < model.SAMPLE_MAX


def test_clipping_is_counted():
    loud = model.make_burst(random.Random(5), model.GMSK, 0, 20.0, rms=3000.0)
    assert loud.clipped > 0
    assert max(max(abs(part) for part in sample) for row in loud.samples for sample in row) == 2048


def test_decision_errors_case():
    built = case("decision_errors")
    transmitted = built["burst"].indices
    wrong = [sum(a != b for a, b in zip(returned, transmitted)) for returned in built["decisions"]]
    assert wrong == [6, 2]
    for name in ("gmsk_nominal", "psk8_nominal"):
        assert case(name)["decisions"] == [case(name)["burst"].indices] * 2


def test_gram_carry_case():
    built = case("gram_carry")
    transmitted = built["burst"].indices
    wrong = [sum(a != b for a, b in zip(returned, transmitted)) for returned in built["decisions"]]
    assert wrong == [6, 6]
    assert gen_cases.long_carries(built["decisions"][0], 0)
    assert gen_cases.long_carries(built["decisions"][1], 1)


def test_long_carry_condition():
    # The low group decides the carry into bit 11 exactly when forcing its carry out to 1 changes that carry.
    rng = random.Random(11)
    for _ in range(20000):
        total = rng.randrange(-(1 << 22), 1 << 22)
        term = rng.randrange(-(1 << 22), 1 << 22)
        if rng.random() < 0.5:
            term = (term & ~0x7F8) | (~total & 0x7F8)
        carry = ((total & 0x7FF) + (term & 0x7FF)) >> 11
        forced = (((total >> 3) & 0xFF) + ((term >> 3) & 0xFF) + 1) >> 8
        assert gen_cases.takes_long_carry(total, term) == (carry != forced)


@pytest.mark.parametrize("name", SIGNAL_CASES)
def test_phases_have_distinct_taps(name):
    channel = np.array(case(name)["burst"].channel)
    for antenna in range(2):
        phase0, phase1 = channel[2 * antenna], channel[2 * antenna + 1]
        assert np.linalg.norm(phase0 - phase1) > 0.2 * np.linalg.norm(phase0)


# OFFSET SEARCH
@pytest.mark.parametrize("name", SIGNAL_CASES)
def test_search_finds_offset(name):
    built = case(name)
    assert built["estimate"].hypothesis == built["hypothesis"]


def test_search_misses_with_other_training_code():
    built = case("gmsk_nominal")
    training = model.training_indices(model.GMSK, code=1)
    _, hypothesis, _, _ = arith.search(built["burst"].samples, training, model.inverse_gram(training))
    assert hypothesis != built["hypothesis"]


# RESIDUAL COVARIANCE FROM SUFFICIENT STATISTICS (DR-02)
def reestimate_mismatch(hypothesis, variant):
    one_burst = burst(41, model.GMSK, hypothesis, 30.0)
    training, ginv = page_set(model.GMSK)
    winner, _, trained_channel, _, _ = model.training_estimate(one_burst.samples, training, ginv, arith.DEFAULT_LOAD_R)
    assert winner == hypothesis

    decisions = one_burst.indices
    corr = arith.cross_correlation(one_burst.samples, winner, decisions)
    channel, _ = arith.solve_channel(arith.gram(decisions), corr, arith.DEFAULT_LOAD_G)
    covariance = model.burst_covariance(one_burst.samples, winner)
    if variant == "raw covariance":
        covariance = arith.sample_covariance(one_burst.samples, 0, arith.REEST_LAST_SAMPLE)
    if variant == "training channel":
        channel = trained_channel
    residual = full_matrix(arith.residual_covariance(covariance, corr, channel)) / 16
    return noise_level_mismatch(residual, direct_residual(one_burst.samples, winner, channel, decisions))


@pytest.mark.parametrize("hypothesis", [32, 0, 41, 36])
def test_reestimate_matches_direct_residual(hypothesis):
    assert reestimate_mismatch(hypothesis, None) < DIRECT_TOLERANCE


@pytest.mark.parametrize("fault", ["raw covariance", "training channel"])
def test_direct_residual_check_catches(fault):
    assert reestimate_mismatch(48, fault) > DIRECT_TOLERANCE


# GUARD SYMBOLS (DR-03)
GUARD_HYPOTHESES = [32, 37, 4, 53, 27]


def guard_ratios(hypothesis, include_guard, monkeypatch):
    """Diagonal of the re-estimated R over that of the noise actually added to symbols 0..151.

    The re-estimate uses the true hypothesis, so that a search miss cannot hide in the result.
    """
    one_burst = burst(100 + hypothesis, model.GMSK, hypothesis, 25.0)
    decisions = list(one_burst.indices)
    last_sample = arith.REEST_LAST_SAMPLE

    if include_guard:
        # decide the guard symbols as an equalizer would if asked, and widen the sums to the end of the burst
        rng = random.Random(44)
        guard = range(model.TRANSMITTED, arith.SYMBOLS)
        decisions += [model.gmsk_index(symbol, model.random_bit(rng)) for symbol in guard]
        last_sample = arith.SYMBOLS - 1
        monkeypatch.setattr(arith, "LAST_DECISION", last_sample)
        monkeypatch.setattr(arith, "REEST_LAST_SAMPLE", last_sample)

    corr = arith.cross_correlation(one_burst.samples, hypothesis, decisions)
    channel, _ = arith.solve_channel(arith.gram(decisions), corr, arith.DEFAULT_LOAD_G)
    covariance = arith.derotated_covariance(one_burst.samples, hypothesis, 0, last_sample)
    residual = arith.residual_covariance(covariance, corr, channel)
    estimate = np.diag(full_matrix(residual)).real / (16 * (last_sample + 1))
    return estimate / np.diag(true_noise_covariance(one_burst, arith.REEST_LAST_SAMPLE)).real


@pytest.mark.parametrize("hypothesis", GUARD_HYPOTHESES)
def test_guard_excluded_at_25db(hypothesis, monkeypatch):
    ratios = guard_ratios(hypothesis, False, monkeypatch)
    assert np.all(np.abs(ratios - 1) <= NOISE_TOLERANCE), ratios


def test_guard_included_breaks_covariance(monkeypatch):
    ratios = guard_ratios(37, True, monkeypatch)
    assert np.all(ratios > 1 + NOISE_TOLERANCE), ratios
    assert np.mean(ratios) > 2, ratios


def test_guard_excluded_from_model_sums():
    one_burst = burst(137, model.GMSK, 37, 25.0)
    decisions = list(one_burst.indices) + [0] * (arith.SYMBOLS - model.TRANSMITTED)
    corr = arith.cross_correlation(one_burst.samples, 37, decisions)
    assert corr == arith.cross_correlation(one_burst.samples, 37, one_burst.indices)
    assert arith.gram(decisions) == arith.gram(one_burst.indices)


# SINGULAR INPUTS (DR-07, DR-18)
def assert_finite_filter(filt):
    for value in filt["mantissa"].values():
        assert all(isinstance(part, int) and -(1 << 15) <= part < 1 << 15 for part in value)
    assert -64 <= filt["out_shift"] < 64
    assert filt["factored"]["loading"] >= arith.LOAD_FLOOR > 0
    assert all(value > 0 for value, _ in (filt["factored"]["lower"][(j, j)] for j in range(arith.BRANCHES)))


def test_dead_antenna_finite():
    built = case("dead_antenna")
    estimate = built["estimate"]
    for one in estimate.passes:
        assert_finite_filter(one.filter)
        factored = one.filter["factored"]
        # a zero branch leaves its pivot exactly at the loading, so it is at the floor without a clamp
        assert factored["clamped"] == [False] * 4
        assert factored["at_floor"] == [False, False, True, True]
        assert all(one.channel[branch] == [(0, 0)] * arith.TAPS for branch in (2, 3))
        vectors = [model.unpack_vector(word) for word in one.beats]
        assert all(vector[2] == 0 and vector[3] == 0 for vector in vectors)
        assert any(vector[0] != 0 for vector in vectors)
    assert estimate.clamped
    assert not estimate.kept
    assert gen_cases.meta_word(estimate, model.GMSK) == 37 | 1 << 9


def test_all_zero_finite():
    built = case("all_zero")
    estimate = built["estimate"]
    assert estimate.hypothesis == 0
    assert estimate.metric == 0
    for one in estimate.passes:
        assert_finite_filter(one.filter)
        factored = one.filter["factored"]
        assert factored["shift"] == 0
        assert factored["loading"] == arith.LOAD_FLOOR
        assert factored["clamped"] == [False] * 4
        assert factored["at_floor"] == [True] * 4
        assert set(one.beats) == {0}
    # all-zero decisions leave the Gram matrix full rank through the burst edges, so nothing is kept
    assert estimate.clamped
    assert not estimate.kept
    assert gen_cases.meta_word(estimate, model.GMSK) == 1 << 9


@pytest.mark.parametrize("name", ["all_zero", "dead_antenna"])
def test_zero_floor_divides_by_zero(name, monkeypatch):
    monkeypatch.setattr(arith, "LOAD_FLOOR", 0)
    built = case(name)
    training, ginv = page_set(model.GMSK)
    with pytest.raises(ZeroDivisionError):
        model.training_estimate(built["burst"].samples, training, ginv, 0)


def test_gram_kept_repeats_pass_0():
    estimate = case("gram_kept")["estimate"]
    assert estimate.kept and [one.kept for one in estimate.passes] == [False, True, True]
    assert estimate.passes[1].beats == estimate.passes[0].beats
    assert estimate.passes[2].beats == estimate.passes[0].beats

    built = case("gram_kept")
    training, ginv = page_set(model.GMSK)
    default = model.estimate_burst(built["burst"].samples, training, ginv, built["decisions"])
    assert not default.kept
    assert default.passes[1].beats != default.passes[0].beats


# RE-ESTIMATION WITH AN OFF-GRID OFFSET (DR-15)
def offset_pass_sinrs(fault):
    one_burst = burst(45, model.GMSK, None, 20.0, hertz=915.0)
    training, ginv = page_set(model.GMSK)
    decisions = [one_burst.indices, one_burst.indices]
    estimate = model.estimate_burst(one_burst.samples, training, ginv, decisions)
    assert estimate.hypothesis == 41
    if fault is None:
        return [coherent_sinr_db(one, one_burst, 41) for one in estimate.passes]

    samples = one_burst.samples
    hypothesis = estimate.hypothesis
    if fault == "raw samples":
        reestimate_samples, reestimate_hypothesis = samples, 32
    else:
        start = arith.sample_phase(hypothesis, arith.LS_FIRST, 0)
        reestimate_samples, reestimate_hypothesis = rotate_samples(samples, start), hypothesis
    corr = arith.cross_correlation(reestimate_samples, reestimate_hypothesis, one_burst.indices)
    channel, _ = arith.solve_channel(arith.gram(one_burst.indices), corr, arith.DEFAULT_LOAD_G)
    covariance = model.burst_covariance(reestimate_samples, reestimate_hypothesis)
    residual = arith.residual_covariance(covariance, corr, channel)
    filt = arith.whitening_filter(residual, arith.DEFAULT_LOAD_R, arith.KN_REEST)
    wrong = model.Pass(channel, filt, residual, False, model.pass_beats(filt, channel, samples, hypothesis))
    return [coherent_sinr_db(estimate.passes[0], one_burst, 41), coherent_sinr_db(wrong, one_burst, 41)]


def test_reestimate_with_offset():
    sinrs = offset_pass_sinrs(None)
    assert sinrs[1] >= sinrs[0] - PASS_MARGIN_DB, sinrs
    assert sinrs[2] >= sinrs[0] - PASS_MARGIN_DB, sinrs
    assert sinrs[0] > 15, sinrs


@pytest.mark.parametrize("fault", ["raw samples", "phase from symbol 65"])
def test_offset_check_catches(fault):
    sinrs = offset_pass_sinrs(fault)
    assert sinrs[1] < sinrs[0] - PASS_MARGIN_DB, sinrs


# TRAINING SET PER MODULATION (DR-16)
@pytest.mark.parametrize(
    "modulation, page_modulation",
    [(model.PSK8, model.PSK8), (model.PSK8, model.GMSK), (model.GMSK, model.GMSK), (model.GMSK, model.PSK8)],
)
def test_training_set_per_modulation(modulation, page_modulation):
    hypothesis = 22
    one_burst = burst(46 + modulation, modulation, hypothesis, 20.0)
    training, ginv = page_set(page_modulation)
    metric, found, _, _ = arith.search(one_burst.samples, training, ginv)
    energy = sum(
        value[0] ** 2 + value[1] ** 2
        for window in arith.derotated_window(one_burst.samples, found, arith.LS_FIRST, arith.LS_LAST)
        for value in window.values()
    )
    explained = 1 - metric / (16 * energy)
    if modulation == page_modulation:
        assert found == hypothesis
        assert explained > 0.95
    else:
        # the other set turns 1/16 turn a symbol against the burst, far outside the grid
        assert abs(found - hypothesis) > 1
        assert explained < 0.5
