import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mou_ref  # noqa: E402
from mou_ref import Mou, ProtocolError, Scoreboard  # noqa: E402


def test_waiter_issues_only_after_release_is_accepted():
    mou = Mou()
    mou.submit(2, True, 0x2000, data=1, release=7)
    mou.submit(3, False, 0x2000, wait=7)

    mou.issue(2)
    assert not mou.eligible(3)

    mou.accept(mou.channel_of(0x2000))
    assert mou.eligible(3)
    mou.issue(3)
    assert not mou.scoreboard.present[7]


def test_issue_before_token_is_rejected():
    mou = Mou()
    mou.submit(0, False, 0x40, wait=3)
    with pytest.raises(ProtocolError):
        mou.issue(0)


def test_same_cycle_set_and_consume_leave_bit_set():
    scoreboard = Scoreboard()
    scoreboard.update([4], [])
    assert scoreboard.update([4], [4]) == 0
    assert scoreboard.present[4]


def test_double_set_is_counted_once_per_extra_set():
    mou = Mou()
    mou.token_message(1)
    mou.token_message(1)
    assert mou.scoreboard.present[1]
    assert mou.apb_read(mou_ref.TOKEN_ERRORS) == (1, False)
    assert mou.status() & mou_ref.STATUS_TOKEN_ERROR

    assert mou.scoreboard.update([2, 2], []) == 1
    assert mou.scoreboard.update([2, 2], [2]) == 1
    assert mou.scoreboard.present[2]


def test_lower_port_takes_a_shared_token():
    mou = Mou()
    mou.token_message(9)
    mou.submit(5, True, 0x0, wait=9)
    mou.submit(1, True, 0x40, wait=9)
    assert mou.eligible(1)
    assert not mou.eligible(5)
    mou.issue(1)
    assert not mou.eligible(5)


@pytest.mark.parametrize("interleave, addr, channel", [
    (6, 0x0040, 1),
    (6, 0x00C0, 3),
    (3, 0x0018, 3),
    (38, 0x40_0000_0000, 1),
])
def test_channel_follows_interleave(interleave, addr, channel):
    mou = Mou()
    mou.apb_write(mou_ref.INTERLEAVE, interleave)
    assert mou.channel_of(addr) == channel


def test_interleave_waits_for_an_empty_unit():
    mou = Mou()
    mou.submit(0, True, 0x1040)
    mou.issue(0)
    assert mou.apb_write(mou_ref.INTERLEAVE, 7) is False
    assert mou.status() & mou_ref.STATUS_INTERLEAVE_PENDING
    assert not mou.request_ready(1)
    assert mou.channel_of(0x1040) == 1

    mou.accept(1)
    assert mou.channel_of(0x1040) == 0
    assert mou.request_ready(1)


def test_interleave_out_of_range_is_ignored():
    mou = Mou()
    assert mou.apb_write(mou_ref.INTERLEAVE, 2) is True
    assert mou.apb_read(mou_ref.INTERLEAVE) == (6, False)


@pytest.mark.parametrize("mask, expected", [
    (0x01, 0x88),
    (0x80, 0x11),
    (0x30, 0x3344),
    (0xF0, 0x1122_3344),
    (0xFF, 0x1122_3344_5566_7788),
])
def test_load_result_is_right_aligned(mask, expected):
    mou = Mou()
    mou.submit(0, False, 0x103, mask=mask)
    request = mou.issue(0)
    assert request.mask == mask
    mou.accept(request.channel)
    assert mou.respond(request.channel, request.tag, 0x1122_3344_5566_7788)
    assert mou.drain(0) == expected
    assert mou.apb_read(mou_ref.MASK_ERRORS) == (0, False)


@pytest.mark.parametrize("mask", [0x00, 0x06, 0x18, 0x3C, 0x0E])
def test_illegal_mask_returns_the_doubleword(mask):
    mou = Mou()
    mou.submit(0, False, 0x100, mask=mask)
    request = mou.issue(0)
    assert request.mask == 0xFF
    assert mou.apb_read(mou_ref.MASK_ERRORS) == (1, False)
    assert mou.status() & mou_ref.STATUS_MASK_ERROR

    mou.accept(request.channel)
    mou.respond(request.channel, request.tag, 0x0102_0304_0506_0708)
    assert mou.drain(0) == 0x0102_0304_0506_0708


def test_results_drain_in_issue_order():
    mou = Mou()
    mou.submit(4, False, 0x000)
    mou.submit(4, False, 0x040)
    first = mou.issue(4)
    second = mou.issue(4)
    mou.accept(first.channel)
    mou.accept(second.channel)

    mou.respond(second.channel, second.tag, 2)
    assert mou.drain(4) is None
    mou.respond(first.channel, first.tag, 1)
    assert mou.drain(4) == 1
    assert mou.drain(4) == 2
    assert mou.apb_read(mou_ref.RESPONSES) == (2, False)


@pytest.mark.parametrize("tag", [0x080, 0x205, 0x011])
def test_bad_response_is_dropped_and_counted(tag):
    mou = Mou()
    mou.submit(0, False, 0x0)
    request = mou.issue(0)
    mou.accept(request.channel)

    assert not mou.respond(request.channel, tag, 0)
    assert mou.apb_read(mou_ref.RESPONSE_ERRORS) == (1, False)
    assert mou.respond(request.channel, request.tag, 5)
    assert mou.drain(0) == 5


def test_register_map():
    mou = Mou()
    assert mou.apb_read(mou_ref.ID) == (0x4D4F_5501, False)
    assert mou.apb_read(mou_ref.INTERLEAVE) == (6, False)
    assert mou.apb_read(mou_ref.STATUS) == (mou_ref.STATUS_CONFIG_VALID, False)
    assert mou.apb_read(0x00C) == (0, True)
    assert mou.apb_read(0x02C) == (0, True)
    assert mou.apb_write(0x100, 1) is True
    assert mou.apb_write(mou_ref.ID, 1) is True
    assert mou.apb_write(mou_ref.INTERLEAVE, 0x106) is True


def test_counters_wrap():
    mou = Mou()
    mou.counters.token_messages = 0xFFFF_FFFF
    mou.token_message(0)
    assert mou.apb_read(mou_ref.TOKEN_MESSAGES) == (0, False)


def test_stores_take_no_slots():
    mou = Mou()
    mou.submit(0, True, 0x0, data=0xAB, mask=0x06)
    request = mou.issue(0)
    assert (request.store, request.tag, request.data, request.mask) == (True, 0, 0xAB, 0x06)
    assert mou.apb_read(mou_ref.MASK_ERRORS) == (0, False)
    assert not mou.completion[0]


# ARBITRATION

CHANNEL_2 = 0x80


def pass_plain_head(mou, port, token):
    mou.token_message(token)
    mou.submit(port, False, CHANNEL_2, wait=token)
    request = mou.select()[0]
    mou.accept(request.channel)


def test_forced_grant_hands_the_woken_turn_to_the_head_it_passed():
    mou = Mou()
    mou.submit(0, True, CHANNEL_2)
    for token, port in enumerate((3, 4, 5, 6, 3, 4, 5, 7), start=20):
        pass_plain_head(mou, port, token)
    assert mou.arbiters[2].starvation_count == mou_ref.STARVATION_LIMIT
    assert mou.arbiters[2].woken_pointer == 0

    mou.token_message(1)
    mou.submit(7, False, CHANNEL_2, wait=1)
    mou.submit(1, False, CHANNEL_2, wait=2)
    mou.submit(2, False, CHANNEL_2, wait=3)
    assert [request.store for request in mou.select()] == [True]

    mou.token_message(2)
    mou.token_message(3)
    assert mou.eligible(1) and mou.eligible(2) and mou.eligible(7)
    mou.select()
    assert mou.head(7) is None
    assert mou.head(1) is not None and mou.head(2) is not None


def test_waiter_with_its_token_already_present_is_woken():
    mou = Mou()
    mou.token_message(9)
    for port in range(3):
        mou.submit(port, True, CHANNEL_2)
    mou.submit(5, False, CHANNEL_2, wait=9)

    request = mou.select()[0]
    assert not request.store
    assert mou.head(5) is None
    assert not mou.scoreboard.present[9]


def test_waiter_that_reaches_its_head_with_its_token_set_is_woken():
    mou = Mou()
    mou.submit(5, True, CHANNEL_2)
    mou.submit(5, False, CHANNEL_2, wait=9)
    for port in range(3):
        mou.submit(port, True, CHANNEL_2)
    mou.arbiters[2].plain_pointer = 5
    mou.select()
    assert mou.head(5).wait == 9

    mou.token_message(9)
    request = mou.select()[0]
    assert not request.store
    assert mou.head(5) is None


def test_present_waiters_still_yield_to_a_plain_head_at_the_limit():
    mou = Mou()
    mou.submit(0, True, CHANNEL_2)
    for round_ in range(mou_ref.STARVATION_LIMIT):
        pass_plain_head(mou, 1 + round_ % 7, 40 + round_)
        assert mou.head(0) is not None

    mou.token_message(60)
    mou.submit(4, False, CHANNEL_2, wait=60)
    assert mou.select()[0].store
    assert mou.head(0) is None
    assert mou.arbiters[2].starvation_count == 0


# ERROR CAPTURE

def read_capture(mou):
    word, slave_error = mou.apb_read(mou_ref.ERROR_CAPTURE)
    assert not slave_error
    return word


def capture_word(error_class, source, detail):
    return mou_ref.CAPTURE_VALID | error_class << 28 | source << 24 | detail


def clear_capture(mou):
    assert mou.apb_write(mou_ref.ERROR_CAPTURE, mou_ref.CAPTURE_VALID) is False


def release_on_channel(mou, channel, token, port=0):
    """A store on the channel that releases the token, issued and accepted."""
    mou.submit(port, True, channel << 6, release=token)
    mou.issue(port)
    mou.accept(channel)


def illegal_load(mou, port, channel, mask):
    mou.submit(port, False, channel << 6, mask=mask)
    return mou.issue(port)


def test_release_1_0_has_no_error_capture():
    mou = Mou()
    mou.token_message(3)
    mou.token_message(3)
    assert mou.apb_read(mou_ref.ERROR_CAPTURE) == (0, True)
    assert mou.apb_write(mou_ref.ERROR_CAPTURE, mou_ref.CAPTURE_VALID) is True


def test_error_capture_is_mapped_and_clear_after_reset():
    mou = Mou(error_capture=True)
    assert mou.apb_read(mou_ref.ERROR_CAPTURE) == (0, False)
    assert mou.apb_write(mou_ref.ERROR_CAPTURE, 0) is False
    assert mou.apb_write(mou_ref.ERROR_CAPTURE, 0xFFFF_FFFF) is False
    assert read_capture(mou) == 0


@pytest.mark.parametrize("port", [0, 1])
def test_capture_token_message_error(port):
    mou = Mou(error_capture=True)
    mou.token_message(0x5A, port=1 - port)
    mou.token_message(0x5A, port=port)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_TOKEN, port, 0x5A)


@pytest.mark.parametrize("channel", range(4))
def test_capture_release_error(channel):
    mou = Mou(error_capture=True)
    mou.token_message(0xC3)
    release_on_channel(mou, channel, 0xC3)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_TOKEN, 2 + channel, 0xC3)
    assert mou.apb_read(mou_ref.TOKEN_ERRORS) == (1, False)


@pytest.mark.parametrize("tag, detail", [
    (0x011, 0x8011),
    (0x07F, 0x807F),
    (0x080, 0x0080),
    (0x3FF, 0x03FF),
])
def test_capture_response_error(tag, detail):
    mou = Mou(error_capture=True)
    assert not mou.respond(2, tag, 0)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_RESPONSE, 2, detail)


@pytest.mark.parametrize("port, channel, mask", [(0, 0, 0x00), (5, 3, 0x06), (7, 1, 0x81)])
def test_capture_mask_error(port, channel, mask):
    mou = Mou(error_capture=True)
    request = illegal_load(mou, port, channel, mask)
    assert request.mask == 0xFF
    assert read_capture(mou) == capture_word(mou_ref.CLASS_MASK, channel, port << 8 | mask)


def test_capture_ignores_legal_loads_stores_and_good_responses():
    mou = Mou(error_capture=True)
    mou.submit(0, True, 0x40, mask=0x06)
    mou.submit(1, False, 0x40, mask=0x0C)
    mou.issue(0)
    load = mou.issue(1)
    mou.accept(1)
    mou.accept(1)
    assert mou.respond(1, load.tag, 0)
    assert read_capture(mou) == 0


def test_capture_keeps_the_first_error():
    mou = Mou(error_capture=True)
    mou.respond(3, 0x200, 0)
    mou.token_message(9)
    mou.token_message(9, port=1)
    illegal_load(mou, 2, 0, 0x05)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_RESPONSE, 3, 0x0200)


def test_capture_priority_in_one_cycle():
    mou = Mou(error_capture=True)
    mou.token_message(0x21)
    mou.submit(0, True, 1 << 6, release=0x21)
    mou.issue(0)
    with mou.cycle():
        illegal_load(mou, 4, 0, 0x06)
        mou.respond(1, 0x001, 0)
        mou.accept(1)
        mou.respond(0, 0x101, 0)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_TOKEN, 3, 0x21)

    clear_capture(mou)
    with mou.cycle():
        illegal_load(mou, 6, 0, 0x18)
        mou.respond(3, 0x002, 0)
        mou.respond(1, 0x302, 0)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_RESPONSE, 1, 0x0302)

    clear_capture(mou)
    mou.submit(6, False, 2 << 6, mask=0x0E)
    mou.submit(3, False, 1 << 6, mask=0x00)
    mou.select()
    assert read_capture(mou) == capture_word(mou_ref.CLASS_MASK, 1, 3 << 8)


def test_capture_lowest_token_source_in_one_cycle():
    mou = Mou(error_capture=True)
    mou.token_message(0x40)
    mou.submit(0, True, 0 << 6, release=0x41)
    mou.submit(1, True, 2 << 6, release=0x40)
    mou.issue(0)
    mou.issue(1)
    with mou.cycle():
        mou.accept(2)
        mou.accept(0)
        mou.token_message(0x41, port=1)
        mou.token_message(0x41, port=0)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_TOKEN, 1, 0x41)
    assert mou.apb_read(mou_ref.TOKEN_ERRORS) == (3, False)


def test_clear_then_capture_again():
    mou = Mou(error_capture=True)
    mou.respond(1, 0x011, 0)
    first = capture_word(mou_ref.CLASS_RESPONSE, 1, 0x8011)
    assert mou.apb_write(mou_ref.ERROR_CAPTURE, 0x7FFF_FFFF) is False
    assert read_capture(mou) == first

    clear_capture(mou)
    assert read_capture(mou) == first & ~mou_ref.CAPTURE_VALID

    mou.token_message(7)
    mou.token_message(7)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_TOKEN, 0, 7)


def test_clear_in_the_cycle_of_an_error_keeps_the_error():
    mou = Mou(error_capture=True)
    mou.respond(1, 0x011, 0)
    with mou.cycle():
        clear_capture(mou)
        mou.respond(3, 0x0A5, 0)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_RESPONSE, 3, 0x00A5)

    with mou.cycle():
        mou.respond(0, 0x000, 0)
        clear_capture(mou)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_RESPONSE, 0, 0x8000)


def test_capture_and_sticky_bits_clear_apart():
    mou = Mou(error_capture=True)
    mou.respond(0, 0x100, 0)
    word = read_capture(mou)
    mou.apb_write(mou_ref.STATUS, mou_ref.STATUS_STICKY)
    assert read_capture(mou) == word

    mou.respond(0, 0x100, 0)
    clear_capture(mou)
    assert mou.status() & mou_ref.STATUS_RESPONSE_ERROR
    assert mou.apb_read(mou_ref.RESPONSE_ERRORS) == (2, False)


def test_core_reset_clears_the_capture():
    mou = Mou(error_capture=True)
    illegal_load(mou, 1, 2, 0x07)
    assert read_capture(mou) != 0
    mou.reset()
    assert read_capture(mou) == 0
    mou.respond(2, 0x011, 0)
    assert read_capture(mou) == capture_word(mou_ref.CLASS_RESPONSE, 2, 0x8011)


def test_apb_reset_leaves_the_capture():
    mou = Mou(error_capture=True)
    illegal_load(mou, 1, 2, 0x07)
    word = read_capture(mou)
    mou.apb_reset()
    assert read_capture(mou) == word
    mou.respond(0, 0x011, 0)
    assert read_capture(mou) == word


def test_sticky_bit_clear_in_the_cycle_of_its_error_keeps_it():
    mou = Mou()
    mou.respond(0, 0x100, 0)
    with mou.cycle():
        mou.apb_write(mou_ref.STATUS, mou_ref.STATUS_RESPONSE_ERROR)
        mou.respond(1, 0x100, 0)
    assert mou.status() & mou_ref.STATUS_RESPONSE_ERROR
    mou.apb_write(mou_ref.STATUS, mou_ref.STATUS_RESPONSE_ERROR)
    assert not mou.status() & mou_ref.STATUS_RESPONSE_ERROR
