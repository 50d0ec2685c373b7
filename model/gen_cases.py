#!/usr/bin/env python3
"""Writes the testbench cases tests/cases/<name>.hex from the burst model.

Every case is drawn from random.Random(SEED * 1000 + number), with number from the CASES table, so a rerun writes
the same files byte for byte. The word layout of a file is given in tests/cases/README.rst.
"""

import argparse
import pathlib
import random
import sys

import cfe_arith as arith
import cfe_model as model

SEED = 1
IMAGE_WORDS = 904
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE_FOLDER = REPOSITORY / "tests" / "cases"


# CASE TABLE
# name: number, modulation, hypothesis, SNR, options
CASES = {
    "gmsk_nominal": (1, model.GMSK, 41, 20.0, {}),
    "psk8_nominal": (2, model.PSK8, 22, 20.0, {}),
    "gmsk_edge_low": (3, model.GMSK, 0, 20.0, {}),
    "psk8_edge_high": (4, model.PSK8, 63, 20.0, {}),
    "dead_antenna": (5, model.GMSK, 37, 20.0, {"dead_antenna": True}),
    "all_zero": (6, model.GMSK, 32, 20.0, {"silent": True, "zero_decisions": True}),
    "high_snr": (7, model.GMSK, 50, 30.0, {}),
    "decision_errors": (8, model.PSK8, 28, 20.0, {"errors": (6, 2)}),
    "coloured": (9, model.GMSK, 45, 20.0, {"noise_kind": "coloured", "loading": 0x0040051F}),
    "gram_kept": (10, model.GMSK, 27, 20.0, {"loading": 0x4000028F}),
    "gram_carry": (11, model.PSK8, 9, 20.0, {"errors": (6, 6), "long_carry": True}),
}


# LONG CARRY
# The Gram sums add each term to the partial sum on a Kogge-Stone adder, where the carry into bit 11 is
# the level-8 merge of the group of bits 3 to 10 with the group of bits 0 to 2. Only when bits 3 to 10
# of the two operands all differ and bits 0 to 2 give no carry does the low group decide that carry.
# Random decisions seldom produce this, so the decisions of gram_carry are drawn until they do.
def takes_long_carry(total, term):
    return ((total ^ term) >> 3) & 0xFF == 0xFF and (total & 7) + (term & 7) < 8


def long_carries(decisions, part):
    """(lag, symbol) of every Gram partial sum, real (part 0) or imaginary (1), that takes the long carry."""
    found = []
    for lag in range(1, arith.TAPS):
        total = 0
        for symbol in range(arith.REEST_LAST_SAMPLE + 1):
            term = 0
            if arith.decision_valid(decisions, symbol) and arith.decision_valid(decisions, symbol - lag):
                term = arith.unit_phasor(decisions[symbol - lag] - decisions[symbol])[part]
            if takes_long_carry(total, term):
                found.append((lag, symbol))
            total += term
    return found


def carry_decisions(indices, modulation, rng, count, part):
    while True:
        decisions = model.with_errors(indices, modulation, rng, count)
        if long_carries(decisions, part):
            return decisions


# CASE CONSTRUCTION
def build_case(name):
    """Burst, page, decisions and model estimate of one case."""
    number, modulation, hypothesis, snr_db, options = CASES[name]
    rng = random.Random(SEED * 1000 + number)
    burst = model.make_burst(
        rng,
        modulation,
        model.hypothesis_offset(hypothesis),
        snr_db,
        noise_kind=options.get("noise_kind", "white"),
        dead_antenna=options.get("dead_antenna", False),
        silent=options.get("silent", False),
    )

    if options.get("zero_decisions"):
        decisions = [[0] * model.TRANSMITTED, [0] * model.TRANSMITTED]
    elif options.get("long_carry"):
        # real sums after pass 0, imaginary sums after pass 1
        decisions = [carry_decisions(burst.indices, modulation, rng, count, part)
                     for part, count in enumerate(options["errors"])]
    else:
        errors = options.get("errors", (0, 0))
        decisions = [model.with_errors(burst.indices, modulation, rng, count) for count in errors]

    page = model.page_image()
    training, ginv = model.page_training(page, modulation)
    loading = options.get("loading", model.DEFAULT_LOADING)
    estimate = model.estimate_burst(burst.samples, training, ginv, decisions, loading)
    return {
        "burst": burst,
        "page": page,
        "decisions": decisions,
        "loading": loading,
        "estimate": estimate,
        "modulation": modulation,
        "hypothesis": hypothesis,
    }


def meta_word(estimate, modulation):
    return estimate.hypothesis | (modulation << 8) | (int(estimate.clamped) << 9) | (int(estimate.kept) << 10)


def case_image(case):
    samples = case["burst"].samples
    estimate = case["estimate"]
    image = list(case["page"])
    image += model.burst_words(samples, 0)
    image += model.burst_words(samples, 1)
    for returned in case["decisions"]:
        image += model.decision_beats(returned)
    for one in estimate.passes:
        image += one.beats
    image.append(meta_word(estimate, case["modulation"]))
    image.append(case["loading"])
    image.append(0)
    if len(image) != IMAGE_WORDS:
        raise RuntimeError(f"image has {len(image)} words")
    return image


def image_text(image):
    return "".join(f"{word & (2**64 - 1):016x}\n" for word in image)


def saturated_values(estimate):
    count = 0
    for one in estimate.passes:
        for word in one.beats[arith.TAPS :]:
            for value in model.unpack_vector(word):
                count += max(abs(value.real), abs(value.imag)) >= 127
    return count


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=CASE_FOLDER)
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names:
        case = build_case(name)
        if case["burst"].clipped:
            print(f"{name}: {case['burst'].clipped} samples clipped to 12 bits", file=sys.stderr)
        (arguments.out / f"{name}.hex").write_text(image_text(case_image(case)))
        estimate = case["estimate"]
        print(
            f"{name:16s} winner {estimate.hypothesis:2d} (true {case['hypothesis']:2d})"
            f"  clamped {int(estimate.clamped)}  kept {int(estimate.kept)}"
            f"  saturated {saturated_values(estimate)}  clipped {case['burst'].clipped}"
        )
    return 0


if __name__ == "__main__":
    sys.exit(main())
