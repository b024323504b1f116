"""Partition model: parsers, pending buffers, trackers, history commits and filter."""

from anc import AUDIO_DIDS, AUDIO_DC, decode_audio_payload
from filter import GroupHistory, MUTE_WORD, group_words
from tracker import MU_MAX, ModelAmbiguity, OUTPUT_DELAY, Tracker

RATIO_CYCLES = (101504, 101605)
PENDING_DEPTH = 5
VISIBLE_BEFORE = 8
FREE_WINDOW = 600
MUTE_BEFORE = 64
COUNT_MASK = 0xFFFFFF

# margins around the windows in which the order of events is free
VISIBLE_MARGIN_BEFORE = 12
VISIBLE_MARGIN_AFTER = 2
FREE_MARGIN = 10
MUTE_MARGIN = 16
RATE_MARGIN = 8
TRACKER_SETTLE = 1000
COUNTER_SETTLE = 24


class Packet:
    __slots__ = ("input", "group", "start", "end", "ok", "instant", "samples",
                 "valid", "kind", "unseen", "mpf", "ck")


class Entry:
    __slots__ = ("packet", "ok", "instant", "samples", "valid", "end")

    def __init__(self, packet):
        self.packet = packet
        self.ok = packet.ok
        self.instant = packet.instant
        self.samples = packet.samples
        self.valid = packet.valid
        self.end = packet.end


def parse_stream(index, words, resets, rate_at):
    """words: (cycle, word) in order. Returns the packets of one input."""
    packets = []
    starts = [None, None, None]
    recent = []
    packet_words = None
    packet_start = 0
    skip = 0
    skip_packet = None
    reset_queue = sorted(resets)
    reset_pos = 0

    for cycle, word in words:
        while reset_pos < len(reset_queue) and reset_queue[reset_pos][0] <= cycle:
            begin, end = reset_queue[reset_pos]
            if cycle < end:
                raise ModelAmbiguity("input %d word in reset at cycle %d" % (index, cycle))
            starts = [None, None, None]
            recent = []
            packet_words = None
            skip = 0
            skip_packet = None
            reset_pos += 1

        # skipped packet
        if skip:
            skip -= 1
            if skip == 0 and skip_packet is not None:
                skip_packet.end = cycle
                packets.append(skip_packet)
                skip_packet = None
            continue

        # audio data packet body
        if packet_words is not None:
            packet_words.append(word)
            if len(packet_words) == 6:
                did, dc = packet_words[3], packet_words[5]
                if did in AUDIO_DIDS and dc == AUDIO_DC:
                    continue
                skip = (dc & 0xFF) + 1
                if did in AUDIO_DIDS:
                    skip_packet = Packet()
                    skip_packet.input = index
                    skip_packet.group = None
                    skip_packet.start = packet_start
                    skip_packet.kind = "dc_error"
                    skip_packet.ok = False
                packet_words = None
                continue
            if len(packet_words) == 31:
                packets.append(_audio_packet(index, packet_words, packet_start, cycle,
                                             starts, rate_at))
                packet_words = None
            continue

        recent.append((cycle, word))
        if len(recent) > 4:
            recent.pop(0)
        values = [w for _, w in recent]

        # line reference
        if len(values) == 4 and values[:3] == [0x3FF, 0x000, 0x000]:
            if word & 0x40:
                starts = [recent[0][0] & COUNT_MASK, starts[0], starts[1]]
            recent = []
            continue

        # ancillary data flag
        if values[-3:] == [0x000, 0x3FF, 0x3FF]:
            packet_words = [0x000, 0x3FF, 0x3FF]
            packet_start = recent[-3][0]
            recent = []
    return packets


def _audio_packet(index, words, start, end, starts, rate_at):
    fields = decode_audio_payload(words)
    packet = Packet()
    packet.input = index
    packet.group = AUDIO_DIDS.index(words[3])
    packet.start = start
    packet.end = end
    packet.kind = "audio"
    packet.ok = fields["ok"]
    packet.samples = fields["samples"]
    packet.valid = fields["v"]
    packet.mpf = fields["mpf"]
    packet.ck = fields["ck"]
    base = starts[2] if fields["mpf"] else starts[1]
    packet.unseen = base is None
    if base is None:
        base = 0
    ratio = RATIO_CYCLES[rate_at(index, start, end)]
    packet.instant = (base + ((fields["ck"] * ratio + (1 << 15)) >> 16)) & COUNT_MASK
    return packet


class Timeline:
    """Register value over time. Each change lands somewhere in [early, late]."""

    def __init__(self, value):
        self.changes = [(-1, -1, value)]

    def set(self, early, late, value):
        if value != self.changes[-1][2]:
            self.changes.append((early, late, value))

    def read(self, early, late):
        value = None
        for change_early, change_late, change_value in self.changes:
            if change_late < early:
                value = change_value
            elif change_early <= late:
                raise ModelAmbiguity("register read overlaps an update")
        return value


class PartitionConfig:
    """Writes to the partition registers with their windows."""

    def __init__(self):
        self.control_writes = []
        self.k1_writes = []
        self.k2_writes = []
        self.coef_writes = []


class PartitionResult:
    def __init__(self):
        self.banks = {}
        self.registers = {}
        self.stats = {"lock": 0, "lock_due": 0, "miss": 0, "unlock": 0, "double": 0, "none": 0,
                      "discard": 0, "drop": 0, "errors": 0, "commits": 0,
                      "phase31": 0, "max_pending": 0, "max_delay": 0,
                      "max_arrival": 0, "mpf_in": 0,
                      "lock_phase": 0, "skip_phase": 0}


def _latest_write(writes, time, default):
    """Value of the writes applied by time, asserting none is in flight."""
    value = default
    for write in writes:
        if write["late_apply"] < time:
            value = write["value"]
        elif write["early_apply"] <= time:
            raise ModelAmbiguity("write at cycle %d in flight at %d" % (write["early_accept"], time))
    return value


def run_partition(number, streams, pulses, resets, config, coef_initial, ambiguities):
    """streams: two lists of (cycle, word). pulses: house_sample cycles.
    resets: (first cycle, cycle after clearing). Returns PartitionResult."""
    result = PartitionResult()
    stats = result.stats

    def epoch_writes(writes, time):
        begin = max([r[0] for r in resets if r[0] <= time], default=-1)
        return [w for w in writes if w["early_accept"] > begin]

    def rate_at(index, start, end):
        bit = 1 << (1 + index)
        value = 1
        for write in epoch_writes(config.control_writes, end):
            if write["late_apply"] < start - RATE_MARGIN:
                value = write["value"]
            elif write["early_apply"] <= end + RATE_MARGIN:
                if (write["value"] ^ value) & bit:
                    raise ModelAmbiguity("rate bit write during a packet of input %d" % index)
                value = write["value"]
        return 1 if value & bit else 0

    def mute_at(pulse):
        value = 1
        for write in epoch_writes(config.control_writes, pulse):
            if write["late_accept"] <= pulse - MUTE_BEFORE - MUTE_MARGIN:
                value = write["value"] & 1
            elif write["early_accept"] <= pulse + MUTE_MARGIN:
                raise ModelAmbiguity("mute write near the house pulse at %d" % pulse)
        return value

    def gain_at(writes, pulse, default):
        value = default
        for write in epoch_writes(writes, pulse):
            if write["late_apply"] < pulse - 10:
                value = write["value"]
            elif write["early_apply"] <= pulse + TRACKER_SETTLE:
                raise ModelAmbiguity("gain write near the house pulse at %d" % pulse)
        return value

    # parse both inputs
    packets = []
    for k in range(2):
        for packet in parse_stream(k, streams[k], resets, rate_at):
            packets.append(packet)
            if packet.kind == "audio" and packet.unseen:
                raise ModelAmbiguity("packet at %d of input %d uses an unseen line start"
                                     % (packet.end, 2 * number + k))
    packets.sort(key=lambda p: p.end)

    # visibility windows
    pulse_index = 0
    for packet in packets:
        if packet.kind != "audio":
            continue
        while pulse_index < len(pulses) and pulses[pulse_index] < packet.end - VISIBLE_MARGIN_AFTER:
            pulse_index += 1
        if pulse_index < len(pulses):
            pulse = pulses[pulse_index]
            if pulse - VISIBLE_MARGIN_BEFORE <= packet.end <= pulse + VISIBLE_MARGIN_AFTER:
                ambiguities.append(("visible", number, packet.input, packet.end, pulse))

    # registers
    regs = result.registers
    locks = [Timeline(0) for _ in range(8)]
    periods = [Timeline(0) for _ in range(8)]
    drop_timelines = [Timeline(0) for _ in range(8)]
    error_timelines = [Timeline(0), Timeline(0)]
    drops = [0] * 8
    errors = [0, 0]
    for g in range(8):
        regs[0x1010 + g] = (locks[g], drop_timelines[g])
        regs[0x1020 + g] = periods[g]
    regs[0x1030] = error_timelines[0]
    regs[0x1031] = error_timelines[1]

    trackers = [Tracker() for _ in range(8)]
    histories = [GroupHistory() for _ in range(8)]
    pending = [[] for _ in range(8)]
    stored = [0] * 8
    consumed_times = [[] for _ in range(8)]
    coef = list(coef_initial)
    unknown = sum(1 for c in coef if c is None)
    coef_pos = 0
    coef_writes = config.coef_writes

    events = [(p.end, 1, i) for i, p in enumerate(packets)]
    events += [(h, 0, i) for i, h in enumerate(pulses)]
    events += [(r[0], -1, i) for i, r in enumerate(resets)]
    events.sort()

    for time, kind, index in events:
        if kind == -1:
            begin = resets[index][0]
            for g in range(8):
                trackers[g].reset()
                histories[g].clear()
                pending[g] = []
                stored[g] = 0
                consumed_times[g] = []
                drops[g] = 0
                locks[g].set(begin, begin + 4, 0)
                periods[g].set(begin, begin + 4, 0)
                drop_timelines[g].set(begin, begin + 4, 0)
            errors[0] = errors[1] = 0
            error_timelines[0].set(begin, begin + 4, 0)
            error_timelines[1].set(begin, begin + 4, 0)
            continue

        if kind == 1:
            packet = packets[index]
            if packet.kind == "audio" or packet.kind == "dc_error":
                if not packet.ok:
                    errors[packet.input] = min(255, errors[packet.input] + 1)
                    error_timelines[packet.input].set(packet.end, packet.end + COUNTER_SETTLE,
                                                      errors[packet.input])
                    stats["errors"] += 1
            if packet.kind != "audio":
                continue
            g = 4 * packet.input + packet.group
            stats["mpf_in"] += packet.mpf
            arrival = (packet.end - packet.instant) & COUNT_MASK
            stats["max_arrival"] = max(stats["max_arrival"], arrival)
            held_min = stored[g] - sum(1 for t in consumed_times[g] if t <= packet.end)
            held_max = stored[g] - sum(1 for t in consumed_times[g]
                                       if t < packet.end - FREE_WINDOW - FREE_MARGIN)
            if held_min < PENDING_DEPTH <= held_max:
                ambiguities.append(("free", number, packet.input, packet.end, g))
            if held_min >= PENDING_DEPTH:
                drops[g] = min(255, drops[g] + 1)
                drop_timelines[g].set(packet.end, packet.end + COUNTER_SETTLE, drops[g])
                stats["drop"] += 1
                continue
            pending[g].append(Entry(packet))
            stored[g] += 1
            stats["max_pending"] = max(stats["max_pending"], held_max + 1)
            continue

        # house pulse
        pulse = time
        mute = mute_at(pulse)
        k1 = gain_at(config.k1_writes, pulse, 3)
        k2 = gain_at(config.k2_writes, pulse, 8)

        # coefficient writes landed before this pulse
        while coef_pos < len(coef_writes) and coef_writes[coef_pos]["late_apply"] < pulse:
            write = coef_writes[coef_pos]
            if coef[write["address"]] is None:
                unknown -= 1
            coef[write["address"]] = write["value"]
            coef_pos += 1
        for write in coef_writes[coef_pos:]:
            if write["early_apply"] > pulse + 100:
                break
            if not mute:
                raise ModelAmbiguity("coefficient write near unmuted pulse %d of partition %d"
                                     % (pulse, number))
        for write in coef_writes[max(0, coef_pos - 64):coef_pos]:
            if write["late_apply"] >= pulse - 10 and not mute:
                raise ModelAmbiguity("coefficient write near unmuted pulse %d" % pulse)

        t24 = (pulse - OUTPUT_DELAY) & COUNT_MASK
        words = []
        for g in range(8):
            visible = [e for e in pending[g] if e.end <= pulse - VISIBLE_BEFORE]
            tracker = trackers[g]
            was_locked = tracker.locked
            commits, consumed, step_events = tracker.step(t24, visible, k1, k2)
            for name in step_events:
                stats[name] += 1
            for entry in consumed:
                pending[g].remove(entry)
                consumed_times[g].append(pulse)
            flagged = []
            for commit in commits:
                if commit.entry is not None:
                    entry = commit.entry
                    flagged.append((entry.ok, entry.valid, entry.samples))
                    stats["max_delay"] = max(stats["max_delay"], pulse - entry.end)
                    stats["commits"] += 1
            if flagged:
                histories[g].commit(flagged)
            # steps without a commit over real samples, where prev alone sets the phase
            if (tracker.locked and not commits
                    and any(histories[g].taps(c)[0][1] == 0 for c in range(4))):
                if tracker.since_lock:
                    stats["skip_phase"] += 1
                elif 0 < tracker.mu < MU_MAX:
                    stats["lock_phase"] += 1
            if tracker.locked != was_locked:
                locks[g].set(pulse, pulse + TRACKER_SETTLE, int(tracker.locked))
            if tracker.locked:
                periods[g].set(pulse, pulse + TRACKER_SETTLE, (tracker.per >> 8) & 0xFFFF)
            if mute or not tracker.locked:
                words += [MUTE_WORD] * 4
            else:
                if unknown:
                    raise ModelAmbiguity("filter runs with coefficients never loaded")
                if tracker.mu >> 15 == 31:
                    stats["phase31"] += 1
                words += group_words(histories[g], coef, tracker.mu)
        result.banks[pulse] = words
    result.final_coef = coef
    return result
