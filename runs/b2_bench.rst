B2: bench time, posted partition writes and coarser clock gates
===============================================================

``signoff run signoff/audio_shuffle.toml --only lock,design,bench`` and
``--only lock,design,bench,mutants`` at both levels (``coverage`` too at the
partition), on the RTL of commit 70232d2 and the cases of commit 0d1ac3c, with the
runs pinned to four cores.

In B1 the nine runs took 55 to 65 s together against the 40 s budget. About half
of that was the kit's UDP model of sg13g2_slgcp_1 (397 gates), and a quarter the
coefficient load at the start of every run: 2,112 broadcast writes at about 37
cycles each, because the partition waited for the request to drop after its
acknowledge. Two changes followed, both in the specification and the model
before the RTL:

* Partition writes are posted. ``cfg_req`` is a one-cycle pulse, the partition
  acknowledges once, and the decoder holds back only the next command until
  every acknowledge is in. A coefficient write takes any cycle in which the
  filter does not read ``u_coef``, so it costs 5 to 6 cycles. The mute rule of
  the interface specification still holds, because a command starts only after
  the previous write is in ``u_coef``.
* One clock gate for each output's slot table (8 instead of 128) and one for
  the channel status bytes (1 instead of 23), 255 gates in all.

============================ ================== ==================
figure                       B1                 B2
============================ ================== ==================
bench, ``audio_shuffle``     55 to 63 s         28.7 to 33.8 s
bench, ``audio_part``        65 s               up to 37.8 s
coefficient load in a run    about 78,000 cyc.  about 23,000 cyc.
``bench_mac_cycles``         1,385              1,383
partition lines, branches    98.1%, 97.1%       98.3%, 97.3%
partition mutants            27/30, 18/20       27/30, 18/20
top mutants                  29/30, 16/20       29/30, 17/20
============================ ================== ==================

The bench times are ``rtl_simulation_s`` of the tool's report at a machine
load of about 10, so they vary by a few seconds between runs. The budget holds
with about 2 s to spare at the partition in the slowest run.

The changes first left new survivors: the shared write data of the channel
status bytes, the gain register, and the last partition command before the
mid-run reset. The cases then got better tests (workload writes the status
bytes last index first and reads them back, reset_mid reads the gains back,
interp_edge reads 12 coefficients back), and those survivors were caught.

Survivors, each a listed weakness (doc/verification.rst has the reasons):

============================================ ==========================================
mutant                                       why no run sees it
============================================ ==========================================
``part_config.sv:85`` write-ack data bit     the decoder never reads it
``pending_buffer.sv:73`` full test           only one group ever fills in the cases
``rate_tracker.sv:151`` ``entry_taken``      needs seven misses in a row
``filter_sequencer.sv:540`` mask bit 60      history bit that is never read
``filter_sequencer.sv:255`` ``step_valid``   not yet explained
``clock_gate.sv:11`` inverted clock          a two-state zero-delay bench cannot see it
``mac_array.sv:177`` tag compare             looks redundant, not proved
``filter_sequencer.sv:134`` clearing phase   the specification does not define a
                                             house pulse during clearing
``anc_formatter.sv:172`` slip saturation     no run slips 255 times
============================================ ==========================================

Not run here: the mutants on a gate-level netlist, which need the routed
database.
