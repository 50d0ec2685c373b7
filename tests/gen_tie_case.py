#!/usr/bin/env python3
import pathlib
import sys
import types

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import cfe_arith as arith  # noqa: E402
import cfe_model as model  # noqa: E402
import gen_cases  # noqa: E402

# BURST
# Hypotheses 12 and 51 turn sample phase 140 (symbol 70, phase 0) onto the same table entry,
# and every other sample is zero, so the two see the same derotated window and tie. With two
# lanes they run on different lanes, and 12 must win. The sample is near full scale, and the
# imaginary part of its rotation by pi/8 at tap 1 lies only 0.01 of a unit above a rounding
# step, where a small error in lane 1's products turns the rounding and moves the winner.
LOW = 12
HIGH = 51
SYMBOL = 70
SAMPLE = (2044, 2047)

samples = [[(0, 0)] * arith.SYMBOLS for _ in range(arith.BRANCHES)]
samples[0][SYMBOL] = SAMPLE
decisions = [[0] * model.TRANSMITTED, [0] * model.TRANSMITTED]
page = model.page_image()
training, ginv = model.page_training(page, model.PSK8)

# TIE
metrics = [arith.lane(samples, k, training, ginv)[0] for k in range(arith.GRID)]
best = min(metrics)
tied = [k for k in range(arith.GRID) if metrics[k] == best]
if tied != [LOW, HIGH]:
    sys.exit(f"hypotheses {tied} share the lowest metric, expected {[LOW, HIGH]}")

# CASE FILE
estimate = model.estimate_burst(samples, training, ginv, decisions)
case = {
    "burst": types.SimpleNamespace(samples=samples),
    "page": page,
    "decisions": decisions,
    "loading": model.DEFAULT_LOADING,
    "estimate": estimate,
    "modulation": model.PSK8,
}
path = gen_cases.CASE_FOLDER / "psk8_tie.hex"
path.write_text(gen_cases.image_text(gen_cases.case_image(case)))
print(
    f"{path.name}: winner {estimate.hypothesis}, metric {best},"
    f" clamped {int(estimate.clamped)}, kept {int(estimate.kept)}"
)
