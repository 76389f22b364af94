"""PRBS-7 generator and lane checker"""

import random

from fallow_model import prbs


def stream(seed, count):
    return prbs.sequence(seed, count)


def test_sequence_follows_the_recurrence_and_repeats_every_127_bits():
    bits = stream(0x01, 400)
    assert all(bits[n] == bits[n - 6] ^ bits[n - 7] for n in range(7, 400))
    assert bits[:127] == bits[127:254]
    assert all(bits[period:period + 127] != bits[:127] for period in range(1, 127))
    assert sum(bits[:127]) == 64


def test_output_lane_seeds_give_different_phases():
    lanes = [stream(seed, 127) for seed in prbs.TX_SEEDS]
    assert len({tuple(lane) for lane in lanes}) == 4
    for lane in lanes[1:]:
        assert lane in [lanes[0][k:] + lanes[0][:k] for k in range(127)]


def test_checker_locks_after_two_seed_words_and_eight_verify_words():
    checker = prbs.Checker()
    bits = stream(0x35, 4 * 12)
    for word in range(12):
        checker.word(bits[4 * word:4 * word + 4])
        assert checker.locked == (word >= 9)
    assert checker.snapshot() == (0, True, False, False)


def test_checker_counts_each_planted_error_once():
    bits = stream(0x5A, 40_000)
    planted = list(range(200, 40_000, 997))
    for n in planted:
        bits[n] ^= 1
    checker = prbs.Checker()
    checker.words(bits)
    assert checker.snapshot() == (len(planted), True, False, False)


def test_a_self_synchronizing_count_would_see_each_error_three_times():
    bits = stream(0x5A, 4_000)
    for n in (500, 1500, 2500):
        bits[n] ^= 1
    self_synchronizing = sum(bits[n] != bits[n - 6] ^ bits[n - 7] for n in range(7, len(bits)))
    checker = prbs.Checker()
    checker.words(bits)
    assert self_synchronizing == 9 and checker.errors == 3


def test_checker_drops_at_four_errors_in_a_window_and_keeps_them_counted():
    bits = stream(0x11, 4 * 200)
    for n in (4 * 50 + 1, 4 * 51, 4 * 52 + 2, 4 * 53 + 3):
        bits[n] ^= 1
    checker = prbs.Checker()
    checker.words(bits[:4 * 54])
    assert not checker.locked and checker.dropped and checker.errors == 4
    checker.words(bits[4 * 54:])
    assert checker.snapshot() == (4, True, True, False)


def test_three_errors_in_each_window_keep_the_lock():
    # Windows start at the lock (word 10) and last eight words
    bits = stream(0x11, 4 * 200)
    for window in range(3):
        for k in range(3):
            bits[4 * (10 + 8 * window + 2 * k)] ^= 1
    checker = prbs.Checker()
    checker.words(bits)
    assert checker.snapshot() == (9, True, False, False)


def test_stuck_lanes_report_no_pattern():
    for level in (0, 1):
        checker = prbs.Checker()
        checker.words([level] * 4_000)
        assert checker.snapshot() == (0, False, False, True)
        assert checker.register() == 1 << 18


def test_random_data_never_lock():
    generator = random.Random(7)
    checker = prbs.Checker()
    checker.words([generator.getrandbits(1) for _ in range(20_000)])
    assert checker.snapshot()[1:] == (False, False, True)


def test_normal_mode_counts_code_errors_and_a_mode_change_seeds_again():
    checker = prbs.Checker(test_mode=False)
    checker.words([0] * 40, code_errors={2, 5, 6})
    assert checker.errors == 3 and checker.snapshot()[3]
    checker.set_test_mode(True)
    checker.words(stream(0x40, 64))
    assert checker.locked
    checker.set_test_mode(False)
    assert not checker.locked


def test_clear_keeps_the_lock_and_clears_the_flags():
    bits = stream(0x22, 4 * 100)
    for n in (4 * 42, 4 * 43, 4 * 44, 4 * 45):
        bits[n] ^= 1
    checker = prbs.Checker()
    checker.words(bits)
    assert checker.dropped and checker.locked
    checker.clear()
    assert checker.snapshot() == (0, True, False, False)
    checker.words([0] * 400)
    checker.clear()
    assert checker.snapshot() == (0, False, False, True)


def test_errors_saturate():
    checker = prbs.Checker(test_mode=False)
    checker.errors = 0xFFFE
    checker.words([0] * 12, code_errors={0, 1, 2})
    assert checker.errors == 0xFFFF
