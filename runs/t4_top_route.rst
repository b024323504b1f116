T4: audio_shuffle on the partition of P5/P6, crossbar placement judged at global route
=====================================================================================

The top of the frozen RTL (commit 70232d2), synthesis to detailed routing
against the implementation views of run P5 (written from its clock-tree
database: same floorplan, pins, abstract and clock latency as P6, whose
tree differs only in the scan order), then the ECO rounds, final database,
views and GDS against the routed views of P6. The top's scripts carry the
gate copies per trunk region, the planned repeaters and the scan arcs timed
in mode ``func`` (commit 267c678 and e152e0c), on eight threads
(``make TOP=... NUM_CORES=8``); placement variants ran their own
``top_place.tcl`` copy in folders of their own and were judged by a global
route of three congestion iterations after the clock tree.

Crossbar placement
------------------

T3 left 240 global-route overflows after 50 iterations, 202 on Metal5, in
the slot crossbar over and west of ``u_bank1``: the wirelength-driven placer
packs the crossbar, which talks to all eight formatters and all four banks,
into one block near the middle of the strip. Three placements were judged at
global route (three congestion iterations, the same layer adjustments as the
flow)::

    ======================================= ========== ===============
    global placement                         overflow   wirelength, um
    ======================================= ========== ===============
    fences by stream and bank (T4)           122,865    8,054,992
    timing-driven, 3 sites of padding on     1,119      4,205,116
    each of the 10,384 crossbar cells (T4b)
    timing-driven, as T3 (T4a)               534        4,004,474
    ======================================= ========== ===============

The fences pulled each output's requester to its stream's pins on the north
edge and each bank's arbiter into the gap west of its bank, so every request
crossed the strip twice; the overflow then covered the whole north half of
the strip and ran over the partitions on TopMetal1
(``runs/img/audio_shuffle_t4_fenced_congestion.png``). Padding spread the
crossbar into its neighbours' room and doubled the overflow. The fences are
removed (``flow/scripts/top_guides.tcl`` is gone); the timing-driven
placement of T3 stays, with the planned repeaters (1,555 sg13g2_buf_4 on 999
nets with loads over 600 um from their driver).

The full global route of T4a (50 iterations) left 74 overflows, 68 on
Metal5, again over the west part of ``u_bank1``
(``runs/img/audio_shuffle_t4_grt_congestion.png``), against T3's 240, in
671 s with the repairs. Detailed routing took 2,973 s with three antenna
rounds and ended with no violation (17,774 in the first iteration; 0 after
the 14th)::

    ============================== ============ ============
    figure                          T3           T4a
    ============================== ============ ============
    overflow after global route     240          74
    WNS / hold after the tree       +0.059 /     -0.425 /
                                    +0.060 ns    +0.066 ns
    WNS / hold after global route   +0.005 /     +0.037 /
                                    +0.053 ns    +0.060 ns
    detailed-route violations left  0            0
    ============================== ============ ============

The tree stage's -0.425 ns is one path, ``u_part3`` scan out to
``test_scan_out[19]`` in mode ``func`` across the strip; the repair at
global route met it.

Clock tree
----------

45 clock gates whose registers lie in several trunk regions got 63 copies,
one a region; the trunk has 16 taps with 2,410 loads on the port. The
formatters' channel gates each still reach 16 loads, and got a level of
their own. 1,447 leaf delay stages brought the leaf drivers' means to 2.550
to 3.042 ns (slow, placement parasitics, before the root delay). The banks
hang 0.83 to 0.84 ns ahead of the mean register (slow) and 0.36 to 0.38 ns
(fast). The partitions' clock pins arrive 2.397 to 2.547 ns (slow) and 1.111
to 1.166 ns (fast), against a partition's mean register latency of 2.243 ns
(slow) and 1.241 ns (fast) in P5's implementation views, so at the tree stage
the partitions' registers sit 0.08 to 0.23 ns behind the top's (slow) and
0.24 to 0.30 ns (fast): the cells' delays scale by 2.7 to 3.2 from fast to
slow and the partition's wire-heavy tree by 1.8, and the top's root delay
(three sg13g2_dlygate4sd3_1) is balanced at the slow corner only.
