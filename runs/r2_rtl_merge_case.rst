R2: a merged register alone in the rtl check
============================================

Run R1 left the partition's ``rtl`` check failing on ``rx1_ready`` after
synthesis folded ``rx_ready[1]`` into ``rx_ready[0]``. We suspected that the
check's random runs start the two RTL bits at different values, a state that
reset never produces. To test this we built the smallest design with the same
merge (``tests/cases/rtl_merged_register``) and traced how the check pairs
registers on the partition itself.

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

We then traced the check's pairing search on the inputs of P3, with logging
added around the installed command's search from a scratch script outside the
project. The traced runs gave the same figures as P3 (5,512 registers, 385 and
18 without a partner). The search that looks for copies of paired registers
does find ``rx1_ready`` equal to ``rx_ready[0]``, but the check keeps that
search's guesses only if none of the state encodings that it guessed in the
same search clashes, and some always do:

============================= ======================= ================================================ ======
run                           registers without one   encodings that clashed                           kept
============================= ======================= ================================================ ======
P3 inputs, RTL as written     403 before, 39 after    ``u_pending.count[0]``, ``count[1]``, four       no
                                                      ``u_mac`` delays
P3 inputs, RTL optimised      351 before, 11 after    ``u_mac.result_load``                            no
R1 trial, RTL as written      414 before, 203 after   ``entry_write``, ``error_count``                 no
R1 trial, RTL optimised       981 before, 11 after    ``u_mac.result_load``                            no
============================= ======================= ================================================ ======

The ``count`` encodings clash because the netlist's ``count[1][0]`` bears the
name of the RTL's group 1 and holds group 4. The copies found in the same
search, ``rx1_ready`` among them, are dropped with them. A larger trial case
added eight two-bit counters that ``memory_share`` packs into two words, as
``u_pending.count``. There the first reading of the RTL dropped its search in
the same way (encodings ``count[0]`` and ``count[1]``), but the check's
reading of the RTL through synthesis passes names the packed words as the
netlist does, so it paired every register and passed.

Outcome
-------

The check is right about a merged register and about its random runs. It is
wrong on the partition because one clashing guess throws away every copy that
the same search found, so ``rx_ready[1]`` and the logic of parser 1 behind it
keep no partner. A ``[[retimed]]`` entry cannot answer this, since listing
``rx_ready`` only removes its pairing by name. The row for ``audio_part:rtl``
becomes a fault of the command, and the lockstep runs of R1 stand in for it.

Not checked
-----------

The case has no gate-level, coverage or mutant run. The buffered trial and
the packed-counter trial were run once and are not kept in the case. The
trace covers the first two readings of each run and not why the 66 parser 1
points differ.
