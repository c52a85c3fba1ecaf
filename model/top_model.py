"""Behaviour of gre_top at its ports: receiver, slots, sorter and counters."""

from qr_model import evaluate_group
from stream import decode_header, columns_from_beats

LIST_LENGTH = 16


class AmbiguousStream(Exception):
    """The outcome of the stream would depend on timing, not on the input alone."""


class Slot:
    def __init__(self, number, occurrence, opened_at):
        self.number = number
        self.occurrence = occurrence
        self.opened_at = opened_at
        self.state = "open"
        self.results = []
        self.close_beat = None
        self.sent_before = set()

    @property
    def incomplete(self):
        return self.state == "forced"


class SlotList:
    def __init__(self, slot, records, ordered):
        self.number = slot.number
        self.occurrence = slot.occurrence
        self.incomplete = slot.incomplete
        self.records = records
        self.ordered = ordered


class TopResult:
    def __init__(self):
        self.lists = []
        self.groups = []
        self.counters = {
            "BAD_HEADER": 0,
            "PADDED": 0,
            "EXTRA_BEATS": 0,
            "FLOOR": 0,
            "SATURATION": 0,
            "INCOMPLETE": 0,
            "GROUPS": 0,
        }

    def counter_values(self):
        return [self.counters[name] for name in
                ("BAD_HEADER", "PADDED", "EXTRA_BEATS", "FLOOR", "SATURATION", "INCOMPLETE", "GROUPS")]


def result_record(rate, layers, slot, gid, incomplete=False, empty=False):
    return rate | layers << 20 | slot << 24 | gid << 32 | int(incomplete) << 48 | int(empty) << 49


def sort_key(record_and_order):
    record, arrival = record_and_order
    rate = record & 0xFFFFF
    gid = (record >> 32) & 0xFFFF
    return (-rate, gid, arrival)


class TopModel:
    """Feed accepted beats in order with beat(); call finish() at the end of the stream."""

    def __init__(self, shift=5):
        self.shift = shift
        self.result = TopResult()
        self.slots = []
        self.pending = []
        self.certain = set()
        self.index = -1

        # Receiver
        self.mode = "idle"
        self.header = None
        self.payload = []

    # Slots

    def open_slots(self):
        return [slot for slot in self.slots if slot.state == "open"]

    def slot_for_header(self, number):
        for slot in self.open_slots():
            if slot.number == number:
                return slot
        return self.new_slot(number)

    def new_slot(self, number):
        opened = self.open_slots()
        if len(opened) == 2:
            # Both banks are held by open slots, so every closed slot has been released
            for slot in list(self.pending):
                self.release(slot)

            # Third slot: the older open slot is closed, and the header waits for its bank
            older = min(opened, key=lambda slot: slot.occurrence)
            self.close_slot(older, "forced")
            self.result.counters["INCOMPLETE"] += 1
            self.release(older)
        slot = Slot(number, len(self.slots), self.index)
        self.slots.append(slot)
        return slot

    def release(self, slot):
        self.certain.add(slot.occurrence)
        self.certain |= slot.sent_before
        self.pending = [other for other in self.pending if other is not slot]

    def close_slot(self, slot, state):
        slot.state = state
        slot.close_beat = self.index
        slot.sent_before = set(self.certain)
        self.pending.append(slot)

    # Groups

    def dispatch(self, padded):
        header = self.header
        slot = self.current_slot
        columns = columns_from_beats(self.payload, header["layers"])
        group = evaluate_group(columns, header["noise"], self.shift, header["gid"], header["slot"], padded)
        self.result.groups.append(group)
        counters = self.result.counters
        counters["GROUPS"] += 1
        counters["FLOOR"] += int(group.floor)
        counters["SATURATION"] += group.saturations
        counters["PADDED"] += int(padded)
        if not padded:
            slot.results.append(group)
        if header["lastg"]:
            self.close_slot(slot, "lastg")
        self.mode = "extra" if not padded else "idle"
        self.payload = []

    def start_header(self, data):
        header = decode_header(data)
        self.header = header
        self.current_slot = self.slot_for_header(header["slot"])
        if header["layers"] == 0 or header["layers"] > 8:
            self.result.counters["BAD_HEADER"] += 1
            self.mode = "drop"
            if header["lastg"]:
                self.close_slot(self.current_slot, "lastg")
            return
        self.mode = "group"
        self.payload = []

    def beat(self, first, last, data, shift=None):
        self.index += 1
        if first:
            if self.mode == "group":
                # New header before beat 4K: pad the cut group first
                self.dispatch(padded=True)
            if shift is not None:
                self.shift = shift
            self.start_header(data)
            if self.mode == "drop" and last:
                self.mode = "idle"
            elif self.mode == "group" and last:
                self.dispatch(padded=True)
            return

        if self.mode == "idle" or self.mode == "extra":
            self.result.counters["EXTRA_BEATS"] += 1
            if last:
                self.mode = "idle"
            return

        if self.mode == "drop":
            if last:
                self.mode = "idle"
            return

        self.payload.append(data)
        complete = len(self.payload) == 4 * self.header["layers"]
        if complete:
            self.dispatch(padded=False)
            if last:
                self.mode = "idle"
        elif last:
            self.dispatch(padded=True)

    # Lists

    def finish(self):
        """Return the TopResult: one list for each slot that closes, in order of slot opening."""
        self.result.unclosed = [slot.number for slot in self.slots if slot.state == "open"]
        for slot in self.slots:
            if slot.state == "open":
                continue
            earlier = {other.occurrence for other in self.slots
                       if other.occurrence < slot.occurrence and other.state != "open"}
            ordered = earlier <= slot.sent_before
            self.result.lists.append(SlotList(slot, self.slot_records(slot), ordered))
        return self.result

    def slot_records(self, slot):
        if not slot.results:
            return [result_record(0, 0, slot.number, 0, slot.incomplete, empty=True)]
        entries = [(result_record(group.rate, group.layers, group.slot, group.gid, slot.incomplete), arrival)
                   for arrival, group in enumerate(slot.results)]
        check_ties(entries, slot)
        entries.sort(key=sort_key)
        return [record for record, arrival in entries[:LIST_LENGTH]]


def check_ties(entries, slot):
    """Arrival order at the sorter is timing-dependent: ties must be identical records."""
    by_key = {}
    for record, arrival in entries:
        key = sort_key((record, 0))[:2]
        by_key.setdefault(key, set()).add(record)
    for key, records in by_key.items():
        if len(records) > 1:
            raise AmbiguousStream("slot %d: equal rate and gid %s with different records" % (slot.number, key))


def run_stream(beats, shift=5, boundary=None, second_shift=None):
    """beats: (first, last, data) in acceptance order. From beat index boundary on, second_shift applies."""
    model = TopModel(shift)
    for index, (first, last, data) in enumerate(beats):
        new_shift = second_shift if boundary is not None and index == boundary else None
        if new_shift is not None and not first:
            raise ValueError("the shift boundary must be a header beat")
        model.beat(first, last, data, new_shift)
    return model.finish()
