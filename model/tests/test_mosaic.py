import pytest

from mosaic import COLUMN_BASE, FILL, FIRST_BASE, MISALIGNED_ROWS, ROW_LENGTH, WIDTH_BASE, Mosaic
from partition import FILL_RECORD, pack_beamlets

LINE_PERIOD = 4224

HEADER, ROW_END, ROW_START = 1 << 66, 1 << 65, 1 << 64


def pattern(beamlet):
    return [(37 * beamlet + x) & 0xFF for x in range(512)]


def line_events(group, subfield_end=False, line_start=True, count=512, extra_start=None, start_cycle=0):
    words = pack_beamlets([pattern(8 * group + b) for b in range(8)])
    events = []
    for index in range(count):
        start = (line_start and index == 0) or index == extra_start
        events.append((start_cycle + 8 * index, group, words[index], start, subfield_end and index == 511))
    return events


def run(events, mosaic=None):
    mosaic = mosaic or Mosaic()
    for cycle, group, word, start, end in sorted(events, key=lambda event: event[:2]):
        mosaic.accept(group, word, start, end, cycle)
    mosaic.end_cycle()
    return mosaic


# Streams at full rate, each line period, with a lag by stream and faults as line_events options by line and stream
def lockstep(count, subfield_ends=(), faults=None, lags=None, mosaic=None):
    events = []
    for number in range(count):
        for group in range(4):
            options = {"subfield_end": number in subfield_ends,
                       "start_cycle": number * LINE_PERIOD + (lags or {}).get(group, 0)}
            options.update((faults or {}).get((number, group), {}))
            events += line_events(group, **options)
    return run(events, mosaic)


def row_summary(mosaic):
    return [(row.use, row.numbers) for row in mosaic.rows]


def row_pixels(words):
    pixels = []
    for word in words:
        pixels += [(word >> (8 * i)) & 0xFF for i in range(8)]
    return pixels


def test_default_row():
    mosaic = lockstep(1)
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
    lockstep(1, mosaic=mosaic)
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
    # Partition 1 has an extra line between lines 0 and 1, which ends its sub-field, so row 1 pairs that line with
    # the others' first lines.
    mosaic = Mosaic()
    mosaic.write_register(FILL, 0x33)
    events = []
    for group in range(4):
        events += line_events(group, subfield_end=group != 1)
        events += line_events(group, start_cycle=2 * LINE_PERIOD)
    events += line_events(1, subfield_end=True, start_cycle=LINE_PERIOD)
    run(events, mosaic)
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


# LINE ORDER

def counted_starts(mosaic):
    return [count + taken for count, taken in zip(mosaic.counts, mosaic.taken)]


# Line starts alone, three scan lines a line period apart, with lags and faults by stream
def start_rounds(lags=None, missed=(), extra=()):
    mosaic = Mosaic()
    starts = [(number * LINE_PERIOD + (lags or {}).get(group, 0), group)
              for number in range(3) for group in range(4) if (number, group) not in missed]
    starts += list(extra)
    for cycle, group in sorted(starts):
        mosaic.accept(group, 0, True, False, cycle)
    mosaic.end_cycle()
    return mosaic


@pytest.mark.parametrize("lags, missed, extra, counted, open_round", [
    (None, (), (), [3, 3, 3, 3], [False] * 4),
    (None, ((1, 1),), (), [3, 2, 3, 3], [False] * 4),
    (None, ((2, 1),), (), [2, 2, 2, 2], [True, False, True, True]),
    (None, (), ((800, 1),), [3, 4, 3, 3], [False] * 4),
    ({0: 3000}, (), (), [3, 3, 3, 3], [False] * 4),
    ({0: 3000}, ((1, 2),), (), [3, 3, 2, 3], [False] * 4),
    ({0: 3000}, ((1, 0),), (), [2, 3, 3, 3], [False] * 4),
    ({0: 3000}, (), ((800, 1),), [3, 4, 3, 3], [False] * 4),
    ({0: 3000}, (), ((3800, 0),), [3, 3, 3, 3], [True, False, False, False]),
])
def test_line_starts_are_counted_in_rounds(lags, missed, extra, counted, open_round):
    mosaic = start_rounds(lags, missed, extra)
    assert counted_starts(mosaic) == counted
    assert mosaic.in_round == open_round


def test_starts_of_one_cycle_close_the_open_round_before_they_open_the_next():
    # Taken one at a time in stream order, partition 1's start would close a round that holds partition 0's.
    mosaic = Mosaic()
    mosaic.accept(1, 0, True, False, 100)
    for group in range(4):
        mosaic.accept(group, 0, True, False, 200)
    mosaic.end_cycle()
    assert counted_starts(mosaic) == [1, 2, 1, 1]


@pytest.mark.parametrize("counts, first, kept", [
    ([1, 2, 2, 2], [True, False, False, False], True),
    ([2, 2, 2, 2], [True, False, False, False], False),
    ([3, 2, 2, 2], [True, False, False, False], False),
    ([2, 1, 2, 2], [True, False, True, True], False),
    ([1, 2, 2, 1], [True, False, False, True], True),
    ([1, 1, 1, 2], [True, True, True, False], True),
    ([2, 2, 2, 2], [True, True, True, False], False),
    ([2, 1, 2, 2], [False, True, False, False], True),
    ([1, 2, 1, 1], [True, True, False, False], False),
])
def test_first_lines_are_kept_when_one_started_later(counts, first, kept):
    mosaic = Mosaic()
    mosaic.counts = counts
    assert mosaic.first_line_later(first) == kept


@pytest.mark.parametrize("lag", [0, 1000, 3000, 4000])
def test_lagging_stream_with_a_missed_subfield_end_takes_all_four(lag):
    mosaic = lockstep(6, (2,), {(2, 3): {"subfield_end": False}}, {0: lag})
    assert row_summary(mosaic) == [(ALL, [number] * 4) for number in range(6)]
    assert [index for index, row in enumerate(mosaic.rows) if row.misaligned] == [3]


@pytest.mark.parametrize("group", [0, 2])
def test_missed_line_start_beside_a_lagging_stream_is_kept_one_row(group):
    mosaic = lockstep(6, (2,), {(1, group): {"line_start": False}}, {0: 3000})
    behind = tuple(g != group for g in range(4))
    assert [row.use for row in mosaic.rows] == [ALL, ALL, behind, ALL, ALL, ALL]
    assert [row.numbers[group] for row in mosaic.rows] == [0, 1, 2, 2, 3, 4]
    assert mosaic.misaligned_rows == 1


def test_extra_line_start_beside_a_lagging_stream_keeps_the_others_one_row():
    mosaic = lockstep(6, (3,), {(2, 1): {"extra_start": 100}}, {0: 3000})
    assert [row.use for row in mosaic.rows[3:]] == [ALL, (False, True, False, False), ALL, ALL]
    assert mosaic.misaligned_rows == 1


def test_reset_clears_the_counts():
    mosaic = start_rounds(missed=((2, 1),))
    assert any(mosaic.counts) and any(mosaic.in_round)
    mosaic.reset()
    assert mosaic.counts == [0] * 4 and mosaic.in_round == [False] * 4
