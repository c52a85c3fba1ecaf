#!/usr/bin/env python3
"""Writes the partition bench's groups and expected results from the bit-exact model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import tables  # noqa: E402
from qr_model import evaluate_group  # noqa: E402


def column_of(generator, amplitude):
    elements = []
    for row in range(16):
        real = int(round(generator.gauss(0.0, amplitude)))
        imag = int(round(generator.gauss(0.0, amplitude)))
        elements.append((max(-32768, min(32767, real)), max(-32768, min(32767, imag))))
    return elements


def random_group(generator, layers=None):
    shift = generator.randint(2, 5)
    if layers is None:
        layers = generator.randint(1, 8)
    amplitude = min(8000.0, 2 ** generator.uniform(5.0, 10.0) * 2 ** shift)
    snr_db = generator.uniform(-10.0, 40.0)
    noise = int(min((1 << 32) - 1, amplitude * amplitude * 2 / 10 ** (snr_db / 10)))
    columns = [column_of(generator, amplitude) for column in range(layers)]

    draw = generator.random()
    if draw < 0.08:
        noise = generator.choice([0, 1, 200, 256, 1500, (1 << 32) - 1])
    elif draw < 0.16:
        columns = [column_of(generator, 40000.0) for column in range(layers)]
        shift = 2
    elif draw < 0.22 and layers > 1:
        columns[generator.randrange(layers)] = columns[generator.randrange(layers)]
    elif draw < 0.26:
        columns[generator.randrange(layers)] = [(0, 0)] * 16
    return columns, noise, shift


def fixed_groups():
    """Groups that every run holds: the review case, sigma and saturation extremes."""
    groups = []
    column0 = [(16000, 0), (12000, 0)] + [(0, 0)] * 14
    column1 = [(16000, 0)] + [(0, 0)] * 15
    groups.append(([column0, column1], 0, 2))
    full = [[(32767, -32768)] * 16 for column in range(8)]
    groups.append((full, (1 << 32) - 1, 2))
    groups.append((full, 0, 5))
    zero = [[(0, 0)] * 16 for column in range(8)]
    groups.append((zero, 0, 5))
    groups.append((zero, 200, 5))
    alternating = [[((-1) ** (row + column) * 32767, (-1) ** row * 30000) for row in range(16)]
                   for column in range(8)]
    groups.append((alternating, 1500, 2))
    return groups


def header_beat(layers, noise, shift, gid, slot, padded):
    return (noise
            | gid << 32
            | slot << 48
            | layers << 56
            | int(padded) << 61
            | (shift - 2) << 62)


def data_beats(columns):
    beats = []
    for column in columns:
        for quad in range(4):
            value = 0
            for element in range(4):
                real, imag = column[4 * quad + element]
                value |= ((real & 0xFFFF) | (imag & 0xFFFF) << 16) << (32 * element)
            beats.append(value)
    return beats


def write_tables(directory):
    with open(os.path.join(directory, "rsqrt_table.hex"), "w") as handle:
        for index in range(64, 256):
            handle.write("%05x %05x\n" % (tables.TY[index], tables.TC[index]))
    with open(os.path.join(directory, "log2_table.hex"), "w") as handle:
        for value in tables.TL:
            handle.write("%05x\n" % value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=120)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    groups = fixed_groups()
    for layers in range(1, 9):
        groups.append(random_group(generator, layers))
    while len(groups) < arguments.groups:
        groups.append(random_group(generator))
    # The figure group: eight layers, measured alone
    groups.append(random_group(generator, 8))

    os.makedirs(arguments.out, exist_ok=True)
    write_tables(arguments.out)
    with open(os.path.join(arguments.out, "groups.txt"), "w") as handle:
        handle.write("%d\n" % len(groups))
        for number, (columns, noise, shift) in enumerate(groups):
            gid = generator.randrange(1 << 16)
            slot = generator.randrange(1 << 8)
            padded = generator.random() < 0.1
            result = evaluate_group(columns, noise, shift, gid=gid, slot=slot, padded=padded)
            handle.write("%x %x %x %x %d %d\n" % (
                header_beat(len(columns), noise, shift, gid, slot, padded),
                result.rate_data(0), len(columns), result.saturations, int(result.floor),
                len(columns) * 4))
            for beat in data_beats(columns):
                handle.write("%032x\n" % beat)
            handle.write("%s\n" % " ".join("%x" % norm for norm in result.norms))


if __name__ == "__main__":
    main()
