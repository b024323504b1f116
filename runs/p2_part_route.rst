P2: audio_part from synthesis to GDS
====================================

The first full pass of the partition: the frozen RTL of commit 70232d2,
synthesis, floorplan, power grid, placement, clock tree, global routing,
detailed routing, the ECO stage, the final database and GDS, all on eight
threads. Every stage up to detailed routing ran from ``make route-part``; the
ECO, final, view and GDS stages ran as the Makefile's recipes by hand, because
a later edit of the top's branch of ``grt.tcl`` would otherwise have made
``make`` route the partition again.

Corner pockets
--------------

The first global route of the clock-tree database (same RTL, the floorplan of
P1) overflowed and stopped after 50 iterations::

    Metal2          247146        181701           73.52%             1 /  4 / 209
    Metal3          366810        214482           58.47%             7 /  1 / 385
    Total          1456999        658644           45.21%            12 /  9 / 1024
    [ERROR GRT-0116] Global routing finished with congestion.

Many overflow tiles had a capacity of 0, over ``u_coef`` and the south end of
``u_hist1``. The corners beside ``u_coef`` and under the history memories held
about 1,500 cells each, and they reach the rest of the partition only through
the 80 um channel, so their nets were pushed over the memories.

.. image:: img/audio_part_congestion_pockets.png
   :width: 35%

Picture: ``flow/scripts/congestion_png.py``, the router's overflow boxes in red
over the clock-tree database of that run.

The pockets now carry hard placement blockages and count as blocked when the
core is sized, so the outline grew from 1,176.48 x 1,912.68 um to
1,199.52 x 1,958.04 um at the same 53% (doc/plan.rst, outline at RTL freeze).
With them empty, global routing converged after four extra iterations with no
overflow.

Electrical repair
-----------------

The next global route read WNS -0.888 ns on a ``u_pending/sample_select`` to
``u_sequencer/hist_wdata`` path whose sg13g2_a21oi_1 drove 0.216 pF at 2.77 ns
of slew, and 60 nets broke Liberty's fanout limit of 8. ``repair_design``
reads that limit only from the SDC, and timing repair had left the long net
behind. The flow now sets the fanout limit in every repair session, runs
electrical repair again after timing repair at global route, and moves the tie
cells of the memories' BIST pins beside their pins (they had been pushed out of
the pockets, and their wires broke the pins' 0.38 ns slew).

Clock tree
----------

.. image:: img/audio_part_cts.png
   :width: 40%

Picture: ``flow/scripts/layout_png.py`` on the DEF of ``5_cts.odb``. The
corner pockets beside ``u_coef`` are empty.

The tree took 150 s. After timing repair on placement parasitics, with the scan
enable freed so that the shift paths got hold repair (2,046 hold buffers, mostly
on scan inputs):

============================ ==========
figure                       value
============================ ==========
WNS, slow corner             +0.075 ns
TNS                          0.000 ns
worst hold, fast corner      +0.065 ns
worst hold, slow corner      +0.182 ns
mean register arrival        2.541 ns slow, 1.336 ns fast
register skew                0.594 ns slow (project script)
SRAM clock advance           0.970 to 0.997 ns slow, 0.373 to 0.428 ns fast
utilization                  69.0% (project script)
============================ ==========

The tree is 4,162 sg13g2_buf_16, about 189,000 um2, which is most of the growth
from 52.7% after placement. The project's scan shift simulation shifted all
9,200 flip-flops of this database through their four chains (254 s).

Routing
-------

Global routing took 607 s with no overflow. On the router's parasitics the
stage ended at WNS -0.350 ns and TNS -0.948 ns (slow), hold +0.007 ns (fast),
on three ``u_pending/sample_select`` to ``u_sequencer/hist_wdata`` paths.

Detailed routing took 41 iterations and 1 h 50 min to reach no violation. The
early iterations were mostly on Metal2::

    [INFO DRT-0199]   Number of violations = 11011.
    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Metal Spacing     4197    185    292      0     21
    Short             4883    503    758      1    171

The stage then failed. ``check_antennas`` found 35 nets over the ratio, and
``repair_antennas`` could not legalize its diodes between the fill cells that
global routing had placed::

    [INFO ANT-0002] Found 35 net violations.
    [ERROR DPL-0036] Detailed placement failed.

No database was written. The routing stage now writes its database before the
antenna rounds, takes the fill out for them and places it after.

A second attempt gave Metal2 more room at global routing (adjustments of 0.60
and 0.45 on Metal2 and Metal3). Global routing converged with no overflow
(Metal2 73%, Metal4 52%), but the antenna repair's incremental routing then ran
for over 40 minutes without end and was stopped. The third attempt, with the
first run's adjustments and the new fill order, reproduced the timing of the
first global route exactly (589 s, no overflow, WNS -0.350 ns, 193 antenna
diodes) and stood at 145 detailed-routing violations after 18 iterations when
this record was written.

Not done yet: the ECO stage, the final database, GDS, the hand-off views and
the sign-off run. The read path slack of R11 and the routed hold of R9 wait for
them.
