T2: audio_shuffle from placement to GDS
=======================================

The first full pass of the top: the frozen RTL of commit 70232d2, placement,
clock tree, global and detailed routing, the ECO stage, the final database and
GDS with the four partition copies. The top started before the partition was
routed. Its stages ran against early views of the partition (abstract LEF and
Liberty from the placed partition with a trial clock tree, ``PART_VIEWS=early``)
and the partition's mean register latency of its clock-tree run, 2.541 ns slow.
The routed partition's LEF has the same outline and pins. Sign-off times the
top with the routed partition's views. ``make`` runs the two levels one after
the other instead, so a clean ``make signoff`` builds the top against the routed
partition.

Scan chains of the top
----------------------

The project's scan shift simulation of the first placed top found 62 of its
5,118 registers on no chain. Placement had sized them up to
sg13g2_sdfrbpq_2 before stitching, and the stitcher took only the _1 size. It
now takes every size, and the top's floorplan check counts registers whose scan
input no register or port drives::

    FAIL scan chains: lengths 1264 1264 1264 1264, 62 of 5118 flops off every chain
    PASS scan chains: lengths 1279 1280 1279 1280, 0 of 5118 flops off every chain

Clock tree
----------

.. image:: img/audio_shuffle_cts.png
   :width: 90%

Picture: ``flow/scripts/layout_png.py`` on the DEF of the top's clock-tree
database. The four partitions stand along the south, the banks above them in
the north band, and the top's own cells fill the band.

Hung on the top's tree like the banks, the partitions' registers came 0.06 to
1.54 ns behind the top's, because a partition's own tree takes 2.54 ns. The top
now feeds each partition from a tap at the clock port over a repeater every
400 um, puts three sg13g2_dlygate4sd3_1 at the root of its own tree, and gives
each partition branch delay cells in series::

    clock: partitions at best 1.217 ns behind the top's registers
    clock: 3 delay cells at the root of the top's tree, mean register arrival 5.045 ns

The top's own registers spread from 4.73 to 5.98 ns at the slow corner (5% to
95%: 4.77 to 5.67 ns). The late ones sit behind long leaf wires next to the
banks, where the tree builder could not place its buffers on the macros.
``-balance_levels`` and ``-obstruction_aware`` left the spread unchanged on a
trial tree (2.83 to 4.09 ns before the root delay). Hold repair at that skew
adds delay cells on paths that then miss setup.

Global routing
--------------

At the top a few overflows stay in the crossbar beside the banks, however long
the router iterates: 21 after 50 iterations in a trial, 47 on the recorded run.
The top's global route therefore allows them and leaves them to the detailed
router. Padding the crossbar's cells by two sites made it worse in a trial
(2,273 after 20 iterations) and was dropped.

Results so far
--------------

============================ ==========================================
figure                       value
============================ ==========================================
placed, slow corner          WNS -0.036 ns (ideal clocks, early views)
after the clock tree         WNS -1.245 ns, TNS -12.510 ns; hold +0.064 ns fast
bank clock advance           0.81 to 0.98 ns slow, 0.45 to 0.58 ns fast
partition clock pins         2.56 to 2.59 ns ahead of the top's mean, slow
global routing               47 overflows after 50 iterations, allowed
============================ ==========================================

The worst path after the tree runs inside ``g_stream[7].u_formatter``, from
``word_index`` to ``u_output/out_data``, through eight hold delay cells that
repair put there for a late-clocked capture on a shared path.

Global routing with repair was still in its antenna repair after 40 minutes:
with the overflow allowed, each incremental route after a diode iterates again.
The run was stopped there. A trial with the antenna repair left out of the
global-route stage (not committed) finished in about 45 minutes, most of it in
the incremental routes after each repair, which iterate 50 times again with the
overflow allowed. It ended at WNS -1.909 ns and TNS -3.156 ns (slow, router
parasitics) and hold +0.044 ns (fast). Next, the antenna repair of the top
moves after detailed routing, its incremental routes get fewer iterations, and
the top's leaf wires next to the banks get their own repeaters before timing
repair, to bring the register spread down.

Not done yet: detailed routing, the ECO stage, final database, GDS and views,
and the sign-off run at the top.
