import filecmp
from pathlib import Path

import pytest

import gen_cases

COMMITTED = Path(__file__).resolve().parents[2] / "tests" / "cases"


@pytest.mark.parametrize("builder", [gen_cases.group_workload, gen_cases.group_estimator, gen_cases.group_reset,
                                     gen_cases.group_history, gen_cases.top_lostend])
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

def test_lost_end_runs_one_partition_a_line_ahead_until_the_next_subfield():
    mosaic = gen_cases.run_top(gen_cases.top_lostend())
    ahead = [row.numbers[2] - row.numbers[0] for row in mosaic.rows]
    assert all(row.numbers[0] == row.numbers[1] == row.numbers[3] for row in mosaic.rows)
    assert ahead == [0] * 5 + [1] * 8 + [0] * 10
    assert [index for index, row in enumerate(mosaic.rows) if row.misaligned] == [4, 5, 12]
    assert mosaic.misaligned_rows == 3
