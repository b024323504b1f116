"""Video formats, house timing, audio sources and the input ancillary streams."""

import bisect
import math
from fractions import Fraction

from anc import (ADF, AUDIO_DIDS, EAV_XYZ, SAV_XYZ, audio_packet, checksum,
                 control_packet, encode)

CLOCK = 115_000_000
SAMPLE_PERIOD = Fraction(CLOCK, 48000)
BLOCK_FRAMES = 192
FRAME_LINES = 1125
ACTIVE_CLOCKS = 1920

# packet ends kept clear of every house pulse, in cycles
CLEAR_BEFORE_PULSE = 14
CLEAR_AFTER_PULSE = 4


class VideoFormat:
    def __init__(self, name, clocks, rate, interlaced):
        self.name = name
        self.clocks = clocks
        self.rate = rate
        self.interlaced = interlaced
        self.video_clock = Fraction(74_250_000) / (Fraction(1001, 1000) if rate else 1)
        self.cycles_per_clock = Fraction(CLOCK) / self.video_clock
        self.line_period = self.clocks * self.cycles_per_clock
        self.gap_lines = (8, 570) if interlaced else (8,)

    def field_bits(self, number):
        if self.interlaced:
            field = 1 if number >= 564 else 0
            blank = number <= 20 or 561 <= number <= 583 or number >= 1124
        else:
            field = 0
            blank = number <= 41 or number >= 1122
        return field, int(blank)


FORMATS = {
    "1080i50": VideoFormat("1080i50", 2640, 0, True),
    "1080i59": VideoFormat("1080i59", 2200, 1, True),
    "1080p24": VideoFormat("1080p24", 2750, 0, False),
    "1080p23": VideoFormat("1080p23", 2750, 1, False),
    "1080p25": VideoFormat("1080p25", 2640, 0, False),
}


class Line:
    __slots__ = ("cycle", "number", "format")

    def __init__(self, cycle, number, fmt):
        self.cycle = cycle
        self.number = number
        self.format = fmt


def video_lines(segments, end):
    """segments: (start cycle, format name, first line number, stop cycle)."""
    lines = []
    for start, name, first, stop in segments:
        fmt = FORMATS[name]
        stop = min(stop, end)
        n = 0
        while True:
            exact = Fraction(start) + n * fmt.line_period
            if exact >= stop:
                break
            cycle = math.floor(exact)
            lines.append(Line(cycle, (first - 1 + n) % FRAME_LINES + 1, fmt))
            n += 1
    return lines


def house_strobes(sample_start, sample_stop, block_offset, line_segments, end):
    """Returns {cycle: flags} with flags {field, line, block, sample}."""
    strobes = {}
    k = 0
    while True:
        cycle = math.floor(Fraction(sample_start) + k * SAMPLE_PERIOD)
        if cycle >= min(sample_stop, end):
            break
        flags = 1 | (2 if (k + block_offset) % BLOCK_FRAMES == 0 else 0)
        strobes[cycle] = strobes.get(cycle, 0) | flags
        k += 1
    for line in video_lines(line_segments, end):
        flags = 4 | (8 if line.number == 1 else 0)
        strobes[line.cycle] = strobes.get(line.cycle, 0) | flags
    return strobes


# audio sources

class Tone:
    def __init__(self, frequency, level, phase=0.0):
        self.step = 2 * math.pi * frequency / 48000
        self.amplitude = level * ((1 << 23) - 1)
        self.phase = phase

    def __call__(self, k):
        return int(round(self.amplitude * math.sin(self.phase + self.step * k)))


class Noise:
    def __init__(self, seed, level):
        self.seed = seed
        self.level = level

    def __call__(self, k):
        x = (self.seed * 2654435761 + k * 40503 + 12345) & 0xFFFFFFFF
        for _ in range(3):
            x = (x * 1103515245 + 12345) & 0xFFFFFFFF
            x ^= x >> 13
        value = (x & 0xFFFFFF) - (1 << 23)
        return int(value * self.level)


class Square:
    def __init__(self, period, level):
        self.period = period
        self.value = int(level * ((1 << 23) - 1))

    def __call__(self, k):
        return self.value if (k // self.period) % 2 == 0 else -self.value - 1


class Source:
    """One audio group embedded on one input."""

    def __init__(self, start, ppm, signals, stop=None, validity=None):
        self.start = Fraction(start)
        self.period = SAMPLE_PERIOD * Fraction(10 ** 6, 10 ** 6 + Fraction(ppm))
        self.signals = signals
        self.stop = stop
        self.validity = validity

    def instants(self, until):
        k = 0
        while True:
            instant = self.start + k * self.period
            if instant >= until or (self.stop is not None and instant >= self.stop):
                break
            yield k, instant
            k += 1

    def channels(self, k):
        result = []
        for index, signal in enumerate(self.signals):
            v = self.validity(k, index) if self.validity else 0
            z = 1 if k % BLOCK_FRAMES == 0 and index in (0, 2) else 0
            result.append((signal(k) & 0xFFFFFF, v, 0, 0, z))
        return result


class PacketPlan:
    __slots__ = ("input", "group", "sample", "copy", "instant", "ck", "mpf", "words", "end",
                 "kind", "line")

    def key(self):
        return (self.input, self.group, self.sample, self.copy, self.kind)


def payload_id_packet():
    words = list(ADF) + [0x241, 0x101, encode(4)] + [encode(b) for b in (0x85, 0x0A, 0x20, 0x01)]
    words.append(checksum(words[3:]))
    return words


def dc_error_packet(group, count):
    words = list(ADF) + [AUDIO_DIDS[group], encode(1), encode(count)]
    words += [encode(0x40 + i) for i in range(count)]
    words.append(checksum(words[3:]))
    return words


class InputPlan:
    """Everything carried by one input stream."""

    def __init__(self, index, lines):
        self.index = index
        self.lines = lines
        self.sources = [None] * 4
        self.mutate = None
        self.copies = None
        self.extra = {}
        self.control_lines = (50, 150, 600)
        self.payload_lines = (10, 572)


def plan_packets(plan, end):
    """Assigns every source sample to its packet line."""
    lines = plan.lines
    cycles = [line.cycle for line in lines]
    per_line = [[] for _ in lines]
    for group, source in enumerate(plan.sources):
        if source is None:
            continue
        dbn = 0
        for k, instant in source.instants(end):
            i = bisect.bisect_right(cycles, instant) - 1
            if i < 0 or i + 2 >= len(lines):
                continue
            j = i + 1
            mpf = 0
            if lines[j].number in lines[j].format.gap_lines:
                j = i + 2
                mpf = 1
            ck = math.floor((instant - lines[i].cycle) * lines[i].format.video_clock / CLOCK)
            if ck > 4095:
                raise ValueError("clock phase out of range")
            copies = plan.copies(group, k) if plan.copies else 1
            for copy in range(copies):
                dbn = dbn % 255 + 1
                packet = PacketPlan()
                packet.input = plan.index
                packet.group = group
                packet.sample = k
                packet.copy = copy
                packet.instant = instant
                packet.ck = ck
                packet.mpf = mpf
                packet.kind = "audio"
                packet.line = i
                packet.words = audio_packet(group, dbn, ck, mpf, source.channels(k))
                if plan.mutate:
                    packet.words = plan.mutate(packet, packet.words)
                per_line[j].append(packet)
    return per_line


def build_stream(plan, per_line, pulses, delays, quiet, forced, end, keepout=()):
    """Places the words of one input. quiet: (low, high) cycle windows kept
    free of words, with the reset epoch boundary at high. keepout: windows
    that no packet may touch. Returns the words and the placed packets."""
    lines = plan.lines
    words = []
    placed = []
    epoch_of_line = []
    quiet = sorted(quiet)

    def blocked(first, last):
        for low, high in quiet:
            if first < high and last >= low:
                return True
        return False

    def epoch(cycle):
        return sum(1 for _, high in quiet if high <= cycle)

    pulse_list = sorted(pulses)

    def near_pulse(cycle):
        i = bisect.bisect_left(pulse_list, cycle - CLEAR_AFTER_PULSE)
        return i < len(pulse_list) and pulse_list[i] - CLEAR_BEFORE_PULSE <= cycle

    for j, line in enumerate(lines):
        fmt = line.format
        next_cycle = lines[j + 1].cycle if j + 1 < len(lines) else end
        if line.cycle >= end:
            break

        def at(clock):
            return line.cycle + math.ceil(clock * fmt.cycles_per_clock)

        field, blank = fmt.field_bits(line.number)
        eav = [0x3FF, 0x000, 0x000, EAV_XYZ[(field, blank)]]
        eav_sent = not blocked(at(0), at(3))
        if eav_sent:
            words += [(at(i), w) for i, w in enumerate(eav)]
        epoch_of_line.append(epoch(line.cycle) if eav_sent else None)

        units = []
        if line.number in plan.payload_lines:
            units.append(("payload", payload_id_packet(), None))
        if line.number in plan.control_lines:
            for group in range(4):
                if plan.sources[group] is not None:
                    units.append(("control", control_packet(group), None))
        for item in plan.extra.get(line.number, []):
            units.append(("extra", item, None))
        for packet in sorted(per_line[j], key=lambda p: (p.instant, p.copy)):
            units.append(("audio", packet.words, packet))

        clock = 4
        for kind, unit_words, packet in units:
            if packet is not None:
                # the parser needs the starts of the lines the packet refers to
                first = packet.line
                ok = all(epoch_of_line[m] is not None and epoch_of_line[m] == epoch_of_line[first]
                         for m in range(first, j + 1))
                if not ok:
                    continue
                clock += delays.get(packet.key(), 0)
            while True:
                first = at(clock)
                last = at(clock + len(unit_words) - 1)
                if any(first <= high and last >= low for low, high in keepout):
                    clock += 1
                    continue
                if packet is None or not near_pulse(last):
                    break
                clock += 1
            first_cycle = at(clock)
            last_cycle = at(clock + len(unit_words) - 1)
            if not blocked(first_cycle, last_cycle):
                words += [(at(clock + i), w) for i, w in enumerate(unit_words)]
                if packet is not None:
                    packet.end = last_cycle
                    placed.append(packet)
            clock += len(unit_words)

        sav_clock = max(fmt.clocks - ACTIVE_CLOCKS - 4, clock + 1)
        tail = [0x3FF, 0x000, 0x000, SAV_XYZ[(field, blank)], 0x200, 0x040]
        if not blocked(at(sav_clock), at(sav_clock + len(tail) - 1)):
            words += [(at(sav_clock + i), w) for i, w in enumerate(tail)]
        if j + 1 < len(lines) and at(sav_clock + len(tail) - 1) >= next_cycle:
            raise ValueError("input %d line %d overflows" % (plan.index, line.number))

    taken = set(cycle for cycle, _ in words)
    for cycle, word in forced:
        if cycle not in taken:
            words.append((cycle, word))
    words = sorted(w for w in words if w[0] < end)
    placed = [p for p in placed if p.end < end]
    return words, placed
