"""Eye centre rule and the lane model"""

import pytest

from fallow_model import board, host


def test_centre_of_the_widest_run_inside_the_range():
    clean = [c == "." for c in "..xx.....x...xx"]
    assert host.eye_centre(clean) == 6


def test_runs_touching_an_end_are_never_used():
    assert host.eye_centre([c == "." for c in "......xx..x......."]) == 8
    assert host.eye_centre([c == "." for c in ".........."]) is None
    assert host.eye_centre([c == "." for c in "....xxx...."]) is None
    assert host.eye_centre([]) is None


def test_lower_middle_and_lower_run_on_a_tie():
    assert host.eye_centre([c == "." for c in "x....x"]) == 2
    assert host.eye_centre([c == "." for c in "x...x...x"]) == 2
    assert host.eye_centre([c == "." for c in "x..x..x"]) == 1


def test_trim_ranges_cover_the_whole_delay_line():
    assert host.trim_range(0)[0] == -11 and host.trim_range(0)[-1] == 116
    assert host.trim_range(1)[0] == -29 and host.trim_range(1)[-1] == 98
    assert all(len(host.trim_range(link)) == 128 for link in (0, 1))


def test_lane_model_eye_is_44_taps_and_repeats_every_80():
    clean = [board.sample_clean(0, trim) for trim in range(-40, 120)]
    runs = "".join("." if c else "x" for c in clean).split("x")
    assert max(len(run) for run in runs) == 43
    assert board.sample_clean(0, 21) and not board.sample_clean(0, 22)
    assert board.sample_clean(0, 59) and not board.sample_clean(0, 58)


@pytest.mark.parametrize("offset", [-900, -700, -125, 0, 125, 650, 1000, 1999, 2600, -2600, 4100])
@pytest.mark.parametrize("link", [0, 1])
def test_chosen_trim_moves_the_data_to_the_eye_centre(link, offset):
    trim = board.model_trim(link, offset)
    assert trim is not None
    late = board.data_late_ps(offset, trim)
    assert abs((late + 1000) % 2000 - 1000) <= board.TAP_PS
    low, high = trim - 22, trim + 22
    assert low > host.trim_range(link)[0] and high < host.trim_range(link)[-1]


def old_rule(clean):
    """The first draft: the longest error-free run, cut or not, scanned from -start to +80."""
    best, start = (0, 0), None
    for index, good in enumerate(list(clean) + [False]):
        if good and start is None:
            start = index
        elif not good and start is not None:
            if index - start > best[1] - best[0]:
                best = (start, index)
            start = None
    return best[0] + (best[1] - best[0] - 1) // 2


@pytest.mark.parametrize("offset, old_error_taps", [(0, 5), (125, 7)])
def test_cut_eyes_on_link_0(offset, old_error_taps):
    """An eye of 44 taps repeating every 80: the old scan of -11 to +80 takes a cut eye, the new rule the whole one."""
    needed = -offset / board.TAP_PS
    old_taps = range(-11, 81)
    old = old_taps[old_rule([board.sample_clean(offset, trim) for trim in old_taps])]
    assert round(abs(old - needed)) == old_error_taps
    if offset:
        assert abs(old - needed) * board.TAP_PS > 150
    new = board.model_trim(0, offset)
    assert new % 80 == round(needed) % 80 or abs(new % 80 - needed % 80) <= 1
    assert new > 40


def test_an_eye_cut_at_both_ends_is_not_found():
    # An eye of 1,800 ps is 72 taps: both of its copies in link 0's range touch an end
    assert board.model_trim(0, -500, 1800) is None
    assert board.model_trim(1, 0, 1800) is None
    assert board.model_trim(0, -500, 1100) == 20
