# ============================================================================
# test_model.py : checks of the Bathindar-FRM reference model
# ============================================================================

import random

import pytest

from model import expect, lanes
from model.frame import FrameSource, b1_byte, content, frame_length
from model.scrambler import SCRAMBLE_START, bip8, descramble, sequence

ROW_LEN = 40


@pytest.fixture(scope="module")
def source():
    return FrameSource(ROW_LEN)


def lane_stream_bits(source, lane, frames, delay):
    ones = [1] * delay
    data = b"".join(lanes.interleave(source.received(frame))[lane] for frame in range(frames))
    return ones + [(byte >> (7 - bit)) & 1 for byte in data for bit in range(8)]


def pattern_positions(bits):
    window = 0
    found = []
    for position, bit in enumerate(bits):
        window = ((window << 1) | bit) & 0xFFFFFFFF
        if position >= 31 and window == lanes.PATTERN:
            found.append(position - 31)
    return found


# Scrambler

def test_scrambler_start():
    assert sequence(8) == bytes([0xFE, 0x04, 0x18, 0x51, 0xE4, 0x59, 0xD4, 0xFA])


def test_scrambler_period():
    assert sequence(254)[127:] == sequence(127)
    assert len(set(sequence(127))) > 1


def test_scrambler_range(source):
    plain = source.plain(0)
    line = source.line(0)
    assert line[:SCRAMBLE_START] == plain[:SCRAMBLE_START]
    key = bytes(a ^ b for a, b in zip(line[SCRAMBLE_START:], plain[SCRAMBLE_START:]))
    assert key == sequence(len(key))
    assert descramble(line) == plain


# Frame layout

def test_frame_layout(source):
    plain = source.plain(2)
    assert len(plain) == 9 * 64 * ROW_LEN
    assert plain[:768] == bytes([0xF6]) * 768
    assert plain[768:1536] == bytes([0x28]) * 768
    assert plain[1536] == content(2, 1536)
    assert plain[2304:2308] == (2).to_bytes(4, "big")
    assert plain[2308] == content(2, 2308)


def test_row_len_floor():
    assert frame_length(12) == frame_length(40)
    assert b1_byte(1080) == 69120


def test_output_words(source):
    words = expect.output_words(source, 3)
    assert len(words) == expect.cycles_per_frame(ROW_LEN)
    assert words[expect.WORD_SOF] == 0xF6F6F6F6
    assert words[expect.WORD_J0] >> 24 == content(3, 1536)
    assert words[expect.WORD_FRAME_NUMBER] == 3
    assert words[expect.word_b1(ROW_LEN)] >> 24 == bip8(source.line(2))
    bypass = expect.output_words(source, 3, bypass=True)
    assert bypass[:expect.WORD_SCRAMBLE] == words[:expect.WORD_SCRAMBLE]
    assert bypass == lanes.to_words(source.line(3))


# Lanes

def test_interleave_round_trip(source):
    frame = source.line(1)
    split = lanes.interleave(frame)
    assert len(split) == 16
    assert all(len(data) == 4 * expect.words_per_lane_frame(ROW_LEN) for data in split)
    assert split[5][7] == frame[16 * 7 + 5]
    assert lanes.deinterleave(split) == frame


def test_pattern_lane_bytes(source):
    for data in lanes.interleave(source.line(0)):
        assert data[46:50] == bytes([0xF6, 0xF6, 0x28, 0x28])


@pytest.mark.parametrize("delay", [0, 5, 31, 70])
def test_pattern_once_per_lane_frame(source, delay):
    lane_frame_bits = 8 * source.lane_frame_bytes
    expected = [delay + 8 * lanes.PATTERN_BYTE + frame * lane_frame_bits for frame in range(3)]
    for lane in range(16):
        assert pattern_positions(lane_stream_bits(source, lane, 3, delay)) == expected


@pytest.mark.parametrize("delay", [0, 5, 31, 70])
def test_lane_word_bits(source, delay):
    for lane in (0, 9, 15):
        bits = lane_stream_bits(source, lane, 2, delay)
        for word in list(range(6)) + list(range(358, 366)):
            value = int("".join(map(str, bits[32 * word:32 * word + 32])), 2)
            assert lanes.lane_word(source, lane, word, delay) == value


def test_idle_before_first_frame(source):
    assert lanes.lane_word(source, 3, 0, 32) == lanes.IDLE_WORD
    assert lanes.lane_word(source, 3, 1, 32) == 0xF6F6F6F6
    assert lanes.lane_word(source, 3, 0, 4) == 0xFF6F6F6F


# B1

def test_b1_carries_previous_bip(source):
    position = b1_byte(ROW_LEN)
    assert source.plain(0)[position] == 0x00
    for frame in range(1, 4):
        assert descramble(source.line(frame))[position] == bip8(source.line(frame - 1))
    assert expect.b1_counts(source, 4) == [None, 0, 0, 0]


def test_single_bit_error():
    errors = {(1, 5000): 0x10}
    source = FrameSource(ROW_LEN, errors=errors)
    assert expect.b1_counts(source, 4) == [None, 0, 1, 0]
    assert [expect.b1_errors_from_injection(errors, ROW_LEN, frame) for frame in range(1, 4)] == [0, 1, 0]
    words = expect.output_words(source, 1)
    clean = expect.output_words(FrameSource(ROW_LEN), 1)
    assert words[1250] ^ clean[1250] == 0x10000000


def test_b1_byte_error():
    errors = {(1, b1_byte(ROW_LEN)): 0x81}
    source = FrameSource(ROW_LEN, errors=errors)
    assert expect.b1_counts(source, 4) == [None, 2, 2, 0]


def test_errors_cancel_in_bip():
    errors = {(2, 3000): 0x04, (2, 9000): 0x04, (2, 9001): 0x01}
    source = FrameSource(ROW_LEN, errors=errors)
    assert expect.b1_counts(source, 4) == [None, 0, 0, 1]


def test_injection_formula():
    pick = random.Random(7)
    length = frame_length(ROW_LEN)
    errors = {}
    for _ in range(12):
        errors[(pick.randrange(4), pick.randrange(length))] = pick.randrange(1, 256)
    errors[(2, b1_byte(ROW_LEN))] = 0x3C
    source = FrameSource(ROW_LEN, errors=errors)
    counts = expect.b1_counts(source, 5)
    assert counts[1:] == [expect.b1_errors_from_injection(errors, ROW_LEN, frame) for frame in range(1, 5)]


# B1 block mode

def test_block_counts_0_1_8_bits():
    errors = {(1, 5000): 0x10, (2, 3000): 0xFF}
    source = FrameSource(ROW_LEN, errors=errors)
    assert expect.b1_counts(source, 5) == [None, 0, 1, 8, 0]
    assert expect.b1_counts(source, 5, block=True) == [None, 0, 1, 1, 0]


def test_block_counts_spread_bits():
    flips = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80]
    errors = {(2, 3000 + 97 * i): flip for i, flip in enumerate(flips)}
    source = FrameSource(ROW_LEN, errors=errors)
    assert expect.b1_counts(source, 5) == [None, 0, 0, 8, 0]
    assert expect.b1_counts(source, 5, block=True) == [None, 0, 0, 1, 0]


def test_block_counts_b1_byte_error():
    errors = {(1, b1_byte(ROW_LEN)): 0x81}
    source = FrameSource(ROW_LEN, errors=errors)
    assert expect.b1_counts(source, 4, block=True) == [None, 1, 1, 0]


def test_b1_errors_both_modes():
    differing = [None, 0, 1, 8, 0, 3]
    assert expect.b1_errors(differing) == 12
    assert expect.b1_errors(differing, block=True) == 3
    assert expect.b1_errors(differing, block=[False] * 4 + [True] * 2) == 10
    assert expect.b1_errors(differing, block=[True] * 4 + [False] * 2) == 5


def test_b1_errors_saturate():
    top = expect.B1_ERRORS_MAX
    assert top == 0xFFFFFF
    assert expect.b1_errors([8, 8], start=top - 17) == top - 1
    assert expect.b1_errors([8, 8, 1], start=top - 17) == top
    assert expect.b1_errors([8, 8, 8], start=top - 17) == top
    assert expect.b1_errors([8, 8], block=True, start=top - 2) == top
    assert expect.b1_errors([1, 8], block=True, start=top - 2) == top
    assert expect.b1_errors([8, 0], block=True, start=top - 2) == top - 1
    assert expect.b1_errors([0, 8, 1], block=[True, False, True], start=top) == top


def test_b1_errors_mode_list_length():
    with pytest.raises(ValueError):
        expect.b1_errors([1, 1], block=[True])


# Defect figures

def test_defect_figures():
    assert expect.lof_cycles(3e-3) == expect.LOF_TIME_CYCLES
    assert round(1e12 / expect.CORE_CLOCK_HZ, 2) == expect.CORE_PERIOD_PS
    assert 16 * expect.CORE_PERIOD_PS == pytest.approx(lanes.LANE_PERIOD_PS, abs=0.2)
    assert expect.cycles_per_frame(1080) == 155520
    assert expect.words_per_lane_frame(1080) == 9720
    assert expect.DESKEW_LIMIT_UI == 1344
    offsets = range(32)
    assert max(lanes.mark_distance_words([d, d + expect.SKEW_MAX_UI]) for d in offsets) == 40
    assert max(lanes.mark_distance_words([d, d + expect.SKEW_MAX_UI + 31]) for d in offsets) == 41
    assert min(lanes.mark_distance_words([d, d + expect.SKEW_ALARM_UI]) for d in offsets) == 45


# Latched LOF

from model.sticky import LOF_SEEN_LATE_PS, LofSeen

LATE = LOF_SEEN_LATE_PS


def test_lof_seen_starts_clear():
    assert LofSeen().expected(10 * LATE) == 0


def test_lof_seen_single_cycle():
    seen = LofSeen()
    seen.lof(1000.0)
    assert seen.expected(1000.0 + LATE / 2) is None
    assert seen.expected(1000.0 + LATE) == 1


def test_lof_seen_cleared_after_lof():
    seen = LofSeen()
    seen.lof(1000.0, 5000.0)
    seen.clear(5000.0 + 2 * LATE)
    assert seen.expected(5000.0 + 3 * LATE) == 0


def test_lof_seen_clear_meets_lof():
    seen = LofSeen()
    seen.lof(1000.0, 5000.0)
    seen.clear(4000.0)
    assert seen.expected(4000.0 + LATE) == 1


def test_lof_seen_clear_just_after_lof():
    seen = LofSeen()
    seen.lof(1000.0)
    seen.clear(1000.0 + LATE / 4)
    assert seen.expected(1000.0 + LATE / 2) is None


def test_lof_seen_host_reset_during_lof():
    seen = LofSeen()
    seen.lof(1000.0, 5000.0)
    seen.host_reset(3000.0)
    assert seen.expected(3000.0 + LATE) == 1


def test_lof_seen_host_reset_after_lof():
    seen = LofSeen()
    seen.lof(1000.0)
    seen.host_reset(1500.0)
    assert seen.expected(1500.0 + LATE) is None
    assert seen.expected(1000.0 + 3 * LATE) is None


def test_lof_seen_core_reset_may_drop_held_lof():
    seen = LofSeen()
    seen.lof(1000.0)
    seen.core_reset(1200.0)
    assert seen.expected(1000.0 + 2 * LATE) is None


def test_lof_seen_core_reset_keeps_bit():
    seen = LofSeen()
    seen.lof(1000.0)
    seen.core_reset(1000.0 + 2 * LATE)
    assert seen.expected(1000.0 + 3 * LATE) == 1


# Deskew budget of both tops (specification, sections 5.1 and 16.1)

def test_released_budget():
    budget = expect.DeskewBudget(1280, 64)
    assert (budget.limit_words, budget.rows_used, budget.rows_spare) == (42, 48, 16)
    assert (budget.address_bits, budget.window_cycles, budget.count_bits) == (6, 680, 10)
    assert budget.early_wait_cycles == 672


def test_deep_budget():
    budget = expect.DeskewBudget(2560, 128)
    assert (budget.limit_words, budget.rows_used, budget.rows_spare) == (82, 88, 40)
    assert (budget.address_bits, budget.window_cycles, budget.count_bits) == (7, 1320, 11)
    assert budget.early_wait_cycles == 1312


def test_deep_budget_marks():
    # 2,560 UI with 31 UI of word phase lies within 81 words; 83 words
    # lie beyond the deep limit
    offsets = range(32)
    assert max(lanes.mark_distance_words([d, d + 2560 + 31]) for d in offsets) == 81
    assert min(lanes.mark_distance_words([d, d + 83 * 32]) for d in offsets) == 83


def test_depth_below_budget_refused():
    with pytest.raises(ValueError):
        expect.DeskewBudget(2560, 64)
    with pytest.raises(ValueError):
        expect.DeskewBudget(1280, 47)
    assert expect.DeskewBudget(1280, 48).rows_spare == 0
