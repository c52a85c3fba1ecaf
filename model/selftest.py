"""Self-test of the fixed-point model; with --bad the RSQ table is perturbed and the test must fail."""

import math
import random
import sys

import tables
from qr_model import rsq, log2_fixed, evaluate_group
from reference import reference_rate
from accuracy import random_group, BOUND_PER_LAYER

RSQ_TOLERANCE = 2.0 ** -15

# Interpolation 1.1e-5, two table roundings 7.6e-6 each, and the 10-bit
# fraction 1.1e-5 add up to 3.8e-5, above 2^-15
LOG2_TOLERANCE = 2.0 ** -14


def rsq_values():
    values = list(range(1, 4096))
    for index in range(tables.RSQ_FIRST, tables.RSQ_LAST + 1):
        for fraction in (0, 1, 511, 1023):
            mantissa = (index << 24) | (fraction << 14)
            for shift in (0, 2, 8, 16, 24):
                values.append(mantissa >> shift)
    generator = random.Random(11)
    values += [int(2 ** generator.uniform(0.0, 32.0)) for count in range(20000)]
    values.append((1 << 32) - 1)
    return [value for value in values if 1 <= value < 1 << 32]


def check_rsq():
    worst = 0.0
    for value in rsq_values():
        y1, t = rsq(value)
        worst = max(worst, abs(y1 * 2.0 ** (t - 32) * math.sqrt(value) - 1.0))
    print("RSQ relative error: max %.3g (limit %.3g)" % (worst, RSQ_TOLERANCE))
    return worst <= RSQ_TOLERANCE


def check_log2():
    generator = random.Random(12)
    values = list(range(1, 4096)) + [int(2 ** generator.uniform(0.0, 32.0)) for count in range(20000)]
    values.append((1 << 32) - 1)
    worst = 0.0
    for value in values:
        worst = max(worst, abs(log2_fixed(value) / 65536.0 - math.log2(value)))
    print("LOG2 absolute error: max %.3g bit (limit %.3g)" % (worst, LOG2_TOLERANCE))
    return worst <= LOG2_TOLERANCE


def check_rate(groups=300):
    generator = random.Random(13)
    worst = 0.0
    checked = 0
    while checked < groups:
        columns, noise, shift = random_group(generator)
        result = evaluate_group(columns, noise, shift)
        if result.saturations or math.sqrt(noise) * 2.0 ** -shift < 4.0:
            continue
        error = abs(result.rate / 2048.0 - reference_rate(columns, noise, shift)) / len(columns)
        worst = max(worst, error)
        checked += 1
    print("rate against reference: max %.4f bit per layer over %d groups (limit %.3f)"
          % (worst, groups, BOUND_PER_LAYER))
    return worst <= BOUND_PER_LAYER


def perturb_table():
    # Shared dictionary, so the model sees the change
    tables.TY[100] += 8


def main():
    bad = "--bad" in sys.argv[1:]
    if bad:
        perturb_table()
        print("TY[100] perturbed by +8: the checks below must fail")
    results = [check_rsq(), check_log2(), check_rate()]
    passed = all(results)
    print("selftest %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
