P3: audio_part routed, GDS and the first full sign-off run
==========================================================

The partition of the frozen RTL (commit 70232d2) from the global-route
database of run P2 (the third attempt there) to GDS and its hand-off views,
then ``signoff run signoff/audio_part.toml`` in full. Every stage ran from the
Makefile (``make route-part``, ``make views-part`` and ``make gds-part``) on
eight threads: routing with the scripts of commit 41e676a, the ECO, final
database and views with those of 39c7389, and the GDS with the Makefile of
c8eab65, whose only change for it was the GDS writer's list of empty cells.

Detailed routing
----------------

The stage took 9,573 s. Detailed routing reached no violation after 42
iterations (2 h 17 min); most of that time went into a few stubborn tiles,
iteration 18 alone taking 30 minutes on one worker while the others waited.
Antenna repair then found 35 nets over the ratio and placed 53 diodes, a
second round 2 diodes, each followed by a detailed route, and the third check
found none. The fill went in after the antenna rounds (154,150 fill cells), so
the diodes found room this time::

    [INFO ANT-0002] Found 35 net violations.
    [INFO GRT-0015] Inserted 53 diodes.
    ...
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 154150 filler instances.

Wire: 4,247 mm (Metal2 1,270, Metal3 1,359, Metal4 1,203, Metal5 414 mm),
447,806 vias.

ECO
---

On the routed parasitics (``6_2_route.spef``) the partition read WNS
-2.106 ns and TNS -18.85 ns at the slow corner, hold +0.008 ns at the fast
corner. The repair found 66 fanout, 12 capacitance and 2 slew violations
(most fanout ones are nets that gained an antenna diode as a ninth load),
inserted 88 buffers, sized 42 cells up and added 11 hold buffers; 138 cells
changed and 267 nets were routed again, with two more antenna rounds (23 and
2 diodes). The stage took 3,433 s, most of it detailed routing of the whole
partition for each round. Its estimate after repair was WNS -0.376 ns.

Final database
--------------

The final extraction read worse than that estimate::

    wns_slow_ns -2.390
    tns_slow_ns -36.711
    whs_fast_ns 0.036

The worst paths all run from ``u_pending/sample_select`` to
``u_sequencer/hist_wdata``. The select register fans out through buffers that
the ECO's fanout repair added as sg13g2_buf_1, which on their routed wires
drive 0.28 pF at 1.4 ns of slew, and an sg13g2_nand4_1 in ``u_pending`` drives
0.14 pF across to ``u_sequencer`` at 2.1 ns::

     9    0.281    1.438    1.197    4.627 v fanout26158/X (sg13g2_buf_1)
     8    0.285    1.476    1.208    6.429 v u_pending/fanout26106/X (sg13g2_buf_1)
     1    0.139    2.469    2.093   11.162 v u_pending/_13104_/Y (sg13g2_nand4_1)

The ECO sized its new buffers on placement estimates for the nets it routed
again; their routed wires came out longer.

.. image:: img/audio_part_final.png
   :width: 40%

Picture: ``flow/scripts/layout_png.py`` on ``6_final.def``.

The project's checks on the final database (``make scan-shift-part
clock-figures-part``):

============================ ========================================
figure                       value
============================ ========================================
scan shift                   PASS, 9,200 of 9,200 flip-flops on four
                             chains of 2,300, 234 s
utilization                  69.3% (standard cells over core less
                             macros and halos)
register clock arrival       2.057 to 2.765 ns slow (mean 2.362),
                             0.953 to 1.339 ns fast (mean 1.105)
register skew                0.708 ns slow, 0.386 ns fast
SRAM clock advance           1.082 ns slow, 0.517 ns fast
============================ ========================================

The routed skew is 0.708 ns against 0.594 ns on the clock-tree database of
P2; the advance of the memories (R9) held at about 1 ns slow.

The implementation abstract written from the clock-tree database
(``build/audio_part/impl``) and the routed one are identical, so the top's
routing stands (``top-abstract-same``).

Sign-off
--------

``signoff run signoff/audio_part.toml`` ran in full in 43 minutes (DRC finished
last) while the top was being finished::

    SIGNOFF FAIL audio_part (not signed off): 7 passed; failed: equiv, crossings,
    placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
    parasitics, sdc, constrained, exceptions; open: gatesim, rtl, structure,
    slack, clocks, electrical, record

Every check in the "failed" list failed only on its pending row, which the
run found had nothing left under it: the equivalence with the synthesis
netlist, crossings, placement, macros, grid, routing, antennas, power, IR
drop, DRC (no violation), LVS, corners, parasitics and the constraint checks
all passed on their own items. The rows have been removed. Figures from the
run:

================================ ==========================================
figure                           value
================================ ==========================================
setup slack, slow corner         -3.243 ns (59 of 18,845 endpoints, all
                                 ``sample_select`` to ``hist_wdata``)
setup slack, typical and fast    +0.618 ns, +1.008 ns
hold slack                       +0.035 ns fast, +0.102 ns typical,
                                 +0.193 ns slow
power (typical, workload run)    42.6 mW, 23.2 mW of it in the clock
static IR drop                   0.072% (0.86 mV)
DRC violations                   0
cell area                        1.201 mm2; utilization 71.2% by the
                                 tool's count
wire                             4,288 mm, 450,798 vias
================================ ==========================================

What stayed open:

* ``gatesim``: every run failed at cycle 0 on both netlists (``tx2`` word 0
  expected ``3ff``, got ``019``). The bench judged output words before reset
  had acted, which a netlist started from random values shows; the bench now
  waits for the first reset, and the gate-level runs then passed 18 of 18
  (a ``--only gatesim`` run, then the recording run below).
* ``structure``: ``bank_wdata[31:26]`` are constant by design; they are now
  listed under ``[[allow]]`` with the reason, and the recording run passed.
* ``rtl``: 385 registers of the RTL have no partner in the final netlist
  (synthesis merged or recoded them, among them the state of
  ``gen_parser[1].u_parser``), and the random runs then part on 5,512
  registers. Equivalence with the synthesis netlist passed, and so did the
  gate-level runs; the row stays open.
* ``slack``, ``electrical`` (60 slew and 32 capacitance misses at the slow
  corner, on the same nets) and ``clocks`` (3 register clock pins at 179 ps
  against 150 ps at the typical corner).
* ``record``: a second run, ``--only size,placement,structure,bench,gatesim,
  routing,power,slack,exceptions,record --record``, wrote the figures to
  ``runs/signoff.csv``.

What would be tried next
------------------------

* A second ECO round on the final database's own parasitics, so that the
  fanout buffers are sized on their routed wires; and antenna diodes placed
  before the last repair, so that the diodes' loads are counted when the
  fanout is repaired.
* The ``sample_select`` to ``hist_wdata`` paths cross from ``u_pending`` to
  ``u_sequencer`` on weak gates: place the two units together, or give the
  selected sample a register stage (an RTL change, with this record as its
  reason).
* Detailed routing spends most of its time in a few tiles: find them (the
  router's report every iteration) before the next full route.
