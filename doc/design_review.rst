Design review
=============

Rows whose tests have not yet run are marked as such in the status column. Run
names (S1, P1 to P6, T1 to T4, B1, B2, E1) refer to the run records.

Before design work the plan was checked by working concrete cases through it and
recomputing its budgets. Rows R1 to R13 are the faults found then, and rows S1
to S6 come from a second review of the revised plan. The Interface specification
and the design plan carry every fix. Bench runs are given by their test names,
and "flow run" means the implementation run that measures the figure.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 16 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With two pending entries per group, up to five samples of a group wait at
       1080p/24 before the tracker commits them. The parser then held
       ``rxN_ready`` low for up to a house period, and the other three groups of
       the input missed their commits.
     - high
     - Five entries per group, derived in the design plan from 1080p/23.98 and the
       9,000-cycle commit delay. A full group drops the new packet and counts it.
       ``rxN_ready`` never falls because of pending state.
     - hd_1080p24_gap, overflow
     - passed (B1)
   * - R2
     - Channel status was carried from the inputs through the filter. The output
       block start never matches the source's 192-frame block, and commits of 0
       or 2 samples shift it further, so every output failed its CRCC. Parity
       was stale after filtering.
     - high
     - The formatter regenerates channel status from one configured 24-byte
       block, with its CRCC and the block start on ``house_block``, and
       recomputes parity. Only V and the check result travel with the sample.
     - workload (a whole 192-frame block on every output)
     - passed (B1)
   * - R3
     - A formatter read ``house_slot - 4`` live. A house pulse in the middle of an
       output sample took groups 2 and 3 from the next sample, and one sample
       was never sent.
     - high
     - Each formatter latches its read slot for a whole output sample and
       advances it once per sample sent. It falls up to 11 slots behind, then
       jumps back and counts a slip.
     - house_phase
     - passed (B1)
   * - R4
     - The formatters had no line or field timing, so they could not place
       packets, give clock-phase words or send control packets once per field.
       Input clock-phase words were useless without the input's line start.
     - high
     - ``house_line`` and ``house_field`` are added and distributed by
       ``house_sync``. Input streams carry the EAV of each line, time-stamped by
       the parser.
     - line_field
     - passed (B1)
   * - R5
     - A coefficient reload is 2,048 writes over several house periods, so all 32
       channels of the partition ran with a mix of old and new taps.
       ``u_coef`` has no room for a second set.
     - medium
     - A mute bit per partition, set around a load, writes zeros marked invalid.
       Writes can go to all four partitions at once.
     - coef_reload
     - passed (B1)
   * - R6
     - Reset left the histories and banks holding old or random data. Outputs
       were noise for 64 periods, a group without a source stayed noise, and
       gate-level runs from random starts could not be checked.
     - high
     - After reset both levels write zeros marked invalid into every history
       and bank word (512 cycles), and the ready outputs stay low until then.
     - reset_mid, four-state reset run, gate-level runs from random starts
     - bench passed (B1); four-state run passed at both levels on the frozen
       RTL, ready 513 cycles after reset in the partition and 516 at the top,
       no unknown value (``four-state-part``, ``four-state-top``, see
       Verification); gate-level runs passed 18 of 18 at both levels, the nine
       bench runs on the synthesis and the final netlist, each from three
       random start states and from all ones (sign-off ``gatesim``, P3 and T3)
   * - R7
     - Clock gates opened only for ``test_scan_en``. Registers that load once
       per house pulse missed a short synchronous reset and stayed unknown.
     - high
     - The gate opens for the functional enable or a registered reset-active
       signal.
     - four-state reset run, reset_mid on the netlist
     - passed: four-state run at both levels, no control output unknown
       after a minimum-length reset (see Verification); reset_mid among the
       gate-level runs on the synthesis and final netlists of both levels, from
       random starts (P3, T3)
   * - R8
     - ``rst_n`` was registered at the top and again in each partition, so the
       skid buffers and decoder raised ready a cycle or more before the parsers
       left reset.
     - high
     - ``reset_sync`` gives all registers of both levels the reset three cycles
       after the port, and the ready outputs of the top wait for the clearing
       of the partitions.
     - reset_mid, at the minimum reset length, with an access in the first
       cycle after ready rises
     - passed (B1)
   * - R9
     - SRAM input hold was budgeted at the fast-corner figure. At the slow
       corner ``A_DIN`` and ``A_BM`` need 1.05 ns and ``A_ADDR`` up to 0.97 ns
       against about 0.35 ns of flip-flop clock-to-output, so the 420 data,
       mask, address and enable inputs of a partition missed hold by up to
       0.77 ns.
     - high
     - The SRAM clock pins hang on the tree 0.9 ns (slow corner) ahead of the
       register leaves, and the rest is repaired at both corners.
     - flow run: routed timing at both corners, with the SRAM clock advance in
       the run record
     - advance 0.97 to 1.00 ns slow and 0.37 to 0.43 ns fast, hold +0.065 ns
       after repair on the clock-tree database (P2); routed (P3): advance
       1.082 ns slow and 0.517 ns fast, worst hold into the memories' address,
       data and mask pins +0.090 ns fast and +0.190 ns slow
       (``flow/scripts/report_sram_paths.tcl``, flow extraction); sign-off's
       hold at both corners passed in P3
   * - R10
     - With two commits at one pulse, the first failing and the second good,
       gating only the first write left a 64-period-old sample in the ring and
       still advanced the pointer by two. The late change would have needed
       tens of gates on hold-critical pins.
     - medium
     - Each commit slot has its own write flag. Its ring position is the pointer
       plus the earlier flagged slots, and the sample is driven on both data
       halves with the mask choosing one. The change is one gate per slot.
     - bad_packets on the frozen design; failed_hold on the ECO
     - bench passed (B1), but bad_packets commits its failing packets only
       at the last two pulses, so their effect never reaches the outputs;
       the ECO's directed case failed_hold passes on the patched RTL and
       fails on the frozen RTL (``make eco-bench``, ``make eco-bench-frozen``);
       the ECO's three cells went in on P4 without moving a cell (frozen
       check passed); on P6 (run E1) the ECO's sign-off run passed
       ``frozen``, ``equiv`` against the resynthesized patched RTL, the
       patched bench with failed_hold, its gate-level runs and its goals
   * - R11
     - ``u_coef`` is 784 um wide but the band between the history memories was
       about 500 um. 124 of its pins lay under the history memories, up to
       140 um from the band, with 20 um of rows for their registers.
     - medium
     - The partition is about 1,000 um wide, with a channel of about 80 um above
       ``u_coef`` whose rows hold the capture registers.
     - flow run: floorplan check of the ``u_coef`` output to register distance,
       read path slack
     - distance passed (P1, P2); routed read path slack (P3, slow corner,
       flow extraction): ``u_coef`` +2.090 ns, ``u_hist0`` +2.052 ns,
       ``u_hist1`` +2.041 ns
   * - R12
     - A partition step of 930 um is not a whole number of 0.48 um tracks, so
       two of the four copies had their pins half a track off the top's tracks.
     - medium
     - Partition width, channel and die margin put every partition origin on
       the track and row grid.
     - flow run: CI floorplan check of the four origins, top routing without a
       pin-access fault
     - origins on the grid (T1, T2, T3); the top's detailed routing reached no
       violation with no pin-access fault at the partitions' pins (T3), and
       sign-off's routing check passed on it
   * - R13
     - The estimate of 4,800 flip-flops and 430,000 um2 was low. The planned
       registers already passed 5,100, each scan flip-flop needs a tie cell, and
       eight separate tracker loops would cost thousands of cells.
     - medium
     - One tracker datapath over eight saved states, interpolation interleaved
       with the MACs, and a recount at 6,000 flip-flops and 540,000 um2. The
       outline is derived again after the first synthesis.
     - flow run: first synthesis, cells and area per unit in the run record
     - done (S1)
   * - S1
     - The read slot runs four slots behind the write, yet a sample was to go
       out in the line after the pulse that wrote it, four periods too early,
       with no rule for its clock-phase word or block start.
     - high
     - A slot is due at the pulse four periods after its write and is sent as
       the sample of that pulse, with the clock phase and channel status frame
       of that pulse.
     - line_field, workload
     - passed (B1)
   * - S2
     - Interpolation at phase 31 needs coefficients of a phase 32, which do not
       exist.
     - high
     - ``h[32][k] = h[0][k+1]`` and ``h[32][63] = 0``, and the host loads
       ``h[0][0] = 0``.
     - interp_edge
     - passed (B1)
   * - S3
     - A packet that failed its check still moved the tracker by its instant,
       so one corrupted clock-phase word could pull the loop.
     - medium
     - The error of a failing entry is taken as 0, and a failing head entry
       never locks a group.
     - bad_packets
     - passed (B1)
   * - S4
     - An output stalled in the middle of a sample kept reading a slot that its
       partition was overwriting, so one packet set mixed two samples.
     - medium
     - The formatter completes that sample with zeros marked invalid, reads the
       bank no more for it and slips.
     - house_phase
     - passed (B1)
   * - S5
     - Formatters sent audio packets in the line after the switching point,
       where they are not allowed.
     - high
     - Two barred line indices (top registers ``0x121`` and ``0x122``) hold a due
       sample to the next line with ``mpf`` set.
     - line_field
     - passed (B1)
   * - S6
     - Clock-phase words were converted with the 74.25 MHz ratio for the
       74.25/1.001 MHz formats as well, so instants and output words were off
       by 0.1%.
     - medium
     - A rate bit per input (partition register ``0x1000``) and one for the
       formatters (top register ``0x120``) select the ratio.
     - line_field (the only run at 74.25/1.001 MHz)
     - passed (B1)
