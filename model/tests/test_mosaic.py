import pytest

from mosaic import (COLUMN_BASE, FILL, FIRST_BASE, MISALIGNED_ROWS, OLD_AGE, ROW_LENGTH, WIDTH_BASE, Mosaic)
from partition import FILL_RECORD, pack_beamlets

LINE_PERIOD = 4224

HEADER, ROW_END, ROW_START = 1 << 66, 1 << 65, 1 << 64


def pattern(beamlet):
    return [(37 * beamlet + x) & 0xFF for x in range(512)]


def send_line(mosaic, group, subfield_end=False, line_start=True, count=512, extra_start=None, start_cycle=0):
    words = pack_beamlets([pattern(8 * group + b) for b in range(8)])
    for index in range(count):
        start = (line_start and index == 0) or index == extra_start
        mosaic.accept(group, words[index], start, subfield_end and index == 511, start_cycle + 8 * index)


# Streams in lockstep at full rate, with faults as send_line options by line and stream
def lockstep(count, subfield_ends, faults):
    mosaic = Mosaic()
    for number in range(count):
        for group in range(4):
            options = {"subfield_end": number in subfield_ends, "start_cycle": number * LINE_PERIOD}
            options.update(faults.get((number, group), {}))
            send_line(mosaic, group, **options)
    return mosaic


def row_summary(mosaic):
    return [(row.use, row.numbers) for row in mosaic.rows]


def row_pixels(words):
    pixels = []
    for word in words:
        pixels += [(word >> (8 * i)) & 0xFF for i in range(8)]
    return pixels


def test_default_row():
    mosaic = Mosaic()
    for group in range(4):
        send_line(mosaic, group)
    assert len(mosaic.words) == 16 + 2048
    assert mosaic.words[0] & (HEADER | ROW_START) == HEADER | ROW_START
    assert all(word & HEADER and not word & ROW_START for word in mosaic.words[1:16])
    assert mosaic.words[0] & ((1 << 64) - 1) == 0x24000000_24000000
    assert mosaic.words[-1] & ROW_END and not any(word & ROW_END for word in mosaic.words[:-1])
    pixels = row_pixels(mosaic.words[16:])
    assert pixels == [value for beamlet in range(32) for value in pattern(beamlet)]


def test_placement_clipping_gaps_and_length():
    mosaic = Mosaic()
    for beamlet in range(32):
        mosaic.write_register(WIDTH_BASE + beamlet, 0)
    for beamlet, first, width, column in ((0, 0, 10, 0), (1, 5, 10, 4), (3, 0, 3, 20), (4, 510, 512, 0)):
        mosaic.write_register(FIRST_BASE + beamlet, first)
        mosaic.write_register(WIDTH_BASE + beamlet, width)
        mosaic.write_register(COLUMN_BASE + beamlet, column)
    mosaic.write_register(ROW_LENGTH, 21)
    mosaic.write_register(FILL, 0x1A5)
    for group in range(4):
        send_line(mosaic, group)
    assert len(mosaic.words) == 16 + 3
    expected = pattern(0)[0:10] + pattern(1)[11:15] + [0xA5] * 6 + pattern(3)[0:1] + [0xA5] * 3
    assert row_pixels(mosaic.words[16:]) == expected


def test_register_limits():
    mosaic = Mosaic()
    mosaic.write_register(ROW_LENGTH, 0)
    assert mosaic.row_length == 1
    mosaic.write_register(ROW_LENGTH, 20000)
    assert mosaic.row_length == 16384
    mosaic.write_register(WIDTH_BASE + 7, 700)
    assert mosaic.width[7] == 512
    mosaic.reset()
    assert (mosaic.row_length, mosaic.width[7], mosaic.column[31]) == (16384, 512, 512 * 31)


def test_disagreement_holds_first_lines():
    mosaic = Mosaic()
    mosaic.write_register(FILL, 0x33)
    for group in range(4):
        send_line(mosaic, group, subfield_end=group != 1)
    send_line(mosaic, 1, subfield_end=True)
    for group in range(4):
        send_line(mosaic, group, start_cycle=LINE_PERIOD)
    assert [row.use for row in mosaic.rows] == [(True,) * 4, (False, True, False, False), (True,) * 4]
    assert mosaic.misaligned_rows == 1
    row = mosaic.words[2064:2 * 2064]
    assert row[0] & 0xFFFFFFFF == FILL_RECORD
    assert row[4] & 0xFFFFFFFF != FILL_RECORD
    pixels = row_pixels(row[16:])
    assert pixels[:512] == [0x33] * 512
    assert pixels[512 * 8:512 * 9] == pattern(8)
    assert pixels[512 * 16:] == [0x33] * 512 * 16
    mosaic.write_register(MISALIGNED_ROWS, 5)
    assert mosaic.misaligned_rows == 0


# MISALIGNED ROWS

ALL = (True,) * 4


def test_missed_line_start_is_kept_until_the_others_reach_the_subfield():
    mosaic = lockstep(6, (2,), {(1, 1): {"line_start": False}})
    assert row_summary(mosaic) == [(ALL, [0, 0, 0, 0]), (ALL, [1, 1, 1, 1]),
                                   ((True, False, True, True), [2, 2, 2, 2]),
                                   (ALL, [3, 2, 3, 3]), (ALL, [4, 3, 4, 4]), (ALL, [5, 4, 5, 5])]
    assert mosaic.misaligned_rows == 1


def test_two_missed_line_starts_keep_the_first_line_for_two_rows():
    mosaic = lockstep(7, (3,), {(1, 1): {"line_start": False}, (2, 1): {"line_start": False}})
    others = (True, False, True, True)
    assert row_summary(mosaic) == [(ALL, [0, 0, 0, 0]), (ALL, [1, 1, 1, 1]), (others, [2, 2, 2, 2]),
                                   (others, [3, 2, 3, 3]), (ALL, [4, 2, 4, 4]), (ALL, [5, 3, 5, 5]),
                                   (ALL, [6, 4, 6, 6])]
    assert [row.misaligned for row in mosaic.rows] == [False, False, True, True, False, False, False]
    assert mosaic.misaligned_rows == 2


def test_two_streams_missing_starts_keep_their_first_lines_for_two_rows():
    faults = {(number, group): {"line_start": False} for number in (2, 3) for group in (0, 1)}
    mosaic = lockstep(10, (6, 8), faults)
    behind = (False, False, True, True)
    assert row_summary(mosaic)[4:] == [(ALL, [4, 4, 4, 4]), (behind, [5, 5, 5, 5]), (behind, [5, 5, 6, 6]),
                                       (ALL, [5, 5, 7, 7]), (ALL, [6, 6, 8, 8]), (ALL, [7, 7, 9, 9])]
    assert mosaic.misaligned_rows == 2


def test_lost_last_word_of_a_subfield_takes_all_four_and_stays_in_step():
    # Partition 2 loses the last word of line 3; the next line start cuts the line, so its line 4 is not first.
    mosaic = lockstep(10, (3, 7), {(3, 2): {"count": 511}})
    assert row_summary(mosaic) == [(ALL, [number] * 4) for number in range(10)]
    assert [index for index, row in enumerate(mosaic.rows) if row.misaligned] == [4]
    assert mosaic.misaligned_rows == 1

    # The row that takes all four has the records of every partition in its header
    row_words = 16 + 2048
    header = mosaic.words[4 * row_words:4 * row_words + 16]
    records = [(word >> shift) & 0xFFFFFFFF for word in header for shift in (0, 32)]
    assert FILL_RECORD not in records
    assert all(record & 0x20000000 for index, record in enumerate(records) if index // 8 != 2)
    assert not any(record & 0x20000000 for record in records[16:24])


def test_missing_line_start_on_the_last_line_of_a_subfield_runs_a_line_out_of_step():
    # Line 3 of partition 2 is stray, so its line 3 is scan line 4, which is not first.
    mosaic = lockstep(10, (3, 7), {(3, 2): {"line_start": False}})
    alone = (True, True, False, True)
    assert row_summary(mosaic) == [(ALL, [0, 0, 0, 0]), (ALL, [1, 1, 1, 1]), (ALL, [2, 2, 2, 2]),
                                   (ALL, [3, 3, 3, 3]), (ALL, [4, 4, 4, 4]), (ALL, [5, 5, 5, 5]),
                                   (ALL, [6, 6, 6, 6]), (alone, [7, 7, 7, 7]), (ALL, [8, 8, 7, 8]),
                                   (ALL, [9, 9, 8, 9])]
    assert [index for index, row in enumerate(mosaic.rows) if row.misaligned] == [4, 7]
    assert mosaic.partitions[2].framing_errors == 512


def test_extra_line_start_keeps_the_others_for_one_row():
    mosaic = lockstep(6, (3,), {(2, 1): {"extra_start": 100}})
    assert row_summary(mosaic) == [(ALL, [0, 0, 0, 0]), (ALL, [1, 1, 1, 1]), (ALL, [2, 2, 2, 2]),
                                   (ALL, [3, 3, 3, 3]), ((False, True, False, False), [4, 4, 4, 4]),
                                   (ALL, [4, 5, 4, 4]), (ALL, [5, 6, 5, 5])]
    assert mosaic.misaligned_rows == 1


@pytest.mark.parametrize("delay, kept", [(-LINE_PERIOD, False), (0, False), (OLD_AGE - 1, False),
                                         (OLD_AGE, True), (LINE_PERIOD, True)])
def test_first_line_is_kept_only_when_completed_old_age_after_a_line_that_is_not(delay, kept):
    mosaic = Mosaic()
    for group in range(4):
        send_line(mosaic, group, subfield_end=group != 3)
    for group in range(3):
        send_line(mosaic, group, start_cycle=LINE_PERIOD + delay)
    send_line(mosaic, 3, start_cycle=LINE_PERIOD)
    assert mosaic.rows[1].misaligned
    assert mosaic.rows[1].use == ((False, False, False, True) if kept else ALL)


# Line 0 ends a sub-field on the first groups, whose line 1 comes a line period after the others' and is kept by
# row 1. The others' line 2 starts at the given delay from the first groups' line 1.
def keep_then_follow(first_groups, delay, late_first=()):
    mosaic = Mosaic()
    for group in range(4):
        send_line(mosaic, group, subfield_end=group in first_groups)
    for group in range(4):
        late = group in first_groups
        send_line(mosaic, group, subfield_end=group in late_first, start_cycle=(1 + late) * LINE_PERIOD)
    for group in range(4):
        if group not in first_groups:
            send_line(mosaic, group, start_cycle=2 * LINE_PERIOD + delay)
    assert mosaic.rows[1].use == tuple(group not in first_groups for group in range(4))
    return mosaic


@pytest.mark.parametrize("first_groups", [(0,), (0, 1), (1, 3)])
@pytest.mark.parametrize("delay", [1 - OLD_AGE, 0, LINE_PERIOD])
def test_one_or_two_first_lines_kept_by_the_row_before_are_kept_again(first_groups, delay):
    mosaic = keep_then_follow(first_groups, delay)
    assert len(mosaic.rows) == 3 and mosaic.rows[2].misaligned
    assert mosaic.rows[2].use == mosaic.rows[1].use
    assert mosaic.rows[2].numbers == [1 if group in first_groups else 2 for group in range(4)]


@pytest.mark.parametrize("delay", [1 - OLD_AGE, 0, LINE_PERIOD])
def test_three_first_lines_kept_by_the_row_before_are_taken(delay):
    mosaic = keep_then_follow((0, 1, 2), delay)
    assert mosaic.rows[2].misaligned
    assert mosaic.rows[2].use == ALL


@pytest.mark.parametrize("delay, kept", [(-OLD_AGE, True), (1 - OLD_AGE, False)])
def test_three_first_lines_kept_by_the_row_before_follow_their_age(delay, kept):
    mosaic = keep_then_follow((0, 1, 2), delay)
    assert mosaic.rows[2].use == ((False, False, False, True) if kept else ALL)


def test_a_kept_first_line_keeps_a_new_first_line_with_it():
    # Group 1's line 1 ends a sub-field, so row 2 has group 0's kept line and group 1's new one as first lines.
    mosaic = keep_then_follow((0,), 0, late_first=(1,))
    assert mosaic.rows[2].use == (False, False, True, True)
    assert mosaic.rows[2].numbers == [1, 2, 2, 2]


@pytest.mark.parametrize("delay", [1 - OLD_AGE, 0])
def test_first_lines_that_were_not_kept_are_taken_when_not_ahead(delay):
    mosaic = Mosaic()
    for group in range(4):
        send_line(mosaic, group, subfield_end=group < 2)
    for group in range(4):
        send_line(mosaic, group, start_cycle=LINE_PERIOD + (delay if group < 2 else 0))
    assert mosaic.rows[1].misaligned
    assert mosaic.rows[1].use == ALL


def test_reset_forgets_kept_lines():
    mosaic = keep_then_follow((0,), 0)
    assert mosaic.kept == [True, False, False, False]
    mosaic.reset()
    assert mosaic.kept == [False] * 4
