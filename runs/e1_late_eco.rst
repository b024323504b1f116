E1: the late ECO on P6, a failing packet writes no history
==========================================================

The late change on the frozen partition (RTL 70232d2, final database of run
P6): a packet that fails its checksum or BCH check writes nothing to
``u_hist0``/``u_hist1``, and its group's history write pointer holds, so the
channel's filter repeats from the samples it has. The RTL change, the
specification, the model, the bench and the directed case ``failed_hold``
are patches in ``eco/`` that ``make eco-src`` applies to a copy of the
sources; the frozen sources are untouched, so ``make`` still rebuilds the
frozen database.

The change in gates
-------------------

In the RTL (``eco/01_rtl_history_write.patch``) each commit slot's write
flag is set from ``commit_take & sample_ok`` in place of ``commit_take``. In
the netlist that is one sg13g2_and2_1 per slot, put in front of the one
input that takes ``commit_take`` within two levels of the flag register's
D input, and one sg13g2_buf_2 for the ``sample_ok`` branch beside its
driver, so the frozen net keeps its load (``eco/late_eco.tcl``, which finds
every object by query)::

    eco: sample_ok driven by u_pending/_14939_ (sg13g2_nand4_1)
    eco: slot 0, u_sequencer/_3432_/D (sg13g2_nand4_1) in front of u_sequencer/commit_write_flag\[0\]$_SDFFE_PP0P_/D now on u_sequencer/eco_commit_flag_0
    eco: slot 1, u_sequencer/_2998_/D (sg13g2_nand4_1) in front of u_sequencer/commit_write_flag\[1\]$_SDFFE_PP0P_/D now on u_sequencer/eco_commit_flag_1
    eco: u_sequencer/eco_sample_ok at (726.24, 1277.64) um
    eco: u_sequencer/eco_commit_flag_0 at (631.20, 396.90) um
    eco: u_sequencer/eco_commit_flag_1 at (624.00, 389.34) um

Placement: every cell of the start is locked, the three new cells are put
at the cell they serve and legalised, so they move only into the nearest
free sites; the placement by density potential moves cells only where
crowding pushes them, and with the rest locked nothing else moves. The two
AND gates sit in the MAC band between the history memories, above
``u_coef``; the buffer north of the memories beside ``sample_ok``'s driver
(``runs/img/audio_part_eco_cells.png``, the new cells framed in red, by
``flow/scripts/layout_png.py`` with ``marks``).

Six nets changed (``sample_ok``, the two ``commit_take`` bits, the branch and
the two AND outputs) and were routed incrementally; the router's antenna
check then put four sg13g2_antennanp diodes on the 880 um branch from the
buffer to the AND gates, which the sign-off does not count as added logic.
The database, SPEF by corner, GDS and the timing views of the ECO partition
come from ``make eco-late-part eco-late-views`` and the top's GDS with the
ECO partition in all four places from ``make eco-late-top``.

Timing
------

=========================== =============== ===============
partition (flow, SPEF)      P6 (start)      E1
=========================== =============== ===============
setup WNS, slow             +0.135 ns       +0.135 ns
hold WNS, fast              +0.040 ns       +0.040 ns
slew, capacitance, fanout   0 misses        0 misses
=========================== =============== ===============

Sign-off
--------

``signoff run signoff/audio_part_eco.toml --only`` every check but
``mutants``, ``rtl`` and ``drc``, on the ECO database (17 minutes)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with test_scan_en = 0
    PASS  bench        13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PARTIAL audio_part_eco (not signed off): 27 passed; not run: mutants, rtl, drc, rebuilt, levels, faults, record

``equiv`` compares the ECO netlist with the patched RTL synthesised as the
frozen one was (``make eco-synth``); ``bench`` runs the patched bench,
``failed_hold`` among its cases, on the patched RTL, and ``gatesim`` the
same on the ECO netlist. The goals: cells added 3 (at most 3), nets
rerouted 10 (at most 10, the six changed nets and four whose wires the
router moved). ``frozen`` holds ports, pins, pin order, outline, placement
and clock tree of P6's final database: no cell of the start moved.

Not run on the ECO: ``mutants`` and ``rtl`` (their verdicts follow the
patched RTL, which differs from the frozen one by one AND per slot; not
repeated for time), ``drc`` of the ECO GDS, and the full sign-off of
``signoff/audio_shuffle_eco.toml``. Flat timing of the top with the ECO
partition in all four places is in the record of run T4.

Flat timing with the ECO partition
----------------------------------

``make flat-timing CHECK_PART_NETLIST=build/eco/audio_part/6_final.v
CHECK_PART_SPEF=build/eco/audio_part/6_final.spef``: the top's final netlist
of T4 (before its last hold round) with the ECO partition in all four places,
both modes, slow and fast corners::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow      -0.717     -5.220      0.103      0.000   149 s
    func   fast       1.724      0.000     -0.027     -0.158   158 s
    shift  slow      24.888      0.000      0.103      0.000   162 s
    shift  fast      27.329      0.000     -0.027     -0.159   174 s

The figures equal those with the frozen partition to the picosecond: the
ECO's paths lie inside ``u_sequencer`` with slack to spare, and the misses
are the top's scan input and the partition outputs into the banks (record of
run T4). The top's layout is unchanged; only its GDS is streamed again with
the ECO partition (``make eco-late-top``).

After the top's last repair round (hold to 0.11 ns, record of run T4) the
ECO top GDS was streamed again and flat timing with the ECO partition run
again::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow      -0.707     -5.178      0.103      0.000   162 s
    func   fast       1.723      0.000      0.018      0.000   140 s
    shift  slow      24.898      0.000      0.103      0.000   134 s
    shift  fast      27.328      0.000      0.018      0.000   143 s
    FAIL flat timing: setup WNS -0.707 ns (func slow), hold WNS 0.018 ns (func fast), SPEF of both levels, propagated clocks

Again equal to the frozen partition's figures: hold passes in both modes at
both corners, and setup misses only on the top's scan input path.
