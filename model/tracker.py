"""Rate tracker of one audio group, 24.12 instants and 12.12 period."""

MOD36 = 1 << 36
PER_NOMINAL = 9813333
PER_MIN = 2300 << 12
PER_MAX = 2500 << 12
ERROR_LIMIT = 2048 << 12
OUTPUT_DELAY = 9000
MISS_LIMIT = 8
MU_MAX = (1 << 20) - 1


class ModelAmbiguity(Exception):
    """The outcome depends on pacing that the design may choose freely."""


def signed36(value):
    value %= MOD36
    return value - MOD36 if value >= (MOD36 >> 1) else value


class Commit:
    __slots__ = ("entry", "error")

    def __init__(self, entry, error):
        self.entry = entry
        self.error = error


class Tracker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.locked = False
        self.phi = 0
        self.prev = 0
        self.per = 0
        self.misses = 0
        self.mu = 0
        self.since_lock = 0

    def step(self, t24, visible, k1, k2):
        """One house pulse. visible is the FIFO of pending entries the step
        can see. Returns (commits, consumed, events)."""
        t36 = (t24 << 12) % MOD36
        commits = []
        consumed = []
        events = []

        # lock on the head entry, or discard it
        locking = not self.locked and bool(visible)
        if locking:
            head = visible[0]
            if not head.ok:
                consumed.append(head)
                events.append("discard")
                self._update_mu(t36)
                return commits, consumed, events
            self.locked = True
            self.phi = (head.instant << 12) % MOD36
            self.per = PER_NOMINAL
            self.prev = (self.phi - self.per) % MOD36
            self.misses = 0
            self.since_lock = 0
            events.append("lock")
            if signed36(t36 - self.phi) >= 0:
                events.append("lock_due")

        if not self.locked:
            return commits, consumed, events

        # up to two commits while phi <= t
        index = 0
        while len(commits) < 2 and signed36(t36 - self.phi) >= 0:
            if index < len(visible):
                entry = visible[index]
                index += 1
                consumed.append(entry)
                if entry.ok:
                    error = signed36((entry.instant << 12) - self.phi)
                    error = max(-ERROR_LIMIT, min(ERROR_LIMIT, error))
                else:
                    error = 0
                self.misses = 0
                commits.append(Commit(entry, error))
            else:
                error = 0
                self.misses += 1
                commits.append(Commit(None, 0))
                events.append("miss")
            self.since_lock += 1
            self.prev = self.phi
            self.phi = (self.phi + self.per + (error >> k1)) % MOD36
            self.per = max(PER_MIN, min(PER_MAX, self.per + (error >> k2)))
            if self.misses >= MISS_LIMIT:
                self.locked = False
                events.append("unlock")
                break
        if len(commits) == 2:
            events.append("double")
        elif not commits and not locking:
            events.append("none")
        self._update_mu(t36)
        return commits, consumed, events

    def _update_mu(self, t36):
        numerator = signed36(t36 - self.prev)
        if numerator < 0 or self.per == 0:
            self.mu = 0
        else:
            self.mu = min(MU_MAX, (numerator << 20) // self.per)
