"""Configuration decoder: command framing, timing windows, registers and read answers."""

from partition import PartitionConfig, Timeline
from tracker import ModelAmbiguity

OP_WRITE = 0
OP_READ = 1
OP_BROADCAST = 2
TARGET_TOP = 4

# timing bounds of the decoder and the partition handshake, in cycles: from the last
# word to the issue, and from the issue to the effect or to the next issue
ISSUE_LATENCY = 2
TOP_LATENCY = 8
PART_LATENCY = 24
PART_RELEASE = 6
COEF_LATENCY = 12
COEF_RELEASE = 9
SEQUENCER_BUSY = 1600
ANSWER_LATENCY = 16

SLOT_BASE = 0x000
STATUS_BASE = 0x100
VIDEO_RATE = 0x120
BARRED_FIRST = 0x121
BARRED_SECOND = 0x122
SLIP_BASE = 0x130

FIGURE_ADDRESS = 0x1040


class Command:
    def __init__(self, op, target, words):
        self.op = op
        self.target = target
        self.words = words
        self.address = ((words[1] & 0x7F) << 7) | (words[2] & 0x7F)
        self.data = ((words[3] & 0xFF) << 8) | (words[4] & 0xFF) if op != OP_READ else 0
        self.early_accept = 0
        self.late_accept = 0
        self.early_apply = 0
        self.late_apply = 0

    @property
    def is_coefficient(self):
        return self.target != TARGET_TOP and self.address < 0x800

    def window(self):
        return {"early_accept": self.early_accept, "late_accept": self.late_accept,
                "early_apply": self.early_apply, "late_apply": self.late_apply}


def coefficient_ready(time, pulses, pulse_pos):
    """Latest cycle by which a coefficient read issued at time has finished."""
    while pulse_pos < len(pulses) and pulses[pulse_pos] + SEQUENCER_BUSY < time:
        pulse_pos += 1
    done = time + COEF_LATENCY
    if pulse_pos < len(pulses) and pulses[pulse_pos] <= done:
        done = max(done, pulses[pulse_pos] + SEQUENCER_BUSY + COEF_LATENCY)
    return done, pulse_pos


def decode(ctl_events, resets, pulses):
    """ctl_events: (cycle, word, timed) in queue order. Returns the commands."""
    commands = []
    reset_list = sorted(resets)
    reset_pos = 0
    early_free = -100
    late_free = -100
    release = -100
    previous_early = -100
    previous_late = -100
    pulse_pos = 0
    current = None

    for cycle, word, timed in ctl_events:
        # resets before this word was queued
        while reset_pos < len(reset_list) and reset_list[reset_pos][0] <= cycle:
            begin, ready = reset_list[reset_pos]
            if previous_late >= begin - 16 or late_free >= begin - 16:
                raise ModelAmbiguity("control traffic across the reset at %d" % begin)
            current = None
            early_free = max(early_free, ready)
            late_free = max(late_free, ready)
            release = max(release, ready)
            reset_pos += 1

        early = max(cycle, previous_early + 1, early_free)
        late = max(cycle, previous_late + 1, late_free)
        if reset_pos < len(reset_list) and reset_list[reset_pos][0] <= late + 16:
            raise ModelAmbiguity("control word at %d too close to a reset" % cycle)
        if timed and late != cycle:
            raise ModelAmbiguity("timed control word at %d may be late (%d)" % (cycle, late))
        previous_early = early
        previous_late = late

        if word & 0x200:
            current = [word]
        elif current is not None:
            current.append(word)
        else:
            continue
        op = (current[0] >> 7) & 3
        length = 3 if op == OP_READ else 5
        if len(current) < length:
            continue
        if len(current) == 3:
            current += [0, 0]
        command = Command(op, current[0] & 0xF, current)
        current = None
        command.early_accept = early
        command.late_accept = late
        command.early_apply = early + 1
        # A command issues once the one before has left the decoder, and a write to
        # the partitions leaves it at the acknowledge, before it applies.
        issue = max(late + ISSUE_LATENCY, release)
        coefficient = command.is_coefficient or (op == OP_BROADCAST and command.address < 0x800)
        if command.target == TARGET_TOP and op != OP_BROADCAST:
            done = issue + TOP_LATENCY
            release = issue + 1 if op == OP_WRITE else done + 1
        elif op == OP_READ:
            if coefficient:
                done, pulse_pos = coefficient_ready(issue, pulses, pulse_pos)
            else:
                done = issue + PART_LATENCY
            release = done + 1
        elif coefficient:
            done = issue + COEF_LATENCY
            release = issue + COEF_RELEASE
        else:
            done = issue + PART_LATENCY
            release = issue + PART_RELEASE
        command.late_apply = done
        early_free = early + 1
        # the parser waits while a read is carried out
        late_free = release + 1 if op == OP_READ else issue + 2
        commands.append(command)
    return commands


class TopConfig:
    def __init__(self, commands, resets):
        self.resets = sorted(resets)
        self.writes = [c for c in commands
                       if c.op == OP_WRITE and c.target == TARGET_TOP]

    def defaults(self):
        values = {}
        for address in range(128):
            values[SLOT_BASE + address] = address
        for index in range(23):
            values[STATUS_BASE + index] = 0
        values[VIDEO_RATE] = 0
        values[BARRED_FIRST] = 7
        values[BARRED_SECOND] = 569
        return values

    @staticmethod
    def mask(address, data):
        if address < 0x80:
            return data & 0x7F
        if STATUS_BASE <= address <= STATUS_BASE + 22:
            return data & 0xFF
        if address == VIDEO_RATE:
            return data & 1
        if address in (BARRED_FIRST, BARRED_SECOND):
            return data & 0x7FF
        return None

    def values_at(self, time):
        begin = max([r[0] for r in self.resets if r[0] <= time], default=-1)
        values = self.defaults()
        for write in self.writes:
            if write.early_accept <= begin:
                continue
            if write.late_apply < time:
                value = self.mask(write.address, write.data)
                if value is not None:
                    values[write.address] = value
            elif write.early_apply <= time and self.mask(write.address, write.data) is not None:
                raise ModelAmbiguity("top register 0x%03X in flight at %d" % (write.address, time))
        return values

    def value(self, address, time):
        return self.values_at(time).get(address, 0)


def partition_configs(commands):
    configs = [PartitionConfig() for _ in range(4)]
    for command in commands:
        if command.op == OP_READ or (command.op == OP_WRITE and command.target == TARGET_TOP):
            continue
        if command.op == OP_WRITE and command.target > 3:
            continue
        targets = range(4) if command.op == OP_BROADCAST else [command.target]
        for target in targets:
            config = configs[target]
            write = command.window()
            address = command.address
            if address < 0x800:
                value = command.data & 0xFFFF
                write["address"] = address
                write["value"] = value - 0x10000 if value & 0x8000 else value
                config.coef_writes.append(write)
            elif address == 0x1000:
                write["value"] = command.data & 7
                config.control_writes.append(write)
            elif address == 0x1001:
                write["value"] = command.data & 0xF
                config.k1_writes.append(write)
            elif address == 0x1002:
                write["value"] = command.data & 0xF
                config.k2_writes.append(write)
    return configs


def answers(commands, top, partitions, configs, formatters, resets):
    """Status words in order, None where the value is not predictable, and
    the latest cycle of each answer."""
    words = []
    times = []
    for command in commands:
        if command.op != OP_READ:
            continue
        early = command.early_apply
        late = command.late_apply
        value = read_register(command, early, late, top, partitions, configs, formatters, resets)
        header = 0x200 | command.target
        if value is None:
            words += [header, None, None]
        else:
            words += [header, (value >> 8) & 0xFF, value & 0xFF]
        times += [late + ANSWER_LATENCY] * 3
    return words, times


def read_register(command, early, late, top, partitions, configs, formatters, resets):
    address = command.address
    if command.target == TARGET_TOP:
        if SLIP_BASE <= address < SLIP_BASE + 8:
            timeline = Timeline(0)
            for change in formatters[address - SLIP_BASE].slip_changes:
                timeline.set(*change)
            return timeline.read(early, late)
        values_early = top.values_at(early)
        values_late = top.values_at(late)
        if values_early.get(address, 0) != values_late.get(address, 0):
            raise ModelAmbiguity("top read overlaps a write")
        return values_early.get(address, 0)
    if command.target > 3:
        return 0
    registers = partitions[command.target].registers
    if address == FIGURE_ADDRESS:
        return None
    if address < 0x800:
        value = None
        for write in configs[command.target].coef_writes:
            if write["address"] != address:
                continue
            if write["late_apply"] < early:
                value = write["value"] & 0xFFFF
            elif write["early_apply"] <= late:
                raise ModelAmbiguity("coefficient read overlaps its write")
        if value is None:
            raise ModelAmbiguity("coefficient 0x%03X read before it is written" % address)
        return value
    if address in (0x1000, 0x1001, 0x1002):
        writes = {0x1000: configs[command.target].control_writes,
                  0x1001: configs[command.target].k1_writes,
                  0x1002: configs[command.target].k2_writes}[address]
        default = {0x1000: 1, 0x1001: 3, 0x1002: 8}[address]
        begin = max([r[0] for r in resets if r[0] <= early], default=-1)
        value = default
        for write in writes:
            if write["early_accept"] <= begin:
                continue
            if write["late_apply"] < early:
                value = write["value"]
            elif write["early_apply"] <= late:
                raise ModelAmbiguity("register read overlaps its write")
        return value
    if 0x1010 <= address <= 0x1017:
        lock, drops = registers[address]
        return (lock.read(early, late) << 15) | drops.read(early, late)
    if address in registers:
        return registers[address].read(early, late)
    return 0
