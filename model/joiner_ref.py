"""Transaction-level reference model of the joiner's slot protocol.

A Slice takes operations in the order in which it issues them and returns the
rows that leave. Words are FP32 bit patterns held as Python integers.
"""

from dataclasses import dataclass, field

import fp32

SLOTS = 128
PLANES = 4
WORDS = 8
TAG_BITS = 9
FULL_MASK = (1 << PLANES) - 1
NEGATIVE_ZERO = 0x80000000

EMPTY, OPEN, CLOSED = "empty", "open", "closed"


def slot_of(seq):
    return seq & (SLOTS - 1)


def tag_of(seq):
    return seq >> 7


def compare_tags(tag, stored):
    """Return 'equal', 'newer' or 'older' in serial-number order over 9 bits."""
    difference = (tag - stored) % (1 << TAG_BITS)
    if difference == 0:
        return "equal"
    if difference < (1 << (TAG_BITS - 1)):
        return "newer"
    return "older"


def fold_words(row, beat):
    return [fp32.add(a, b) for a, b in zip(row, beat)]


@dataclass
class Row:
    seq: int
    data: list
    missing: int
    error: bool = False


@dataclass
class Slot:
    state: str = EMPTY
    tag: int = 0
    mask: int = 0
    data: list = field(default_factory=lambda: [NEGATIVE_ZERO] * WORDS)


@dataclass
class Counters:
    late: int = 0
    timeout: int = 0
    uncorrected: int = 0
    replay: int = 0


class Slice:
    def __init__(self, revision=1):
        self.revision = revision
        self.slots = [Slot() for _ in range(SLOTS)]
        self.counters = Counters()

    def _replays(self, slot, order, plane):
        return self.revision >= 2 and order == "equal" and bool(slot.mask >> plane & 1)

    def _open(self, slot, tag, plane, data):
        slot.state = OPEN
        slot.tag = tag
        slot.mask = 1 << plane
        slot.data = fold_words([NEGATIVE_ZERO] * WORDS, data)

    def _leave(self, slot, index, error=False):
        slot.state = CLOSED
        return Row((slot.tag << 7) | index, list(slot.data), FULL_MASK & ~slot.mask, error)

    def beat(self, seq, plane, data, uncorrectable=False):
        """Issue one beat. Return (rows that left, whether the beat must issue again)."""
        index = slot_of(seq)
        tag = tag_of(seq)
        slot = self.slots[index]

        if slot.state == EMPTY:
            self._open(slot, tag, plane, data)
            return [], False

        order = compare_tags(tag, slot.tag)

        # A replay leaves the slot as it is, even when its read found an
        # uncorrectable error: an open row then leaves at its next read.
        if self._replays(slot, order, plane):
            self.counters.replay += 1
            if uncorrectable:
                self.counters.uncorrected += 1
            return [], False

        if slot.state == CLOSED:
            if order == "newer":
                self._open(slot, tag, plane, data)
                return [], False
            self.counters.late += 1
            if uncorrectable:
                self.counters.uncorrected += 1
            return [], False

        if uncorrectable:
            self.counters.uncorrected += 1
            if order == "equal":
                slot.data = fold_words(slot.data, data)
                slot.mask |= 1 << plane
                return [self._leave(slot, index, error=True)], False
            if order == "newer":
                self.counters.timeout += 1
                return [self._leave(slot, index, error=True)], True
            self.counters.late += 1
            return [], False

        if order == "equal":
            slot.data = fold_words(slot.data, data)
            slot.mask |= 1 << plane
            if slot.mask == FULL_MASK:
                return [self._leave(slot, index)], False
            return [], False

        if order == "newer":
            self.counters.timeout += 1
            return [self._leave(slot, index)], True

        self.counters.late += 1
        return [], False

    def evict(self, index, uncorrectable=False):
        """Evict an open slot whose age reached the limit."""
        slot = self.slots[index]
        if slot.state != OPEN:
            raise ValueError(f"slot {index} is {slot.state}, not open")
        self.counters.timeout += 1
        if uncorrectable:
            self.counters.uncorrected += 1
        return [self._leave(slot, index, error=uncorrectable)]

    def run(self, beats):
        """Issue (seq, plane, data) beats in order, repeating displaced ones, and return the rows."""
        rows = []
        for seq, plane, data in beats:
            left, again = self.beat(seq, plane, data)
            rows += left
            if again:
                left, again = self.beat(seq, plane, data)
                rows += left
                assert not again
        return rows


def fold_in_order(beats):
    """The row that a complete set of beats gives when folded in the order given."""
    row = [NEGATIVE_ZERO] * WORDS
    for data in beats:
        row = fold_words(row, data)
    return row
