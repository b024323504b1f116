"""Output formatter model with word timing windows for the ambiguity checks.

Every word gets an earliest and a latest acceptance cycle from the pacing
bounds below. A line pulse or a slip is accepted only when the formatter is
certainly idle or certainly held at a known word, so the word order never
depends on the pacing of the design.
"""

import copy
import heapq

from anc import LINE_MARKER, audio_packet, control_packet
from tracker import ModelAmbiguity

BLOCK_FRAMES = 192
SLOT_RING = 16
DUE_DELAY = 4
SLIP_DISTANCE = 12
CK_RATIO = (42313, 42271)
CLEARED_WORD = 0x0100_0000

# pacing bounds of the design, in cycles
START_LATENCY = 40
WORD_PERIOD = 4

PRIORITY_RESET = 0
PRIORITY_LINE = 1
PRIORITY_SAMPLE = 2
PRIORITY_RELEASE = 3
PRIORITY_STALL = 4
PRIORITY_END = 5


class Sample:
    def __init__(self, count, cycle, data_cycle, ck, frame):
        self.count = count
        self.cycle = cycle
        self.data_cycle = data_cycle
        self.ck = ck
        self.frame = frame
        self.mpf = 0
        self.released = False
        self.lines_after = 0
        self.next_packet = 0
        self.packets = None
        self.pending_slips = 0
        self.zero_from = 4
        self.last_late = None


class Unit:
    __slots__ = ("kind", "words", "pos", "sample", "packet", "start")

    def __init__(self, kind, words, sample=None, packet=None):
        self.kind = kind
        self.words = words
        self.pos = 0
        self.sample = sample
        self.packet = packet
        self.start = 0


class FormatterState:
    def __init__(self):
        self.marker_pending = False
        self.field_pending = False
        self.control_queue = []
        self.due = []
        self.in_progress = None
        self.dbn = [0, 0, 0, 0]


class Formatter:
    def __init__(self, number, model, policy=None, first_due=DUE_DELAY):
        self.number = number
        self.model = model
        self.policy = policy
        self.first_due = first_due
        self.words = []
        self.early = []
        self.late = []
        self.units = []
        self.injected = []
        self.busy = []
        self.slip_changes = []
        self.stats = {"samples": 0, "markers": 0, "control": 0, "mpf": 0, "slips": 0,
                      "stalls": 0, "zero_packets": 0}
        self.events = []
        self.sequence = 0
        self.state = FormatterState()
        self.cur = None
        self.stalled = False
        self.stall_certain = -1
        self.stall_word = None
        self.frozen_boundary = False
        self.available_at_freeze = False
        self.busy_until = -1
        self.burst_start = -1
        self.freeze_time = None
        self.pulse_count = 0
        self.frame = 0
        self.line_index = 0
        self.last_line = None
        self.slips = 0
        self.epoch_pulses = []

    # event queue

    def push(self, cycle, priority, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.events, (cycle, priority, self.sequence, kind, payload))

    def inject(self, cycle, level, count):
        self.injected.append((cycle, level, count))
        if level:
            self.push(cycle, PRIORITY_RELEASE, "release", None)
        else:
            self.push(cycle, PRIORITY_STALL, "stall", count)

    def run(self, house, resets, stalls, end):
        for cycle, flags in house:
            if flags & 4:
                self.push(cycle, PRIORITY_LINE, "line", bool(flags & 8))
            if flags & 1:
                self.push(cycle, PRIORITY_SAMPLE, "sample", bool(flags & 2))
        for begin, ready in resets:
            self.push(begin, PRIORITY_RESET, "reset", ready)
        for cycle, level, count in stalls:
            if level:
                self.push(cycle, PRIORITY_RELEASE, "release", None)
            else:
                self.push(cycle, PRIORITY_STALL, "stall", count)
        self.push(end, PRIORITY_END, "end", None)
        self.end = end

        while self.events:
            cycle, _, _, kind, payload = heapq.heappop(self.events)
            if kind == "end":
                break
            getattr(self, "on_" + kind)(cycle, payload)
            next_cycle = self.events[0][0] if self.events else None
            if next_cycle != cycle:
                self.try_start(cycle)
        if self.stalled and self.freeze_time is not None:
            self.busy.append((self.freeze_time, end))
        active = self.active_sample()
        for sample in ([active] if active else []) + self.state.due:
            self.busy.append((sample.cycle, end))

    # house timing

    def on_line(self, cycle, field):
        # Whether a line pulse before the first house pulse after reset
        # gives a marker is not stated, so the runs avoid it.
        if self.pulse_count == 0:
            if self.first_due >= DUE_DELAY:
                raise ModelAmbiguity("line pulse on output %d before the first house pulse"
                                     % self.number)
            # with a sample due at the first pulse, its clock phase needs
            # the line before it, but the stream stays idle
            self.line_index = 0 if field else self.line_index + 1
            self.last_line = cycle
            return
        self.require_settled(cycle, "line pulse")
        state = self.state
        self.line_index = 0 if field else self.line_index + 1
        barred = self.line_index in self.model.barred_at(cycle)
        for sample in state.due:
            if sample.released or sample.cycle >= cycle:
                continue
            sample.lines_after += 1
            if barred:
                if sample.lines_after > 1:
                    raise ModelAmbiguity("two barred lines in a row")
                sample.mpf = 1
            else:
                sample.released = True
        if state.marker_pending and state.field_pending and not field:
            raise ModelAmbiguity("field marker merged with a later line on output %d" % self.number)
        state.marker_pending = True
        if field:
            state.field_pending = True
        self.last_line = cycle

    def on_sample(self, cycle, block):
        state = self.state
        self.pulse_count += 1
        self.epoch_pulses.append(cycle)
        self.frame = 0 if block else (self.frame + 1) % BLOCK_FRAMES

        # While a slipped sample is finished with zeros, the next overrun is
        # that of the sample the slip moved to, the oldest one due.
        active = self.active_sample()
        if active is not None and active.pending_slips:
            active = None
        oldest = active or (state.due[0] if state.due else None)
        if oldest is not None and self.pulse_count - oldest.count == SLIP_DISTANCE:
            self.slip(cycle)

        if self.pulse_count >= self.first_due:
            if self.last_line is None:
                raise ModelAmbiguity("due pulse before any line pulse")
            data_count = self.pulse_count - DUE_DELAY
            data_cycle = self.epoch_pulses[data_count - 1] if data_count >= 1 else None
            ratio = CK_RATIO[self.model.video_rate_at(cycle)]
            ck = min(4095, ((cycle - self.last_line) * ratio + (1 << 15)) >> 16)
            state.due.append(Sample(self.pulse_count, cycle, data_cycle, ck, self.frame))

    def slip(self, cycle):
        state = self.state
        if self.stalled:
            if cycle <= self.stall_certain:
                raise ModelAmbiguity("slip on output %d before the stall is certain" % self.number)
        elif cycle <= self.busy_until or self.preview(limit=1):
            raise ModelAmbiguity("slip on output %d while the formatter moves" % self.number)
        if self.active_sample() is not None:
            # Held inside a data packet of the sample, the packet keeps its
            # samples and the later ones go out as invalid zeros. Held
            # between units, whether the next packet has started is free.
            unit = self.cur
            inside = (unit is not None and unit.kind == "data" and unit.sample is state.in_progress
                      and 0 < unit.pos < len(unit.words) and not self.frozen_boundary)
            if not inside:
                raise ModelAmbiguity("slip on output %d in mid-sample between units"
                                     % self.number)
            sample = state.in_progress
            if not sample.pending_slips:
                sample.zero_from = unit.packet + 1
                self.stats["zero_packets"] += 3 - unit.packet
            sample.pending_slips += 1
        else:
            if self.stalled and self.frozen_boundary and self.available_at_freeze:
                raise ModelAmbiguity("slip on output %d at a sample boundary" % self.number)
            self.slips = min(255, self.slips + 1)
            self.stats["slips"] += 1
            self.slip_changes.append((cycle, cycle + 8, self.slips))
        for sample in state.due:
            self.busy.append((sample.cycle, cycle))
        state.due = []

    def active_sample(self):
        sample = self.state.in_progress
        if sample is None or sample.last_late is not None:
            return None
        return sample

    # stream ready

    def on_release(self, cycle, _):
        if self.stall_word is not None:
            raise ModelAmbiguity("release on output %d before its stall took effect" % self.number)
        if not self.stalled:
            return
        if cycle <= self.stall_certain:
            raise ModelAmbiguity("release on output %d before the stall is certain" % self.number)
        self.stalled = False
        if self.freeze_time is not None:
            self.busy.append((self.freeze_time, cycle))
        self.freeze_time = None
        self.run_burst(cycle)

    def on_stall(self, cycle, count):
        if count == 0:
            if self.stalled or cycle <= self.busy_until:
                raise ModelAmbiguity("timed stall on output %d while busy" % self.number)
            if self.preview():
                raise ModelAmbiguity("timed stall on output %d with words waiting" % self.number)
            self.stalled = True
            self.stall_certain = cycle
            self.freeze_time = cycle
            self.frozen_boundary = True
            self.available_at_freeze = False
            return
        self.arm(cycle, count)

    def arm(self, cycle, count):
        if self.stall_word is not None:
            raise ModelAmbiguity("two stalls armed on output %d" % self.number)
        if cycle <= self.busy_until and not self.stalled:
            raise ModelAmbiguity("stall armed on output %d during a burst" % self.number)
        if count <= len(self.words):
            raise ModelAmbiguity("stall on output %d armed after its word count" % self.number)
        self.stall_word = count
        self.stats["stalls"] += 1

    def on_reset(self, cycle, ready):
        if self.stall_word is not None:
            raise ModelAmbiguity("reset on output %d with a stall armed" % self.number)
        if self.stalled:
            if cycle <= self.stall_certain:
                raise ModelAmbiguity("reset on output %d before the stall is certain" % self.number)
        elif cycle <= self.busy_until:
            raise ModelAmbiguity("reset on output %d while words are sent" % self.number)
        if self.active_sample() is not None:
            self.close_sample(self.state.in_progress, cycle)
        for sample in self.state.due:
            self.busy.append((sample.cycle, cycle))
        # A formatter still held after the reset has no sample to read until
        # one is due, and due samples carry their own busy intervals.
        if self.stalled and self.freeze_time is not None:
            self.busy.append((self.freeze_time, cycle))
            self.freeze_time = None
        self.state = FormatterState()
        self.cur = None
        self.frozen_boundary = True
        self.available_at_freeze = False
        self.pulse_count = 0
        self.frame = 0
        self.line_index = 0
        self.last_line = None
        self.slips = 0
        self.slip_changes.append((cycle, cycle + 8, 0))
        self.epoch_pulses = []
        self.busy.append((cycle, ready))

    def require_settled(self, cycle, what):
        if self.stalled:
            if cycle <= self.stall_certain:
                raise ModelAmbiguity("%s on output %d before the stall is certain at %d"
                                     % (what, self.number, cycle))
            if self.frozen_boundary and self.available_at_freeze:
                raise ModelAmbiguity("%s on output %d held at a unit boundary at %d"
                                     % (what, self.number, cycle))
        elif cycle <= self.busy_until:
            raise ModelAmbiguity("%s on output %d while words are sent at %d"
                                 % (what, self.number, cycle))

    # emission

    def try_start(self, cycle):
        if self.stalled or cycle <= self.busy_until:
            return
        if self.preview(limit=1):
            self.run_burst(cycle)

    def run_burst(self, start):
        self.burst_start = start
        if self.policy is not None:
            for event in self.policy(self, start) or []:
                self.inject(*event)
        self.arm_lookahead(start)

        index = 0
        while True:
            if self.stall_word is not None and len(self.words) >= self.stall_word:
                self.stalled = True
                self.stall_certain = self.late[-1] + 1
                self.freeze_time = self.early[-1]
                self.stall_word = None
                self.frozen_boundary = self.cur is None or self.cur.pos >= len(self.cur.words)
                self.available_at_freeze = bool(self.frozen_boundary and self.preview(limit=1))
                break
            unit = self.cur
            if unit is not None and unit.pos < len(unit.words):
                self.words.append(unit.words[unit.pos])
                self.early.append(start + index)
                self.late.append(start + START_LATENCY + WORD_PERIOD * (index + 1))
                unit.pos += 1
                index += 1
                continue
            if unit is not None and unit.kind == "data" and unit.packet == 3:
                self.close_sample(unit.sample, self.late[-1])
            self.cur = self.choose_next(self.state, build=True)
            if self.cur is None:
                break
            self.cur.start = len(self.words)
            self.units.append(self.cur)
        if index:
            self.busy_until = self.late[-1] + 1
        self.busy.append((start, max(start, self.busy_until)))

    def arm_lookahead(self, start):
        keep = []
        while self.events and self.events[0][0] <= start + 2:
            item = heapq.heappop(self.events)
            if item[3] == "stall" and item[4]:
                if item[4] <= len(self.words) + (item[0] - start) + 1:
                    raise ModelAmbiguity("stall on output %d too close to its word count"
                                         % self.number)
                self.arm(item[0], item[4])
            else:
                keep.append(item)
        for item in keep:
            heapq.heappush(self.events, item)

    def close_sample(self, sample, late):
        if sample.last_late is not None:
            return
        sample.last_late = late
        self.busy.append((sample.cycle, late))
        if sample.pending_slips:
            self.slips = min(255, self.slips + sample.pending_slips)
            self.stats["slips"] += sample.pending_slips
            self.slip_changes.append((sample.cycle, late + 8, self.slips))

    def preview(self, limit=None):
        state = copy.deepcopy(self.state)
        units = []
        if self.cur is not None and self.cur.pos < len(self.cur.words):
            units.append(("rest", len(self.cur.words) - self.cur.pos, self.cur.kind,
                          self.cur.packet))
        while limit is None or len(units) < limit:
            unit = self.choose_next(state, build=False)
            if unit is None:
                break
            units.append((unit.kind, len(unit.words), unit.sample.count if unit.sample else None,
                          unit.packet))
        return units

    def choose_next(self, state, build):
        if state.marker_pending:
            state.marker_pending = False
            if state.field_pending:
                state.field_pending = False
                state.control_queue = [0, 1, 2, 3]
            if build:
                self.stats["markers"] += 1
            return Unit("marker", list(LINE_MARKER))
        if state.control_queue:
            group = state.control_queue.pop(0)
            if build:
                self.stats["control"] += 1
            return Unit("control", control_packet(group), packet=group)
        sample = state.in_progress
        if sample is not None and sample.next_packet < 4:
            return self.next_packet(state, sample, build)
        state.in_progress = None
        if state.due and state.due[0].released:
            sample = state.due.pop(0)
            state.in_progress = sample
            if build:
                self.stats["samples"] += 1
                self.stats["mpf"] += sample.mpf
            return self.next_packet(state, sample, build)
        return None

    def next_packet(self, state, sample, build):
        group = sample.next_packet
        sample.next_packet += 1
        state.dbn[group] = state.dbn[group] % 255 + 1
        if not build:
            return Unit("data", [0] * 31, sample=sample, packet=group)
        if sample.packets is None:
            sample.packets = self.sample_channels(sample)
        channels = sample.packets[group]
        if group >= sample.zero_from:
            channels = [(0, 1, 0, c, z) for _, _, _, c, z in channels]
        return Unit("data", audio_packet(group, state.dbn[group], sample.ck, sample.mpf,
                                         channels), sample=sample, packet=group)

    def sample_channels(self, sample):
        table = self.model.slot_table_at(sample.cycle)
        status = self.model.status_block_at(sample.cycle)
        frame = sample.frame
        c_bit = (status[frame // 8] >> (frame % 8)) & 1
        groups = []
        for group in range(4):
            channels = []
            for index in range(4):
                slot = 4 * group + index
                channel = table[SLOT_RING * self.number + slot]
                if sample.data_cycle is None:
                    word = CLEARED_WORD
                else:
                    word = self.model.bank_word(channel, sample.data_cycle)
                y = word & 0xFFFFFF
                v = ((word >> 24) | (word >> 25)) & 1
                z = 1 if frame == 0 and index in (0, 2) else 0
                channels.append((y, v, 0, c_bit, z))
            groups.append(channels)
        return groups

    # results

    def expected(self, end_margin):
        limit = self.end - end_margin
        cut = len(self.words)
        for unit in self.units:
            last = unit.start + len(unit.words) - 1
            if last >= len(self.words) or self.late[last] > limit:
                cut = unit.start
                if unit.kind == "data" and unit.sample is not None:
                    for other in self.units:
                        if other.sample is unit.sample:
                            cut = min(cut, other.start)
                            break
                break
        return self.words[:cut]
