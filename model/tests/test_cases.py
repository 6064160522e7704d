import filecmp
from pathlib import Path

import pytest

import gen_cases

COMMITTED = Path(__file__).resolve().parents[2] / "tests" / "cases"


@pytest.mark.parametrize("builder", [gen_cases.group_workload, gen_cases.group_estimator, gen_cases.group_reset,
                                     gen_cases.group_history, gen_cases.top_lostend,
                                     gen_cases.top_missend, gen_cases.top_twostreams,
                                     gen_cases.top_threefirst, gen_cases.top_skew,
                                     gen_cases.top_stallmiss, gen_cases.top_stallcut])
def test_committed_case_is_current(builder, tmp_path):
    case = builder()
    gen_cases.write_case(case, tmp_path)
    names = sorted(path.name for path in (tmp_path / case.name).iterdir())
    assert names == sorted(path.name for path in (COMMITTED / case.name).iterdir())
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / case.name, COMMITTED / case.name, names, shallow=False)
    assert mismatch == [] and errors == []


def test_every_case_is_committed():
    names = {builder.__name__ for builder in gen_cases.PARTITION_CASES + gen_cases.TOP_CASES}
    assert names == {path.name for path in COMMITTED.iterdir() if path.is_dir()}


def test_reset_too_close_to_output_is_refused():
    case = gen_cases.Case("close_reset")
    case.line(gen_cases.FIRST_LINE, [0] * 512)
    case.reset(gen_cases.FIRST_LINE + 4088 + 1000, 4)
    with pytest.raises(ValueError):
        gen_cases.run_partition(case)


def test_acceptance_rule():
    case = gen_cases.Case("acceptance")
    for cycle in range(100, 140, 8):
        case.word(cycle, cycle)
    case.reset(107, 10)
    assert [entry[3] for _, _, entry in gen_cases.accepted_events(case) if entry] == [100, 124, 132]
    case.top = True
    assert [entry[3] for _, _, entry in gen_cases.accepted_events(case) if entry] == [100, 108, 124, 132]


# KNOWN LOSSES

def stalled_case(count):
    case = gen_cases.Case("stalled")
    for number in range(count):
        case.line(gen_cases.line_start_cycle(number), [0x0101010101010101 * (number + 1)] * 512)
    case.ready = (gen_cases.STALL_WINDOW, 0, gen_cases.last_stim_cycle(case) + 200)
    case.flags = gen_cases.LOSS_ALLOWED | gen_cases.KNOWN_LOSS
    return case


def test_stall_from_reset_loses_all_but_the_last_three_lines():
    case = stalled_case(6)
    partition = gen_cases.run_partition(case)
    lost = gen_cases.stalled_lines(case, partition)
    assert lost == [0, 1, 2]
    words = gen_cases.stalled_words(partition.lines, lost)
    partition_words = gen_cases.pixel_words(partition.lines)
    data = (1 << 64) - 1
    assert len(words) == len(partition_words) == 6 * 512

    # the oldest line's first word is data, the next two may turn to fill, the rest are fill
    assert words[0] == partition_words[0] and words[0] & data
    assert words[1:3] == [word | gen_cases.MAY_FILL_MARK for word in partition_words[1:3]]
    assert all(word == entry & ~data for word, entry in zip(words[3:3 * 512], partition_words[3:3 * 512]))
    assert words[3 * 512:] == partition_words[3 * 512:]
    assert words[511] >> 64 == 3 and words[512] >> 64 == 0


def test_known_losses_need_a_stall_past_the_last_line_start():
    case = stalled_case(6)
    case.ready = (gen_cases.STALL_WINDOW, 0, gen_cases.line_start_cycle(5))
    with pytest.raises(ValueError):
        gen_cases.stalled_lines(case, gen_cases.run_partition(case))


# MISSED SUB-FIELD END AT THE TOP

def test_lost_end_takes_all_four_once_and_stays_in_step():
    mosaic = gen_cases.run_top(gen_cases.top_lostend())
    assert all(len(set(row.numbers)) == 1 and row.use == (True,) * 4 for row in mosaic.rows)
    assert [index for index, row in enumerate(mosaic.rows) if row.misaligned] == [4]
    assert mosaic.misaligned_rows == 1


def test_missed_end_runs_one_partition_a_line_out_of_step_until_the_next_subfield():
    case = gen_cases.top_missend()
    mosaic = gen_cases.run_top(case)
    # partition 2's line numbers from line 3 on are a scan line behind the others'
    scan_lines = [[number + (group == 2 and number >= 3) for group, number in enumerate(row.numbers)]
                  for row in mosaic.rows]
    ahead = [lines[2] - lines[0] for lines in scan_lines]
    assert ahead == [0] * 3 + [1] * 9 + [0] * 10
    assert [index for index, row in enumerate(mosaic.rows) if row.misaligned] == [4, 11]
    assert mosaic.rows[4].use == (True,) * 4 and mosaic.rows[11].use == (True, True, False, True)
    assert case.flags == 0 and mosaic.partitions[2].framing_errors == 512


def test_two_streams_realign_at_line_7_and_lose_nothing_from_line_9():
    case = gen_cases.top_twostreams()
    mosaic = gen_cases.run_top(case)
    scan_lines = [[number + 2 * (group < 2 and number >= 2) for group, number in enumerate(row.numbers)]
                  for row in mosaic.rows]
    assert [index for index, lines in enumerate(scan_lines) if len(set(lines)) > 1] == [2, 3, 4, 5, 6]
    assert [row.use for row in mosaic.rows[5:7]] == [(False, False, True, True)] * 2
    assert mosaic.misaligned_rows == 2

    # every row from line 9 on carries the exact mark, and no earlier one
    words = gen_cases.marked_words(mosaic, case.exact_from_row)
    starts = [word for word in words if word & gen_cases.ROW_START_FLAG]
    assert [bool(word & gen_cases.EXACT_MARK) for word in starts] == [False] * 9 + [True] * 11
    assert not any(word & gen_cases.EXACT_MARK for word in words if not word & gen_cases.ROW_START_FLAG)


def test_exact_rows_need_a_case_that_may_lose_lines(tmp_path):
    case = gen_cases.top_twostreams()
    case.flags = 0
    with pytest.raises(ValueError):
        gen_cases.write_case(case, tmp_path)


def test_three_first_lines_beside_a_kept_one_are_taken_with_the_fourth():
    mosaic = gen_cases.run_top(gen_cases.top_threefirst())
    assert [(index, row.use) for index, row in enumerate(mosaic.rows) if row.misaligned] == [
        (4, (False, True, True, True)), (5, (True,) * 4)]
    assert [row.numbers for row in mosaic.rows[4:]] == [[4, 4, 4, 4], [4, 5, 5, 5], [5, 6, 6, 6], [6, 7, 7, 7]]
    assert [partition.framing_errors for partition in mosaic.partitions] == [512, 0, 0, 1]


def test_lagging_stream_is_counted_with_the_others():
    mosaic = gen_cases.run_top(gen_cases.top_skew())
    assert [(index, row.use) for index, row in enumerate(mosaic.rows) if row.misaligned] == [(4, (True,) * 4)]
    assert all(len(set(row.numbers)) == 1 for row in mosaic.rows)


# MISALIGNED ROWS ACROSS AN OUTPUT STALL

def test_stall_after_a_missed_start_keeps_the_short_partition_for_one_row():
    case = gen_cases.top_stallmiss()
    mosaic = gen_cases.run_top(case)
    # partition 1's line numbers from line 5 on are a scan line behind the others'
    scan_lines = [[number + (group == 1 and number >= 5) for group, number in enumerate(row.numbers)]
                  for row in mosaic.rows]
    assert [(index, row.use) for index, row in enumerate(mosaic.rows) if row.misaligned] == [
        (11, (True, False, True, True))]
    ahead = [lines[1] - lines[0] for lines in scan_lines]
    assert ahead == [0] * 5 + [1] * 7 + [0] * 4
    assert len(mosaic.rows) == 16 and case.flags == 0
    assert [partition.framing_errors for partition in mosaic.partitions] == [0, 512, 0, 0]


def test_stall_after_a_cut_subfield_end_takes_all_four():
    case = gen_cases.top_stallcut()
    mosaic = gen_cases.run_top(case)
    assert [(index, row.use) for index, row in enumerate(mosaic.rows) if row.misaligned] == [(12, (True,) * 4)]
    assert all(len(set(row.numbers)) == 1 and row.use == (True,) * 4 for row in mosaic.rows)
    assert len(mosaic.rows) == 16 and case.flags == 0
    assert [partition.framing_errors for partition in mosaic.partitions] == [0, 0, 1, 0]
