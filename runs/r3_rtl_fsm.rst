R3: the parser's state encoding and the rtl check
=================================================

The partition's sign-off runs of P6 left ``rtl`` open (run P6, second full
run)::

    FAIL outputs    1 of 61 outputs differ from the RTL: rx1_ready
    FAIL registers  2910 of 9410 registers' next states differ from the RTL:
                    gen_parser[1].u_parser.entry_instant[0], ... and 2905 more
    PASS clocks     9302 of 9302 registers' clocks and edges proved equal to the RTL
    PASS resets     9302 of 9302 registers' resets and sets proved equal to the RTL
    FAIL macros     290 of 852 macro inputs differ from the RTL: u_hist1.u_macro/A_BM[0], ...

Run R1 had found that the first ``synth -run :fine`` of the flow's
hierarchical synthesis recodes parser 1's ``state`` one-hot, that
``SYNTH_ARGS`` reaches only the later passes, and that ``(* fsm_encoding =
"none" *)`` on ``state`` stopped the recoding on ``anc_parser`` alone; it
kept the RTL and listed the recoded registers under ``[[retimed]]``, which
did not close the check. Here the two remaining questions were put to the
check itself: does the recoding explain every failing item, and does the
attribute alone remove it.

Method
------

Both netlists come from the flow's own synthesis of the partition
(``flow/audio_part/config.mk``, the same RTL and SDC), each written into a
folder under /tmp, and each is linked into a database without placement
(``read_lef``, ``read_verilog``, ``link_design``), which is all the check reads
from ``files.odb`` (as in run R2). A copy of ``signoff/audio_part.toml`` in
build/ points ``files.synth`` and ``files.odb`` at them and drops the
``[[retimed]]`` entry of parser 1's ``state`` and ``history_ones``; the other
entries stay. Each ran ``signoff run ... --only rtl -j 4``.

1. **No FSM extraction.** The synthesis ran with a run-time copy of the
   flow's scripts folder (``SCRIPTS_DIR``, not kept in the project) in which
   the three ``synth`` calls carry ``-nofsm``. The netlist came out with
   9,189 flip-flops (P6's synthesis: 9,200).
2. **The attribute alone.** The stock flow on a copy of the RTL whose only
   change is ``(* fsm_encoding = "none" *)`` on ``anc_parser``'s ``state``:
   9,194 flip-flops, parser 1's ``state`` in three bits as in the RTL
   (P6's netlist: one-hot).

Results
-------

============================== =========== ========== ===========================
netlist                         flip-flops rtl items  verdict of the item set
============================== =========== ========== ===========================
P6 (frozen RTL, recoded)        9,200      3 of 6     outputs, registers, macros fail
FSM extraction off              9,189      7 of 8     only the pending row fails
attribute on ``state`` only     9,194      7 of 8     only the pending row fails
============================== =========== ========== ===========================

In both trials the one failing item is the pending row itself::

    FAIL  rtl          7 of 8 items passed, 197 s
            fail pending/*: nothing fails under the pending row audio_part:rtl: remove the row
            note: compared only with test_scan_en = 0
            note: not a full proof: 11 of 29436 compare points rest on 20000 random cycles
                  (u_mac.gen_lane[0].u_lane.operand_tag[5], ... and 8 more)

So the recoding of parser 1's state explains the whole miss, the merged
``rx_ready`` bit included (parser 1 reads it), and the ``[[retimed]]``
entries for merged and packed registers serve as they stand. Eleven compare
points rest on random cycles rather than a proof, as the check notes.

Change
------

The attribute goes into ``rtl/part/anc_parser.sv`` at commit edcc63a, with
the reason in the commit and in a comment beside it. It steers synthesis
only; the RTL's function is unchanged. The parser-1 ``[[retimed]]`` entry
leaves ``signoff/audio_part.toml`` and ``signoff/audio_part_eco.toml``, and
the row ``audio_part:rtl`` leaves ``signoff/pending``. The ECO's patches
apply to the changed sources as before (checked with ``patch --dry-run``).

Not yet seen
------------

* The check on a routed netlist of this RTL: that needs the partition
  implemented again from synthesis, which the release build from a clean
  checkout at edcc63a does.

Bench, coverage and mutants on the changed RTL
----------------------------------------------

``signoff run ... --only design,bench,coverage,mutants -j 3`` on edcc63a's
RTL, beside the build from a clean checkout:

=============== ======================== ==========================
check           ``audio_part``           ``audio_shuffle``
=============== ======================== ==========================
design          14 of 14 passed          14 of 14 passed
bench           12 of 12 passed, 92 s    12 of 12 passed, 104 s
coverage        3 of 3 passed            3 of 3 passed
mutants         2 of 2 passed, 535 s     2 of 2 passed, 1,094 s
=============== ======================== ==========================

``make ci`` in a fresh clone at 5329ef4 with an empty HOME: 8 passed,
0 failed, in 1,106 s (three threads, beside the clean build).
