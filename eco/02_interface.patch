--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -184,8 +184,8 @@
 4. The four samples, their ``v`` bits, ``ok`` and the instant are stored in the
    group's pending buffer (group ``4*K + n - 1`` for group ``n`` of partition
    input ``K``). A packet that fails its check is stored with ``ok``
-   at 0. A packet that finds its group's five entries full is dropped and
-   counted.
+   at 0 and counted in register ``0x1030 + K``. A packet that finds its
+   group's five entries full is dropped and counted.
 
 Output streams
 ~~~~~~~~~~~~~~
@@ -416,9 +416,46 @@
 
 Each group has a 6-bit write pointer ``wp``, shared by its four channels. Commit
 slot ``j`` (0 or 1) has its own write flag, which is 1 for every commit that
-takes an entry. Its ring position is ``wp`` plus the number of earlier flagged
-slots, and ``wp`` then advances by the number of flagged slots. A history entry
-holds ``{ok, v, s[23:0]}`` in one 32-bit half of a word.
+takes an entry with ``ok`` at 1. Its ring position is ``wp`` plus the number of
+earlier flagged slots, and ``wp`` then advances by the number of flagged slots.
+A history entry holds ``{ok, v, s[23:0]}`` in one 32-bit half of a word.
+
+A commit that takes a failing entry (``ok`` at 0) leaves its slot's flag at 0.
+It writes nothing into either history memory and ``wp`` holds, so the group's
+ring keeps the samples it had and the filter goes on from the channel's last
+good sample.
+Everything else about the entry is as for a good one. It was counted when its
+packet ended, it is freed from the pending buffer, it clears the miss count,
+and the tracker steps ``phi`` by ``per`` with ``e = 0``, so ``per`` is
+unchanged. A run of failing packets therefore never unlocks a group, however
+long it is.
+
+At the pulse of a failing commit the filter reads the same 64 samples as at the
+previous pulse. Only the phase may differ, because ``prev`` has moved by one
+step of the tracker as usual, so the output sample is close to the previous one
+and equal to it when ``mu`` is unchanged. It keeps the ``v`` bit of the last
+good sample, and ``err`` is 0. After several failing packets in a row the output
+holds for as many periods, and the next good sample is written at the held
+``wp``, directly after the last good one. The ring then holds good samples
+only, and the failing samples are left out rather than replaced.
+
+For example, a group's last good sample ``A`` is at ring position 19 and ``wp``
+is 20. ``B``, ``C`` and ``E`` fail their checks.
+
+===== ========================= ========== ============ ========= ===================
+pulse commits (``ok``)          flags      written at   ``wp``    ``x[0]``, ``x[1]``
+===== ========================= ========== ============ ========= ===================
+n     ``B`` (0)                 0          nothing      20        ``A``, the one before
+n+1   ``C`` (0)                 0          nothing      20        ``A``, the one before
+n+2   ``D`` (1)                 1          20           21        ``D``, ``A``
+n+3   ``E`` (0), ``F`` (1)      0, 1       21 (``F``)   22        ``F``, ``D``
+n+4   ``G`` (1)                 1          22           23        ``G``, ``F``
+===== ========================= ========== ============ ========= ===================
+
+At pulses n and n+1 the filter reads the window of pulse n-1 again, so the
+output stays at about the output of pulse n-1. At n+3 the good sample ``F`` of
+slot 1 goes to position 21, since slot 0 is not flagged, and ``wp`` advances by
+one.
 
 Filter
 ~~~~~~
@@ -436,9 +473,10 @@
 2**14) >>> 15)``.
 
 The bank word of a channel is ``{6'b0, err, v, y}`` with ``v`` the ``v`` bit of
-its tap-0 history entry and ``err`` the inverse of that entry's ``ok``. When the
-mute bit is set at the house pulse, or the group is not locked after that
-pulse's tracker step, the word is
+its tap-0 history entry and ``err`` the inverse of that entry's ``ok``. Because
+only good entries and the cleared words are ever written, ``err`` is 0 in every
+word. When the mute bit is set at the house pulse, or the group is not locked
+after that pulse's tracker step, the word is
 ``{6'b0, 1'b0, 1'b1, 24'b0}``. The four words of a group are written to
 ``{house_slot, g, c}`` after its MACs.
 
@@ -494,6 +532,7 @@
 bank write and bank read on one address           cannot happen, because the read slot is never the written slot
 two formatters reading one bank                   round robin, one read per cycle per bank
 a packet for a full group                         dropped and counted, other groups unaffected
+a failing and a good entry committed at one pulse the good one is written at ``wp``, which advances by one
 a formatter thirteen samples due                  the sample in progress ends with invalid zeros and the formatter slips
 configuration read of a live counter              value of some cycle during the read (order free)
 ================================================= ==================================================
