"""Check a logged random stream from the top harness against the top model.

The partition stand-in returns the low 20 bits of the noise field as the rate,
bit 28 as the floor event and bits 27:24 as saturations, so the model's group
evaluation is replaced by the same rule. Which slot closes as incomplete
depends on the order of the headers alone, so the model reads the accepted
beats only; every list on the log must be one that the model closed.
"""

import sys
import os

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import top_model  # noqa: E402


class StubGroup:
    def __init__(self, noise, layers, slot, gid):
        self.rate = noise & 0xFFFFF
        self.layers = layers
        self.slot = slot
        self.gid = gid
        self.floor = (noise >> 28) & 1
        self.saturations = (noise >> 24) & 15


def stub_evaluate(columns, noise, shift, gid=0, slot=0, padded=False):
    return StubGroup(noise, len(columns), slot, gid)


top_model.evaluate_group = stub_evaluate


def main(path):
    model = top_model.TopModel()
    lists = []
    current = []
    counters = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[0] == "B":
                model.beat(int(fields[2]), int(fields[3]), int(fields[4], 16))
            elif fields[0] == "R":
                record = int(fields[3], 16)
                current.append(record)
                if int(fields[2]):
                    lists.append(current)
                    current = []
            elif fields[0] == "C":
                counters[int(fields[1])] = int(fields[2])
    result = model.finish()
    expected = sorted(tuple(item.records) for item in result.lists)
    got = sorted(tuple(item) for item in lists)
    errors = 0
    if expected != got:
        errors += 1
        print("lists differ: model %d, harness %d" % (len(expected), len(got)))
        for item in expected:
            if item not in got:
                print("  missing", [hex(value) for value in item])
        for item in got:
            if item not in expected:
                print("  extra  ", [hex(value) for value in item])
    names = ["BAD_HEADER", "PADDED", "EXTRA_BEATS", "FLOOR", "SATURATION", "INCOMPLETE"]
    for index, name in enumerate(names):
        if counters.get(index) != result.counters[name]:
            errors += 1
            print("%s: harness %s, model %d" % (name, counters.get(index), result.counters[name]))
    groups = sum(counters.get(6 + part, 0) for part in range(8))
    if groups != result.counters["GROUPS"]:
        errors += 1
        print("GROUPS: harness %d, model %d" % (groups, result.counters["GROUPS"]))
    print("%s: %d lists, %d groups, %d incomplete" % ("PASS" if errors == 0 else "FAIL", len(got), groups,
                                                       result.counters["INCOMPLETE"]))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
