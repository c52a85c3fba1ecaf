"""Fixed-point rate against the double-precision reference.

Class (a) is every group without saturation whose sqrt(X) 2^-s is at least 4;
class (b) is every other group. The largest class (a) error is held to
BOUND_PER_LAYER = 0.02 bit, where the default run (4,000 groups, seed 1)
measures 0.0105 and a 50,000-group run (seed 29) 0.0145. The mean is held to
MEAN_BOUND_PER_LAYER = 0.002 bit against 0.00085 and 0.00086 measured, which
catches a small systematic error that the largest error would hide.
"""

import math
import random
import sys

import tables
from qr_model import evaluate_group
from reference import reference_rate, reference_diagonals

BOUND_PER_LAYER = 0.02
MEAN_BOUND_PER_LAYER = 0.002
GROUPS = 4000
SEED = 1


def random_channel(generator, layers, amplitude):
    columns = []
    for column in range(layers):
        elements = []
        for row in range(16):
            real = int(round(generator.gauss(0.0, amplitude)))
            imag = int(round(generator.gauss(0.0, amplitude)))
            elements.append((max(-32768, min(32767, real)), max(-32768, min(32767, imag))))
        columns.append(elements)
    return columns


def random_group(generator):
    shift = generator.randint(2, 5)
    layers = generator.randint(1, 8)
    # Stored rms of 32 to 1024 units: a channel a few units high is dominated by
    # the element quantization, which no shift setting would choose
    stored_amplitude = 2 ** generator.uniform(5.0, 10.0)
    amplitude = min(8000.0, stored_amplitude * 2 ** shift)
    snr_db = generator.uniform(-10.0, 40.0)
    noise = int(min((1 << 32) - 1, amplitude * amplitude * 2 / 10 ** (snr_db / 10)))

    # Extremes
    draw = generator.random()
    if draw < 0.05:
        noise = generator.choice([0, 1, 200, 256, 1500])
    elif draw < 0.08:
        amplitude = 40000.0
    return random_channel(generator, layers, amplitude), noise, shift


def review_case():
    """Column 0 = (16000, 12000, 0 ...), column 1 = (16000, 0 ...), shift 2, no noise."""
    column0 = [(16000, 0), (12000, 0)] + [(0, 0)] * 14
    column1 = [(16000, 0)] + [(0, 0)] * 15
    return [column0, column1], 0, 2


def error_bits(columns, noise, shift):
    result = evaluate_group(columns, noise, shift)
    error = abs(result.rate / 2048.0 - reference_rate(columns, noise, shift))
    return result, error


def main(groups=GROUPS, seed=SEED):
    generator = random.Random(seed)
    classes = {"a": [], "b": []}
    worst = {"a": "", "b": ""}
    worst_value = {"a": -1.0, "b": -1.0}
    for index in range(groups):
        columns, noise, shift = random_group(generator)
        result, error = error_bits(columns, noise, shift)
        regular = result.saturations == 0 and math.sqrt(noise) * 2.0 ** -shift >= 4.0
        name = "a" if regular else "b"
        per_layer = error / len(columns)
        classes[name].append(per_layer)
        if per_layer > worst_value[name]:
            worst[name] = "%.4f bit at K=%d, X=%d, shift %d, %d saturations" % (
                error, len(columns), noise, shift, result.saturations)
            worst_value[name] = per_layer

    # Review case
    columns, noise, shift = review_case()
    result, error = error_bits(columns, noise, shift)
    float_diagonal = reference_diagonals(columns, noise, shift)[1] / 4 ** shift
    print("review case: r_11^2 fixed %d, float %.3f (stored units), rate error %.5f bit"
          % (result.norms[1], float_diagonal, error))

    for name in ("a", "b"):
        values = classes[name]
        print("class %s: %d groups, max %.5f bit/layer, mean %.5f bit/layer, worst group %s"
              % (name, len(values), max(values), sum(values) / len(values), worst[name]))

    review_ok = abs(result.norms[1] / float_diagonal - 1.0) < 1e-3
    mean_a = sum(classes["a"]) / len(classes["a"])
    bound_ok = max(classes["a"]) <= BOUND_PER_LAYER and mean_a <= MEAN_BOUND_PER_LAYER
    print("Over %d groups (seed %d) the fixed-point rate differs from the double-precision "
          "reference by at most %.4f bit per layer (mean %.5f) in class (a), against bounds "
          "of %.3f and %.3f, and by at most %.4f bit per layer (mean %.5f) in class (b), where the "
          "sigma floor, coarse sigma rounding and saturation dominate. The review case's "
          "second squared diagonal is %d against %.1f in floating point. Result: %s."
          % (groups, seed, max(classes["a"]), mean_a, BOUND_PER_LAYER, MEAN_BOUND_PER_LAYER,
             max(classes["b"]), sum(classes["b"]) / len(classes["b"]), result.norms[1],
             float_diagonal, "PASS" if bound_ok and review_ok else "FAIL"))
    return 0 if bound_ok and review_ok else 1


def perturb_table():
    # 0.015 bit too high over a fifth of the LOG2 range: must fail the mean bound
    for index in range(40, 60):
        tables.TL[index] += 1000


if __name__ == "__main__":
    if "--bad" in sys.argv[1:]:
        perturb_table()
        print("TL[40..59] perturbed by +1000: this run must fail")
    arguments = [int(value) for value in sys.argv[1:] if value != "--bad"]
    sys.exit(main(*arguments))
