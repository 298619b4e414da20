# Reference model self-tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gfpm_model as gfp


def test_idle_on_line():
    assert gfp.IDLE == bytes([0xB6, 0xAB, 0x31, 0xE0])


def test_chec_values():
    assert gfp.crc16(0x0000) == 0x0000
    assert gfp.crc16(0x05E0) == 0x02DB
    assert gfp.crc16(0x0001) == 0x1021
    assert gfp.core_header(0x05E0) == bytes([0x05 ^ 0xB6, 0xE0 ^ 0xAB, 0x02 ^ 0x31, 0xDB ^ 0xE0])


def test_zero_window_is_never_a_header():
    assert gfp.check_header(bytes(4))[0] == "bad"


def test_single_bit_syndromes_are_distinct():
    assert len(gfp.SINGLE_BIT_SYNDROME) == 32
    assert 0 not in gfp.SINGLE_BIT_SYNDROME


def test_header_correction():
    header = gfp.core_header(0x0123)
    for bit in range(32):
        damaged = bytearray(header)
        damaged[3 - bit // 8] ^= 1 << (bit % 8)
        assert gfp.check_header(damaged) == ("single", 0x0123)
    for first in range(32):
        for second in range(first + 1, 32):
            damaged = bytearray(header)
            damaged[3 - first // 8] ^= 1 << (first % 8)
            damaged[3 - second // 8] ^= 1 << (second % 8)
            assert gfp.check_header(damaged)[0] == "bad"


def test_scrambler_round_trip_and_delay():
    rng = random.Random(1)
    data = bytes(rng.randrange(256) for _ in range(500))
    scrambled = gfp.Scrambler().scramble(data)
    assert gfp.Scrambler().descramble(scrambled) == data
    # From zero state the first 43 bits pass unchanged
    assert scrambled[:5] == data[:5]
    # A wrong start state spoils only the first 43 bits
    recovered = gfp.Scrambler(0x5A5A5A5A5A5).descramble(scrambled)
    assert recovered[6:] == data[6:]


def test_scrambler_single_bit():
    # One bit in gives that bit and its echo 43 bits later
    out = gfp.Scrambler().scramble(bytes([0x80]) + bytes(7))
    bits = int.from_bytes(out, "big")
    assert bits == (1 << 63) | (1 << (63 - 43))


def test_tx_round_trip():
    rng = random.Random(2)
    frames = [bytes(rng.randrange(256) for _ in range(rng.randint(1, 300))) for _ in range(40)]
    line = gfp.LineBuilder(0x1234)
    for frame in frames:
        line.frame(frame)
        line.idles(rng.randrange(3))
    sent, idles, rest = gfp.parse_tx_line(bytes(line.line), 0x1234)
    assert sent == frames
    assert rest == 0
    result = gfp.receive(bytes(line.line), 0x1234)

    # The first header is found by HUNT and not delivered, and a frame whose client bytes
    # begin in the beat of a kept frame's shifted ones is dropped
    positions = [position for position, pli, _ in line.headers if pli > 0]
    kept = []
    taken = None
    for position, frame in zip(positions[1:], frames[1:]):
        beat = gfp.client_beat(position)
        if beat is not None and beat == taken:
            continue
        if beat is not None:
            taken = beat
        kept.append(frame)
    assert [data for data, _ in result.frames] == kept
    assert result.counters[gfp.CNT_RX_OVERFLOW] == len(frames) - 1 - len(kept)
    assert result.counters[gfp.CNT_RX_SYNC_LOSSES] == 1
    assert result.counters[gfp.CNT_RX_UNCORRECTABLE] == 1


def test_hunt_restarts_in_same_beat():
    line = gfp.LineBuilder()
    line.idles(4)
    line.idle(error_mask=0x00030000)
    line.idles(3)
    line.frame(b"\x11\x22")
    line.idles(2)
    result = gfp.receive(bytes(line.line))
    events = [event[:2] for event in result.events]
    assert (16, "sync") in events
    assert (20, "hunt") in events
    assert (24, "presync") in events
    assert result.frames == [(b"\x11\x22", False)]
    assert result.counters[gfp.CNT_RX_IDLES] == 3 + 1 + 1 + 2


def test_sync_corrects_presync_rejects():
    line = gfp.LineBuilder()
    line.idles(3)
    line.frame(b"\x01" * 10, error_mask=1 << 20)
    line.idles(2)
    result = gfp.receive(bytes(line.line))
    assert result.frames == [(b"\x01" * 10, False)]
    assert result.counters[gfp.CNT_RX_CORRECTED] == 1

    line = gfp.LineBuilder()
    line.idles(1)
    line.idle(error_mask=1 << 3)
    line.idles(3)
    result = gfp.receive(bytes(line.line))
    assert result.counters[gfp.CNT_RX_CORRECTED] == 0
    assert result.counters[gfp.CNT_RX_UNCORRECTABLE] == 2


def test_discards():
    line = gfp.LineBuilder(0x0002)
    line.idles(3)
    for pli in (1, 2, 3, 4):
        line.control(pli)
    line.frame(b"abc", thec_error=0x0001)
    line.frame(b"abc", payload_type=0x0003)
    line.frame(b"abc")
    line.idles(1)
    result = gfp.receive(bytes(line.line), 0x0002)
    assert result.counters[gfp.CNT_RX_DISCARDS] == 6
    assert result.frames == [(b"abc", False)]


def test_tx_drop_rules():
    offered = [(b"a" * 100, False, False), (b"b" * 100, True, False),
               (b"c" * 40, False, True), (b"d" * 16385, False, False),
               (b"e" * 16384, False, False)]
    sent, errored, oversize = gfp.tx_expected(offered)
    assert sent == [b"a" * 100, b"e" * 16384]
    assert errored == 2
    assert oversize == 1


def test_keep_rules():
    assert gfp.keep_decision(100, True, True, True, True, True) == gfp.KEEP
    assert gfp.keep_decision(100, True, False, True, True, True) == gfp.DROP_UNCOUNTED
    assert gfp.keep_decision(4, True, True, True, True, True) == gfp.DROP_DISCARD
    assert gfp.keep_decision(100, False, True, False, True, True) == gfp.DROP_DISCARD
    assert gfp.keep_decision(100, True, True, True, False, True) == gfp.DROP_OVERFLOW
    assert gfp.keep_decision(100, True, True, True, True, True, False) == gfp.DROP_OVERFLOW
    assert gfp.keep_decision(4, True, True, True, True, True, False) == gfp.DROP_DISCARD
    counters = [0] * gfp.COUNTERS
    counters[gfp.CNT_RX_FRAMES] = 7
    counters[gfp.CNT_RX_OVERFLOW] = 4
    counters[gfp.CNT_RX_DISCARDS] = 2
    assert gfp.rx_accounts_balance(12, 7, 1, 3, 2, counters)


def test_one_shift_per_beat():
    line = gfp.LineBuilder()
    line.idles(9)
    # Client bytes of both frames begin in beat 1, so the second is dropped
    line.frame(b"\x01" * 3)
    line.frame(b"\x02")
    # This one's client bytes begin at byte 0 of beat 2 and need no shift
    line.frame(b"\x03" * 14)
    line.frame(b"\x04" * 2)
    line.idles(3)
    line.frame(b"\x05" * 40)
    line.idles(2)
    starts = [gfp.client_beat(position) for position, pli, _ in line.headers if pli > 4]
    assert starts == [1, 1, None, 2, 3]
    result = gfp.receive(bytes(line.line))
    assert result.frames == [(b"\x01" * 3, False), (b"\x03" * 14, False),
                             (b"\x04" * 2, False), (b"\x05" * 40, False)]
    assert result.counters[gfp.CNT_RX_OVERFLOW] == 1
    assert (47, "overflow", "shifter") in result.events


def test_discarded_frame_leaves_the_shifter_free():
    line = gfp.LineBuilder(0x0002)
    line.idles(4)
    line.idles(1)
    line.frame(b"\x01" * 3, payload_type=0x0003)
    line.frame(b"\x02" * 5)
    line.idles(2)
    result = gfp.receive(bytes(line.line), 0x0002)
    assert result.frames == [(b"\x02" * 5, False)]
    assert result.counters[gfp.CNT_RX_DISCARDS] == 1
    assert result.counters[gfp.CNT_RX_OVERFLOW] == 0


def test_short_frames_balance():
    rng = random.Random(3)
    line = gfp.LineBuilder()
    line.idles(3)
    sent = 0
    for _ in range(300):
        line.frame(bytes(rng.randrange(256) for _ in range(rng.randint(1, 40))))
        line.idles(rng.randrange(3))
        sent += 1
    line.idles(2)
    result = gfp.receive(bytes(line.line))
    counters = result.counters
    assert counters[gfp.CNT_RX_OVERFLOW] > 0
    # The first frame follows the idle that HUNT found, so it is delivered
    assert gfp.rx_accounts_balance(sent, len(result.frames), 0, counters[gfp.CNT_RX_OVERFLOW], 0, counters)
    beats = [gfp.client_beat(position) for position, pli, _ in line.headers if pli > 4]
    assert len(beats) == sent


def test_frame_entries():
    # A word goes in with the beat that holds its last byte
    assert gfp.frame_entries(40, 20) == {1: 1}
    assert gfp.frame_entries(40, 40) == {2: 2}
    assert gfp.frame_entries(64, 64) == {2: 1, 3: 1}
    assert gfp.frame_entries(70, 1) == {2: 1}


def back_to_back(sizes):
    line = gfp.LineBuilder()
    line.idles(8)
    for size in sizes:
        line.frame(bytes(size))
    line.idles(16)
    return line


def test_backlog_room_at_one_beat_a_cycle():
    # Frames of 39 and 40 bytes write about 1.3 words a beat, so the backlog fills and drops one
    line = back_to_back([39, 40] * 12)
    result = gfp.receive(bytes(line.line))
    room = [event for event in result.events if event[1:] == ("overflow", "backlog")]
    assert room
    assert len(result.frames) + len(room) == 24
    assert result.counters[gfp.CNT_RX_OVERFLOW] == len(room)


def test_backlog_drains_between_beats():
    # At one beat every two cycles the same frames all find room
    line = back_to_back([39, 40] * 12)
    beats = len(line.line) // gfp.BEAT_BYTES + 2
    result = gfp.receive(bytes(line.line), beat_cycles=[2 * beat for beat in range(beats)])
    assert len(result.frames) == 24
    assert result.counters[gfp.CNT_RX_OVERFLOW] == 0


def test_backlog_takes_two_words_a_beat():
    # A frame whose client bytes begin and end in a beat is dropped while the frame before it
    # writes two words in that beat
    line = gfp.LineBuilder()
    line.idles(8)
    line.frame(bytes(36))
    line.frame(bytes(3))
    line.idles(16)
    assert gfp.frame_entries(32 + 8, 36) == {2: 2}
    result = gfp.receive(bytes(line.line))
    assert result.frames == [(bytes(36), False)]
    assert (76, "overflow", "backlog") in result.events


def test_dropped_frame_leaves_the_shifter_free():
    # Beats 21 to 23 each begin with a 4-byte frame that needs no shift. The 4-byte frame in
    # beat 23 finds two slots free and two words written, so it is dropped for room, and the
    # 40-byte frame behind it takes the shifter
    line = gfp.LineBuilder()
    line.idles(166)
    sizes = [4, 12, 4, 12, 4, 4, 40]
    for size in sizes:
        line.frame(bytes([size]) * size)
    line.idles(8)
    result = gfp.receive(bytes(line.line))
    assert [gfp.client_beat(position) for position, pli, _ in line.headers if pli > 4] == \
        [None, 21, None, 22, None, 23, 23]
    assert [len(data) for data, _ in result.frames] == [4, 12, 4, 12, 4, 40]
    assert result.counters[gfp.CNT_RX_OVERFLOW] == 1
    assert (740, "overflow", "backlog") in result.events


def test_keep_with_one_free_word():
    # A frame of 64 bytes is kept with one free word and one free entry
    assert gfp.keep_decision(68, True, True, True, True, True) == gfp.KEEP
    outcomes = gfp.rx_stalled([64] * 300)
    assert outcomes[257] == (gfp.KEEP, 2)
    assert outcomes[258] == (gfp.DROP_OVERFLOW, 0)


def stalled_counts(sizes):
    outcomes = gfp.rx_stalled(sizes)
    whole = sum(1 for outcome, _ in outcomes if outcome == gfp.KEEP)
    cut = [words for outcome, words in outcomes if outcome == "cut"]
    return whole, cut


def test_stalled_client_counts():
    # Two frames fill the egress and 256 frames of two words fill the FIFO and the queue
    assert stalled_counts([64] * 300) == (258, [])
    assert stalled_counts([33] * 300) == (258, [])
    # 103 frames of five words leave one word, so frame 104 is cut short after it
    assert stalled_counts([160] * 120) == (103, [1])
    outcomes = gfp.rx_stalled([160] * 120)
    assert outcomes[103] == ("cut", 1)
    assert outcomes[104] == (gfp.DROP_OVERFLOW, 0)
    # 171 frames of three words leave 509 words in the FIFO, and three one-word frames fit
    assert stalled_counts([96] * 171 + [20] * 6) == (174, [])


def test_stalled_client_queue_binds():
    # One-word frames run out of queue entries before words
    whole, cut = stalled_counts([20] * 300)
    assert whole == 4 + 256
    assert cut == []


def test_cases_written_by_generator():
    case = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                        "rx_headers_expect.hex")
    if os.path.exists(case):
        with open(case) as lines:
            assert lines.readline().startswith("// Written by model/make_cases.py")


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print("%d model tests passed" % len(tests))
