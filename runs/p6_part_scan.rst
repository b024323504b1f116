P6: audio_part with bounded scan hops, a miss-counting ECO loop and a fanout step
================================================================================

The partition of the frozen RTL (commit 70232d2) from the placement of runs
P4 and P5 (synthesis, floorplan and placement unchanged), with P5's clock
tree (gates on a feed tree of their own, leaf balance) and three changes,
each from a cause found in P5's reports. Every stage ran from the Makefile on
six threads (``make PART=build/p6/audio_part NUM_CORES=6``) beside the top's
runs; the fanout step ran once by hand on the loop's result with the command
the Makefile now gives it (``flow/scripts/eco_fanout.tcl``).

Scan hops
---------

P5 ordered each chain by leaves, whole leaves in the order of their mean
place on the old chain. A gated tree's leaf holds registers of one gate that
can lie hundreds of um apart, and a leaf whose registers sit on both legs of
the chain's snake got a mean between unrelated leaves. The length of each
hop, from the scan input of a flip-flop to the cell that drives it, on the
routed databases (an ``openroad`` session over every ``SCD`` pin)::

    ============== ======= ======= =======
    hop, um        P4      P5      P6
    ============== ======= ======= =======
    0 to 50        9,036   4,059   6,449
    50 to 100      138     2,258   2,422
    100 to 150     15      1,279   275
    150 to 200     5       645     43
    200 and over   6       959     11
    ============== ======= ======= =======

P4 is the placement order (chains stitched by place, no leaf order), with
1,621 hold buffers, 1,482 of them on scan inputs. P5's leaf order cut them
to 189 but left 43 slew and capacitance misses on its long hops. P6 takes a
leaf's flip-flops into the chain where the old chain first meets the leaf,
nearest first, and only those within 100 um of that flip-flop; the rest join
where the old chain meets them (``restitch_scan_chains_by_leaf`` in
``flow/scripts/clock.tcl``). A trial of the order on P5's placement with the
reach unbounded left 645 hops over 150 um, with 60 um 19, with 100 um 50;
100 um was taken for fewer leaf changes (3,649 leaf groups on the four
chains, against 4,653 at 60 um and 1,769 in P5). The chain that ends on the
reset pipeline's register keeps one long hop to it, as before.

============================== ============ ============ ============
clock-tree and final figures    P4           P5           P6
============================== ============ ============ ============
hold buffers after the tree     1,447        144          449
WNS after routing, extracted    -0.243 ns    -1.129 ns    +0.020 ns
electrical misses, routed       -            122          33
ECO rounds kept                 2            3            2
final WNS / hold (flow, SPEF)   +0.119 /     +0.067 /     +0.192 /
                                +0.040 ns    +0.042 ns    +0.041 ns
hold buffers, final             1,621        189          464 (68
                                                          func, 396
                                                          scan)
clock cells, final              3,435,       3,593,       3,593,
                                55,500 um2   59,351 um2   59,351 um2
============================== ============ ============ ============

ECO loop
--------

The loop (``flow/scripts/eco_loop.sh``) first kept a round only for better
slack. P6's first round took the misses from 33 to 6 for 22 ps of worst
slack (+0.020 to -0.002 ns) and was thrown away, which left the routed
database with 33 misses. A round now gains when it leaves fewer misses,
counting slew, capacitance and fanout misses and every endpoint that fails
setup or hold, since each of them fails the sign-off; slack decides between
rounds with as many. ``repair_design`` in the rounds now aims 20% under the
slew and capacitance limits, since on P5 it left pins up to 15% over their
slew limit and 27% over their capacitance limit on the extracted wires::

    eco-part round 0: setup WNS 0.020 ns, TNS 0.000 ns, hold WNS 0.042 ns, 33 electrical misses, 0 setup and 0 hold endpoints failing
    eco-part round 1: setup WNS -0.002 ns, TNS -0.002 ns, hold WNS 0.041 ns, 5 electrical misses, 1 setup and 0 hold endpoints failing
    eco-part round 2: setup WNS 0.192 ns, TNS 0.000 ns, hold WNS 0.041 ns, 2 electrical misses, 0 setup and 0 hold endpoints failing
    eco-part round 3: setup WNS 0.192 ns, TNS 0.000 ns, hold WNS 0.041 ns, 2 electrical misses, 0 setup and 0 hold endpoints failing
    eco-part round 3 gained nothing; the database of the round before is kept

Fanout
------

The two misses left are fanout on gated-tree clock nets:
``u_pending_gen_group[0].gen_entry[3].entry_clk_tree_2_3`` drives four leaf
delay stages and six antenna diodes (10 loads), and
``u_pending_gen_group[1].gen_entry[0].entry_clk_tree_2_2`` 9. The router's
antenna repair adds the diodes after the timing repair, each is a load, and
``repair_design`` leaves clock nets alone. In round 1 the same happened to
repair's own fanout buffers (9 to 13 loads). ``flow/scripts/eco_fanout.tcl``
now runs after the loop: a buffer over the limit gets copies of itself,
each beside a group of at most six of its loads along their wider spread,
fed from the buffer's own input net where that has room; only the copies
are legalised, their nets are routed incrementally, and antennas repaired
again.

With its copies (three drivers over the limit; they cost 57 ps of worst
slack) P6's final database reads +0.135 ns setup and +0.040 ns hold in the
flow, with no slew, capacitance or fanout miss.

Sign-off
--------

``signoff run signoff/audio_part.toml --record`` on P6's final database and
GDS, in full, DRC included, on six cores beside the top's runs: 46 minutes
for the whole run (the times below count from its start), of which the DRC
decks took 41::

    PASS  equiv        6 of 6 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row audio_part:electrical: remove the row
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  rtl          3 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL audio_part (not signed off): 27 passed; failed: electrical; open: rtl

Every electrical item passed; the one failure is the pending row of P4's
fanout misses, which the run asks to remove, and it is removed. With it
gone, only ``rtl`` (open, with its reason in ``signoff/pending``) stands
between P6 and SIGNOFF PASS; the next full run also compares the figures
recorded here.

============================== ============ ============
figure (sign-off)               P4           P6
============================== ============ ============
setup slack, slow               +0.034 ns    +0.135 ns
hold slack                      +0.040 ns    +0.040 ns
clock slew, worst               95 ps        110 ps
port skew                       0.189 ns     0.156 ns
register skew, slow             0.651 ns     0.469 ns
power (clock)                   32.6 mW      30.2 mW
                                (13.5)       (11.0)
IR drop                         0.050%       0.045%
DRC                             not run      PASS
fanout misses                   2            0
============================== ============ ============

P4's register skew is the project script's, P6's the sign-off's
``clock_skew_ns`` (the project script reads 0.469 ns on P6 too). P4's DRC
ran later on its own (``--only drc``, 46 minutes): PASS, with the same two
notes.

Correlation of the flow's final report with this sign-off run, endpoint by
endpoint (``scripts/records/correlation.py``)::

    ========================================================== ========= ========= =========
    endpoint                                                    sign-off      flow      diff
    ========================================================== ========= ========= =========
    u_sequencer/hist_wdata[45]$_SDFFE_PP0P_/D                      0.135     0.135    -0.000
    u_pending/gen_group[5].gen_entry[4].stored[22]$_DFF_P_/SCD     0.201     0.198    -0.003
    u_pending/gen_group[2].gen_entry[0].u_gate/u_cell/GATE         0.216     0.216    -0.000
    u_pending/gen_group[0].gen_entry[1].stored[15]$_DFF_P_/SCD     0.233     0.230    -0.003
    u_mac/result_sample[69]$_DFFE_PP_/SCD                          0.238     0.235    -0.003
    u_sequencer/hist_wdata[44]$_SDFFE_PP0P_/D                      0.322     0.322    +0.000
    u_sequencer/hist_wdata[101]$_SDFFE_PP0P_/D                     0.322     0.322    -0.000
    house_slot_captured[0]$_DFF_P_/SCD                             0.332     0.329    -0.003
    u_sequencer/hist_wdata[43]$_SDFFE_PP0P_/D                      0.355     0.355    +0.000
    u_pending/gen_group[6].gen_entry[4].u_gate/u_cell/GATE         0.371     0.371    -0.000
    ========================================================== ========= ========= =========
    PASS: 10 of 10 setup endpoints within 0.05 ns

    endpoint                                                     sign-off      flow      diff
    =========================================================== ========= ========= =========
    u_pending/gen_group[0].gen_entry[4].stored[39]$_DFF_P_/SCD      0.040     0.040    -0.000
    u_pending/gen_group[4].gen_entry[1].stored[76]$_DFF_P_/SCD      0.045     0.045    +0.000
    u_pending/gen_group[2].gen_entry[1].stored[57]$_DFF_P_/SCD      0.045     0.045    +0.000
    u_pending/gen_group[1].gen_entry[0].stored[105]$_DFF_P_/SCD     0.047     0.047    +0.000
    u_pending/gen_group[7].gen_entry[1].stored[100]$_DFF_P_/SCD     0.047     0.047    +0.000
    u_pending/gen_group[1].gen_entry[2].stored[47]$_DFF_P_/SCD      0.052     0.052    -0.000
    u_pending/gen_group[6].gen_entry[3].stored[112]$_DFF_P_/SCD     0.052     0.052    +0.000
    u_pending/gen_group[7].gen_entry[0].stored[41]$_DFF_P_/SCD      0.053     0.053    +0.000
    u_pending/gen_group[3].gen_entry[1].stored[53]$_DFF_P_/SCD      0.053     0.053    +0.000
    u_pending/gen_group[1].gen_entry[2].stored[11]$_DFF_P_/SCD      0.053     0.053    +0.000
    =========================================================== ========= ========= =========
    PASS: 10 of 10 hold endpoints within 0.05 ns

The project's own checks on P6: ``make scan-shift-part`` PASS (4 chains of
2,300 flip-flops, 2,300 pattern bits each, no error, 188 s);
``make clock-figures-part`` PASS (utilization 59.9%, register skew 0.469 ns
slow and 0.183 ns fast, SRAM clock advance 0.963 ns slow and 0.414 ns fast
as means; the latest memory 0.71 ns ahead at the slow corner).

The select path
---------------

``u_pending/sample_select`` to ``u_sequencer/hist_wdata`` is again the worst
setup path (+0.135 ns at sign-off), now met. Its remaining weakness is the
select registers' fanout tree, built at placement from sg13g2_buf_1 (each
select bit feeds the multiplexers of 40 entries), and a sg13g2_nor2b_1 in
``u_sequencer`` driving 0.12 pF back towards ``u_pending``. Placement's repair
still may take sg13g2_buf_1, which the later stages no longer do; copying the
select registers in the RTL is not done (the RTL is frozen and P6 meets
timing without it).

Picture: ``flow/scripts/layout_png.py`` on P6's ``6_final.def``
(``runs/img/audio_part_p6_final.png``).

Second sign-off run
-------------------

With the pending row removed, ``signoff run signoff/audio_part.toml`` ran in
full again on the same database (43 minutes, eight cores, beside the top's
runs), this time comparing the figures recorded by the first::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    OPEN  rtl          3 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF OPEN audio_part (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults

``rtl`` is the only item between P6 and SIGNOFF PASS.
