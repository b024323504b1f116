diff -ruN a/model/filter.py b/model/filter.py
--- a/model/filter.py
+++ b/model/filter.py
@@ -57,12 +57,17 @@
         self.ring = [[CLEARED_ENTRY] * HISTORY for _ in range(4)]
 
     def commit(self, entries):
-        """entries: one (ok, v[4], s[4]) per flagged commit slot, in order."""
-        for slot, (ok, valid, samples) in enumerate(entries):
+        """entries: one (ok, v[4], s[4]) per commit slot that takes an entry, in
+        order. Only an entry that passed its checks flags its slot and is
+        written, so a failing one leaves the ring and the pointer alone.
+        Returns the number of flagged slots."""
+        flagged = [entry for entry in entries if entry[0]]
+        for slot, (ok, valid, samples) in enumerate(flagged):
             position = (self.write_pointer + slot) % HISTORY
             for channel in range(4):
                 self.ring[channel][position] = (ok, valid[channel], samples[channel])
-        self.write_pointer = (self.write_pointer + len(entries)) % HISTORY
+        self.write_pointer = (self.write_pointer + len(flagged)) % HISTORY
+        return len(flagged)
 
     def taps(self, channel):
         ring = self.ring[channel]
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -39,6 +39,7 @@
     "interp_edge": 126_000,
     "lock_burst": 70_000,
     "slip_twice": 110_000,
+    "failed_hold": 100_000,
 }
 
 # margin after the estimated end of a coefficient load, as a fraction of it
@@ -237,6 +238,8 @@
         events, placed = case.build_events(delays)
         result = simulate(unpack_all(events), case.policies, first_due)
         if not result.ambiguities:
+            case.placed = placed
+            case.last_result = result
             return events, result
         moved = 0
         for kind, partition, port, end, _ in result.ambiguities:
@@ -829,6 +832,16 @@
     return case
 
 
+def flip(words, index, bit, fix_sum):
+    """One bit of one byte inverted, with the checksum made good again or not."""
+    words = list(words)
+    byte = (words[index] & 0xFF) ^ (1 << bit)
+    words[index] = encode(byte)
+    if fix_sum:
+        words[30] = checksum(words[3:30])
+    return words
+
+
 def case_bad_packets():
     case = Case("bad_packets", 909)
     rng = case.rng
@@ -839,14 +852,6 @@
     standard_inputs(case, "1080i50", 600)
     standard_sources(case, house + 2000)
 
-    def flip(words, index, bit, fix_sum):
-        words = list(words)
-        byte = (words[index] & 0xFF) ^ (1 << bit)
-        words[index] = encode(byte)
-        if fix_sum:
-            words[30] = checksum(words[3:30])
-        return words
-
     def mutate_for(input_index):
         def mutate(packet, words):
             k = packet.sample
@@ -914,6 +919,74 @@
     return case
 
 
+def case_failed_hold():
+    # Packets that fail a check after lock write no history, so the group's
+    # pointer holds and each channel keeps its last good sample. Input 0 of
+    # every partition has one group with a single failure and one with a run
+    # of ten, longer than the miss limit. The groups of input 1 start just
+    # before an output instant with a fast clock, so most of them soon commit
+    # two samples at one pulse, and the first of those two is made to fail.
+    case = Case("failed_hold", 1111)
+    rng = case.rng
+    quiet = standard_start(case, slot_map=permutation(rng), coef=windowed_sinc())
+    unmute = case.timed(quiet, broadcast_command(0x1000, 0))
+    house = unmute + 3000
+    case.house_timing(house, [(house + 700, "1080i50", 1, case.end)])
+    standard_inputs(case, "1080i50", 600)
+    standard_sources(case, house + 2000)
+
+    fractions = [0.996, 0.997, 0.998, 0.999]
+    for number in range(4):
+        plan = case.plans[2 * number + 1]
+        for group in range(4):
+            start = house - 9000 - fractions[(number + group) % 4] * float(SAMPLE_PERIOD)
+            start += 3 * float(SAMPLE_PERIOD) + 2 * float(SAMPLE_PERIOD) * rng.randint(0, 2)
+            plan.sources[group] = Source(int(start), 400,
+                                         group_signals(rng, 4 * (2 * number + 1) + group))
+
+    # failures on input 0: a damaged clock word, sample or ECC word, with the
+    # checksum left wrong or made good
+    def fixed_failures(number):
+        single = number % 4
+        run = (number + 1) % 4
+        kind = [(7, 1, False), (13, 4, True), (26, 5, True), (18, 0, False)][number]
+
+        def mutate(packet, words):
+            if (packet.group == single and packet.sample == 6) or \
+                    (packet.group == run and 8 <= packet.sample < 18):
+                return flip(words, *kind)
+            return words
+        return mutate
+
+    for number in range(4):
+        case.plans[2 * number].mutate = fixed_failures(number)
+
+    # the first entry of the first double commit of each group on input 1
+    solve(case, FIRST_DUE)
+    doubles = set()
+    for number, partition in enumerate(case.last_result.partitions):
+        seen = set()
+        for port, end in partition.double_firsts:
+            packet = case.placed[(2 * number + port, end)]
+            if port == 1 and packet.group not in seen:
+                seen.add(packet.group)
+                doubles.add((packet.input, packet.group, packet.sample))
+    case.notes.append("failing first of a double: %s" % sorted(doubles))
+
+    def double_failures(packet, words):
+        if (packet.input, packet.group, packet.sample) in doubles:
+            return flip(words, 13, 4, True)
+        return words
+
+    for number in range(4):
+        case.plans[2 * number + 1].mutate = double_failures
+
+    end_reads(case, case.end - 12_000)
+    case.checks += [("unlock", 0), ("drop", 0), ("held", ">0"), ("held_then_good", ">0"),
+                    ("max_held_run", 10)]
+    return case
+
+
 def case_interp_edge():
     case = Case("interp_edge", 1010)
     rng = case.rng
@@ -1005,6 +1078,7 @@
     "interp_edge": case_interp_edge,
     "lock_burst": case_lock_burst,
     "slip_twice": case_slip_twice,
+    "failed_hold": case_failed_hold,
 }
 
 
diff -ruN a/model/partition.py b/model/partition.py
--- a/model/partition.py
+++ b/model/partition.py
@@ -174,7 +174,10 @@
                       "discard": 0, "drop": 0, "errors": 0, "commits": 0,
                       "phase31": 0, "max_pending": 0, "max_delay": 0,
                       "max_arrival": 0, "mpf_in": 0,
-                      "lock_phase": 0, "skip_phase": 0}
+                      "lock_phase": 0, "skip_phase": 0,
+                      "held": 0, "held_then_good": 0, "max_held_run": 0}
+        # (input, packet end) of the first entry of every two-entry commit
+        self.double_firsts = []
 
 
 def _latest_write(writes, time, default):
@@ -267,6 +270,7 @@
     trackers = [Tracker() for _ in range(8)]
     histories = [GroupHistory() for _ in range(8)]
     pending = [[] for _ in range(8)]
+    held_run = [0] * 8
     stored = [0] * 8
     consumed_times = [[] for _ in range(8)]
     coef = list(coef_initial)
@@ -286,6 +290,7 @@
                 trackers[g].reset()
                 histories[g].clear()
                 pending[g] = []
+                held_run[g] = 0
                 stored[g] = 0
                 consumed_times[g] = []
                 drops[g] = 0
@@ -361,15 +366,26 @@
             for entry in consumed:
                 pending[g].remove(entry)
                 consumed_times[g].append(pulse)
-            flagged = []
+            taken = []
             for commit in commits:
                 if commit.entry is not None:
                     entry = commit.entry
-                    flagged.append((entry.ok, entry.valid, entry.samples))
+                    taken.append((entry.ok, entry.valid, entry.samples))
                     stats["max_delay"] = max(stats["max_delay"], pulse - entry.end)
                     stats["commits"] += 1
-            if flagged:
-                histories[g].commit(flagged)
+                    if entry.ok:
+                        held_run[g] = 0
+                    else:
+                        held_run[g] += 1
+                        stats["held"] += 1
+                        stats["max_held_run"] = max(stats["max_held_run"], held_run[g])
+            if len(taken) == 2:
+                first = commits[0].entry.packet
+                result.double_firsts.append((first.input, first.end))
+                if not taken[0][0] and taken[1][0]:
+                    stats["held_then_good"] += 1
+            if taken:
+                histories[g].commit(taken)
             # steps without a commit over real samples, where prev alone sets the phase
             if (tracker.locked and not commits
                     and any(histories[g].taps(c)[0][1] == 0 for c in range(4))):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -309,13 +309,41 @@
 
 def test_history_write_flags():
     history = GroupHistory()
-    history.commit([(1, [0] * 4, [5] * 4), (0, [0] * 4, [6] * 4)])
+    assert history.commit([(1, [0] * 4, [5] * 4), (1, [0] * 4, [6] * 4)]) == 2
     taps = history.taps(0)
-    assert taps[0] == (0, 0, 6) and taps[1] == (1, 0, 5)
+    assert taps[0] == (1, 0, 6) and taps[1] == (1, 0, 5)
     assert taps[2] == (1, 1, 0)
     assert history.write_pointer == 2
 
 
+def test_failing_entry_writes_nothing():
+    history = GroupHistory()
+    history.commit([(1, [0] * 4, [5] * 4)])
+    before = [history.taps(c) for c in range(4)]
+    assert history.commit([(0, [0] * 4, [6] * 4)]) == 0
+    assert history.write_pointer == 1
+    assert [history.taps(c) for c in range(4)] == before
+
+
+def test_failing_first_slot_leaves_no_hole():
+    history = GroupHistory()
+    history.commit([(1, [0] * 4, [5] * 4)])
+    history.commit([(0, [0] * 4, [6] * 4), (1, [1, 0, 0, 0], [7] * 4)])
+    assert history.write_pointer == 2
+    assert history.taps(0)[:3] == [(1, 1, 7), (1, 0, 5), (1, 1, 0)]
+    assert history.taps(1)[0] == (1, 0, 7)
+
+
+def test_failing_run_holds_the_pointer():
+    history = GroupHistory()
+    history.commit([(1, [0] * 4, [5] * 4)])
+    for sample in (6, 7, 8):
+        history.commit([(0, [0] * 4, [sample] * 4)])
+    history.commit([(1, [0] * 4, [9] * 4)])
+    assert history.write_pointer == 2
+    assert [entry[2] for entry in history.taps(2)[:3]] == [9, 5, 0]
+
+
 def test_windowed_sinc_set():
     coef = windowed_sinc()
     assert coef[0] == 0
