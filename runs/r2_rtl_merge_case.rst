R2: a merged register alone in the rtl check
============================================

Run R1 left the partition's ``rtl`` check failing on ``rx1_ready`` after
synthesis folded ``rx_ready[1]`` into ``rx_ready[0]``. We suspected that the
check's random runs start the two RTL bits at different values, a state that
reset never produces. To test this we built the smallest design with the same
merge (``tests/cases/rtl_merged_register``).

The case
--------

``merged_pair`` holds a two-bit ``ready`` register, cleared by the synchronous
reset and set by ``start`` in one statement, with a four-bit counter behind
the second bit.

=========== ====== =========================================================
register    bits   behaviour
=========== ====== =========================================================
``ready``   2      cleared by reset, set by ``start``, bit 0 drives
                   ``a_ready`` and bit 1 drives ``b_ready``
``b_count`` 4      cleared by reset, counts ``b_valid`` while ``ready[1]``
=========== ====== =========================================================

``synth.tcl`` follows the ORFS hierarchical flow of the partition (``read_slang``,
``synth -run :fine``, ``keep_hierarchy``, ``synth -flatten -run coarse:fine``,
``synth -run fine:``, ``renames -wire``, then mapping to the slow SG13G2
library). ``odb.tcl`` links the netlist into a database without placement,
which is all the check needs from ``files.odb``. ``build.sh`` writes both
variants to ``build/rtl_case``. The merge comes from ``wreduce`` in the
first pass, which is also the pass that folds ``rx_ready`` in the partition's
synthesis trace::

    Removed top 1 bits (of 2) from FF cell merged_pair.$auto$ff.cc:337:slice$20 ($sdffe).
    Add merged_pair/$auto$insbuf.cc:97:execute$217: \a_ready -> \b_ready

So the netlist has five flip-flops and ``b_ready`` is a buffer of the merged
bit, as ``rx1_ready`` is in the partition. The kept variant splits ``ready``
into bits and marks them before synthesis, and keeps six flip-flops. A keep
attribute on the two-bit cell did not stop ``wreduce``.

The bench has one run and passes (``--only design,bench``: design 14 of 14,
bench 4 of 4). With ``ready`` set to ``2'b01`` instead of ``'1`` it prints
``BENCH FAIL 21 errors`` (Verilator run outside sign-off).

Results
-------

Each run used ``--only rtl -j 2``, from the project's root.

============================================ ================= ================ =======
configuration                                netlist           ``[[retimed]]``  verdict
============================================ ================= ================ =======
``case.toml``                                merged, 5 flops   none             PASS
``case_retimed.toml``                        merged, 5 flops   ``ready``        PASS
``case.toml -D variant=kept``                kept, 6 flops     none             PASS
============================================ ================= ================ =======

All three print the same items::

    PASS  rtl          5 of 5 items passed, 1 s
            pass outputs: 6 of 6 outputs proved equal to the RTL
            pass registers: 6 of 6 registers' next states proved equal to the RTL

A trial with the two output ports on one net and an output buffer each, as
the partition's floorplan leaves them (``remove_buffers``, ``buffer_ports``),
also passed. The check therefore pairs a merged register by itself, with or
without the entry, and proves it.

The partition
-------------

The random runs never ran in the R1 trial. The check runs them only when every
point left unproved is undecided or unmatched, and ``points.txt`` of that run
holds 66 points that differ, all in parser 1 (24 ``entry_instant``,
29 ``product``, 12 ``phase_shift``, ``instant_pending``). The 2,910
registers of its report are these 66 and 2,844 unmatched points of the proof.
The random runs would not start the ready bits apart either, because each of
the 64 runs begins with 200 cycles in reset, with every RTL register that has
no partner unknown. The state ``rx_ready = 2'b01`` comes from the proof, in
which a register with no partner may take any value.

The small case does not reproduce the partition's failure, so no case of ours
shows the command wrong, and the partition's ``rtl`` item stays open without a
'tool:' reason. What stands in is the lockstep comparison of run R1, in which
the RTL and both netlists agree on every output over 3.0 million cycles.

Outcome
-------

The check handles a merged register on its own, with or without a
``[[retimed]]`` entry, and its random runs did not run on the partition. What
makes it fail on the partition is not found. The row for ``audio_part:rtl``
stays open with the lockstep runs of R1 as the project's evidence that the
netlists match the RTL.

Not checked
-----------

The case has no gate-level, coverage or mutant run. The buffered trial and
the packed-counter trial were run once and are not kept in the case. Why the 66 parser 1
points differ is not known.
