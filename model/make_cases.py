#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases/ from the reference model."""

import argparse
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from anc import checksum, encode
from audio_model import (CLEAR_CYCLES, KIND_CONTROL, KIND_END, KIND_FIGURE, KIND_HOUSE,
                         KIND_INPUT, KIND_READY, KIND_RESET, pack, read_stim, read_words,
                         simulate, write_hex)
from control import ANSWER_LATENCY, PART_LATENCY, decode
from filter import COEFFICIENTS, random_set, windowed_sinc
from formatter import DUE_DELAY, SLIP_DISTANCE, START_LATENCY, WORD_PERIOD
from partition import TRACKER_SETTLE
from stimulus import (FORMATS, SAMPLE_PERIOD, InputPlan, Noise, Source, Square, Tone,
                      build_stream, dc_error_packet, house_strobes, plan_packets,
                      video_lines)
from tracker import ModelAmbiguity

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# run lengths in cycles, tuned against the simulation budget
LENGTHS = {
    "workload": 500_000,
    "hd_1080p24_gap": 146_000,
    "overflow": 116_000,
    "house_phase": 276_000,
    "line_field": 206_000,
    "coef_reload": 161_000,
    "reset_mid": 118_000,
    "bad_packets": 116_000,
    "interp_edge": 126_000,
    "lock_burst": 70_000,
    "slip_twice": 110_000,
}

# margin after the estimated end of a coefficient load, as a fraction of it
LOAD_MARGIN = 0.15
INITIAL_RESET = 16
FIRST_DUE = DUE_DELAY
MIN_RESET = 4

STATUS_BYTES = [0x85, 0x08, 0x2C, 0x00, 0x02, 0x00, 0x41, 0x55, 0x44, 0x49, 0x4F, 0x31,
                0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x12, 0x34, 0x56, 0x78, 0x00]


def write_command(target, address, data, op=0):
    return [0x200 | (op << 7) | target, (address >> 7) & 0x7F, address & 0x7F,
            (data >> 8) & 0xFF, data & 0xFF]


def broadcast_command(address, data):
    return write_command(0, address, data, op=2)


def read_command(target, address):
    return [0x200 | (1 << 7) | target, (address >> 7) & 0x7F, address & 0x7F]


class Case:
    def __init__(self, name, seed, end=None):
        self.name = name
        self.rng = random.Random(seed)
        self.end = end or LENGTHS[name]
        self.ctl = []
        self.ctl_last = -1
        self.house = {}
        self.plans = [None] * 8
        self.resets = [(0, INITIAL_RESET)]
        self.policies = {}
        self.figure_reads = []
        self.read_count = 0
        self.forced = [[] for _ in range(8)]
        self.notes = []
        self.keepout = []
        self.checks = []
        self.ready_events = []

    # control stream

    def command(self, cycle, words, timed=False):
        cycle = max(cycle, self.ctl_last + 1)
        for index, word in enumerate(words):
            self.ctl.append((cycle + index, word, int(timed)))
        self.ctl_last = cycle + len(words) - 1
        if words[0] & 0x200 and (words[0] >> 7) & 3 == 1:
            self.read_count += 1
        return cycle

    def timed(self, cycle, words, first=False):
        """A command with one word that must be accepted exactly at cycle:
        the first word, or else the last one, queued a few cycles after the
        others so that gaps in ctl_ready inside a command do not matter."""
        advance = 0 if first else len(words) + 3
        if cycle - advance <= self.ctl_last:
            raise ValueError("timed command overlaps the queue")
        if first:
            self.ctl.append((cycle, words[0], 1))
            self.ctl_last = cycle
            self.command(cycle + 1, words[1:])
            if (words[0] >> 7) & 3 == 1:
                self.read_count += 1
        else:
            self.command(cycle - advance, words[:-1])
            self.ctl.append((cycle, words[-1], 1))
            self.ctl_last = cycle
        return cycle

    def resets_ready(self):
        return [(begin, begin + length + CLEAR_CYCLES) for begin, length in self.resets]

    def pulses(self):
        return sorted(c for c, f in self.house.items() if f & 1)

    def lines(self):
        return sorted(c for c, f in self.house.items() if f & 4)

    def drained(self):
        commands = decode(self.ctl, self.resets_ready(), self.pulses())
        return commands[-1].late_apply if commands else 0

    def load_coefficients(self, cycle, coef):
        start = self.command(cycle, broadcast_command(0, coef[0] & 0xFFFF))
        for address in range(1, COEFFICIENTS):
            self.command(0, broadcast_command(address, coef[address] & 0xFFFF))
        finish = self.drained()
        return finish + int(LOAD_MARGIN * (finish - start)) + 1000

    def clear_of_pulses(self, cycle, before=200, after=40):
        """First cycle at or after cycle whose mute write is clear of pulses."""
        pulses = self.pulses()
        while any(p - before <= cycle <= p + after for p in pulses):
            cycle += 50
        return cycle

    def setup(self, ready, slot_map=None, status=None, control=1, gains=None, barred=None):
        cycle = ready
        if slot_map is not None:
            for address, channel in enumerate(slot_map):
                cycle = self.command(cycle, write_command(4, address, channel)) + 5
        if status is not None:
            # last index first, so a byte that takes every write ends up wrong
            for index in reversed(range(len(status))):
                self.command(0, write_command(4, 0x100 + index, status[index]))
        if barred is not None:
            self.command(0, write_command(4, 0x121, barred[0]))
            self.command(0, write_command(4, 0x122, barred[1]))
        if control != 1:
            self.command(0, broadcast_command(0x1000, control | 1))
        if gains is not None:
            self.command(0, broadcast_command(0x1001, gains[0]))
            self.command(0, broadcast_command(0x1002, gains[1]))

    def quiet_read_cycle(self, cycle, settle=TRACKER_SETTLE + 150, tail=200):
        """A cycle from which one read lands in the quiet part of a house period."""
        pulses = self.pulses()
        while True:
            previous = max([p for p in pulses if p <= cycle], default=None)
            following = min([p for p in pulses if p > cycle], default=None)
            ok = True
            if previous is not None and cycle < previous + settle:
                ok = False
            if following is not None and cycle + PART_LATENCY + 60 > following - tail:
                ok = False
            if ok:
                return cycle
            cycle = (previous + settle) if previous is not None and cycle < previous + settle \
                else following + settle

    def reads(self, cycle, registers, figure=False):
        for target, address in registers:
            cycle = max(cycle, self.ctl_last + PART_LATENCY + 8)
            cycle = self.quiet_read_cycle(cycle)
            if figure:
                self.figure_reads.append(self.read_count)
            self.command(cycle, read_command(target, address))
            cycle += 3
        return self.ctl_last + PART_LATENCY + ANSWER_LATENCY

    # inputs and house

    def house_timing(self, sample_start, line_segments, block_offset=0, sample_stop=None):
        self.house = house_strobes(sample_start, sample_stop or self.end, block_offset,
                                   line_segments, self.end)
        if FIRST_DUE < DUE_DELAY:
            # one line pulse ahead of the first house pulse gives its clock phase
            self.house[sample_start - 1200] = 4

    def input_video(self, index, segments):
        self.plans[index] = InputPlan(index, video_lines(segments, self.end))

    def build_events(self, delays):
        events = []
        for begin, length in self.resets:
            events.append(pack(begin, KIND_RESET, 0, length))
        for cycle, flags in sorted(self.house.items()):
            events.append(pack(cycle, KIND_HOUSE, 0, flags))
        quiet = []
        for begin, ready in self.resets_ready()[1:]:
            quiet.append((begin - 120, ready))
        placed = {}
        for index, plan in enumerate(self.plans):
            if plan is None:
                continue
            per_line = plan_packets(plan, self.end)
            words, packets = build_stream(plan, per_line, self.pulses(), delays, quiet,
                                          self.forced[index], self.end, self.keepout)
            for cycle, word in words:
                events.append(pack(cycle, KIND_INPUT, index, word))
            for packet in packets:
                placed[(index, packet.end)] = packet
        for cycle, word, timed in self.ctl:
            events.append(pack(cycle, KIND_CONTROL, 0, word | (timed << 10)))
        for cycle, number, level in self.ready_events:
            events.append(pack(cycle, KIND_READY, number, level))
        for k in self.figure_reads:
            events.append(pack(self.end - 1, KIND_FIGURE, 0, k))
        events.append(pack(self.end, KIND_END, 0, 0))
        return events, placed


def unpack_all(events):
    return [(e >> 32, (e >> 28) & 0xF, (e >> 24) & 0xF, e & 0xFFFFFF) for e in events]


def solve(case, first_due):
    """Places the input packets clear of every free ordering window."""
    delays = {}
    for _ in range(40):
        events, placed = case.build_events(delays)
        result = simulate(unpack_all(events), case.policies, first_due)
        if not result.ambiguities:
            return events, result
        moved = 0
        for kind, partition, port, end, _ in result.ambiguities:
            packet = placed.get((2 * partition + port, end))
            if packet is None:
                raise ModelAmbiguity("unplaced ambiguity %r" % ((kind, partition, port, end),))
            key = packet.key()
            delays[key] = delays.get(key, 0) + (8 if kind == "visible" else 96)
            moved += 1
        print("  %s: moved %d packets" % (case.name, moved))
    raise ModelAmbiguity("packet placement did not settle")


def write_case(case, events, result, root=CASES):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    stalls = []
    for number, injected in enumerate(result.injected):
        for cycle, level, count in injected:
            stalls.append(pack(cycle, KIND_READY, number, (count << 1) | level))
    events = sorted(events + stalls, key=lambda e: (e >> 32, (e >> 28) & 0xF, (e >> 24) & 0xF))
    write_hex(os.path.join(folder, "stim.hex"), events, 16, None)
    for number in range(8):
        write_hex(os.path.join(folder, "expect_tx%d.hex" % number), result.tx[number], 3, "FFF")
    write_hex(os.path.join(folder, "expect_sts.hex"), result.status, 3, "FFF")
    write_hex(os.path.join(folder, "expect_ready.hex"), result.ready, 8, "FFFFFFFF")
    return folder


def verify_case(folder, first_due):
    """Runs the model again from the written files alone and compares."""
    events = read_stim(os.path.join(folder, "stim.hex"))
    result = simulate(events, None, first_due)
    if result.ambiguities:
        raise ModelAmbiguity("re-run of %s finds free ordering" % folder)
    for number in range(8):
        words = read_words(os.path.join(folder, "expect_tx%d.hex" % number))
        if words[-1] != 0xFFF or words[:-1] != result.tx[number]:
            raise AssertionError("%s: output %d differs on re-run" % (folder, number))
    words = read_words(os.path.join(folder, "expect_sts.hex"))
    if words[-1] != 0xFFF or words[:-1] != result.status:
        raise AssertionError("%s: status differs on re-run" % folder)
    return result


def summary(case, result):
    stats = {}
    for partition in result.partitions:
        for key, value in partition.stats.items():
            if key.startswith("max"):
                stats[key] = max(stats.get(key, 0), value)
            else:
                stats[key] = stats.get(key, 0) + value
    fmt = {}
    for formatter in result.formatters:
        for key, value in formatter.stats.items():
            fmt[key] = fmt.get(key, 0) + value
    words = sum(len(t) for t in result.tx)
    print("  %s: %d cycles, %d output words, %d status words" % (
        case.name, case.end, words, len(result.status)))
    print("    partitions %s" % stats)
    print("    formatters %s" % fmt)
    for number, policy in sorted(case.policies.items()):
        parts = policy.parts if isinstance(policy, Chain) else [policy]
        for part in parts:
            if isinstance(part, SweepPolicy):
                print("    output %d: %d released before a pulse, %d offsets left"
                      % (number, len(part.log), len(part.offsets)))
            else:
                print("    output %d: %s" % (number, part.log))
    for note in case.notes:
        print("    %s" % note)
    return stats, fmt


# common scenario parts

def group_signals(rng, index):
    signals = []
    for channel in range(4):
        choice = (index + channel) % 5
        if choice == 4:
            signals.append(Noise(rng.randint(1, 1 << 30), 0.25))
        else:
            frequency = rng.choice([97, 440, 997, 1500, 3150, 6000, 10000, 15000])
            frequency *= 1 + 0.01 * rng.random()
            signals.append(Tone(frequency, rng.choice([0.5, 0.25, 0.1]), rng.random() * 6.28))
    return signals


def standard_sources(case, start, spread=100):
    rng = case.rng
    ppms = list(range(-spread, spread + 1, max(1, (2 * spread) // 31)))[:32]
    rng.shuffle(ppms)
    for index in range(8):
        plan = case.plans[index]
        for group in range(4):
            number = 4 * index + group
            begin = start + rng.randint(0, 6000)
            plan.sources[group] = Source(begin, ppms[number], group_signals(rng, number))


def standard_inputs(case, name, start, first_lines=None):
    rng = case.rng
    fmt = FORMATS[name]
    for index in range(8):
        first = first_lines[index] if first_lines else rng.randint(100, 500)
        phase = start + rng.randint(0, int(fmt.line_period) - 1)
        case.input_video(index, [(phase, name, first, case.end)])


def standard_start(case, slot_map=None, status=None, control=1, gains=None, barred=None,
                   coef=None):
    """Reset, configuration and the coefficient load. Returns the cycle from
    which the control queue is certainly empty."""
    ready = case.resets[0][0] + case.resets[0][1] + CLEAR_CYCLES
    case.setup(ready + 4, slot_map, status, control, gains, barred)
    return case.load_coefficients(case.ctl_last + 1, coef)


def permutation(rng):
    slots = list(range(128))
    while True:
        rng.shuffle(slots)
        if all(slots[i] != i for i in range(128)):
            return slots


def end_reads(case, cycle, groups=True, errors=True, slips=False, figure=False):
    registers = []
    if groups:
        for p in range(4):
            registers += [(p, 0x1010 + g) for g in range(8)]
            registers += [(p, 0x1020 + g) for g in range(8)]
    if errors:
        for p in range(4):
            registers += [(p, 0x1030), (p, 0x1031)]
    if slips:
        registers += [(4, 0x130 + n) for n in range(8)]
    cycle = case.reads(cycle, registers)
    if figure:
        cycle = case.reads(cycle, [(p, 0x1040) for p in range(4)], figure=True)
    return cycle


# output stalls

def next_after(values, cycle):
    for value in values:
        if value > cycle:
            return value
    return None


def unit_offsets(units):
    offsets = []
    position = 0
    for unit in units:
        offsets.append(position)
        position += unit[1]
    return offsets, position


def latest(start, words):
    """Latest cycle at which the words-th word of a burst is accepted."""
    return start + START_LATENCY + WORD_PERIOD * words


class StallPolicy:
    """Holds anc_txN_ready low at chosen words and releases it so that the
    formatter is always idle or held mid-packet at a line pulse."""

    def __init__(self, case):
        self.lines = case.lines()
        self.pulses = case.pulses()
        self.releases = set()
        self.log = []

    def room(self, release):
        following = next_after(self.lines, release)
        return (following if following is not None else 10 ** 9) - 60

    def catch_up(self, fmt, start):
        """Splits the backlog into chunks that end before the next line pulse."""
        units = fmt.preview()
        offsets, total = unit_offsets(units)
        deadline = self.room(start)
        allowed = (deadline - start - START_LATENCY) // WORD_PERIOD - 1
        if total <= allowed:
            return []
        starts = set(offsets)
        words = allowed
        while words > 3 and words in starts:
            words -= 1
        if words <= 3:
            raise ModelAmbiguity("no room to release output %d at %d" % (fmt.number, start))
        release = next_after(self.lines, start) + 50
        self.releases.add(release)
        return [(start + 1, 0, len(fmt.words) + words), (release, 1, 0)]

    def stall_point(self, units, packet, offset, last=False):
        offsets, total = unit_offsets(units)
        found = (None, total, None)
        for index, unit in enumerate(units):
            if unit[0] == "data" and unit[3] == packet:
                found = (offsets[index] + offset, total, unit[2])
                if not last:
                    break
        return found

    def free_release(self, earliest, backlog_words, latest_allowed=None):
        """First release cycle from earliest with room for the backlog or
        at least a chunk of it."""
        cycle = earliest
        while True:
            if latest_allowed is not None and cycle > latest_allowed:
                return None
            room = self.room(cycle)
            if room - cycle > START_LATENCY + WORD_PERIOD * min(backlog_words, 200) + 40:
                if all(abs(cycle - line) > 20 for line in self.lines):
                    return cycle
            cycle += 37


class SweepPolicy(StallPolicy):
    """Stalls each sample at its second word and releases it d cycles
    before a house pulse, d stepping through offsets."""

    def __init__(self, case, offsets, begin, finish):
        super().__init__(case)
        self.offsets = list(offsets)
        self.begin = begin
        self.finish = finish
        self.line_set = set(self.lines)

    def __call__(self, fmt, start):
        if start not in self.line_set or not self.offsets or not self.begin < start < self.finish:
            return []
        target, total, _ = self.stall_point(fmt.preview(), 0, 1)
        if target is None:
            return []
        certain = latest(start, target) + 1
        remaining = total - target
        following = self.room(start)
        offset = self.offsets[0]
        for pulse in self.pulses:
            release = pulse - offset
            if release <= certain + 4:
                continue
            if latest(release, remaining + 1) >= following:
                break
            if release in self.line_set:
                continue
            self.offsets.pop(0)
            self.log.append((start, offset))
            return [(start, 0, len(fmt.words) + target), (release, 1, 0)]
        return []


class Chain:
    """Policies of one output, used one after the other."""

    def __init__(self, *parts):
        self.parts = parts

    def __call__(self, fmt, start):
        for part in self.parts:
            events = part(fmt, start)
            if events:
                return events
        return []


class LongStall(StallPolicy):
    """One long stall in mid-sample followed by a chunked catch-up."""

    def __init__(self, case, after, mode, packet, offset, periods=2, overruns=1):
        super().__init__(case)
        self.after = after
        self.mode = mode
        self.packet = packet
        self.offset = offset
        self.periods = periods
        self.overruns = overruns
        self.done = False
        self.line_set = set(self.lines)

    def __call__(self, fmt, start):
        if start in self.releases:
            return self.catch_up(fmt, start)
        if self.done or start <= self.after or start not in self.line_set:
            return []
        target, total, sample = self.stall_point(fmt.preview(), self.packet, self.offset,
                                                 last=self.mode != "periods")
        if target is None:
            return []
        certain = latest(start, target) + 1
        due = fmt.epoch_pulses[sample - 1] if sample <= len(fmt.epoch_pulses) else None
        if due is None:
            return []
        index = self.pulses.index(due)
        if self.mode != "periods" and start - due > 400:
            return []
        if self.mode == "periods":
            release = self.free_release(certain + self.periods * 2396, 300)
        elif self.mode == "behind":
            release = self.free_release(self.pulses[index + 11] + 20, 300,
                                        self.pulses[index + 12] - 150)
            if release is None:
                release = self.free_release(self.pulses[index + 10] + 20, 300,
                                            self.pulses[index + 12] - 150)
        elif index + SLIP_DISTANCE * self.overruns + 1 < len(self.pulses):
            # released after the last overrun, clear of the pulse after it
            last = index + SLIP_DISTANCE * self.overruns
            release = self.free_release(self.pulses[last] + 200, 300,
                                        self.pulses[last + 1] - 1400)
        else:
            return []
        if release is None:
            return []
        self.done = True
        self.releases.add(release)
        self.log.append((start, release, self.mode))
        return [(start, 0, len(fmt.words) + target), (release, 1, 0)]


class HoldAcrossReset(StallPolicy):
    def __init__(self, case, line, release, packet, offset):
        super().__init__(case)
        self.line = line
        self.release = release
        self.packet = packet
        self.offset = offset

    def __call__(self, fmt, start):
        if start != self.line:
            return []
        target, _, _ = self.stall_point(fmt.preview(), self.packet, self.offset)
        if target is None:
            raise ModelAmbiguity("no sample to hold across the reset")
        self.log.append((start, self.release, "reset"))
        return [(start, 0, len(fmt.words) + target), (self.release, 1, 0)]


# runs

def case_workload():
    # Full load on every input, with the house timing running from the start so
    # that a whole 192-frame channel status block goes out on every output.
    case = Case("workload", 101)
    rng = case.rng
    ready = INITIAL_RESET + CLEAR_CYCLES
    house = ready + 6000
    case.house_timing(house, [(house + 1300, "1080i50", 1, case.end)], block_offset=192 - 3)
    case.setup(ready + 4, slot_map=permutation(rng), status=STATUS_BYTES)
    quiet = case.load_coefficients(case.ctl_last + 1, windowed_sinc())
    unmute = case.timed(case.clear_of_pulses(quiet), broadcast_command(0x1000, 0))
    case.notes.append("unmute at %d" % unmute)
    standard_inputs(case, "1080i50", 600)
    standard_sources(case, house + 3000)
    cycle = case.reads(case.end - 40_000, [(4, 0x100 + i) for i in range(23)])
    end_reads(case, cycle, slips=True, figure=True)
    case.checks += [("drop", 0), ("miss", 0), ("unlock", 0), ("lock", 32)]
    return case


def case_1080p24_gap():
    case = Case("hd_1080p24_gap", 202)
    rng = case.rng
    quiet = standard_start(case, slot_map=permutation(rng), coef=windowed_sinc())
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    fmt = FORMATS["1080p24"]
    case.house_timing(house, [(house + 700, "1080p24", 1, case.end)])
    # each input reaches its switching-line gap at its own time after lock
    firsts = []
    for index in range(8):
        gap_cycle = house + 40_000 + index * 22_000
        lines_before = int((gap_cycle - 600) / fmt.line_period)
        firsts.append((8 - lines_before - 1) % 1125 + 1)
    standard_inputs(case, "1080p24", 600, firsts)
    standard_sources(case, house + 2000)
    end_reads(case, case.end - 12_000)
    case.checks += [("drop", 0), ("miss", 0), ("unlock", 0)]
    return case


def case_overflow():
    case = Case("overflow", 303)
    rng = case.rng
    quiet = standard_start(case, coef=windowed_sinc())
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    case.house_timing(house, [(house + 1100, "1080i50", 1, case.end)])
    standard_inputs(case, "1080i50", 600)
    standard_sources(case, house + 2000)
    # group 2 of input 3 sends every packet three times for a while
    first = 12
    case.plans[3].copies = lambda group, k: 3 if group == 1 and first <= k < first + 6 else 1
    end_reads(case, case.end - 14_000, errors=False)
    case.checks += [("unlock", 0), ("drop", ">0")]
    return case


def case_house_phase():
    case = Case("house_phase", 505)
    rng = case.rng
    quiet = standard_start(case, slot_map=permutation(rng), coef=windowed_sinc())
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    case.house_timing(house, [(house + 800, "1080i50", 1, case.end)])
    standard_inputs(case, "1080i50", 600)
    standard_sources(case, house + 2000)
    begin = house + 30_000
    finish = case.end - 70_000

    # every output overruns once while held inside a packet, so that the
    # packets after it in that sample go out as invalid zeros
    overruns = [(0, 20), (1, 11), (2, 9), (0, 14), (1, 27), (0, 6), (2, 17), (1, 11)]
    for number in range(5):
        packet, offset = overruns[number]
        case.policies[number] = Chain(
            SweepPolicy(case, range(number, 350, 5), house + 12_000, finish),
            LongStall(case, finish + 1000, "slip", packet, offset))
    case.policies[5] = Chain(LongStall(case, begin + 10_000, "periods", 1, 12, periods=2),
                             LongStall(case, begin + 20_000, "slip", *overruns[5]))
    case.policies[6] = Chain(LongStall(case, begin + 40_000, "behind", 0, 20),
                             LongStall(case, begin + 75_000, "slip", *overruns[6]))
    case.policies[7] = Chain(LongStall(case, begin + 10_000, "slip", *overruns[7]),
                             LongStall(case, begin + 90_000, "slip", 3, 26))
    end_reads(case, case.end - 12_000, groups=False, errors=False, slips=True)
    case.checks += [("drop", 0), ("unlock", 0), ("slips", 9), ("zero_packets", 17)]
    return case


def case_line_field():
    case = Case("line_field", 606)
    rng = case.rng
    quiet = standard_start(case, slot_map=permutation(rng), coef=windowed_sinc())
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    switch_target = house + 120_000
    a = FORMATS["1080i50"]

    # quiet point for the rate change, after the burst of a line and clear
    # of every strobe
    line_start = house + 600
    lines_a = [line_start + int(n * a.line_period) for n in range(200)]
    pulses = [house + int(k * SAMPLE_PERIOD) for k in range(400)]
    switch = None
    for line in lines_a:
        if line < switch_target:
            continue
        candidate = line + 1400
        if all(not (line < p <= candidate + 700) for p in pulses):
            switch = candidate
            last_a = line
            break
    case.house_timing(house, [(line_start, "1080i50", 1, last_a + 1),
                              (switch + 500, "1080i59", 1, case.end)])

    # formatters and parsers change rate together
    case.command(switch, write_command(4, 0x120, 1))
    rate = case.timed(case.ctl_last + 30, broadcast_command(0x1000, 0b110))
    case.keepout.append((rate - 40, rate + 80))
    case.notes.append("rate change at %d" % switch)

    # second barred index moved into view during the second frame
    b = FORMATS["1080i59"]
    early_line = switch + 500 + int(3 * b.line_period)
    case.command(early_line + 1500, write_command(4, 0x122, 20))

    for index in range(8):
        phase = 600 + rng.randint(0, int(a.line_period) - 1)
        first = rng.randint(300, 400)
        n_switch = int((switch + 300 - phase) / a.line_period)
        phase_b = phase + n_switch * a.line_period
        first_b = (first - 1 + n_switch) % 1125 + 1
        case.input_video(index, [(phase, "1080i50", first, phase_b),
                                 (phase_b, "1080i59", first_b, case.end)])
    standard_sources(case, house + 2000)
    end_reads(case, case.end - 12_000, errors=False)
    case.checks += [("drop", 0), ("unlock", 0), ("control", 64)]
    return case


def case_coef_reload():
    case = Case("coef_reload", 707)
    rng = case.rng
    quiet = standard_start(case, slot_map=permutation(rng), coef=windowed_sinc())
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    case.house_timing(house, [(house + 1000, "1080i50", 1, case.end)])
    standard_inputs(case, "1080i50", 600)
    standard_sources(case, house + 2000)
    mute = case.timed(case.clear_of_pulses(house + 40_000), broadcast_command(0x1000, 1))
    reload_quiet = case.load_coefficients(case.ctl_last + 1, windowed_sinc(0.30, 9.0, 0.8))
    unmute = case.timed(case.clear_of_pulses(reload_quiet), broadcast_command(0x1000, 0))
    case.notes.append("muted from %d to %d" % (mute, unmute))
    if unmute > case.end - 40_000:
        raise ValueError("coef_reload is too short for its reload")
    end_reads(case, case.end - 12_000, errors=False)
    case.checks += [("drop", 0), ("unlock", 0)]
    return case


def case_reset_mid():
    case = Case("reset_mid", 808)
    rng = case.rng
    case.resets = [(0, MIN_RESET)]
    ready = MIN_RESET + CLEAR_CYCLES
    case.timed(ready, broadcast_command(0x1001, 4), first=True)
    case.command(0, broadcast_command(0x1002, 9))
    quiet = case.load_coefficients(case.ctl_last + 1, windowed_sinc())
    # The unmute stays the last partition command before the mid-run reset, so a
    # request left over from before that reset would show as unmuted outputs.
    case.reads(case.ctl_last + 1, [(p, address) for p in range(4) for address in (0x1001, 0x1002)])
    unmute = case.timed(max(quiet, case.ctl_last + 20), broadcast_command(0x1000, 0))
    house = unmute + 3000
    a = FORMATS["1080i50"]
    line_start = house + 700
    case.house_timing(house, [(line_start, "1080i50", 1, case.end)])
    pulses = case.pulses()
    lines = case.lines()

    # a reset clear of every strobe, after the bursts of its line
    target = house + 30_000
    reset = None
    for line in lines:
        if line < target:
            continue
        for candidate in range(line + 1300, line + 3400, 10):
            ready2 = candidate + MIN_RESET + CLEAR_CYCLES
            window = [c for c in pulses + lines if candidate - 60 <= c <= ready2 + 60]
            first_after = min([c for c in pulses + lines if c > ready2])
            wanted = pulses if FIRST_DUE >= DUE_DELAY else lines
            if not window and first_after in wanted:
                reset = candidate
                hold_line = line
                break
        if reset is not None:
            break
    case.resets.append((reset, MIN_RESET))
    ready2 = reset + MIN_RESET + CLEAR_CYCLES
    case.notes.append("reset at %d, ready at %d" % (reset, ready2))

    # every port is used in the first cycle after each reset
    for index in range(8):
        case.forced[index] += [(ready, 0x200), (ready2, 0x200)]
    # every output is held inside a packet across the reset
    for number in range(8):
        case.policies[number] = HoldAcrossReset(case, hold_line, ready2, number % 4,
                                                5 + 3 * number)

    # After the first line that follows the reset, the house lines stop until
    # the overrun, so every output overruns with no sample started and must
    # slip at once.
    after = [p for p in pulses if p > ready2]
    overrun = after[SLIP_DISTANCE + FIRST_DUE - 1]
    first_line = min(l for l in lines if l > ready2)
    for cycle in [l for l in lines if first_line < l <= overrun]:
        case.house[cycle] &= ~0xC
        if not case.house[cycle]:
            del case.house[cycle]
    case.notes.append("no house lines from %d to %d" % (first_line + 1, overrun))
    case.timed(ready2, read_command(0, 0x1000), first=True)
    case.command(0, write_command(4, 0x121, 2000))
    case.command(0, write_command(4, 0x122, 2001))
    case.timed(case.clear_of_pulses(case.ctl_last + 200), broadcast_command(0x1000, 0))

    # input 0 starts a line in the first cycle after the reset
    phase0 = Fraction(ready2) - int((ready2 - 600) / a.line_period) * a.line_period
    case.input_video(0, [(phase0, "1080i50", 200, case.end)])
    for index in range(1, 8):
        phase = 600 + rng.randint(0, int(a.line_period) - 1)
        case.input_video(index, [(phase, "1080i50", rng.randint(100, 500), case.end)])
    standard_sources(case, house + 2000)
    reads_done = end_reads(case, case.end - 24_000, slips=True)

    # Output 6 is held while idle across two line pulses, which must give
    # one marker. This comes last, after every read has been answered.
    lines = case.lines()
    line = min(l for l in lines if l > reads_done + 200)
    release = min(l for l in lines if l > line + 2 * a.line_period - 100) + 150
    case.ready_events += [(line + 1500, 6, 0), (release, 6, 1)]
    case.notes.append("output 6 held idle from %d to %d" % (line + 1500, release))
    if release > case.end - 5000:
        raise ValueError("reset_mid is too short for its idle hold")
    case.checks += [("drop", 0), ("unlock", 0), ("slips", 8), ("zero_packets", 0)]
    return case


def case_bad_packets():
    case = Case("bad_packets", 909)
    rng = case.rng
    quiet = standard_start(case, slot_map=permutation(rng), coef=windowed_sinc())
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    case.house_timing(house, [(house + 500, "1080i50", 1, case.end)])
    standard_inputs(case, "1080i50", 600)
    standard_sources(case, house + 2000)

    def flip(words, index, bit, fix_sum):
        words = list(words)
        byte = (words[index] & 0xFF) ^ (1 << bit)
        words[index] = encode(byte)
        if fix_sum:
            words[30] = checksum(words[3:30])
        return words

    def mutate_for(input_index):
        def mutate(packet, words):
            k = packet.sample
            if packet.group != input_index % 4 or k < 25 or k % 7 != 3:
                return words
            kind = input_index % 5
            if kind == 0:
                return flip(words, 7, 1, True)
            if kind == 1:
                return flip(words, 13, 4, True)
            if kind == 2:
                return flip(words, 18, 0, False)
            if kind == 3:
                words = list(words)
                value = (words[30] + 0x15) & 0x1FF
                words[30] = value | ((((value >> 8) & 1) ^ 1) << 9)
                return words
            return flip(words, 26, 5, True)
        return mutate

    for index in range(5):
        case.plans[index].mutate = mutate_for(index)
    # A failing first packet in every partition, discarded at the head
    # before lock. Its sample is placed last in its line and the next one
    # in the line after, so the discarding step sees it alone.
    firsts = [(1, 2, 6, 6, False), (3, 2, 7, 2, True), (5, 3, 6, 0, True), (6, 1, 9, 2, True)]
    for number, (index, group, word, bit, fix_sum) in enumerate(firsts):
        plan = case.plans[index]
        line = next(l for l in plan.lines if l.cycle > house + 2000 + 1500 * number)
        plan.sources[group].start = (Fraction(line.cycle) + line.format.line_period
                                     - SAMPLE_PERIOD + 200)

        def first_bad(packet, words, previous=plan.mutate, group=group, word=word, bit=bit,
                      fix_sum=fix_sum):
            if packet.group == group and packet.sample == 0:
                return flip(words, word, bit, fix_sum)
            return previous(packet, words) if previous else words
        plan.mutate = first_bad

    # In every partition one group loses a single packet while locked, so
    # that it skips a commit with entries waiting, and another loses twelve
    # in a row, so that it unlocks and locks again over a filled history.
    losses = [(0, 2, 3), (2, 0, 1), (4, 1, 2), (7, 0, 3)]
    for index, single, run in losses:
        case.plans[index].copies = (
            lambda group, k, single=single, run=run:
            0 if (group == single and k == 12) or (group == run and 8 <= k < 20) else 1)
    # validity bits set for a while on one channel of input 7
    source = case.plans[7].sources[2]
    source.validity = lambda k, channel: 1 if channel == 1 and 30 <= k < 40 else 0
    # an audio DID with a wrong count and foreign packets on input 5 and 7
    case.plans[5].extra = {number: [dc_error_packet(2, 20)] for number in range(1, 1126, 9)}
    case.plans[7].payload_lines = tuple(range(1, 1126, 5))

    # a command cut short is dropped, and unmapped addresses read as 0
    cycle = case.quiet_read_cycle(house + 60_000)
    case.command(cycle, write_command(4, 0x121, 300)[:3])
    case.command(0, write_command(1, 0x1050, 0x1234))
    case.command(0, read_command(1, 0x1050))
    case.command(0, read_command(4, 0x121))
    case.command(0, read_command(4, 0x7F))
    end_reads(case, case.end - 12_000)
    case.checks += [("unlock", 4), ("errors", ">0"), ("discard", 4), ("discard", "each"),
                    ("lock_phase", "each"), ("skip_phase", "each")]
    return case


def case_interp_edge():
    case = Case("interp_edge", 1010)
    rng = case.rng
    quiet = standard_start(case, slot_map=permutation(rng), coef=random_set(77))
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    case.house_timing(house, [(house + 900, "1080i50", 1, case.end)])
    standard_inputs(case, "1080i50", 600)
    fractions = [0.962, 0.97, 0.975, 0.98, 0.985, 0.99, 0.995, 0.999]
    ppms = [300, -300, 150, -150, 60, -60, 0, 400]
    for index in range(8):
        for group in range(4):
            number = 4 * index + group
            mu = fractions[(index + group) % 8]
            ppm = ppms[(index * 3 + group) % 8]
            start = house - 9000 - mu * float(SAMPLE_PERIOD) + 3 * float(SAMPLE_PERIOD)
            start += 2 * float(SAMPLE_PERIOD) * rng.randint(0, 2)
            signals = group_signals(rng, number)
            if group == 0:
                signals[0] = Square(7 + index, 1.0)
                signals[1] = Noise(number + 1, 1.0)
            case.plans[index].sources[group] = Source(int(start), ppm, signals)
    # coefficient read-back, every word lane and both ends of the memory
    addresses = [0x000, 0x001, 0x002, 0x003, 0x416, 0x7FF]
    cycle = case.reads(case.end - 16_000, [(p, addresses[(p + k) % 6]) for p in range(4)
                                           for k in range(3)])
    end_reads(case, max(cycle, case.end - 12_000), errors=False)
    case.checks += [("unlock", 0), ("phase31", ">0"), ("double", ">0")]
    return case


def case_lock_burst():
    # Both inputs of partition 0 run at 1080p/23.98 and start their audio in
    # the line before the switching-line gap, so the first packet line brings
    # three or four samples of each group at once. The first house pulse after
    # that line comes late, and six of the eight groups lock on a head entry
    # that is already due. On input 0 two more packets of each group follow
    # before the next pulse, so a lock that left its head entry pending would
    # drop one packet in each of its four groups.
    case = Case("lock_burst", 1111)
    rng = case.rng
    quiet = standard_start(case, coef=windowed_sinc(), control=0b110)
    unmute = case.timed(quiet, broadcast_command(0x1000, 0b110))
    house = unmute + 3000
    case.house_timing(house, [(house + 700, "1080i50", 1, case.end)])
    fmt = FORMATS["1080p23"]
    offsets = [100, 300, 500, 700, 150, 400, 650, 900]
    ppms = [999, -999, 500, -500, -800, 800, 250, -250]
    for index, phase in enumerate((5946, 4748)):
        before_gap = house + phase
        case.input_video(index, [(before_gap - 6 * fmt.line_period, "1080p23", 1, case.end)])
        for group in range(4):
            number = 4 * index + group
            case.plans[index].sources[group] = Source(before_gap + offsets[number], ppms[number],
                                                      group_signals(rng, number))
    registers = [(0, 0x1010 + g) for g in range(8)] + [(0, 0x1020 + g) for g in range(8)]
    case.reads(case.end - 9000, registers + [(0, 0x1030), (0, 0x1031)])
    case.checks += [("drop", 0), ("miss", 0), ("unlock", 0), ("lock", 8), ("lock_due", 6),
                    ("max_pending", 5)]
    return case


def case_slip_twice():
    # Output 4 is held inside a packet for two overruns. The first moves it to
    # the sample due at that pulse, whose own slot is written again twelve
    # pulses later while the held sample still waits to be finished.
    case = Case("slip_twice", 1111)
    quiet = standard_start(case, coef=windowed_sinc())
    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
    house = unmute + 3000
    case.house_timing(house, [(house + 4000, "1080i50", 1, case.end)])
    standard_inputs(case, "1080i50", 600)
    standard_sources(case, house + 2000)
    case.policies[4] = LongStall(case, house + 8000, "slip", 1, 6, overruns=2)
    end_reads(case, case.end - 12_000, groups=False, errors=False, slips=True)
    case.checks += [("drop", 0), ("unlock", 0), ("slips", 2), ("zero_packets", 2)]
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "hd_1080p24_gap": case_1080p24_gap,
    "overflow": case_overflow,
    "house_phase": case_house_phase,
    "line_field": case_line_field,
    "coef_reload": case_coef_reload,
    "reset_mid": case_reset_mid,
    "bad_packets": case_bad_packets,
    "interp_edge": case_interp_edge,
    "lock_burst": case_lock_burst,
    "slip_twice": case_slip_twice,
}


def run_checks(case, stats, fmt, result):
    merged = dict(stats)
    merged.update(fmt)
    for key, wanted in case.checks:
        if wanted == "each":
            for number, partition in enumerate(result.partitions):
                if partition.stats[key] == 0:
                    raise AssertionError("%s: %s is 0 in partition %d"
                                         % (case.name, key, number))
            continue
        value = merged[key]
        if wanted == ">0":
            good = value > 0
        else:
            good = value == wanted
        if not good:
            raise AssertionError("%s: %s is %d, expected %s" % (case.name, key, value, wanted))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--first-due", type=int, default=4)
    parser.add_argument("--no-write", action="store_true")
    args = parser.parse_args()
    global FIRST_DUE
    FIRST_DUE = args.first_due
    names = args.names or list(CASE_BUILDERS)
    for name in names:
        started = time.time()
        case = CASE_BUILDERS[name]()
        events, result = solve(case, args.first_due)
        stats, fmt = summary(case, result)
        run_checks(case, stats, fmt, result)
        if not args.no_write:
            folder = write_case(case, events, result)
            verify_case(folder, args.first_due)
        print("  %s done in %.1f s" % (name, time.time() - started))


if __name__ == "__main__":
    main()
