"""Random pivot columns for the norm unit test, with N and every u_r from the model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from qr_model import reflector

SEED = 11
COLUMNS = 2000
LIMIT = 8191


def component(generator, scale):
    return max(-8192, min(LIMIT, int(round(generator.gauss(0.0, scale)))))


def random_column(generator, index):
    step = generator.randint(0, 7)
    layers = generator.randint(step + 1, 8)
    last = 15 + layers
    column = [[0, 0] for row in range(24)]
    kind = index % 10
    scale = 10 ** generator.uniform(0.0, 3.6)
    for row in range(step, last + 1):
        column[row] = [component(generator, scale), component(generator, scale)]
    if kind == 1:
        column[step] = [0, 0]
    elif kind == 2:
        for row in range(step, last + 1):
            column[row] = [0, 0]
    elif kind == 3:
        for row in range(step, last + 1):
            column[row] = [0, 0]
        column[step] = [4000, 3000]
    elif kind == 4:
        for row in range(step + 1, last + 1):
            column[row] = [generator.choice((0, 1, -1)), 0]
        column[step] = [generator.choice((-8192, 8191, 4000)), generator.choice((-8192, 8191, -3000))]
    elif kind == 5:
        for row in range(step, last + 1):
            column[row] = [-8192, -8192]
    elif kind == 6:
        for row in range(step, last + 1):
            column[row] = [0, 0]
        column[generator.randint(step, last)] = [generator.randint(-8192, LIMIT), generator.randint(-8192, LIMIT)]
    elif kind == 7:
        column[step] = [generator.randint(-3, 3), generator.randint(-3, 3)]
    return step, last, column


def main():
    generator = random.Random(SEED)
    lines = []
    for index in range(COLUMNS):
        step, last, column = random_column(generator, index)
        norm, u = reflector(column, step, last + 1)
        lines.append("%d %d %d" % (step, last, norm))
        for offset, row in enumerate(range(step, last + 1)):
            real, imag = column[row]
            u_real, u_imag = u[offset]
            lines.append("%d %d %d %d" % (real & 0x3fff, imag & 0x3fff, u_real & 0xffff, u_imag & 0xffff))
    with open(sys.argv[1], "w") as handle:
        handle.write("%d\n" % COLUMNS)
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
