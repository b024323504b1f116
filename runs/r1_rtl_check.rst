R1: the rtl check of the routed partition
=========================================

The ``rtl`` check of run P3 compares the final netlist of ``audio_part`` with
the RTL of commit 70232d2, and it failed on three of its six items. We looked
for the cause in the check's own folder, in the synthesis log and with a
lockstep simulation of the RTL against both netlists. The netlists match the
RTL. Every failure comes from registers that synthesis merged, packed into
wider words or recoded, which the check pairs with the wrong register or with
none. The inputs are those of P3 (``1_synth.v`` sha256 211abaf1,
``6_final.odb`` 05e465a0). The synthesis stamp equals the hash of the
committed RTL, so the netlist is not older than the RTL.

What P3 reported
----------------

::

    fail outputs: 1 of 61 outputs differ from the RTL: rx1_ready
    fail registers: 5512 of 9373 registers' next states differ from the RTL
    fail macros: 290 of 852 macro inputs differ from the RTL: u_hist1.u_macro/A_BM[0], ...
    note: 385 registers of the RTL have no partner: u_mac.hist_tag_delay[1][1], ...
    note: 18 registers of the final netlist have no partner: gen_parser[1].u_parser.history_ones[0], ...

The 6,209 lines of ``points.txt`` are 710 points that differ, 5,093 that
differ only through registers without a partner (4,802 registers, 290 memory
inputs and ``rx1_ready``), 3 undecided, and the 403 registers without a
partner. The 5,512 registers come from the proof. Because some points differ,
the check never reached its 64 random runs, and ``report.json`` holds no
random item. Every unproved parser point (313) is in ``gen_parser[1]``, while
``gen_parser[0]``, which is the same module, was proved in full. Of the pending
buffer, group 0 was proved, the 625 stored bits of group 1 differ, and groups
2 to 7 (3,750 bits) have no partner.

Cause
-----

The first ``synth -run :fine`` of the hierarchical flow merges, packs and
recodes registers before ``renames -wire`` names them. The trace of that pass
(``build/rtlcheck/synth_trace/trace.log``) and the netlist show these changes.
``renames -wire`` then gives each flip-flop the name of the wire it drives,
which for a packed word is the word's name (``count[1][0]``), so it can
collide with a different register of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - RTL registers
     - in the netlist
     - in the check
   * - ``rx_ready[1]``
     - merged into ``rx_ready[0]``, which has the same D, enable and reset
       after ``opt_dff``; ``rx1_ready`` is a buffer of ``rx0_ready``
     - no partner, so parser 1 (which reads ``rx_valid[1] & rx_ready[1]``)
       and all behind it, pending groups 4 to 7 among them, lose their proof
   * - ``u_pending.count`` (8 x 3 bits)
     - two 12-bit words by ``memory_share``, group g in
       ``count[g/4][3*(g%4)+b]``
     - ``count[1]`` (group 1) is paired by name with the netlist's
       ``count[1][0..2]`` (group 4), so group 1 differs
   * - ``u_mac`` tag, valid, tap and flag delays, parser ``line_start``
     - one packed word each, by ``memory_share``
     - ``hist_tag_delay[0]``, ``coef_tag_delay[0]``, ``active_delay[0]``
       and ``gen_select[1].source`` differ
   * - ``gen_parser[k].u_parser.state``
     - one-hot ``state[0..5]`` by ``fsm_recode``
     - coding found for parser 0, not for parser 1
   * - stream flags, history and coefficient write words and masks,
       ``partial_low[32]``, ``error_period[24]``
     - one register for each set of equal bits (``opt_merge``)
     - no partner, ``u_hist1`` bit masks among them
   * - ``u_sequencer.position[6:4]``
     - an extra unnamed copy, ``u_sequencer/_3483_`` to ``_3485_``, which
       ``memory_dff`` puts in the read address of ``write_pointer``
     - ``u_sequencer.hist_addr`` rests on it

In the netlist ``snapshot_count[12]`` takes ``count[1][0]``, and in the RTL
``snapshot_count[14:12]`` is group 4, which confirms the packing of
``count``. The check's failing state for ``rx1_ready`` is ``rx_ready = 2'b01``.
The netlist then drives 1 and the RTL 0. Both bits are written by the same
statements of ``rtl/part/audio_part.sv`` and reset together, so no input
sequence from reset reaches that state.

Lockstep simulation
-------------------

``build/rtlcheck/sim/lockstep_tb.sv`` runs the RTL and one netlist side by
side under Verilator, with the same inputs. The SRAM is a plain behavioural
model shared by both, and the cells are built from the typical Liberty. Each
stream carries audio packets of all four groups with correct ECC and checksum
(one in ten with a flipped bit), line references, other packets and noise,
with valid low one cycle in five. The clock gate model is written by hand.
The bench writes the control registers and coefficients and reads the
counters at random, gives a house pulse every
2,395 cycles and a reset of 1 to 40 cycles every 50,000 to 100,000 cycles.
Every functional output is compared in every cycle after the first reset, and
so are the two RTL bits of ``rx_ready``.

============ ====== ========== ==================== ============ ==========
netlist      seed   cycles     entries (parser 0/1) bank writes  mismatches
============ ====== ========== ==================== ============ ==========
1_synth.v    1      400,000    7,096 / 7,061        5,200        0
1_synth.v    2      400,000    7,089 / 7,058        5,244        0
1_synth.v    3      400,000    6,993 / 6,984        5,252        0
1_synth.v    4      400,000    7,086 / 7,019        5,212        0
1_synth.v    5      200,000    3,528 / 3,563        2,616        0
6_final.v    1      400,000    7,096 / 7,061        5,200        0
6_final.v    2      400,000    7,089 / 7,058        5,244        0
6_final.v    3      400,000    6,993 / 6,984        5,252        0
============ ====== ========== ==================== ============ ==========

All eight groups locked, and 3,520 of the 5,212 bank writes of seed 4 carried
a non-zero sample. The bench fails on a bad netlist: with the D input of the
synthesis netlist's ``u_pending`` ``count[1][0]`` moved to that of
``count[0][0]``, bank outputs part at cycle 5,023 and 8,326 of 99,975
compared cycles mismatch. In seed 5 the unnamed sequencer flip-flops equal ``position[6:4]``
of the RTL in every one of 199,975 cycles.

Trial with [[retimed]]
----------------------

``signoff run --only rtl`` ran once, in 182 s, on a scratch copy of
``signoff/audio_part.toml`` (``build/rtlcheck/audio_part_retimed.toml``) with
the registers of the first three ``[[retimed]]`` entries below and the P3
inputs::

    fail registers: 2922 of 9403 registers' next states differ from the RTL
    note: no register of [[retimed]] reaches these, so they must be proved: u_sequencer.hist_addr[0], ...
    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or
          recoded them, keep their names or list them in [[retimed]] (signoff help logic)

=================================== =============== ===============
figure                              P3              R1 trial
=================================== =============== ===============
points that differ                  710             0
points without a partner's proof    5,093           3,213
RTL registers without a partner     385             403
netlist registers without one       18              32
unmatched points no entry reaches   (not judged)    10 (``hist_addr``)
random runs                         not run         not run
=================================== =============== ===============

The ten ``hist_addr`` points read the copy of ``position[6:4]``, so
``u_sequencer.position`` is the fourth entry. That entry has not been run.

Fix
---

No RTL change is needed. Synthesis settings cannot keep these names and
encodings under ``SYNTH_HIERARCHICAL = 1``: ``SYNTH_ARGS`` reaches only the
second ``synth``, after the first has already recoded, merged and packed.
On ``anc_parser`` alone, ``-nofsm`` in the second pass left the one-hot
recoding in place, while ``(* fsm_encoding = "none" *)`` on ``state`` stopped
it in both passes. That is an RTL change and a new synthesis, and we found no
flow setting that keeps merged or packed registers apart. For the frozen database the check's
own setting applies, in ``signoff/audio_part.toml``:

.. code-block:: toml

    [[retimed]]
    registers = ["rx_ready", "u_sequencer.stream_tap", "u_sequencer.stream_first", "u_sequencer.stream_last", "u_sequencer.stream_misaligned", "u_sequencer.hist_enable", "u_sequencer.hist_write", "u_sequencer.hist_wdata", "u_sequencer.hist_wmask", "u_sequencer.coef_wdata", "u_sequencer.coef_wmask", "u_mac.gen_lane*.u_lane.partial_low", "u_tracker.error_period"]
    reason = "synthesis merges registers that always hold the same value as another (opt_merge after opt_dff), so these have no partner of their own"

    [[retimed]]
    registers = ["u_pending.count", "u_mac.hist_tag_delay", "u_mac.coef_tag_delay", "u_mac.valid_delay", "u_mac.active_delay", "u_mac.tap_delay", "u_mac.first_delay", "u_mac.last_delay", "u_mac.misaligned_delay", "gen_parser*.u_parser.line_start"]
    reason = "unpacked arrays become memories whose constant-address writes memory_share joins into wide words, so the netlist's count[1][0] is group 4 and the RTL's is group 1"

    [[retimed]]
    registers = ["gen_parser[1].u_parser.state", "gen_parser[1].u_parser.history_ones"]
    reason = "the first synth -run :fine recodes the parser state one-hot, and parser 1 reads the ready bit that synthesis merged"

    [[retimed]]
    registers = ["u_sequencer.position"]
    reason = "memory_dff copies position[6:4] into the read address of write_pointer, and the copy loses its names (u_sequencer/_3483_ to _3485_)"

Not checked
-----------

The four entries together have not been run, so the check's 64 random runs
have not been seen. The lockstep bench starts every register at zero and
compares only with ``test_scan_en`` low. It does not cover the ECO netlist.
