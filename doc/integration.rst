Integration notes
=================

``audio_shuffle`` goes into the router chip as one hard block of 4,927.20 x
2,373.84 um. It holds four placed copies of the hardened partition
``audio_part`` (1,199.04 x 1,958.04 um) in a row along its south edge, the four
sample banks above them, and its own logic in a band under the north pins. The
chip integrator places the top as a block. The partitions are already placed
inside it, and their own views matter only for flat timing, for an ECO of the
partition and for checking the figures below.

Release 1.2 comes from build C11, a build of both levels and the late
ECO from a clean checkout of 80538e3 (``make signoff``) in one piece, with
every own check passing. Its partition equals release 1.1's (build C8)
byte for byte; its top carries antenna diodes at the bank memories'
inputs and at gates near the cumulative antenna limit (runs A2 and A3),
first built in C10, whose layout C11 reproduced byte for byte (the GDS
files differ only in their date stamps). In C11 ``audio_part`` and
``audio_shuffle`` are signed off (SIGNOFF PASS), and so is the late ECO's
partition; the ECO top is open on one ``tool:`` row of the sign-off's
``frozen`` check. Every figure here names the run that made it; a figure
that names C10 was read on C10's files, which equal C11's. Runs P3
(partition) and T3 (top) produced the routed databases, GDS and hand-off
views first described in their run records. Runs P6 and T4 (and E1 for
the late change) produced the next ones, C2 those of release 1.0, C8
those of release 1.1, and C11 those of release 1.2, which the last
section lists with what has not been run. Figures further down that name
P3, T3, P6, T4 or C2 have not been read again on C10 or C11.

Outlines and placement
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - ``audio_shuffle``
     - ``audio_part``
   * - outline
     - 4,927.20 x 2,373.84 um, 11.70 mm2
     - 1,199.04 x 1,958.04 um, 2.348 mm2
   * - core
     - (20.16, 22.68) to (4,907.04, 2,351.16) um
     - (4.80, 3.78) to (1,194.24, 1,954.26) um
   * - signal routing
     - Metal1 to TopMetal1
     - Metal1 to Metal5
   * - supply
     - TopMetal1 stripes, TopMetal2 straps (the pins)
     - Metal1 rails, Metal5 over ``u_coef``, TopMetal1 stripes (the pins)
   * - obstruction in the abstract
     - whole outline, Metal1 to TopMetal2
     - whole outline, Metal1 to TopMetal1
   * - orientation
     - R0 as built
     - R0, origin on the track and row grid

Inside the top the partitions and banks stand where
``flow/scripts/top_floorplan.tcl`` puts them. The Design plan derives these
positions (section Top outline).

========================== =========== ====================
instance                   orientation lower left, um
========================== =========== ====================
``u_part0``                R0          (20.16, 22.68)
``u_part1``                R0          (1,249.44, 22.68)
``u_part2``                R0          (2,478.72, 22.68)
``u_part3``                R0          (3,708.00, 22.68)
``u_bank0/u_sram/u_macro`` MX          (523.68, 1,992.06)
``u_bank1/u_sram/u_macro`` MX          (1,752.96, 1,992.06)
``u_bank2/u_sram/u_macro`` MX          (2,982.24, 1,992.06)
``u_bank3/u_sram/u_macro`` MX          (4,211.52, 1,992.06)
========================== =========== ====================

The partition step (1,229.28 um) and the origins are whole 0.48 um tracks and
whole 3.78 um rows, so every copy sees the same Metal2 and Metal4 tracks and
the same rows. A partition placed anywhere else, or in another orientation,
has not been tried, since its pins and tracks assume R0 on that grid.

Pins
----

Every signal pin of both levels is on its die edge. The counts and positions
below were read from the abstracts of runs P3 and T3
(``build/audio_part/audio_part.lef`` and ``build/audio_shuffle/audio_shuffle.lef``).

================= ===== ====== ====== ======= ======================== ============ ===============
level             side  layer  inputs outputs span along the edge, um  pitch, um    pin, x by y, um
================= ===== ====== ====== ======= ======================== ============ ===============
``audio_shuffle`` north Metal4 97     96      x = 100.32 to 4,828.80   24.48, 24.96 0.72 x 0.24
``audio_shuffle`` west  Metal3 34     32      y = 2,000.88 to 2,313.78 4.62, 5.04   0.72 x 0.24
``audio_shuffle`` east  Metal3 4      0       y = 2,288.58 to 2,313.78 8.40         0.72 x 0.24
``audio_part``    north Metal4 66     65      x = 20.16 to 207.36      1.44         0.24 x 0.72
================= ===== ====== ====== ======= ======================== ============ ===============

That is 263 signal pins on the top and 131 on the partition. Neither level has
a signal pin on its south edge, and the partition has none on its west or east
edge. The pitches of the top alternate because each pin is rounded to the
layer's track.

North pins of the top
~~~~~~~~~~~~~~~~~~~~~

The north pins run from west to east in the switch matrix order. Each stream
takes 12 pins, ``data[0]`` to ``data[9]``, then ``valid`` and ``ready``, and
``clk`` stands between ``anc_tx3`` and ``anc_rx4``, 0.24 um east of the die's
centre line.

=========== =============== =========== ===============
group       first pin, x um group       first pin, x um
=========== =============== =========== ===============
``anc_rx0`` 100.32          ``anc_rx4`` 2,489.28
``anc_tx0`` 396.00          ``anc_tx4`` 2,784.48
``anc_rx1`` 691.20          ``anc_rx5`` 3,080.16
``anc_tx1`` 986.88          ``anc_tx5`` 3,375.84
``anc_rx2`` 1,282.56        ``anc_rx6`` 3,671.52
``anc_tx2`` 1,577.76        ``anc_tx6`` 3,966.72
``anc_rx3`` 1,873.44        ``anc_rx7`` 4,262.40
``anc_tx3`` 2,169.12        ``anc_tx7`` 4,558.08
``clk``     2,464.80
=========== =============== =========== ===============

West and east pins of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west pins stand beside the top's logic band, from 20 um above the
partitions to 60 um below the north edge, so that their port buffers find rows
next to them. They run from north to south in this order.

============================================= ========= ====================
pins                                          direction y, um
============================================= ========= ====================
``ctl_data[0]`` to ``ctl_data[9]``            in        2,313.78 to 2,270.52
``ctl_valid``, ``ctl_ready``                  in, out   2,265.48, 2,260.86
``sts_data[0]`` to ``sts_data[9]``            out       2,255.82 to 2,212.56
``sts_valid``, ``sts_ready``                  out, in   2,207.94, 2,202.90
``rst_n``, ``test_scan_en``                   in        2,198.28, 2,193.24
``test_scan_in[0]`` to ``test_scan_in[19]``   in        2,188.62 to 2,097.06
``test_scan_out[0]`` to ``test_scan_out[19]`` out       2,092.02 to 2,000.88
============================================= ========= ====================

The four house strobes are on the east edge next to ``house_sync``,
``house_sample`` at y = 2,313.78 um, then ``house_block``, ``house_line`` and
``house_field`` 8.4 um apart to the south.

Pins of the partition
~~~~~~~~~~~~~~~~~~~~~

The partition's pins lie on the west part of its north edge, under the gap
west of its bank, in the order of the logic inside. x is measured from the
partition's west edge, so in the top pin ``x`` of partition ``p`` is at
``20.16 + 1,229.28 p + x`` um.

==================================================== ========= ===== ================
pins                                                 direction count x, um
==================================================== ========= ===== ================
``test_scan_in[3:0]``, ``test_scan_en``              in        5     20.16 to 25.92
``rx0_data``, ``rx0_valid``, ``rx0_ready``           in, out   12    27.36 to 43.20
``rx1_data``, ``rx1_valid``, ``rx1_ready``           in, out   12    44.64 to 60.48
``rst_n``, ``house_sample``, ``house_slot[3:0]``     in        6     61.92 to 69.12
``clk``                                              in        1     70.56
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in        32    72.00 to 116.64
``cfg_ack``, ``cfg_rdata``                           out       17    118.08 to 141.12
``test_scan_out[3:0]``                               out       4     142.56 to 146.88
``bank_we``, ``bank_addr``, ``bank_wdata``           out       42    148.32 to 207.36
==================================================== ========= ===== ================

Keep-outs and halos
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - place
     - rule
   * - over the top
     - Its abstract obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes nothing across it.
   * - over a partition
     - Its abstract obstructs Metal1 to TopMetal1 over the whole outline, so only the top's TopMetal2 straps cross it.
   * - beside partitions and banks in the top
     - No rows within 30.24 um to the west and east and 10 um to the south and north, so the channels between partitions hold no cells.
   * - top die margin
     - No rows in the outer 20.16 um at the west and east and 22.68 um at the south and north.
   * - partition memories
     - A 10 um halo. The corner pockets beside ``u_coef`` (2 x 192.72 x 262.16 um) are hard placement blockages.
   * - partition ECO strips
     - A 40 um strip beside the pins of each history memory, a soft blockage with density at most 50%, which holds 12 spare gates.

The abstracts obstruct whole outlines on purpose. The top was routed against
the partition's implementation abstract, and because that covers everything,
the routed partition's abstract comes out identical. The Makefile's
``top-abstract-same`` compares the two before the top's ECO, and they were
identical in runs P3 and T3.

Power
-----

Both levels have one supply pair, VDD and VSS, at 1.20 V typical. The supply
pins below were read from the same abstracts of runs P3 and T3.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 10 54

   * - level
     - net
     - layer
     - pins
     - shapes and positions
   * - ``audio_shuffle``
     - VDD
     - TopMetal2
     - 31 straps
     - 4.0 um wide, horizontal from x = 20.16 to 4,907.04 um, centres at y = 79.38 um and then every 75.6 um
   * - ``audio_shuffle``
     - VSS
     - TopMetal2
     - 31 straps
     - as VDD, centres from y = 41.58 um
   * - ``audio_part``
     - VDD
     - TopMetal1
     - 31 stripes
     - 2.2 um wide, vertical from about y = 3.6 to 1,954.5 um, left edges from x = 32.05 um and then every 37.8 um
   * - ``audio_part``
     - VSS
     - TopMetal1
     - 32 stripes
     - as VDD, left edges from x = 13.15 um

Inside the top, the TopMetal2 straps run over the partitions and meet their
TopMetal1 stripes with vias. Each partition lies under 26 straps of each net,
so each of its stripes has 26 feeds (806 VDD and 832 VSS vias a partition in
the routed top of T3). The banks have Metal5 stripes across
their Metal4 supply pins, and the top's own rails take their supply from
TopMetal1 stripes of each net every 37.8 um.

At the typical corner with the activity of the full-load workload, one
partition draws 30.2 mW (run P6; 42.6 mW in run P3, before the clock tree was
rebuilt) and the whole top with its four partitions 155.1 mW, 120.8 mW of it
in the partitions (run T4, the run with ``--record``). The partition's Liberty views
carry no power, so a tool that reads them alone counts the partitions as
nothing.

Static IR drop
~~~~~~~~~~~~~~

The specification's budget is 3% of the supply for the whole drop from the
top's feed points to any cell of a partition. The drops of the two levels add,
so the Design plan (section Power) shares the budget out as 1% inside the
partition, from its TopMetal1 pins to its cells, and 2% in the top, from its
feed points to its own cells and to the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 52

   * - drop
     - budget
     - at 1.20 V
     - measured
   * - partition, pins to cells
     - 1%
     - 12 mV
     - 0.045% (0.54 mV) on VSS and 0.042% (0.51 mV) on VDD, ideal supplies at its TopMetal1 pins (run P6)
   * - top, feed points to its cells
     - 2%
     - 24 mV
     - 0.123% (1.48 mV) on VDD and 0.096% (1.15 mV) on VSS, worst at the top's clock trunk buffers (run T4, the power check counting each partition at 30.19 mW)
   * - top, feed points to the partition pins at full load
     - 2%
     - 24 mV
     - not reported apart; at most the top's worst drop, 0.123%, if the drop analysis places the partitions' current at their pins, which the check does not state
   * - both levels together
     - 3%
     - 36 mV
     - 0.165% on VDD and 0.141% on VSS as the sum of the two rows above (runs T4 and P6), on the same condition

The top's figure assumes feed points 200 um apart along every third strap of
each net, 264 per net, as ``scripts/power_sources.tcl`` writes them into the
top's sign-off configuration. The chip must feed the straps at least as
densely for that figure to stand.

Run T3 had counted the partitions as drawing no current. Run T4's sign-off
(every check but DRC, with ``--record``) followed P6's full run, so its power
check counted each partition with P6's 30.19 mW; its IR check reports the
worst drop over the top and where it lies, not the drop at each partition
pin.

Clock
-----

``clk`` is the only clock, 8.695 ns (115 MHz) in mode ``func`` and 40 ns
(25 MHz) in mode ``shift``. Both levels are constrained with 0.26 ns of setup
and 50 ps of hold uncertainty and 5% early and late derates on cells and nets.

Each level has its own tree from its ``clk`` pin, and its timing views carry
the latency from that pin to its registers. The port budgets count from the
mean register arrival (next section), so that mean is the figure a level above
has to balance.

================================================================ ===== ===== =====
mean register clock arrival from the level's ``clk`` pin, ns     slow  typ   fast
================================================================ ===== ===== =====
``audio_shuffle``, routed (T3, sign-off extraction)              4.802 3.053 2.076
``audio_part``, routed (P3, sign-off extraction)                 2.437 1.558 1.073
``audio_part``, implementation views (clock-tree database of P2) 2.355 1.666 1.271
================================================================ ===== ===== =====

For the chip, the top's ``clk`` pin must therefore be reached about 4.8 ns
(slow corner) or 2.1 ns (fast corner) ahead of the chip registers that talk to
the top, or the chip's budgets must allow for the difference. The top's port registers spread up to
0.786 ns from their mean at the slow corner against the 0.5 ns that sign-off
allows (run T3, formatter outputs behind their channel clock gates), so an
output port can launch that much after the mean.

Inside the top, each partition's ``clk`` pin is fed from a tap at the clock
port through delay cells, so that it arrives the partition's mean latency
ahead of the top's mean register. The top's tree script reads that latency
from the implementation views (2.355 ns, slow corner). The project script
measured the routed result on the final parasitics of both levels.

================================================= ============== ==============
arrival, ns                                       slow           fast
================================================= ============== ==============
partition ``clk`` pins (T3)                       2.216 to 2.391 0.992 to 1.040
mean of the four partition ``clk`` pins (T3)      2.314          1.021
partition mean register arrival from its pin (P3) 2.362          1.105
sum, the partitions' registers                    4.676          2.126
top's own registers, mean (T3)                    4.708          2.112
================================================= ============== ==============

On average the partitions' registers sit within 0.04 ns of the top's own.
Note that the top's tree is balanced at the slow corner only. By the flow's
own measure the partition's latency stayed at 2.355 to 2.365 ns at the slow
corner from its implementation views to its routed database, but fell from
1.271 to 1.079 ns at the fast corner. The flat run of T3 found hold misses of
up to 0.061 ns at the fast corner from partition outputs (``bank_wdata``,
``cfg_rdata``) into top registers, on paths where the top, timed against the
partition's views, had read +0.039 ns.

Inside the partition the memories' clock pins are hung ahead of the registers
for the SRAM input hold, by 1.082 ns at the slow corner and 0.517 ns at the
fast one (run P3). The top's banks are hung 0.988 ns and 0.441 ns ahead (run
T3).

Port budgets
------------

Every port is captured or launched by a register next to its pin, with two
exceptions. ``test_scan_en`` and the scan outputs of the partition chains run
straight between the top's west pins and the partition pins. Input and output
delays count from the mean clock arrival at the level's registers, the SDC
taking as reference the register clock pin nearest the mean, so one constraint
set serves all four partition positions. Every port is driven by
sg13g2_buf_4 and loaded with 20 fF, and every minimum delay is 0.

The partition assumes these budgets outside its pins. They stand in its two
SDC files (``constraints/audio_part.func.sdc``, ``constraints/audio_part.shift.sdc``),
and its sign-off configuration holds the SDC to them.

.. list-table::
   :header-rows: 1
   :widths: 52 10 19 19

   * - ports of ``audio_part``
     - mode
     - input delay, ns
     - output delay, ns
   * - ``rxK_data``, ``rxK_valid``
     - func
     - 2.9
     - -
   * - ``rxK_ready``, ``bank_we``, ``bank_addr``, ``bank_wdata``
     - func
     - -
     - 2.9
   * - ``rst_n``, ``house_sample``, ``house_slot``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``test_scan_in``
     - func
     - 5.9
     - -
   * - ``cfg_ack``, ``cfg_rdata``
     - func
     - -
     - 6.4
   * - ``test_scan_en``
     - func
     - 7.6
     - -
   * - ``test_scan_out``
     - func
     - -
     - 7.6
   * - every port but ``clk``
     - shift
     - 13.2
     - 13.2

The budgets are the top's side of each port as built, at the farthest of the
four partitions, with 0.14 to 0.30 ns to spare, so they hold in all four
placements. The reset, house and configuration signals come from one top
register for all four partitions (``reset_sync`` and ``config_decoder`` at the
west end, ``house_sync`` at the east end), and ``config_decoder`` captures every
partition's ``cfg_ack`` and ``cfg_rdata``, so those routes run up to 4.7 mm. The
partition chains start on the scan heads beside the west pins. ``test_scan_en``
and ``test_scan_out`` run straight to the top's west pins, whose own budget is
4.3 ns. ``make report-part-ports`` lists the top's side of every port on the
final top, and the flat timing check lists the same figures with both levels'
parasitics. The Design plan gives the figures of build C12 (section Wires and
port budgets).

The top's own budgets are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 44 9 9 19 19

   * - ports of ``audio_shuffle``
     - side
     - mode
     - input delay, ns
     - output delay, ns
   * - ``anc_rxN_data``, ``anc_rxN_valid``, ``anc_txN_ready``
     - north
     - func
     - 3.5
     - -
   * - ``anc_rxN_ready``, ``anc_txN_data``, ``anc_txN_valid``
     - north
     - func
     - -
     - 3.9
   * - ``ctl_data``, ``ctl_valid``, ``sts_ready``, ``rst_n``, ``test_scan_en``, ``test_scan_in``
     - west
     - func
     - 4.3
     - -
   * - ``ctl_ready``, ``sts_data``, ``sts_valid``, ``test_scan_out``
     - west
     - func
     - -
     - 4.3
   * - ``house_sample``, ``house_block``, ``house_line``, ``house_field``
     - east
     - func
     - 4.7
     - -
   * - every port but ``clk``
     - all
     - shift
     - 10.0
     - 10.0

The SDCs find that reference pin with ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``, which the installed sign-off command provides. A
timing tool without it must be given the same reference another way, for
example the delays above plus the level's mean register arrival from the clock
table.

Scan and test mode
------------------

Every register of both levels is a scan flip-flop (sg13g2_sdfrbpq) on a chain.
The chains are stitched by location after global placement, and in the
partition each chain starts and ends near the pins. Each partition chain
starts at the top on a scan head (``scan_head[15:0]``), one scan flip-flop of
the top beside the west pins that takes its port's bit in both modes, and its
output goes straight to the top's west pins. Seen from the ports, a partition
chain is therefore one flip-flop longer than in the partition's own chain
report.

============ ========================================================= ================== ============================
chains       scan ports                                                flip-flops a chain serves
============ ========================================================= ================== ============================
0 to 3       ``test_scan_in[3:0]``, ``test_scan_out[3:0]``             1,279 or 1,280     the top's own registers (T3)
4p+4 to 4p+7 ``test_scan_in[4p+7:4p+4]``, ``test_scan_out[4p+7:4p+4]`` 1 + 2,300          a scan head and partition ``u_part<p>`` (P3)
============ ========================================================= ================== ============================

That is 20 chains and 41,934 flip-flops. ``test_scan_en`` goes to every scan
flip-flop and to the SCE of every clock gate, so every register shifts. The
SRAM enables are held off while it is high, so a shift neither reads nor writes
a memory. The memories' BIST ports are tied off and reach no port.

========= ================== ==============
mode      ``test_scan_en``   ``clk``
========= ================== ==============
``func``  0 by case analysis 8.695 ns
``shift`` 1 by case analysis 40 ns (25 MHz)
========= ================== ==============

A load of the longest chain takes 2,300 cycles, 92 us at 25 MHz. Capture runs
on the functional clock with ``test_scan_en`` low, which mode ``func`` times.
There is no capture mode of its own, no pattern set and no fault coverage. The
project's scan-shift simulation shifted through every chain of both levels and
passed (41,918 of 41,918 flip-flops on a chain, run T3). It shows connectivity
and shift order only.

Reset
-----

``rst_n`` is one synchronous reset, active low, and ``clk`` must run while it
is low. It must be low for at least four cycles at the top's port. The top
registers it twice on the way to the partitions, so each partition's ``rst_n``
pin sees the same pulse two cycles later, and the partition registers it once
more. Every register of both levels thus sees reset three cycles after the
top's port (Interface specification, section Reset and clearing).

With ``rst_n`` first high at the top's port in cycle ``c``:

======================== =========================================================================
port cycle               state
======================== =========================================================================
``c + 2``                ``rst_n`` first high at the partition pins
``c + 3`` to ``c + 514`` clearing, zeros marked invalid into every history and bank word
up to ``c + 515``        ``anc_rxN_ready``, ``ctl_ready``, ``anc_txN_valid`` and ``sts_valid`` low
``c + 516``              every ready output high
======================== =========================================================================

The four-state reset runs of the frozen RTL agree. In the partition alone
``rx0_ready`` rose 513 cycles after reset ended at its pin, and at the top
``ctl_ready`` rose 516 cycles after reset ended at its port, with no control
output unknown at either level.

Reset clears every control register, counter, handshake and valid bit, keeps
the coefficients and sets the mute bit of every partition. The partitions then
write invalid zeros until the host clears the mute bit over the control
stream. ``test_scan_en`` must be low during a functional reset. The scan
flip-flops' own asynchronous reset is tied inactive.

Views
-----

Each level has final views, written from its routed database, and the
partition also has implementation views, written from its clock-tree database
so that the top can be placed, clocked and routed before the partition is
routed.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - views
     - written from
     - read by
   * - ``audio_part`` implementation (``build/audio_part/impl``)
     - ``5_cts.odb`` with placement parasitics, by ``flow/scripts/abstract.tcl``
     - the top's synthesis, floorplan, placement, clock tree and routing
   * - ``audio_part`` final
     - ``6_final.odb`` with ``6_final.spef``, by ``flow/scripts/views.tcl``
     - the top's ECO and final stage, the hand-off and the top's sign-off
   * - ``audio_shuffle`` final
     - ``6_final.odb`` with ``6_final.spef``, by ``flow/scripts/views.tcl``
     - the hand-off

Every Liberty view is written in an OpenROAD session of its own, one corner a
session, because a session with several corners loaded gives every view the
slow clock-to-output. In build C13's final views the rising clock-to-output of
``bank_addr[0]`` into 1 fF reads 1.145 ns fast, 1.702 ns typical and 2.700 ns
slow, so each view has its own corner's delays. The sessions read the SDC
without the inputs' driving cell, since ``write_timing_model`` would count the
one on the clock port into every arc. The abstract LEF comes from the slow
session, with its obstructions widened to the whole outline. The implementation
views also write the mean register arrival at each corner, which the top's
clock tree reads.

The timing views keep the scan arcs, so that the same view serves mode
``shift``. A tool that reads them in mode ``func`` therefore also times the
scan paths through a partition. Run T3's worst setup path at the top is one of
them (``test_scan_in[13]`` into ``u_part2``).

``make handoff`` builds both levels to their views and GDS and copies them into
``build/handoff/LEVEL``. The set there now was written by build C11 (equal to C10's but for the GDS files' date stamps).

======================================= ======================================================================
file                                    contents
======================================= ======================================================================
``LEVEL.gds``                           layout, with the SRAMs' and, at the top, the partition's GDS merged in
``LEVEL.lef``                           abstract with outline, pins, supply pins and obstructions
``LEVEL_slow.lib``                      timing view at 1.08 V and 125 C
``LEVEL_typ.lib``                       timing view at 1.20 V and 25 C
``LEVEL_fast.lib``                      timing view at 1.32 V and -40 C (the SRAMs' fast view is at -55 C)
``LEVEL.v``                             final netlist without fill cells
``LEVEL.spef``                          parasitics of the flow's extraction, one nominal corner
``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` constraints of the two modes
======================================= ======================================================================

The sign-off command extracts every corner again itself, so its timing figures
differ from those on the hand-off SPEF. For the partition the worst setup slack
is -3.243 ns in sign-off against -2.390 ns in the flow (run P3).

What has been run
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``audio_part``
     - ``audio_shuffle``
   * - routed database, GDS, views
     - build C11, equal byte for byte to C10's, C8's, C6's and C3's
     - build C11 on its partition views, equal byte for byte to C10's (the top's layout new since C8)
   * - full sign-off run
     - C11, every check, DRC included, ``lock`` judged: SIGNOFF PASS, 30 checks (2,407 s; C10 the same, 2,595 s)
     - C11, every check, DRC with the extra rules included, ``lock`` judged: SIGNOFF PASS, 31 checks (4,625 s; C10 the same, 4,572 s)
   * - setup, slow corner, sign-off
     - +0.065 ns (C8, C10, C11)
     - +0.023 ns, ``u_house/line_index[0]`` to ``u_house/pending[4]``, against the partition's views (C10, C11; C8 +0.076 ns on the same path)
   * - hold, sign-off
     - +0.027 ns, fast corner (C8, C10, C11)
     - +0.110 ns, fast corner (C10, C11)
   * - register skew and port register skew, slow corner
     - 0.439 ns and 0.099 ns, port limit 0.5 ns (C8)
     - 0.401 ns and 0.179 ns, port limit 0.5 ns (C10, C11)
   * - static IR drop
     - 0.047% (C8)
     - 0.079% with the bumps as sources, the partitions at 30.13 mW each (C10, C11)
   * - DRC
     - no violation (C10, C11; the kit's SRAM a black box; density not checked)
     - no violation, every deck (C10, C11; the partition a black box checked by its own run; density not checked)
   * - strict antenna ratios (own check; a diode counts on a layer only where the wiring up to it joins the net)
     - no gate over 200 on the partition's own GDS and on the ECO partition's (C11, in the build's own run); highest gate 199.9 (read with the limit lowered to 100, C10)
     - no gate over 200 on the top's GDS and on the ECO top's, partitions included (C11, in the build's own run); C8: 18 gate shapes over 200, worst 251.2 (runs A1, A2)
   * - LVS
     - passed (C10, C11)
     - passed (C10, C11), the partition a black box checked by its own run
   * - gate-level bench runs
     - 18 of 18, synthesis and final netlists (C10, C11)
     - 18 of 18, synthesis and final netlists (C10, C11)
   * - scan shift
     - passed, 9,194 flip-flops in 4 chains (C10, C11)
     - passed, 42,040 flip-flops in 20 chains (C10, C11)
   * - four-state reset run
     - passed (C10, C11)
     - passed (C10, C11)
   * - flat timing of both levels
     - -
     - passed (C11, as in C10): setup +0.023 ns (func slow), hold +0.027 ns (shift fast); the same with the ECO partition
   * - late change (ECO)
     - on C11's partition, equal to C10's and C8's: 3 cells added, 6 nets routed again; SIGNOFF PASS, every check (setup +0.064 ns, hold +0.027 ns; C10, C11)
     - the top's GDS and timing views with the ECO partition built; SIGNOFF OPEN on ``frozen``'s outline item alone, a ``tool:`` row, 31 checks passed (C10, C11)

Antenna protection at the top: 200 diodes stand beside the bank
memories' inputs and 705 diodes in all come from ``edge_diodes.tcl``
(the partitions' inputs and the top gates their outputs drive included);
48 more stand beside gates that the router read within 10% of the
cumulative limit (``car_diodes.tcl``). The partition has no cumulative
step: its highest gate reads 199.9 in the strict deck against the limit of
200. A partition built again should run ``car_diodes.tcl`` as the top
does; C10's and C11's partition is C8's and was not built again.

Every open item stands in ``signoff/pending`` with its figure, cause and
attempts. The top's sign-off timing rests on the partition's timing views;
the flat timing of both levels agrees with it on C10 and C11 (+0.023 ns
on the same path). Flat timing, the flow and the sign-off all read the platform's
standard-cell Liberty (revision 0.1.3). The kit's own copy (revision 0.1.4)
reads cells 1% to 8% slower, and with it the flat run of C6 read -0.212 ns
on this path. Building or timing with the newer revision is not covered by
this release.
