Verification
============

The top level is verified by one self-checking testbench,
``tb/audio_shuffle_tb.sv``, run once for each case folder in ``tests/cases``.
The reference model in ``model/`` writes every case: the stimulus of every input
port cycle by cycle, and the words it expects on each output stream. The bench
drives ``audio_shuffle`` from the stimulus and compares every word accepted on
an output with the next expected word. It also checks framing, handshakes and
reset timing on its own, so a fault that the model shares with the RTL is still
caught wherever the Interface specification leaves the design no choice.

The design stands once as ``dut`` with its default parameters. The bench has no
hierarchical reference into it, so the same bench runs on the RTL and on the
netlists.

Running the bench
-----------------

``make -f tb/bench.mk sim`` builds the bench with Verilator and runs every case,
one after the other, and ends with a line such as ``10 passed, 0 failed``. The
logs are in ``build/bench/NAME.log``. ``BENCH_CASES`` selects some cases, for
example ``make -f tb/bench.mk sim BENCH_CASES="reset_mid overflow"``. A single
run is::

    build/bench/audio_shuffle_tb +case=reset_mid +period_ns=8.695

The clock period comes from ``+period_ns`` (default 8.695 ns). A run passes when
its last line is ``BENCH PASS``. On the first fault the bench prints one line
starting ``BENCH FAIL`` with the run, the cycle, the output, the word index and
the expected and received words where they apply, and stops. The cases are
written again by ``python3 model/make_cases.py`` (all cases) or with the names of
some cases.

Case files
----------

Every file is plain hex for ``$readmemh``, one value per line, with a first
comment line that names the command that wrote it. Cycle ``n`` is the ``n``-th
rising edge of ``clk``, counted from 0. An event at cycle ``n`` is driven on the
falling edge before edge ``n``, so the design samples it at edge ``n``. A word
is accepted at cycle ``n`` when ``valid`` and ``ready`` are both high at edge
``n``.

``stim.hex`` holds the events sorted by cycle, 64 bits each: bits 63 to 32 the
cycle, 31 to 28 the kind, 27 to 24 an index and 23 to 0 a value.

==== =============== ==========================================================
kind event           what the bench does
==== =============== ==========================================================
0    input word      drives ``anc_rx<index>_data`` with ``value[9:0]`` and
                     ``valid`` for this cycle only. The bench fails if
                     ``ready`` is low in that cycle.
1    house strobes   drives ``{house_field, house_line, house_block,
                     house_sample}`` with ``value[3:0]`` for this cycle only.
2    control word    queues ``value[9:0]``. Queued words go out in order on
                     ``ctl_data`` while ``ctl_ready`` is high. A word with
                     ``value[10]`` set is timed and must be accepted in exactly
                     this cycle.
3    output ready    output ``index`` (8 is the status stream) takes the level
                     ``value[0]`` from the first cycle at or after this one in
                     which it has accepted at least ``value[23:1]`` words.
                     Every ready starts high.
4    reset           holds ``rst_n`` low for ``value[15:0]`` cycles from this
                     cycle. ``rst_n`` is also low before cycle 0, and every case
                     has a reset at cycle 0.
5    figure          the ``value[7:0]``-th read answer of the run carries the
                     worst cycle count of a house period.
15   end             the run ends in this cycle.
==== =============== ==========================================================

``expect_tx0.hex`` to ``expect_tx7.hex`` and ``expect_sts.hex`` list the
expected words of each stream in order, ended by ``FFF``. Words accepted after
the end of a list are not compared, but every list must be used up by the end of
the run. The model stops each list before a sample whose last word could come
within 3,000 cycles of the end, so the exact pacing of the design never decides
a run. ``expect_ready.hex`` gives, for each reset in order, the first cycle in
which every ready output must be high, ended by ``FFFFFFFF``. Without it the
bench takes ``c + 516`` from the Interface specification, with ``c`` the first
cycle with ``rst_n`` high.

Checks of the bench
-------------------

=============================== ================================================
check                           rule
=============================== ================================================
expected words                  every accepted word equals the next word of its
                                list, and every list is used up by the end
line markers                    every output word belongs to ``3FF 000 000 274``
                                or to a packet that starts ``000 3FF 3FF``
packet identity                 the DID is one of the eight audio DIDs, with DC
                                ``218`` for data packets and ``10B`` for control
                                packets
word parity                     DID to the last ECC word are ``E(b)`` words
audio data packet               reserved bits of CLK1 and of channel word 0 are
                                0, ``u`` is 0, ``p`` is the parity of ``s``,
                                ``v``, ``u`` and ``c``, ``z`` is set only in
                                channels 1 and 3 and in both alike, ``c`` is the
                                same in all four channels
ECC and checksum                the six ECC words and the checksum are computed
                                again from the packet
block numbers                   DBN runs 1 to 255 and then 1 again per output
                                and group, starting at 1 after every reset
sample order                    data packets of each output go in group order
                                1 to 4, and the four packets of a sample share
                                the clock-phase word, ``mpf``, ``z`` and ``c``
control packets                 the exact contents, groups 1 to 4, starting
                                directly after a line marker
barred lines                    a sample that starts in a barred line has
                                ``mpf`` set (see below)
status answers                  a header ``{2'b10, 4'b0000, target}`` and two
                                words with bit 9 clear, one answer for each read
                                command sent, with the read's target, in order
output handshake                a valid output holds its word until it is
                                accepted
input ready                     high for every stimulus word, and high in every
                                cycle from the end of clearing to the next reset
reset timing                    every ``anc_rxN_ready`` and ``ctl_ready`` is low
                                from 4 cycles after a reset starts up to the
                                expected cycle and high in it, and no output is
                                valid in that window
timed control words             accepted in exactly their cycle
unknown values                  no output is unknown once a reset has acted
control queue                   every queued control word is accepted by the end
watchdog                        no output word and no stimulus event for 200,000
                                cycles, or more than 4,000,000 cycles, fails
=============================== ================================================

The bench counts line markers on each output from the marker that the control
packets follow, which starts line 0 of a frame. The barred indices are 7 and 569
after reset and follow the writes to top registers ``0x121`` and ``0x122`` that
the bench itself sends. We leave out the barred-line check for 10,000 cycles
after such a write, because a sample in progress may see either value, and on an
output whose ``ready`` was low since its last field marker, because its markers
then no longer follow the house lines one to one.

The handshake and ready checks skip the cycles up to 4 after a reset starts,
because the reset reaches the registers three cycles after the port. Verilator simulates two
states, so the check for unknown values only acts in a four-state simulator.

``FIGURE mac_cycles N`` is printed once in every run that has figure events,
with ``N`` the largest of the 16-bit values of those answers. The runs read the
partition register ``0x1040`` for it.

Runs
----

The house and input formats are 1080i/50 unless the table says otherwise. Every
run starts with a reset, the configuration and a full coefficient load with the
partitions muted, and most runs end with reads of the partition counters. The
model gives the answer of a coefficient or gain read like that of any other
register, so the bench compares the data of every read.

.. list-table::
   :header-rows: 1
   :widths: 14 9 60 17

   * - Run
     - Cycles
     - What it covers
     - Review rows
   * - workload
     - 500,000
     - All 32 groups locked to sources within 100 ppm, a random slot map and
       every output at full rate. The house timing runs from reset, so a whole
       192-frame channel status block goes out on every output (bytes, CRCC,
       ``z`` on ``house_block``, ``c`` and parity of every subframe). The
       status bytes are written last index first, so that a byte which took
       every write would go out wrong, and are read back. The worst house
       period is read as ``mac_cycles``.
     - R2, S1, throughput, power activity
   * - hd_1080p24_gap
     - 146,000
     - 1080p/24 house and inputs at 74.25 MHz, each input passing its
       switching-line gap at its own time, with no drop, miss or unlock.
     - R1
   * - overflow
     - 116,000
     - One group of input 3 sends every packet three times for six samples, so
       its pending buffer fills and drops while the other groups of that input
       go on.
     - R1
   * - house_phase
     - 276,000
     - Outputs 0 to 4 held at the second word of each sample and released after
       a sweep of delays, so a house pulse meets every position of a sample.
       Output 5 is held for two house periods and output 6 falls behind. Every
       output is held inside a packet that is not the last of its sample until
       it overruns, so the rest of that sample goes out as invalid zeros and the
       output slips (output 7 twice), and the slip counts are read.
     - R3, S4
   * - line_field
     - 206,000
     - One control packet per group and field, clock-phase words at 1080i/50
       and, after a rate change of formatters and parsers, at 1080i/59.94, and a
       second barred index moved into view.
     - R4, S1, S5, S6
   * - coef_reload
     - 161,000
     - Mute, a new coefficient set loaded in mid-traffic and unmute, with
       invalid zeros exactly while muted.
     - R5
   * - reset_mid
     - 118,000
     - Minimum-length resets at the start and in mid-traffic, a word on every
       input and a timed read in the first cycle after ready rises, the gains
       of every partition read back before the first unmute, every output
       held inside a packet across the reset and slipping at once afterwards,
       and at the end an output held while idle across two line pulses.
     - R6, R8
   * - bad_packets
     - 116,000
     - Checksum and ECC faults on several inputs, a failing first packet before
       lock in every partition (two with a corrupted clock-phase word), a group
       in every partition that loses twelve packets, unlocks and locks again
       over a filled history, V bits set, an audio DID with a wrong DC, foreign
       packets, a command cut short and reads of unused addresses. Its
       failing packets are committed only at the last two pulses, so it
       does not show their effect at the outputs.
     - R10, S3
   * - interp_edge
     - 126,000
     - A random coefficient set, phases near the top of phase 31 and sources at
       up to 400 ppm, so some periods commit two samples. Twelve coefficients
       are read back, three from each partition, from both ends of the memory
       and in every word lane.
     - S2
   * - lock_burst
     - 70,000
     - Both inputs of partition 0 at 1080p/23.98 start their audio in the line
       before the switching-line gap, so three or four samples of each group
       arrive in one line and six groups lock on a head entry that is already
       due. That entry is committed in the locking step, and on input 0 the
       five entries of each group then fill exactly, with no drop.
     - R1
   * - slip_twice
     - 110,000
     - Output 4 held inside the second packet of a sample until two overruns
       have passed. The sample that the first slip moved to is overwritten
       twelve pulses later, so the output must slip again to the sample due
       then, and the slip count reads 2.
     - R3

Rows R7, R9, R11, R12 and R13 are covered by the four-state reset run and by
implementation runs, not by this bench. Row R10 is also run on the late change.

Results
-------

All eleven runs pass on the RTL, with ``mac_cycles`` at 1,383 in the workload
run (the limit is 2,395). Their times under the sign-off tool stand in the run
records of the release builds.

Two runs were written for faults, and each fails on the RTL before its mend:

* lock_burst, for a tracker that leaves a due head entry pending when it
  locks. Such a tracker fails the run at cycle 51,258, on word 976 of output 1.
  A copy of the run made from the model held to that rule passes on it, with
  one packet dropped in each group of input 0.
* slip_twice, for a formatter whose overrun test compares the house slot with
  the held sample's read slot while the rest of a slipped sample is flushed,
  so that the slip target is never checked. On it output 4 starts the sample
  of the first slip after the flush, although its slot is being overwritten,
  where the line marker before the sample of the second slip is expected::

      BENCH FAIL run=slip_twice cycle=95609 mismatch output=tx4 word=460 expected=3ff got=000

  A formatter that does not count the second slip fails the slip count read
  (``mismatch output=sts word=14 expected=002 got=001``).

The runs used to take 56.7 s under the sign-off tool. Two changes of the design
brought that down. The partition's configuration writes are posted, with
``cfg_req`` a one-cycle pulse, and a coefficient write takes about 5 to 6
cycles instead of about 37. The coefficient load at the start of a run is a
fraction of what it was, and the runs were shortened to match. The slot tables
and the channel status bytes also have one clock gate each, which leaves 255
gates in the design instead of 397. The kit models every gate with a UDP latch,
and these gates had taken about half of the simulation time.

The table gives the sign-off's mutant and coverage checks as ``make ci`` ran
them at commit 60991b5, with the eleven runs.

===================== ============== =================
mutant check          ``audio_part`` ``audio_shuffle``
===================== ============== =================
caught, all modules   27 of 30       29 of 30
caught, control logic 18 of 20       17 of 20
lines covered         98.3%          98.3%
branches covered      97.3%          96.6%
===================== ============== =================

The posted writes and the shared clock gates had left new survivors, and three
changes of the cases catch them. The model now answers coefficient reads,
interp_edge reads twelve coefficients back and reset_mid the gains, and workload
writes the channel status bytes last index first. The survivors below remain
open weaknesses of the bench.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Level
     - Place
     - Mutant
     - Why no run catches it
   * - ``audio_part``
     - ``part_config.sv`` line 85
     - bit 6 of the read data sent with a write acknowledge
     - The decoder never reads the data of a write acknowledge, so the bit
       cannot reach an output of the top.
   * - ``audio_part``
     - ``pending_buffer.sv`` line 73
     - ``count != DEPTH`` held at 1, so a full group takes one more packet
     - The overflow run fills the entries of a single group only, so the test
       is never decided in the others. Held in every group, the same change
       fails that run.
   * - ``audio_part``
     - ``rate_tracker.sv`` line 153
     - ``!entry_taken`` held
     - The test decides only in the period after a group's seventh miss in a
       row. No run has a group miss exactly seven periods and then take a
       packet, and a group that misses an eighth unlocks (bad_packets).
   * - ``audio_part``
     - ``filter_sequencer.sv`` line 540
     - bit 60 of the write mask while the history is cleared
     - Bits 63 to 58 and 31 to 26 of a history word are never read.
   * - ``audio_part``
     - ``filter_sequencer.sv`` line 255
     - the ``step_valid`` case match of the idle commit state held at 1
     - Not yet explained. Held for the whole branch, the same change fails every
       run, so the survivor acts on a narrower part of it.
   * - ``audio_shuffle``
     - ``clock_gate.sv`` line 11
     - clock inverted on one pending-buffer gate of ``u_part3``
     - The entry then loads on the falling edge, half a cycle early and with
       the same data, and it is read only after a later house pulse. A
       two-state bench with zero delays cannot see this.
   * - ``audio_shuffle``
     - ``mac_array.sv`` line 177
     - the ``hist_tag_delay`` compare held at 1
     - The word register then also loads in cycles with another read or none.
       Held in every partition, the change passed the nine runs that the
       bench had before lock_burst and slip_twice, so with the present read
       schedule the compare looks redundant. We have not shown that it is.
   * - ``audio_shuffle``
     - ``filter_sequencer.sv`` line 134
     - ``phase != CLEAR`` held at 1
     - Only a house pulse during clearing shows it, and no run drives one
       because the specification does not define what it does.
   * - ``audio_shuffle``
     - ``anc_formatter.sv`` line 185
     - slip-count saturation at 255
     - It needs 255 slips on one output, more than a run of this length can
       give.

What the bench does not cover
-----------------------------

Scan shift, the four-state reset run, gate-level runs from random starts and the
late change are run separately. The bench never writes a file and reads only its
case folder.

Sign-off checks
---------------

Beside the ``signoff`` command we run four checks of our own, written in
``checks.mk`` with the scripts in ``scripts/checks``. ``make checks`` runs all of
them at both levels, and ``make signoff`` runs it after the sign-off command,
followed by ``make checks-bad``. Every script ends with one line starting
``PASS`` or ``FAIL`` and exits non-zero on a fail. A missing tool, file or
report line, a line it cannot parse, a crash or a time-out also ends in
``FAIL``. Work files, logs and reports go to ``build/checks``.

``CHECK_STAGE`` selects the database (default ``6_final``), for example
``make scan-shift-part CHECK_STAGE=5_cts``. At ``6_final`` the checks read the
netlists and SPEF that the flow writes. At an earlier stage a netlist is written
from ``build/LEVEL/CHECK_STAGE.odb`` by ``write_netlist.tcl``, without fill,
decap and tap cells, to ``build/checks/LEVEL_CHECK_STAGE.v``.

=================== ========= ================================================ =========================
check               tool      input                                            time limit
=================== ========= ================================================ =========================
scan shift          Icarus    netlist of the stage, chain report of the level   3,600 s (``SCAN_SECONDS``)
four-state reset    Icarus    RTL in ``rtl/``                                   600 s
                                                                                (``FOUR_STATE_SECONDS``)
flat timing         OpenSTA   final netlists and SPEF of both levels            3,600 s per mode and
                                                                                corner (``FLAT_SECONDS``)
utilization, clocks OpenROAD  database of the stage, final SPEF at ``6_final``  1,800 s per corner
                                                                                (``FIGURES_SECONDS``)
=================== ========= ================================================ =========================

Scan shift
~~~~~~~~~~

``scan-shift-part`` and ``scan-shift-top`` simulate the netlist with
``test_scan_en`` high, reset inactive and every functional input idle, at a
40 ns clock. Each chain is fed its own pseudo-random stream, and the bench
compares every ``test_scan_out`` bit with the bit that went in one chain length
earlier. The lengths come from the flow's report
(``build/LEVEL/reports/scan_chains.txt``), which must list exactly four chains,
so a break or a length other than the reported one fails. The top's report also
lists its scan heads (``head chain N register NAME``), and each adds one flop to
the partition chain it leads. By default every
chain carries as many pattern bits as the longest chain has flops (``SCAN_BITS``
sets fewer), so each bit passes every flop of its chain. At the top the
partition netlist is linked in and the bench drives all 20 chains, 0 to 3 being
the top's own and 4p + 4 to 4p + 7 those of partition p.

The check also counts every flip-flop instance (``sg13g2_df*``, ``sg13g2_sdf*``)
in the netlists, except the spare cells (``spare_*``), and fails unless the
chain lengths add up to that count. At the top the count is the top's flops plus
four times the partition's.

The bench uses a private copy of the kit's cell models, written to the work
folder, in which the flip-flop outputs have 0.1 ns of delay. With the kit's
zero-delay models, a flop behind more clock buffers or a clock gate than its
chain neighbour takes its clock a delta cycle later and captures the
neighbour's new value, so Icarus loses bits behind a clock tree. The delay
stands in for the clock-to-output time, and the check shows connectivity and
shift order only. Hold on the chains is a
matter for the shift mode of timing, and capture, coverage and the reset pins of
the flops are not exercised.

Four-state reset run
~~~~~~~~~~~~~~~~~~~~

``four-state-part`` and ``four-state-top`` run the RTL of the level in Icarus
with ``tb/four_state_tb.sv`` and the kit's cell and SRAM models. Reset is held
low for the minimum of four cycles from time 0, at the 8.695 ns period with scan
enable low, every input idle and the ready inputs high. From the release of
reset, the outputs are checked for unknown bits at every falling edge. Outputs
that carry a word only while a qualifier is high are treated as data and
checked only then.

=============== ================================================ =========================================
level           checked in every cycle                           treated as data, checked only while
=============== ================================================ =========================================
audio_part      ``rx0_ready``, ``rx1_ready``, ``cfg_ack``,       ``cfg_rdata`` (``cfg_ack``), ``bank_addr``
                ``bank_we``, ``test_scan_out``                   and ``bank_wdata`` (``bank_we``)
audio_shuffle   ``anc_rxN_ready``, ``anc_txN_valid``,            ``anc_txN_data`` (``anc_txN_valid``),
                ``ctl_ready``, ``sts_valid``, ``test_scan_out``  ``sts_data`` (``sts_valid``)
=============== ================================================ =========================================

Ready (``rx0_ready`` in the partition, ``ctl_ready`` at the top) must rise
within 700 cycles. A short configuration follows, with register writes and reads
made as the top makes them in the partition and as control commands at the top,
where the four reads must return 12 status words, and 300 idle cycles end the
run. It passes when ready has risen, every access is answered within 3,000
cycles and no unknown value was seen. The result line gives the cycle, counted
from the end of reset, at which ready rose.

The run is on the RTL, not a netlist, and Icarus takes the ``else`` branch of an
``if`` on an unknown condition, so an unknown register can hide behind such a
branch. Internal registers are seen only through the outputs, and there is a
single reset from time 0. Resets in mid-traffic are in the bench's
``reset_mid`` run, in two states.

Flat timing
~~~~~~~~~~~

``flat-timing`` times ``audio_shuffle`` in OpenSTA with its four ``u_part``
instances linked from the partition netlist rather than from the partition's
timing views. The top SPEF is read for the top, and the partition SPEF once on
each instance. The session stops if there are not exactly four partitions, if
any net is partially annotated, or if a net with a load has no parasitics. There
is one session for each mode (``func``, ``shift``) and corner (slow at 1.08 V
and 125 C, fast at 1.32 V and -40 C with the SRAMs at -55 C), with propagated
clocks and the constraints of the mode (``constraints/audio_shuffle.MODE.sdc``).
Each session gives setup and hold WNS and TNS and the worst paths into and out
of a partition, with the scan ports in a group of their own because their port
budgets would hide the other crossings. The check passes when setup and hold WNS
are both at least 0 ns over all four sessions. Each session uses three threads
(``FLAT_THREADS``).

The ``func`` session at the slow corner also lists the top's side of every
partition port, as the partition's SDC counts it: for an input, the latest
arrival after the clock at the reference register, and for an output, how long
before the next edge (less the 0.26 ns uncertainty) the partition's driver must
switch. The check prints the worst of the four partitions for each port. These
are figures for the run records set beside the partition's budgets, and they do
not decide the check.

``flat-timing`` always reads the final SPEF. At an earlier stage
``flat-timing-estimate`` times the netlists without any parasitics, and with
ideal clocks up to ``4_place``. Its result line names the estimate, and it does
not count as sign-off. Neither form covers crosstalk, voltage drop or a typical
corner.

Utilization and clocks
~~~~~~~~~~~~~~~~~~~~~~

``clock-figures-part`` and ``clock-figures-top`` open the database of the stage
in OpenROAD, once per corner. They read the level's SPEF at ``6_final`` and
estimate parasitics from placement before it. The top also reads the partition's
timing views from ``build/audio_part``.

Utilization is the standard-cell area, fill, decap and tap cells excluded, over
the core less the macros with a 10 um halo (``FIGURES_HALO``) and the hard
placement blockages. Clock and repair buffers count as cells. The figure is
reported, with no limit.

The clock figures use the ``func`` constraints with propagated clocks, and the
SDC derate is removed so that insertion delays are nominal. The rise arrival at
every clock pin, midway between early and late, is grouped into registers,
SRAMs and, at the top, partitions, and the report gives the count, minimum,
mean, maximum and skew of each group. The SRAM clock advance is the mean
register arrival less the mean SRAM arrival. The check fails when the database
has fewer than one clock buffer or inverter per 100 register clock pins (``no
clock tree``) or when the SRAM clock advance at the slow corner is below 0.87 ns
(``FIGURES_MIN_ADVANCE``). Skew is reported without a limit. The table is kept
in ``build/checks/LEVEL_utilization_clock.txt``.

Broken inputs
~~~~~~~~~~~~~

``make checks-bad`` runs each check on an input broken by
``scripts/checks/break_input.sh``. A target passes only when the check fails and
its last ``FAIL`` line matches the expected reason. A check that passes the
broken input, or fails for another reason, fails the target. The log is kept in
``build/checks/TARGET.log``.

========================== ===================================================== ===================================
target                     broken input                                          expected ``FAIL``
========================== ===================================================== ===================================
``scan-shift-part-bad``    partition netlist with the scan input of the 1000th   ``1 of 4 chains``
                           scan flop tied to 0, 64 pattern bits
``four-state-part-bad``    RTL without the reset of ``rx_ready`` in              at least one unknown value
                           ``audio_part``
``four-state-top-bad``     RTL without the reset of ``clear_done`` in            at least one unknown value
                           ``reset_sync``
``flat-timing-bad``        ``func`` constraints with a 4 ns clock, timed as an   negative setup WNS in ``func``
                           estimate
``clock-figures-part-bad`` ``build/audio_part/4_place.odb``, before the clock    ``no clock tree``
                           tree
========================== ===================================================== ===================================

The top's scan shift and clock figures use the same scripts as the partition's
and have no broken-input target of their own.

The Makefile's ``top-abstract-same`` stops the top's ECO when the routed
partition's abstract differs from the implementation abstract the top was
routed with. Run by hand against an abstract written before the obstructions
spanned the outline (obstructions over the occupied area only), it reported the
first differing line (``RECT 0 0 1199.52 1958.04`` against
``RECT 4.8 3.15 1199.669 1958.04``) and failed; it has no broken-input target.

Results of the checks
~~~~~~~~~~~~~~~~~~~~~

=================== ============== ====================== ====================================================== =====
check               level          database               result                                                 time
=================== ============== ====================== ====================================================== =====
scan shift          audio_part     ``4_place``            PASS, 4 chains of 2,300, 9,200 of 9,200 flip-flops     189 s
                                                          on a chain
scan shift          audio_part     ``5_cts``              PASS, 9,200 of 9,200 flip-flops on a chain             254 s
scan shift          audio_shuffle  ``4_place``            FAIL, all 20 chains shift, 62 top flip-flops on no     -
                                                          chain
four-state reset    audio_part     RTL                    PASS, ready 513 cycles after reset, no unknown value   -
four-state reset    audio_shuffle  RTL                    PASS, ready 516 cycles after reset, no unknown value   -
utilization, clocks audio_part     ``5_cts``              utilization 69.0%, register skew 0.594 ns at slow      -
scan shift          audio_part     ``6_final`` (P3)       PASS, 9,200 of 9,200 flip-flops on four chains of      234 s
                                                          2,300
utilization, clocks audio_part     ``6_final`` (P3)       utilization 69.3%, register skew 0.708 ns slow and      -
                                                          0.386 ns fast, SRAM advance 1.082 ns slow, 0.517 fast
scan shift          audio_shuffle  ``6_final`` (T3)       PASS, 20 chains, 41,918 of 41,918 flip-flops of both   2042 s
                                                          levels on a chain
flat timing         both           ``6_final`` (T3)       FAIL, setup WNS -2.498 ns func slow (inside the        565 s
                                                          partitions), hold WNS -0.061 ns func fast from
                                                          partition outputs into top registers
utilization, clocks audio_shuffle  ``6_final`` (T3)       band utilization 58.0%, register skew 1.248 ns slow,   -
                                                          0.598 ns fast, bank advance 0.988 ns slow
=================== ============== ====================== ====================================================== =====

The 62 flip-flops off the top's chains, of 5,118 in the top, had been sized up
to ``sg13g2_sdfrbpq_2`` by synthesis, and the stitcher then took only the ``_1``
size. It now stitches every size of the scan flop (run T3). The partition's
utilization after clock tree synthesis includes the clock buffers.
