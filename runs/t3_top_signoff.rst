T3: audio_shuffle with its own clock trunk, routed, GDS and the first full sign-off run
======================================================================================

The top of the frozen RTL (commit 70232d2) from synthesis to GDS and its views,
with the four partitions of run P3, then ``signoff run
signoff/audio_shuffle.toml`` in full. Synthesis to detailed routing ran from
``make route-top`` on six threads against the partition's implementation
views (written from its clock-tree database), the ECO, final database, views
and GDS from ``make views-top`` against the routed partition's views. Scripts
and Makefile of commit 81ed6e7.

Three attempts went before the recorded one, each stopped and its cause
mended:

* With the tree builder's register tree, the top missed setup by 2.30 ns
  after its tree: level buffers near the middle of the 4.9 mm strip drove
  leaf buffers up to 2.6 mm away. The top now builds its register tree with
  a balanced trunk (doc/plan.rst, clock trees).
* At global routing ``test_scan_in[16]`` to ``u_part3`` missed setup by
  5.18 ns: the west port buffers, held at pins that stood beside the
  partitions, were legalized up to 3.8 mm away, leaving 0.98 pF of unbuffered
  port wire. The west pins now stand beside the logic band, and the top's
  floorplan check counts side pins below it.
* The first global route then ran over 150 extra iterations while the router
  took the local trees' non-default rules off one net at a time, and the
  antenna repair's incremental route ran 25 minutes without a message under
  the allowed overflow. The local trees now take no non-default rule, and the
  top's antennas are repaired after detailed routing.

Clock tree
----------

The trunk has 16 taps; the tree builder built the local trees below them and
below 59 clock gates, and gave a gate it had cloned (72 loads) no tree, which
the script then built by hand. The taps' means were brought to 2.82 to
3.10 ns, then 1,435 delay stages ahead of early leaf drivers brought every
leaf driver's mean to 3.14 to 4.16 ns (slow corner, placement parasitics,
before the root delay). After the root delay (two sg13g2_dlygate4sd3_1) the
mean register arrival is 4.638 ns; the banks hang 0.75 to 0.92 ns ahead of it
(slow) and 0.33 to 0.42 ns (fast), and the partitions' clock pins 2.11 to
2.26 ns ahead, against the partition's mean latency of 2.355 ns. The stage
took 415 s and ended at WNS +0.059 ns, hold +0.060 ns, with 478 hold buffers.
504 antenna diodes went beside the partitions' inputs and the top gates that
the partitions drive.

Global and detailed routing
---------------------------

The first global route took 7 min 14 s and left 240 overflows, 202 of them on
Metal5, in the crossbar west of ``u_bank1`` near the die centre; they are left
to the detailed router. Timing on the router's parasitics went from WNS
-0.484 ns and hold -0.227 ns before repair to WNS +0.005 ns and hold
+0.053 ns after it (106 hold buffers); the stage took 712 s.

.. image:: img/audio_shuffle_grt_congestion.png
   :width: 90%

Picture: ``flow/scripts/congestion_png.py``, the router's overflow boxes in
red over the global-route database.

Detailed routing reached no violation, and its antenna repair placed 293
diodes on 154 nets, then one more round; 114,223 fill cells. The stage took
2,119 s. Wire: 3,023 mm, 275,143 vias.

ECO and final database
----------------------

Against the routed partition's views and its own routed parasitics the top read
WNS -0.407 ns, TNS -2.83 ns and hold -0.109 ns; the ECO changed 77 cells,
routed 151 nets again and placed 9 more diodes, in 959 s. The final
extraction read::

    wns_slow_ns -0.432
    tns_slow_ns -0.697
    whs_fast_ns 0.039

The worst path is a scan input to a partition's scan input in mode ``func``:
the partition's timing view keeps its scan arcs, so the top times them in
both modes. A repeater that the repair added as sg13g2_buf_1 drives 0.39 pF
of routed wire at 2.46 ns of slew::

     2    0.390    2.460    1.798   11.353 ^ wire17402/X (sg13g2_buf_1)
                   2.569    0.427   11.779 ^ u_part2/test_scan_in[1] (audio_part)

.. image:: img/audio_shuffle_final.png
   :width: 90%

Picture: ``flow/scripts/layout_png.py`` on ``6_final.def``; the partitions
are shown by their abstracts.

The implementation abstract of the partition and the routed one were the same,
so the top's ECO ran (``top-abstract-same``).

The project's checks on the final databases of both levels:

============================ ===============================================
check                        result
============================ ===============================================
scan shift                   PASS: 20 chains of 1,279 to 2,300 flip-flops,
                             41,918 of 41,918 flip-flops on a chain (the
                             top's and the four partitions'), 2,042 s in
                             Icarus
flat timing                  FAIL: the top's netlist with the four partition
                             netlists and the SPEF of both levels; setup WNS
                             -2.498 ns (func, slow; inside the partitions),
                             hold WNS -0.061 ns (func, fast) and -0.051 ns
                             (slow) from partition outputs into top
                             registers
clock figures                top registers 4.286 to 5.533 ns slow (mean
                             4.708, skew 1.248 ns), 1.972 to 2.570 ns fast
                             (skew 0.598 ns); bank advance 0.988 ns slow,
                             0.441 ns fast; partition clock pins 2.216 to
                             2.391 ns slow; utilization of the band 58.0%
============================ ===============================================

The flat hold misses are ``u_part3/u_bank/bank_wdata`` into
``u_bank3/write_data`` and ``u_part2/u_config/cfg_rdata`` into
``u_config/answer_data``: the top, timed against the partition's views, read
hold +0.039 ns on them, so the views are about 0.1 ns optimistic at the
partition outputs, or the routed partition's clock pins arrive later than
the views assume. The register skew of the project script is maximum less
minimum: the trunk narrowed the middle of the spread (on the tree stage's
database before the root delay, half the registers within 3.36 to 3.43 ns
and 5% to 95% within 3.33 to 3.97 ns, against 3.02 to 3.98 ns for 5% to 95%
with the tree builder's tree on run T2's placement;
``flow/scripts/report_register_arrivals.tcl``), but not its late tail behind
the formatters' channel clock gates.

Sign-off
--------

``signoff run signoff/audio_shuffle.toml`` ran in full from 07:06, beside the
partition's run and the project's checks. All checks but DRC had finished
after 14 minutes; DRC ran 1 h 46 min and then reported one of its decks
(``extra4``) ended by signal 9, with no output: the kernel's out-of-memory
killer had stopped KLayout processes while the partition's DRC, the top's
DRC and the project's scan-shift simulation shared the 47 GB machine. The
verdict::

    SIGNOFF FAIL audio_shuffle (not signed off): 5 passed; failed: coverage,
    gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
    routing, antenna, power, ir, corners, parasitics, sdc, constrained,
    exceptions; open: drc, lvs, slack, clocks, electrical, levels, record

DRC's two passing items compare the GDS with the database (no shape missing,
no cell differing); no rule verdict came out of the run. The top's DRC runs
again alone (``--only drc``). Every check except the open ones failed only on its
pending row, which the run found had nothing left under it, so the bench,
gate-level runs (with the bench's reset fix), coverage and mutants, the
comparison with the RTL and with synthesis, crossings, placement, macros,
grid, routing, antennas, power and IR drop (bumps on TopMetal2 as sources),
corners, parasitics and the constraint checks passed on their own items:

* ``slack``: setup WNS -0.923 ns at the slow corner, 46 of 10,745 endpoints,
  13.73 ns in all; worst ``test_scan_in[13]`` into ``u_part2``'s scan input in
  mode ``func``. Hold passed at every corner.
* ``electrical``: 11 slew misses (worst 3.647 ns, at an antenna diode beside a
  partition input), 16 capacitance misses (worst 564.7 fF) and one local clock
  tree root driving 16 loads, ``clkbuf_0_g_stream[4].u_formatter/channel_clk``.
* ``clocks``: port skew 0.786 ns against 0.5 ns, on the formatters' output
  registers behind their channel clock gates; clock slew 284.7 ps against
  150 ps at the typical corner on 20 register clock pins.
* ``lvs``: the top's own items pass; the partition counts as clean only once
  it is signed off.
* ``levels``: the partition has no passing run, and its full run had not
  finished when the top's began.
* ``record``: that run also counted the partitions without power (34.0 mW;
  the power check notes that the partition's power was only what its Liberty
  states). A partial run with ``--record`` after the partition's run counted
  each partition at its own 42.6 mW and recorded 204.5 mW for the whole.

What would be tried next
------------------------

* Repeaters on the long top nets sized on their routed wires: a second ECO
  round on the final parasitics, or repair with a wire model fitted to the
  routed top.
* The port skew and the clock slew at the top come from the gated trees of
  the formatters' channel registers, whose registers lie far apart; give
  those clock gates a copy for each region of the trunk.
* The crossbar's overflow near the die centre: spread the crossbar's cells
  or move ``u_bank1`` east.

DRC rerun
---------

``signoff run signoff/audio_shuffle.toml --only drc --out
build/signoff/t3_drc`` ran again on T3's GDS, for 3 h 13 min (11,558 s wall,
32,000 s of CPU). The machine's used memory peaked at 48 GB (sampled every
20 s) and the largest KLayout process at 18.6 GB. The partition's runs of P4
and P5 shared the machine, and the kernel's out-of-memory killer again
stopped one deck (``extra0``), so the run has no complete rule verdict::

    OPEN  drc          2 of 3 items passed, 11555 s
            error run: klayout exited with -9: no output; see .../drc/extra0.log

The decks that finished found no marker but in the back-end deck, which
holds 12,288 markers of ``metal1_pin_Offgrid``. Every one lies inside one of
the partitions' SRAMs (their boxes taken from the partition's DEF and the
SRAM's LEF). The kit's own GDS of RM_IHPSG13_1P_512x64_c2_bm_bist has 795 of
its 22,949 Metal1 pin shapes off the 5 nm grid (read with KLayout), and so
does the bank's RM_IHPSG13_2P_512x32_c2_bm_bist (518 of 33,280). The check
takes the banks, which the top places itself, as black boxes, and the
partition's SRAMs the same way in the partition's own run (DRC 0 in P3), but
at the top it reads the partition's GDS with the SRAMs inside it. The row
``audio_shuffle:drc`` says so. The top's DRC must run with nothing else large
on the machine.
