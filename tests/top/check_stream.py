"""Check a logged random stream from the top harness against the top model.

The partition stand-in returns the low 20 bits of the noise field as the rate,
bit 28 as the floor event and bits 27:24 as saturations, so the model's group
evaluation is replaced by the same rule. A list's release is taken from the
log, and a new slot whose header came within a few cycles of a release is
reported as undecided rather than checked.
"""

import sys
import os

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import top_model  # noqa: E402

RELEASE_CYCLES = 8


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


class Undecided(Exception):
    pass


class LoggedModel(top_model.TopModel):
    """Banks are held from opening until the logged release of their list."""

    def __init__(self):
        super().__init__()
        self.held = []
        self.cycle = 0
        self.last_release = -1000

    def new_slot(self, number):
        if len(self.held) == 2:
            if self.cycle - self.last_release < RELEASE_CYCLES:
                raise Undecided("cycle %d: new slot next to a release" % self.cycle)
            opened = [slot for slot in self.held if slot.state == "open"]
            if opened:
                older = min(opened, key=lambda slot: slot.occurrence)
                self.close_slot(older, "forced")
                self.result.counters["INCOMPLETE"] += 1
            # The header then waits for the next release, which the log gives
        slot = top_model.Slot(number, len(self.slots), self.index)
        self.slots.append(slot)
        self.held.append(slot)
        return slot

    def release_number(self, number):
        for slot in self.held:
            if slot.state != "open" and slot.number == number:
                self.held.remove(slot)
                return slot
        raise AssertionError("release of slot %d that is not closed" % number)


def main(path):
    model = LoggedModel()
    lists = []
    current = []
    counters = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[0] == "B":
                model.cycle = int(fields[1])
                model.beat(int(fields[2]), int(fields[3]), int(fields[4], 16))
            elif fields[0] == "R":
                record = int(fields[3], 16)
                current.append(record)
                if int(fields[2]):
                    lists.append(current)
                    number = (current[0] >> 24) & 0xFF
                    model.release_number(number)
                    model.last_release = int(fields[1])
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
    try:
        sys.exit(main(sys.argv[1]))
    except Undecided as reason:
        print("UNDECIDED:", reason)
        sys.exit(2)
