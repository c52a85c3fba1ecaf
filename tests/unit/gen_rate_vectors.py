"""Random groups for the rate unit test, with the expected rate_data[48:0] from the model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from qr_model import group_rate

SEED = 7
GROUPS = 3000


def random_norm(generator):
    kind = generator.randint(0, 9)
    if kind == 0:
        return 0
    if kind == 1:
        return generator.randint(1, 16)
    if kind == 2:
        return (1 << 32) - generator.randint(1, 1000)
    if kind == 3:
        return 1 << generator.randint(0, 31)
    return generator.randint(1, (1 << generator.randint(1, 32)) - 1)


def random_noise(generator):
    kind = generator.randint(0, 6)
    if kind == 0:
        return 0
    if kind == 1:
        return generator.randint(0, 1100)
    if kind == 2:
        return (1 << 32) - 1
    if kind == 3:
        return 4 ** generator.randint(2, 5)
    return generator.randint(0, (1 << generator.randint(1, 32)) - 1)


def main():
    generator = random.Random(SEED)
    lines = []
    for index in range(GROUPS):
        layers = generator.randint(1, 8)
        shift = generator.randint(2, 5)
        noise = random_noise(generator)
        norms = [random_norm(generator) for layer in range(layers)]
        gid = generator.randint(0, 65535)
        slot = generator.randint(0, 255)
        padded = generator.randint(0, 1)
        rate = group_rate(norms, noise, shift)
        expect = rate | layers << 20 | slot << 24 | gid << 32 | padded << 48
        word = (noise | (shift - 2) << 32 | gid << 34 | slot << 50 | layers << 58
                | padded << 62 | expect << 320)
        for layer, norm in enumerate(norms):
            word |= norm << (64 + 32 * layer)
        lines.append("%096x" % word)
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
