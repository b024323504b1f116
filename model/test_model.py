"""Known-answer and behaviour tests of the reference model."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from anc import (audio_packet, channel_status_block, checksum, control_packet, crc8_aes,
                 decode_audio_payload, ecc_bytes, encode)
from audio_model import pack, simulate
from filter import (GroupHistory, MUTE_WORD, accumulate, interpolate, saturate, windowed_sinc,
                    phase_sums)
from formatter import CK_RATIO, Formatter
from partition import RATIO_CYCLES, parse_stream
from tracker import ModelAmbiguity, PER_NOMINAL, Tracker


# word encoding and checks

def test_encode_parity():
    assert encode(0x18) == 0x218
    assert encode(0xE7) == 0x2E7
    assert encode(0xE6) == 0x1E6
    assert encode(0x00) == 0x200
    assert encode(0x0B) == 0x10B
    for byte in range(256):
        word = encode(byte)
        assert bin(word & 0x1FF).count("1") % 2 == 0
        assert (word >> 9) & 1 != (word >> 8) & 1


def test_crc8_aes_check_value():
    assert crc8_aes(b"123456789") == 0x97


def test_channel_status_crcc():
    block = channel_status_block([0x85] + [0] * 22)
    assert len(block) == 24
    assert crc8_aes(block) == 0


def test_checksum_known_answer():
    # 0x2E7 + 0x101 + 0x218 = 0x100 + 0x0E7 + 0x101 + 0x018 (9 bits) = 0x200 -> 0x000
    words = [0x2E7, 0x101, 0x218]
    total = sum(w & 0x1FF for w in words) & 0x1FF
    assert total == 0x000
    assert checksum(words) == 0x200
    assert checksum([0x1FF, 0x001]) == 0x200
    assert checksum([0x0FF]) == 0x2FF


def bch_remainder(words):
    """Independent check of the ECC register: polynomial division per bit lane
    with g(x) = x^6 + x^5 + x^3 + x^2 + x + 1."""
    generator = 0b1101111
    result = [0] * 6
    for lane in range(8):
        bits = [(w >> lane) & 1 for w in words] + [0] * 6
        remainder = 0
        for bit in bits:
            remainder = (remainder << 1) | bit
            if remainder & 0x40:
                remainder ^= generator
        for i in range(6):
            result[i] |= ((remainder >> (5 - i)) & 1) << lane
    return result


def test_ecc_matches_polynomial_division():
    packet = audio_packet(0, 1, 1234, 0, [(0x123456, 0, 0, 1, 1), (0x7FFFFF, 1, 0, 0, 0),
                                          (0x800000, 0, 0, 1, 1), (0x000001, 0, 0, 0, 0)])
    assert ecc_bytes(packet[:24]) == bch_remainder(packet[:24])
    assert ecc_bytes([0x01] + [0] * 23) == bch_remainder([0x01] + [0] * 23)


def test_ecc_codeword_gives_zero_remainder():
    packet = audio_packet(2, 7, 77, 1, [(i * 99991, 0, 0, 0, 0) for i in range(4)])
    data = [w & 0xFF for w in packet[:24]] + [w & 0xFF for w in packet[24:30]]
    assert ecc_bytes(data) == [0] * 6


# packet round trip through the model's own parser

def sample_packet():
    channels = [(0x123456, 0, 0, 1, 1), (-5 & 0xFFFFFF, 1, 0, 0, 0),
                (0x7FFFFF, 0, 0, 1, 1), (0x800000, 0, 0, 0, 0)]
    return audio_packet(1, 9, 2000, 0, channels)


def test_audio_packet_layout():
    words = sample_packet()
    assert len(words) == 31
    assert words[:6] == [0x000, 0x3FF, 0x3FF, 0x1E6, encode(9), 0x218]
    assert words[6] == encode(2000 & 0xFF)
    assert words[7] == encode(2000 >> 8)
    assert words[8] & 0xFF == 0x61
    assert words[30] == checksum(words[3:30])


def test_control_packet_layout():
    words = control_packet(0)
    assert len(words) == 18
    assert words[3:6] == [0x1E3, 0x200, 0x10B]
    assert words[6:17] == [0x200, 0x200, 0x20F] + [0x200] * 8


def test_round_trip():
    fields = decode_audio_payload(sample_packet())
    assert fields["ok"]
    assert fields["ck"] == 2000 and fields["mpf"] == 0
    assert fields["samples"] == [0x123456, -5, 0x7FFFFF, -0x800000]
    assert fields["v"] == [0, 1, 0, 0]


def stream_with(packet, line_start=10_000):
    words = [(line_start - 5000 + i, w) for i, w in enumerate([0x3FF, 0, 0, 0x274])]
    words += [(line_start + i, w) for i, w in enumerate([0x3FF, 0, 0, 0x274])]
    words += [(line_start + 10 + i, w) for i, w in enumerate(packet)]
    return words


def test_parser_instant_and_check():
    packets = parse_stream(0, stream_with(sample_packet()), [], lambda *a: 0)
    assert len(packets) == 1
    packet = packets[0]
    assert packet.ok
    assert packet.group == 1
    assert packet.instant == 10_000 - 5000 + ((2000 * RATIO_CYCLES[0] + (1 << 15)) >> 16)


@pytest.mark.parametrize("index,bit", [(7, 1), (14, 3), (26, 0), (30, 2)])
def test_corrupted_packet_is_rejected(index, bit):
    words = sample_packet()
    words[index] ^= 1 << bit
    if index != 30:
        words[30] = checksum(words[3:30])
    assert not decode_audio_payload(words)["ok"]
    packets = parse_stream(0, stream_with(words), [], lambda *a: 0)
    assert not packets[0].ok


def test_rejection_check_fails_on_good_packet():
    # the check above must be able to fail: a clean packet is accepted
    with pytest.raises(AssertionError):
        assert not decode_audio_payload(sample_packet())["ok"]


def test_reference_with_h_clear_is_ignored():
    words = [(0, 0x3FF), (1, 0), (2, 0), (3, 0x200)]
    words += [(10 + i, w) for i, w in enumerate(sample_packet())]
    packets = parse_stream(0, words, [], lambda *a: 0)
    assert packets[0].unseen


# tracker

class Entry:
    def __init__(self, instant, ok=True):
        self.instant = instant
        self.ok = ok


def test_tracker_lock_and_commit():
    tracker = Tracker()
    pulse = 100_000
    t = pulse - 9000
    commits, consumed, events = tracker.step(t, [Entry(t + 500)], 3, 8)
    assert events == ["lock"] and not commits and not consumed
    assert tracker.phi == (t + 500) << 12
    assert tracker.per == PER_NOMINAL
    locked_instant = t + 500
    t += 2396
    commits, consumed, events = tracker.step(t, [Entry(locked_instant)], 3, 8)
    assert len(commits) == 1
    assert commits[0].error == 0


def test_tracker_error_steps():
    tracker = Tracker()
    tracker.step(0, [Entry(100)], 3, 8)
    phi = tracker.phi
    per = tracker.per
    commits, _, _ = tracker.step(1000, [Entry(100), Entry(120)], 3, 8)
    assert len(commits) == 1
    second = Tracker()
    second.locked, second.phi, second.per, second.prev = True, phi, per, phi - per
    commits, _, _ = second.step(1000, [Entry(120)], 3, 8)
    error = 20 << 12
    assert commits[0].error == error
    assert second.phi == phi + per + (error >> 3)
    assert second.per == per + (error >> 8)


def test_tracker_failing_entry_does_not_steer():
    tracker = Tracker()
    tracker.locked, tracker.phi, tracker.per = True, 5000 << 12, PER_NOMINAL
    tracker.prev = tracker.phi - tracker.per
    commits, _, _ = tracker.step(6000, [Entry(5800, ok=False)], 3, 8)
    assert commits[0].error == 0
    assert tracker.phi == (5000 << 12) + PER_NOMINAL


def test_tracker_negative_error_rounds_down():
    tracker = Tracker()
    tracker.locked, tracker.phi, tracker.per = True, 5000 << 12, PER_NOMINAL
    tracker.prev = tracker.phi - tracker.per
    tracker.step(6000, [Entry(4999)], 3, 8)
    assert tracker.phi == (5000 << 12) + PER_NOMINAL + ((-4096) >> 3)
    assert tracker.per == PER_NOMINAL - 16


def test_tracker_wraps_modulo():
    tracker = Tracker()
    top = (1 << 24) - 100
    tracker.step(top - 600, [Entry(top)], 3, 8)
    commits, _, _ = tracker.step(50, [Entry(top), Entry((top + 2396) & 0xFFFFFF)], 3, 8)
    assert len(commits) == 1


def test_tracker_miss_and_unlock():
    tracker = Tracker()
    tracker.step(0, [Entry(10)], 3, 8)
    t = 10
    events = []
    while tracker.locked:
        t += 2396
        events += tracker.step(t, [], 3, 8)[2]
    assert events.count("miss") == 8 and "unlock" in events


def test_lock_at_t_commits_the_head():
    tracker = Tracker()
    head = Entry(1000)
    commits, consumed, events = tracker.step(1000, [head, Entry(3400)], 3, 8)
    assert events == ["lock", "lock_due"]
    assert consumed == [head] and [c.entry for c in commits] == [head]
    assert commits[0].error == 0
    assert tracker.prev == 1000 << 12
    assert tracker.phi == (1000 << 12) + PER_NOMINAL


def test_lock_far_behind_t_commits_two():
    tracker = Tracker()
    entries = [Entry(1000 + 2396 * k) for k in range(4)]
    commits, consumed, events = tracker.step(1000 + 3 * 2396, entries, 3, 8)
    assert events == ["lock", "lock_due", "double"]
    assert consumed == entries[:2]
    assert tracker.locked and tracker.misses == 0


def test_failing_head_is_discarded_alone():
    tracker = Tracker()
    bad = Entry(1000, ok=False)
    good = Entry(3400)
    commits, consumed, events = tracker.step(5000, [bad, good], 3, 8)
    assert events == ["discard"] and consumed == [bad] and not commits
    assert not tracker.locked
    commits, consumed, events = tracker.step(5000, [good], 3, 8)
    assert events == ["lock", "lock_due"] and consumed == [good]


def test_mu_clamps():
    tracker = Tracker()
    tracker.step(0, [Entry(9000)], 3, 8)
    assert tracker.mu == 0
    tracker.locked, tracker.phi, tracker.per = True, 0, PER_NOMINAL
    tracker.prev = 0
    tracker._update_mu(3 * 2396 << 12)
    assert tracker.mu == (1 << 20) - 1


# filter

def test_saturation():
    assert saturate(1 << 40, 40) == (1 << 39) - 1
    assert saturate(-(1 << 40), 40) == -(1 << 39)


def test_interpolation_uses_shifted_phase_zero():
    coef = [0] * 2048
    for k in range(64):
        coef[k] = 1000 * k
        coef[64 * 31 + k] = 0
    taps = interpolate(coef, 31, 1 << 14)
    assert taps[:63] == [(1000 * (k + 1) + 1) // 2 for k in range(63)]
    assert taps[63] == 0
    coef[64 * 31 + 63] = 20000
    assert interpolate(coef, 31, 1 << 14)[63] == 10000


def test_interpolation_rounding():
    coef = [0] * 2048
    coef[0], coef[64] = 0, 3
    assert interpolate(coef, 0, 1 << 14)[0] == 2
    coef[0], coef[64] = 0, -3
    assert interpolate(coef, 0, 1 << 14)[0] == -1


def test_accumulate_rounds_and_saturates():
    assert accumulate([1 << 15] + [0] * 63, [1] + [0] * 63) == 1
    assert accumulate([(1 << 14)] + [0] * 63, [1] + [0] * 63) == 1
    assert accumulate([(1 << 14) - 1] + [0] * 63, [1] + [0] * 63) == 0
    big = [(1 << 23) - 1] * 64
    assert accumulate(big, [32767] * 64) == (1 << 23) - 1
    assert accumulate(big, [-32768] * 64) == -(1 << 23)


def test_history_write_flags():
    history = GroupHistory()
    history.commit([(1, [0] * 4, [5] * 4), (0, [0] * 4, [6] * 4)])
    taps = history.taps(0)
    assert taps[0] == (0, 0, 6) and taps[1] == (1, 0, 5)
    assert taps[2] == (1, 1, 0)
    assert history.write_pointer == 2


def test_windowed_sinc_set():
    coef = windowed_sinc()
    assert coef[0] == 0
    for total in phase_sums(coef):
        assert abs(total - 32768) < 200


def test_ratios():
    assert RATIO_CYCLES == (101504, 101605)
    assert CK_RATIO == (42313, 42271)


# whole model

def small_run(extra_ctl=(), mute_cycle=None):
    """Reset, a short coefficient load and house strobes with one idle
    output check: only markers, then invalid zero samples."""
    events = [(0, 4, 0, 16)]
    cycle = 600
    words = []
    for address in range(2048):
        words += [0x200 | (2 << 7), (address >> 7) & 0x7F, address & 0x7F,
                  0, 0x40 if address % 64 == 32 else 0]
    for word in words:
        events.append((cycle, 2, 0, word))
        cycle += 1
    house = 80_000
    for k in range(12):
        events.append((house + (k * 14375) // 6, 1, 0, 1 | (2 if k == 0 else 0)))
    for n in range(8):
        events.append((house + 500 + n * 4089, 1, 0, 4 | (8 if n == 0 else 0)))
    events += list(extra_ctl)
    events.append((house + 30_000, 15, 0, 0))
    return simulate(events)


def test_idle_outputs_send_markers_and_invalid_zeros():
    result = small_run()
    tx = result.tx[0]
    assert tx[:4] == [0x3FF, 0, 0, 0x274]
    assert tx[4:4 + 18] == control_packet(0)
    data = [i for i in range(len(tx) - 2) if tx[i:i + 3] == [0x000, 0x3FF, 0x3FF]
            and tx[i + 3] == 0x2E7]
    assert data
    first = tx[data[0]:data[0] + 31]
    assert first[4] == encode(1)
    assert decode_audio_payload(first)["v"] == [1, 1, 1, 1]
    assert result.ready == [16 + 516]


def test_model_rejects_timed_word_in_busy_queue():
    with pytest.raises(ModelAmbiguity):
        small_run(extra_ctl=[(700, 2, 0, 0x400 | 0x200 | (2 << 7))])


def test_mute_word():
    assert MUTE_WORD == 0x0100_0000


def test_pack_layout():
    assert pack(5, 1, 2, 3) == (5 << 32) | (1 << 28) | (2 << 24) | 3


def test_written_case_is_checked_against_a_rerun(tmp_path):
    import make_cases
    case = make_cases.Case("tiny", 5, end=110_000)
    quiet = make_cases.standard_start(case, coef=windowed_sinc())
    house = case.timed(quiet, make_cases.broadcast_command(0x1000, 0)) + 3000
    case.house_timing(house, [(house + 900, "1080i50", 1, case.end)])
    make_cases.standard_inputs(case, "1080i50", 600)
    make_cases.standard_sources(case, house + 2000)
    events, result = make_cases.solve(case, 4)
    folder = make_cases.write_case(case, events, result, str(tmp_path))
    make_cases.verify_case(folder, 4)
    assert any(len(words) > 100 for words in result.tx)

    # one changed expected word must be caught
    path = os.path.join(folder, "expect_tx3.hex")
    with open(path) as handle:
        lines = handle.readlines()
    lines[40] = "%03X\n" % (int(lines[40], 16) ^ 1)
    with open(path, "w") as handle:
        handle.writelines(lines)
    with pytest.raises(AssertionError):
        make_cases.verify_case(folder, 4)


# formatter overruns

class StubView:
    """Top registers at reset values and banks holding valid non-zero words."""

    def barred_at(self, time):
        return (7, 569)

    def video_rate_at(self, time):
        return 0

    def slot_table_at(self, time):
        return list(range(128))

    def status_block_at(self, time):
        return channel_status_block([0] * 23)

    def bank_word(self, channel, pulse):
        return 0x10000 + channel


class StubCase:
    def __init__(self, house):
        self.house = house

    def pulses(self):
        return [c for c, f in self.house if f & 1]

    def lines(self):
        return [c for c, f in self.house if f & 4]


def house_list(pulse_count, line_stop=None):
    strobes = {}
    for k in range(pulse_count):
        strobes[10_000 + (k * 14375) // 6] = 1
    cycle = 10_700
    while cycle < 10_000 + pulse_count * 2396:
        if line_stop is None or not line_stop[0] < cycle <= line_stop[1]:
            strobes[cycle] = strobes.get(cycle, 0) | 4 | (8 if cycle == 10_700 else 0)
        cycle += 4089
    return sorted(strobes.items())


def data_packets(formatter, sample):
    return [decode_audio_payload(unit.words) for unit in formatter.units
            if unit.kind == "data" and unit.sample is sample]


def test_overrun_inside_a_packet_zero_fills_the_later_packets():
    import make_cases
    house = house_list(60)
    policy = make_cases.LongStall(StubCase(house), 30_000, "slip", 1, 11)
    formatter = Formatter(0, StubView(), policy)
    formatter.run(house, [], [], 10_000 + 60 * 2396)
    held = [u.sample for u in formatter.units
            if u.kind == "data" and u.packet == 0 and u.sample.zero_from < 4]
    assert len(held) == 1 and held[0].zero_from == 2
    packets = data_packets(formatter, held[0])
    assert len(packets) == 4 and all(p["ok"] for p in packets)
    for packet in packets[:2]:
        assert packet["v"] == [0] * 4 and all(packet["samples"])
    for packet in packets[2:]:
        assert packet["v"] == [1] * 4 and packet["samples"] == [0] * 4
    assert formatter.slips == 1 and formatter.stats["zero_packets"] == 2

    # the next sample is the one due at the overrun pulse
    order = [u.sample for u in formatter.units if u.kind == "data" and u.packet == 0]
    following = order[order.index(held[0]) + 1]
    assert following.count == held[0].count + 12


def test_overrun_with_no_sample_started_slips_at_once():
    pulses = [10_000 + (k * 14375) // 6 for k in range(40)]
    house = house_list(40, line_stop=(11_000, pulses[15]))
    formatter = Formatter(0, StubView())
    formatter.run(house, [], [], pulses[-1])
    assert formatter.slips == 1 and formatter.stats["zero_packets"] == 0
    first = next(u.sample for u in formatter.units if u.kind == "data")
    assert first.count == 16
    assert all(p["v"] == [0] * 4 for p in data_packets(formatter, first))


class PulseView(StubView):
    """Bank words that differ at every house pulse."""

    def bank_word(self, channel, pulse):
        return (pulse * 131 + channel) & 0x7FFFFF


def slipped_run(policy, pulse_count=60):
    house = house_list(pulse_count)
    formatter = Formatter(0, PulseView(), policy(StubCase(house)))
    formatter.run(house, [], [], 10_000 + pulse_count * 2396)
    held = next(u.sample for u in formatter.units
                if u.kind == "data" and u.packet == 0 and u.sample.zero_from < 4)
    order = [u.sample for u in formatter.units if u.kind == "data" and u.packet == 0]
    return formatter, held, order[order.index(held) + 1:]


def test_pulse_while_a_slipped_sample_is_finished_adds_a_due_sample():
    import make_cases

    def policy(case):
        stall = make_cases.LongStall(case, 30_000, "slip", 1, 11)
        stall.free_release = lambda earliest, words, latest=None: earliest + 2500
        return stall

    formatter, held, following = slipped_run(policy)
    assert formatter.slips == 1 and formatter.stats["zero_packets"] == 2
    assert [s.count for s in following[:2]] == [held.count + 12, held.count + 13]


def test_slip_target_overwritten_during_the_flush_slips_again():
    import make_cases
    formatter, held, following = slipped_run(
        lambda case: make_cases.LongStall(case, 30_000, "slip", 1, 11, overruns=2), 80)
    assert formatter.slips == 2 and formatter.stats["zero_packets"] == 2
    assert formatter.slip_changes[-1][2] == 2
    packets = data_packets(formatter, held)
    assert all(p["samples"] == [0] * 4 and p["v"] == [1] * 4 for p in packets[2:])

    # the sample of the second overrun follows, with its own bank words
    target = following[0]
    assert target.count == held.count + 24
    words = [PulseView().bank_word(channel, target.data_cycle) for channel in range(16)]
    sent = [y for p in data_packets(formatter, target) for y in p["samples"]]
    assert sent == words
