#!/usr/bin/env python3
import random
import sys

import joiner_ref as ref

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000


def beat_words(value):
    return [value] * ref.WORDS


def seq(tag, slot):
    return (tag << 7) | slot


def complete_row():
    slice_ = ref.Slice()
    rows = slice_.run([(seq(3, 5), plane, beat_words(ONE)) for plane in range(4)])
    return len(rows) == 1 and rows[0].missing == 0 and rows[0].data == beat_words(0x40800000)


def duplicate_folds_twice():
    slice_ = ref.Slice()
    rows = slice_.run([(seq(1, 0), 0, beat_words(ONE)), (seq(1, 0), 0, beat_words(ONE))])
    slot = slice_.slots[0]
    return rows == [] and slot.mask == 1 and slot.data == beat_words(TWO)


def late_after_completion():
    slice_ = ref.Slice()
    beats = [(seq(2, 9), plane, beat_words(ONE)) for plane in range(4)]
    rows = slice_.run(beats + [(seq(2, 9), 1, beat_words(ONE))])
    return len(rows) == 1 and slice_.counters.late == 1


def newer_tag_displaces():
    slice_ = ref.Slice()
    rows = slice_.run([(seq(4, 1), 0, beat_words(ONE)), (seq(5, 1), 2, beat_words(HALF))])
    slot = slice_.slots[1]
    return (len(rows) == 1 and rows[0].seq == seq(4, 1) and rows[0].missing == 0b1110
            and slot.state == ref.OPEN and slot.tag == 5 and slot.mask == 0b0100 and slice_.counters.timeout == 1)


def older_tag_is_late():
    slice_ = ref.Slice()
    rows = slice_.run([(seq(5, 1), 0, beat_words(ONE)), (seq(4, 1), 2, beat_words(HALF))])
    return rows == [] and slice_.counters.late == 1 and slice_.slots[1].mask == 1


def tag_wraps():
    return ref.compare_tags(0, 511) == "newer" and ref.compare_tags(511, 0) == "older" and ref.compare_tags(256, 0) == "older"


def eviction_then_late():
    slice_ = ref.Slice()
    slice_.run([(seq(7, 3), 0, beat_words(ONE))])
    rows = slice_.evict(3)
    rows += slice_.run([(seq(7, 3), 1, beat_words(ONE))])
    return len(rows) == 1 and rows[0].missing == 0b1110 and slice_.counters.late == 1


def uncorrectable_leaves_at_once():
    slice_ = ref.Slice()
    slice_.run([(seq(7, 3), 0, beat_words(ONE))])
    rows, again = slice_.beat(seq(7, 3), 1, beat_words(ONE), uncorrectable=True)
    return len(rows) == 1 and rows[0].error and rows[0].missing == 0b1100 and not again


def fold_order_matters():
    big = 0x4B800000
    beats = [beat_words(big), beat_words(ONE), beat_words(ONE)]
    forward = ref.fold_in_order(beats)
    backward = ref.fold_in_order(list(reversed(beats)))
    return forward != backward


def random_rows_complete():
    generator = random.Random(7)
    slice_ = ref.Slice()
    beats = []
    for chunk in range(200):
        planes = list(range(4))
        generator.shuffle(planes)
        beats += [(seq(chunk >> 7, chunk & 127), plane, beat_words(generator.getrandbits(32) & 0x7F7FFFFF)) for plane in planes]
    rows = slice_.run(beats)
    return len(rows) == 200 and all(row.missing == 0 for row in rows)


def replay_against_open_row():
    slice_ = ref.Slice(revision=2)
    rows = slice_.run([(seq(1, 0), 0, beat_words(ONE)), (seq(1, 0), 0, beat_words(TWO))])
    slot = slice_.slots[0]
    return (rows == [] and slot.state == ref.OPEN and slot.mask == 1 and slot.data == beat_words(ONE)
            and slice_.counters.replay == 1 and slice_.counters.late == 0)


def replay_after_completion():
    slice_ = ref.Slice(revision=2)
    beats = [(seq(2, 9), plane, beat_words(ONE)) for plane in range(4)]
    rows = slice_.run(beats + [(seq(2, 9), 1, beat_words(TWO))])
    slot = slice_.slots[9]
    return (len(rows) == 1 and rows[0].data == beat_words(0x40800000) and slot.state == ref.CLOSED
            and slot.mask == ref.FULL_MASK and slice_.counters.replay == 1 and slice_.counters.late == 0)


def replay_after_eviction_by_plane_bit():
    slice_ = ref.Slice(revision=2)
    slice_.run([(seq(7, 3), 0, beat_words(ONE))])
    rows = slice_.evict(3)
    rows += slice_.run([(seq(7, 3), 0, beat_words(TWO))])
    replayed = slice_.counters.replay == 1 and slice_.counters.late == 0
    rows += slice_.run([(seq(7, 3), 1, beat_words(TWO))])
    return (replayed and len(rows) == 1 and rows[0].missing == 0b1110 and rows[0].data == beat_words(ONE)
            and slice_.counters.replay == 1 and slice_.counters.late == 1)


def new_chunk_in_reused_slot():
    slice_ = ref.Slice(revision=2)
    rows = slice_.run([(seq(3, 5), plane, beat_words(ONE)) for plane in range(4)])
    rows += slice_.run([(seq(4, 5), 0, beat_words(HALF))])
    closed_reopened = slice_.slots[5].tag == 4 and slice_.slots[5].mask == 1
    rows += slice_.run([(seq(6, 6), 2, beat_words(ONE)), (seq(7, 6), 2, beat_words(HALF)), (seq(6, 6), 2, beat_words(ONE))])
    slot = slice_.slots[6]
    return (closed_reopened and len(rows) == 2 and rows[1].seq == seq(6, 6) and rows[1].missing == 0b1011
            and slot.tag == 7 and slot.mask == 0b0100 and slot.data == beat_words(HALF)
            and slice_.counters.replay == 0 and slice_.counters.late == 1 and slice_.counters.timeout == 1)


def replay_then_third_beat():
    big = 0x4B800000
    slice_ = ref.Slice(revision=2)
    rows = slice_.run([(seq(1, 2), 0, beat_words(ONE)), (seq(1, 2), 0, beat_words(big)), (seq(1, 2), 1, beat_words(TWO)),
                       (seq(1, 2), 2, beat_words(HALF)), (seq(1, 2), 3, beat_words(ONE))])
    expected = ref.fold_in_order([beat_words(value) for value in (ONE, TWO, HALF, ONE)])
    return len(rows) == 1 and rows[0].missing == 0 and rows[0].data == expected and slice_.counters.replay == 1


def replay_with_uncorrectable_row():
    slice_ = ref.Slice(revision=2)
    slice_.run([(seq(7, 3), 0, beat_words(ONE))])
    rows, again = slice_.beat(seq(7, 3), 0, beat_words(TWO), uncorrectable=True)
    slot = slice_.slots[3]
    kept = (rows == [] and not again and slot.state == ref.OPEN and slot.mask == 1 and slot.data == beat_words(ONE)
            and slice_.counters.replay == 1 and slice_.counters.uncorrected == 1)
    rows, again = slice_.beat(seq(7, 3), 1, beat_words(TWO), uncorrectable=True)
    return (kept and len(rows) == 1 and rows[0].error and rows[0].missing == 0b1100
            and rows[0].data == beat_words(0x40400000) and not again
            and slice_.counters.replay == 1 and slice_.counters.uncorrected == 2 and slice_.counters.late == 0)


def replay_with_uncorrectable_row_then_eviction():
    slice_ = ref.Slice(revision=2)
    slice_.run([(seq(7, 3), 0, beat_words(ONE)), (seq(7, 3), 2, beat_words(ONE))])
    rows, _ = slice_.beat(seq(7, 3), 2, beat_words(TWO), uncorrectable=True)
    rows += slice_.evict(3, uncorrectable=True)
    return (len(rows) == 1 and rows[0].error and rows[0].missing == 0b1010 and rows[0].data == beat_words(TWO)
            and slice_.counters.replay == 1 and slice_.counters.uncorrected == 2 and slice_.counters.timeout == 1)


def replay_in_closed_slot_with_side_word_error():
    slice_ = ref.Slice(revision=2)
    slice_.run([(seq(2, 4), 0, beat_words(ONE))])
    slice_.evict(4)
    slice_.beat(seq(2, 4), 0, beat_words(ONE), uncorrectable=True)
    slice_.beat(seq(2, 4), 3, beat_words(ONE), uncorrectable=True)
    counters = slice_.counters
    return counters.replay == 1 and counters.late == 1 and counters.uncorrected == 2


def replay_bound_by_tag_range():
    # a replay 256 tags behind its slot's newest tag is late, 257 behind it displaces
    slice_ = ref.Slice(revision=2)
    slice_.run([(seq(44, 5), 0, beat_words(ONE)), (seq(200, 5), 0, beat_words(ONE)), (seq(300, 5), 0, beat_words(ONE))])
    rows = slice_.run([(seq(44, 5), 0, beat_words(TWO))])
    within = rows == [] and slice_.counters.late == 1 and slice_.slots[5].tag == 300
    slice_.run([(seq(43, 6), 0, beat_words(ONE)), (seq(200, 6), 0, beat_words(ONE)), (seq(300, 6), 0, beat_words(ONE))])
    rows = slice_.run([(seq(43, 6), 0, beat_words(TWO))])
    return (within and len(rows) == 1 and rows[0].seq == seq(300, 6) and rows[0].missing == 0b1110
            and slice_.slots[6].tag == 43 and slice_.counters.replay == 0 and slice_.counters.late == 1)


def older_tag_stays_late():
    slice_ = ref.Slice(revision=2)
    rows = slice_.run([(seq(5, 1), 0, beat_words(ONE)), (seq(4, 1), 0, beat_words(HALF))])
    return rows == [] and slice_.counters.late == 1 and slice_.counters.replay == 0


def first_revision_has_no_replay():
    slice_ = ref.Slice(revision=1)
    beats = [(seq(2, 9), plane, beat_words(ONE)) for plane in range(4)]
    rows = slice_.run([(seq(2, 9), 0, beat_words(ONE))] + beats + [(seq(2, 9), 1, beat_words(ONE))])
    return len(rows) == 1 and rows[0].data == beat_words(0x40A00000) and slice_.counters.replay == 0 and slice_.counters.late == 1


def random_replays_change_no_row():
    generator = random.Random(11)
    beats = []
    replayed = []
    inserted = 0
    for chunk in range(200):
        planes = list(range(4))
        generator.shuffle(planes)
        group = [(seq(chunk >> 7, chunk & 127), plane, beat_words(generator.getrandbits(32) & 0x7F7FFFFF)) for plane in planes]
        beats += group
        copy = list(group)
        for _ in range(generator.randint(0, 3)):
            position = generator.randint(1, len(copy))
            original = generator.randrange(position)
            copy.insert(position, (copy[original][0], copy[original][1], beat_words(generator.getrandbits(32) & 0x7F7FFFFF)))
            inserted += 1
        replayed += copy
    clean = ref.Slice(revision=2).run(beats)
    slice_ = ref.Slice(revision=2)
    rows = slice_.run(replayed)
    return rows == clean and len(rows) == 200 and slice_.counters.replay == inserted and slice_.counters.late == 0


CASES = [complete_row, duplicate_folds_twice, late_after_completion, newer_tag_displaces, older_tag_is_late,
         tag_wraps, eviction_then_late, uncorrectable_leaves_at_once, fold_order_matters, random_rows_complete,
         replay_against_open_row, replay_after_completion, replay_after_eviction_by_plane_bit, new_chunk_in_reused_slot,
         replay_then_third_beat, replay_with_uncorrectable_row, replay_with_uncorrectable_row_then_eviction,
         replay_in_closed_slot_with_side_word_error, replay_bound_by_tag_range, older_tag_stays_late,
         first_revision_has_no_replay, random_replays_change_no_row]

passed = failed = 0
for case in CASES:
    if case():
        passed += 1
    else:
        failed += 1
        print(f"FAIL {case.__name__}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
