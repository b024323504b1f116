P4: audio_part with a planned clock tree, corner parasitics and a looped ECO
==========================================================================

The partition of the frozen RTL (commit 70232d2), from the placement of run
P3 (synthesis, floorplan and placement unchanged), with the clock tree built
to the plan in doc/plan.rst (partition clock tree), the flow's parasitics at
the sign-off's corners, and the post-route repair in rounds. Every stage ran
from the Makefile on eight threads (``make cts-part grt-part route-part``).

Correlation
-----------

The flow read -2.390 ns on the final database of P3 and the sign-off
-3.243 ns. The flow extracted once with nominal capacitance and read that
SPEF at both corners, while the sign-off's extraction takes the capacitance
12% higher at the slow corner and 12% lower at the fast one (the SPEF's
capacitance unit, 1.12 and 0.88 pF). The flow now writes the three corner
SPEFs from one extraction (``flow/scripts/parasitics.tcl``) and reads one per
corner. On the same final database of P3 it then reads what the sign-off run
read, endpoint by endpoint (``scripts/records/correlation.py`` against
``timing/func/*/sta.tsv`` of that sign-off run)::

    ========================================== ========= ========= =========
    endpoint                                    sign-off      flow      diff
    ========================================== ========= ========= =========
    u_sequencer/hist_wdata[34]$_SDFFE_PP0P_/D     -3.243    -3.243    +0.000
    u_sequencer/hist_wdata[40]$_SDFFE_PP0P_/D     -3.233    -3.233    +0.000
    u_sequencer/hist_wdata[32]$_SDFFE_PP0P_/D     -2.962    -2.962    +0.000
    u_sequencer/hist_wdata[46]$_SDFFE_PP0P_/D     -2.819    -2.819    -0.000
    u_sequencer/hist_wdata[37]$_SDFFE_PP0P_/D     -2.519    -2.518    +0.000
    u_sequencer/hist_wdata[119]$_SDFFE_PP0P_/D    -2.338    -2.338    +0.000
    u_sequencer/hist_wdata[39]$_SDFFE_PP0P_/D     -2.307    -2.307    -0.000
    u_sequencer/hist_wdata[36]$_SDFFE_PP0P_/D     -2.291    -2.291    -0.000
    u_sequencer/hist_wdata[48]$_SDFFE_PP0P_/D     -2.254    -2.254    +0.000
    u_sequencer/hist_wdata[117]$_SDFFE_PP0P_/D    -2.171    -2.171    +0.000
    ========================================== ========= ========= =========
    PASS: 10 of 10 setup endpoints within 0.05 ns
    =========================================================== ========= ========= =========
    endpoint                                                     sign-off      flow      diff
    =========================================================== ========= ========= =========
    u_pending/gen_group[2].gen_entry[4].stored[46]$_DFF_P_/SCD      0.035     0.035    -0.000
    u_pending/gen_group[3].gen_entry[3].stored[81]$_DFF_P_/SCD      0.041     0.041    -0.000
    u_pending/gen_group[0].gen_entry[2].stored[122]$_DFF_P_/SCD     0.042     0.042    -0.000
    u_pending/gen_group[2].gen_entry[4].stored[79]$_DFF_P_/SCD      0.044     0.044    -0.000
    u_pending/gen_group[2].gen_entry[4].stored[35]$_DFF_P_/SCD      0.044     0.044    +0.000
    u_pending/gen_group[7].gen_entry[1].stored[106]$_DFF_P_/SCD     0.045     0.045    +0.000
    u_pending/gen_group[2].gen_entry[4].stored[100]$_DFF_P_/D       0.045     0.045    -0.000
    u_pending/gen_group[2].gen_entry[4].stored[5]$_DFF_P_/SCD       0.047     0.047    -0.000
    u_pending/gen_group[5].gen_entry[3].stored[112]$_DFF_P_/SCD     0.048     0.049    +0.000
    u_pending/gen_group[2].gen_entry[4].stored[9]$_DFF_P_/SCD       0.050     0.050    +0.000
    =========================================================== ========= ========= =========
    PASS: 10 of 10 hold endpoints within 0.05 ns

Clock tree
----------

The registers behind each of the 49 clock gates lie across the whole
partition, about one in 90 um, because placement groups them by data bit.
The tree builder had built an H-tree of some 75 sg13g2_buf_16 below each
gate. Now each gate sits at the median of its registers and drives a tree of
its own (21 sg13g2_buf_8 for 125 registers), the gates hang on the register
tree like the SRAMs, the register tree takes sg13g2_buf_4 leaves and
sg13g2_buf_8 levels, and early leaves get delay stages::

    clock: 49 clock gates at their registers, 1011 buffers in their trees
    [INFO CTS-0018]     Created 803 clock buffers.
    clock: round 1, 1327 leaf drivers, means 2.225 to 2.664 ns, target 2.556 ns
    clock: 1427 leaf delay stages, leaf means now 2.520 to 2.894 ns

============================== ==================== ====================
clock-tree database            P2 (used by P3)      P4
============================== ==================== ====================
clock cells                    about 4,160 tree     3,435 with 49 gates
                               buffers              (and 309 dummy loads)
clock cell area                about 189,000 um2    55,500 um2
register arrival, slow         --                   2.611 to 3.148 ns
  5% to 95%                    --                   2.660 to 2.854 ns
SRAM advance, slow             0.97 to 1.00 ns      0.62 to 0.87 ns
WNS / hold after repair        +0.075 / +0.065 ns   -0.022 / +0.066 ns
hold buffers                   about 2,000          1,447 (1,321 on scan
                                                    inputs)
============================== ==================== ====================

Arrivals are at the slow corner on placement parasitics
(``flow/scripts/report_register_arrivals.tcl``). The late end is six leaves
of the register tree itself at 3.14 ns, so the register skew there is
0.54 ns against the aim of 0.30 ns. ``u_hist0``'s branch found no tap early
enough and hangs 0.62 ns ahead instead of 0.95 ns. Most hold buffers now
serve scan inputs: the chains were stitched by placement before the tree,
and neighbours on a chain often hang on different leaves.

Global route
------------

No overflow (Metal2 64.5%, Metal3 42.1%, Metal4 29.6%, Metal5 2.1%), 3 diodes,
in 299 s. On the router's parasitics WNS was -0.922 ns before repair and
+0.020 ns after it, hold +0.053 ns (P3: -0.350 and +0.007 ns). The worst
path after repair is a ``u_mac`` adder chain; ``u_pending/sample_select`` to
``u_sequencer/hist_wdata`` reads +1.08 ns on placement parasitics, still
through an sg13g2_buf_1 and an sg13g2_inv_1 that placement's repair had put
on 0.19 pF.

Detailed routing
----------------

The stage took 1,708 s against 9,573 s in P3. The router reached no
violation after 15 minutes (P3: 42 iterations in 2 h 17 min), then two
antenna rounds placed 72 and 2 diodes. Wire 3,403 mm (Metal2 1,216,
Metal3 1,210, Metal4 892, Metal5 84 mm) and 393,423 vias, against 4,247 mm
and 447,806 vias in P3. P3's router log was overwritten by this run, so the
tiles that held P3's router are not named here; with some 4,160
sg13g2_buf_16 fewer the partition routed in a fifth of the time.

ECO rounds
----------

Each round repairs on the parasitics extracted from the round before, at
the sign-off's corners, and routes the changed nets again
(``flow/scripts/eco_loop.sh``)::

    eco-part round 0: setup WNS -0.243 ns, TNS -0.365 ns, hold WNS 0.001 ns, 27 electrical misses (extracted, slow and fast)
    eco-part round 1: setup WNS 0.040 ns, TNS 0.000 ns, hold WNS 0.040 ns, 4 electrical misses (extracted, slow and fast)
    eco-part round 2: setup WNS 0.119 ns, TNS 0.000 ns, hold WNS 0.040 ns, 3 electrical misses (extracted, slow and fast)
    eco-part round 3: setup WNS 0.119 ns, TNS 0.000 ns, hold WNS 0.040 ns, 3 electrical misses (extracted, slow and fast)
    eco-part round 3 gained nothing; the database of the round before is kept

Rounds took 1,047, 1,031 and 1,335 s, most of it in detailed routing. The
worst paths of the routed database were ``test_scan_in`` into the first
flip-flop of a chain in mode ``func`` (-0.243 ns); the first round fixed them.
The three misses left are fanout on clock nets: ``clkbuf_0_clk`` drives 43
loads, because every gate was hung on the root buffer (the taps were
counted once, before any gate was hung), and ``clkbuf_2_2_1_clk`` 10; and
one data net of ``gen_parser[1]`` with 10 loads, one of them an antenna
diode. Clock nets are left alone by the repair. Run P5 hangs the gates on a
feed tree of their own.

Final database
--------------

``make views-part`` (with the clock-tree and routing stamps held old, since
the scripts had moved on for P5) wrote the final database, its corner SPEFs,
views and GDS. The flow's final report, now at the sign-off's parasitics::

    wns_slow_ns 0.119
    tns_slow_ns 0.000
    whs_fast_ns 0.040

The clock network after routing holds 3,435 cells in 55,504 um2 (1,406
sg13g2_buf_2 and 72 sg13g2_dlygate4sd1_1 of leaf balance among them), and
1,621 hold buffers, 1,482 of them on scan inputs
(``reports/final_clock_cells.txt``).

.. image:: img/audio_part_p4_final.png
   :width: 40%

Picture: ``flow/scripts/layout_png.py`` on ``6_final.def``.

Sign-off
--------

``signoff run signoff/audio_part.toml`` with every check but ``drc``
(``--only``, out folder ``build/signoff/p4_part``), since the top's DRC held
most of the machine's memory; 1,150 s::

    SIGNOFF FAIL audio_part (not signed off): 24 passed; failed: slack, clocks, record; open: rtl, electrical; not applicable: frozen, rebuilt, levels, faults; not run: drc

Setup and hold pass in both modes at every corner, and so do the clock
checks: ``slack`` and ``clocks`` failed only on their pending rows of P3,
which are now removed. ``electrical`` is left with the two clock fanouts
above. ``record`` fails because the figures moved from those recorded for P3
(cell area, power, setup slack, wire length); they are recorded again once
the partition's database is settled. Equivalence, gate-level runs, LVS,
routing, antennas, power and IR drop pass. DRC was not run on P4.

================================== ============== ==============
figure (sign-off)                  P3             P4
================================== ============== ==============
setup slack, slow / typ / fast     -3.243 ns      +0.034 / +0.719 / +1.077 ns
hold slack, fast                   +0.035 ns      +0.040 ns
power (typical, workload)          42.6 mW        32.6 mW
clock power                        23.2 mW        13.5 mW
clock slew at typical, worst       179 ps         95 ps
port skew                          --             0.189 ns
clock skew (sign-off's measure)    --             0.639 ns
IR drop                            0.072%         0.050% (0.61 mV)
utilisation (sign-off's measure)   71.2%          64.7%
wire length                        4,289 mm       3,415 mm
bench under the tool               42 to 44 s     26.8 s
================================== ============== ==============

The project's clock figures on the routed partition (``make
clock-figures-part``, on the nominal SPEF) read 60.7% utilization,
register arrivals 2.144 to 2.795 ns slow (skew 0.651 ns) and 0.967 to
1.190 ns fast, and an SRAM advance of 0.838 ns slow, which fails the 0.87 ns
of the plan: ``u_hist0``'s branch found no early tap.

``make scan-shift-part`` on P4's final netlist: PASS, 9,200 of 9,200
flip-flops on four chains of 2,300, 492 s.

The flow's final report read +0.119 ns, the sign-off +0.034 ns. The
difference sits on the port paths alone, a constant 0.084 ns::

    ========================================================== ========= ========= =========
    endpoint                                                    sign-off      flow      diff
    ========================================================== ========= ========= =========
    u_pending/gen_group[5].gen_entry[4].stored[22]$_DFF_P_/SCD     0.034     0.119    +0.084  over
    u_mac/result_sample[69]$_DFFE_PP_/SCD                          0.117     0.202    +0.084  over
    u_pending/gen_group[0].gen_entry[1].stored[15]$_DFF_P_/SCD     0.200     0.284    +0.084  over
    u_sequencer/hist_wdata[40]$_SDFFE_PP0P_/D                      0.267     0.267    -0.000
    u_sequencer/hist_wdata[44]$_SDFFE_PP0P_/D                      0.270     0.270    +0.000
    house_slot_captured[0]$_DFF_P_/SCD                             0.373     0.457    +0.084  over
    u_sequencer/hist_wdata[101]$_SDFFE_PP0P_/D                     0.455     0.455    +0.000
    u_sequencer/hist_wdata[39]$_SDFFE_PP0P_/D                      0.463     0.463    -0.000
    u_mac/coef_next[1][10]$_DFFE_PP_/D                             0.537     0.537    -0.000
    u_mac/coef_next[1][6]$_DFFE_PP_/D                              0.541     0.541    +0.000
    ========================================================== ========= ========= =========
    FAIL: 6 of 10 setup endpoints within 0.05 ns

The port delays count from the register nearest the mean clock arrival
(``at_mean_arrival``), which is picked when the SDC is read. The flow read
its SDC before the SPEFs, so it picked another register. Read again after
the SPEFs (commit 8e7ea81), the flow matches the sign-off on the same
database::

    ========================================================== ========= ========= =========
    endpoint                                                    sign-off      flow      diff
    ========================================================== ========= ========= =========
    u_pending/gen_group[5].gen_entry[4].stored[22]$_DFF_P_/SCD     0.034     0.034    -0.001
    u_mac/result_sample[69]$_DFFE_PP_/SCD                          0.117     0.117    -0.001
    u_pending/gen_group[0].gen_entry[1].stored[15]$_DFF_P_/SCD     0.200     0.199    -0.001
    u_sequencer/hist_wdata[40]$_SDFFE_PP0P_/D                      0.267     0.267    -0.000
    u_sequencer/hist_wdata[44]$_SDFFE_PP0P_/D                      0.270     0.270    +0.000
    house_slot_captured[0]$_DFF_P_/SCD                             0.373     0.372    -0.001
    u_sequencer/hist_wdata[101]$_SDFFE_PP0P_/D                     0.455     0.455    +0.000
    u_sequencer/hist_wdata[39]$_SDFFE_PP0P_/D                      0.463     0.463    -0.000
    u_mac/coef_next[1][10]$_DFFE_PP_/D                             0.537     0.537    -0.000
    u_mac/coef_next[1][6]$_DFFE_PP_/D                              0.541     0.541    +0.000
    ========================================================== ========= ========= =========
    PASS: 10 of 10 setup endpoints within 0.05 ns

Run P5: the gates on a feed tree, scan chains in leaf order
------------------------------------------------------------

P5 starts from the same placement (``make PART=build/p5/audio_part``) with
two changes to the clock-tree stage (commit 28dcd28 and the gate feed after
it). The gates no longer hang on the register tree: a sg13g2_buf_16 on the
clock port feeds eight sg13g2_buf_8, one for each group of up to eight gates,
and each gate takes delay cells at its clock pin until its registers meet
the mean register arrival (three rounds, 44, 6 and 1 cells). After the tree,
each scan chain keeps its flip-flops but takes the flip-flops of one leaf one
after another (1,769 leaf groups for 9,200 flip-flops)::

    clock: round 1, 1327 leaf drivers, means 2.078 to 2.562 ns, target 2.474 ns
    clock: 1660 leaf delay stages, leaf means now 2.433 to 2.726 ns

============================== ==================== ====================
clock-tree database            P4                   P5
============================== ==================== ====================
register arrival, slow         2.611 to 3.148 ns    2.516 to 2.904 ns
  5% to 95%                    2.660 to 2.854 ns    2.550 to 2.703 ns
gated registers from the mean  -0.136 to +0.266 ns  -0.051 to +0.205 ns
largest clock fanout           43                   8
clock cells, area              3,435, 55,500 um2    3,902 with 309 dummy
                                                    loads, 62,400 um2
hold buffers                   1,447                144
WNS / hold after repair        -0.022 / +0.066 ns   +0.050 / +0.073 ns
============================== ==================== ====================

Leaf order cut the hold buffers by nine tenths. The register skew on
placement parasitics is 0.39 ns, still over the aim of 0.30 ns: the late end
is again a few leaves of the register tree. ``u_hist0``'s branch again found
no early tap (advance 0.57 ns slow, 0.25 ns fast, against about 0.9 and
0.4); the other memories hang 0.91 and 0.93 ns ahead.

P5's global route: no overflow (Metal2 68.0%, Metal3 49.4%), WNS +0.028 ns
and hold +0.024 ns after repair, in 527 s. Detailed routing took 2,673 s
with the machine shared. On the extracted parasitics P5 is worse than P4::

    eco-part round 0: setup WNS -1.129 ns, TNS -9.373 ns, hold WNS -0.005 ns, 122 electrical misses (extracted, slow and fast)
    eco-part round 1: setup WNS -1.097 ns, TNS -1.687 ns, hold WNS 0.041 ns, 51 electrical misses (extracted, slow and fast)

    eco-part round 2: setup WNS -0.139 ns, TNS -0.139 ns, hold WNS 0.042 ns, 50 electrical misses (extracted, slow and fast)
    eco-part round 3: setup WNS 0.067 ns, TNS 0.000 ns, hold WNS 0.042 ns, 43 electrical misses (extracted, slow and fast)

The third round, the last the loop allows, reached +0.067 ns (final report,
with the SDC read again on the SPEFs) and hold +0.042 ns, with 189 hold
buffers (116 on scan inputs) and 3,593 clock cells in 59,351 um2; 43 slew
misses are left, most on leaf-order scan hops. P5 has had no sign-off run.

Before that repair, the worst path was again ``u_pending/sample_select`` to
``u_sequencer/hist_wdata``, now through the same sg13g2_nand4_1
(``u_pending/_13104_``) that P3's record names, which drives 0.18 pF of
wire across to ``u_sequencer`` at 3.19 ns of slew and 2.6 ns of delay; the
repair sizes nothing on it. Many new slew misses sit on scan inputs: in leaf
order a chain hops between leaves whose registers lie up to 250 um apart.
The first round could not repair it; the later ones did. The select path
still needs its fix at the cause (the two units' placement, or a
register stage or copied select registers in the RTL), and the leaf order
wants a bound on the length of each hop. P4, with no
slew miss, stays the partition's best database for now.
