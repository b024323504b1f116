Design plan
===========

``audio_shuffle`` is the audio subsystem of an eight-by-eight HD-SDI router. It
takes the embedded audio of eight inputs, locks each audio group to house timing
and sends any of its 128 channels in any of the 128 slots of eight outputs. Input
and output streams are 10-bit ancillary word streams on the north edge, the
control and status streams are on the west edge and the house strobes come in on
the east edge. Everything runs on one clock, ``clk``, at 115 MHz (8.695 ns).

The top holds four copies of the hardened partition ``audio_part``, each serving
two inputs, and the common logic that maps channels to slots and rebuilds the
output packets. What is seen at the ports and registers is given in the Interface
specification. This plan explains how the design meets it and derives the main
sizes and margins.

Sample path
-----------

A sample goes through these steps:

1. The parser of its input checks the packet's checksum and ECC, takes the four
   24-bit samples with their V bits and turns the clock-phase word into an
   instant in ``clk`` cycles, counted from the time-stamped line start.
2. The samples wait in their group's pending buffer with the instant and the
   packet's check result.
3. At each house pulse the rate tracker steps through the eight groups of the
   partition. A locked group commits the samples whose instants are at least
   9,000 cycles old and works out the fractional phase of the output instant.
4. The filter sequencer writes the committed samples into the history memories.
   Then, group by group, it interpolates the 64 coefficients for that phase and
   runs the 64-tap filter of the group's four channels.
5. The rounded results, with their V and error bits, are written into the
   partition's bank in the top at the ring slot of the current house period.
6. Four house periods later the sample is due. Each formatter reads its 16 slots
   through the crossbar, regenerates channel status and parity, and sends one
   packet per group in the first line after the due pulse.

So a sample leaves about 9,000 cycles plus four house periods after its instant,
whatever the input format and source clock.

Partition
---------

==================== ============== ==============================================================
unit                 count          job
==================== ============== ==============================================================
``anc_parser``       2              line time stamps, packet checks, samples and instants
``pending_buffer``   8 groups       five entries per group, each four samples, V bits, instant, ``ok``
``rate_tracker``     1 datapath     one second-order loop per group, eight saved states
``mac_array``        1              ``LANES`` lanes of a two-stage 24 x 16 multiplier and 40-bit accumulators
``filter_sequencer`` 1              history commits, then interpolation and MACs group by group
``part_config``      1              partition registers, coefficient port, mute bit
``bank_writer``      1              registered bank write port, registered again beside the bank
==================== ============== ==============================================================

============ ================================= ===============================================
instance     macro                             contents
============ ================================= ===============================================
``u_hist0``  RM_IHPSG13_1P_512x64_c2_bm_bist   history of channels 0 and 1 of every group
``u_hist1``  RM_IHPSG13_1P_512x64_c2_bm_bist   history of channels 2 and 3 of every group
``u_coef``   RM_IHPSG13_1P_512x64_c2_bm_bist   32 phases of 64 taps, four 16-bit taps a word
============ ================================= ===============================================

A history word holds two consecutive samples of one channel, one per 32-bit half.
Each channel owns 32 words, which is a ring of 64 samples and one filter
window, so a memory holds 16 channels. A commit drives the sample on both halves
of the data input and the bit mask picks the half.

The four channels of a group use the same interpolated coefficient at the same
tap, so the lanes work side by side on channels of one group. Interpolation is
interleaved with the MACs tap by tap. Each coefficient is interpolated once per
group and used at once by all four channels, and only a few interpolated
coefficients are ever queued.

Pending depth
~~~~~~~~~~~~~

A packet travels in the line after the one in which its sample was taken. When
that line is barred, which is the line after the switching point (index 7, and
569 in an interlaced frame), it travels one line later. Packets in horizontal
blanking start right after the EAV, line number and CRC words, and we take the
oldest sample to come first, so the four packets of the oldest sample in a line
end within 132 words of the EAV. The worst lag from an instant to the end of its
packet is therefore two lines plus 132 words.

The tracker step of the pulse that commits a sample comes at the earliest 9,000
cycles after its instant and sees only packets that ended 8 cycles before it.
A packet must therefore end within 8,992 cycles of its instant:

=========================== ============ ======================== ===============
format                      line, cycles two lines + 132 words    margin, cycles
=========================== ============ ======================== ===============
1080p/23.98                 4,263.5      8,731.7                  260
1080p/24                    4,259.3      8,723.0                  269
1080i/25, 1080p/25          4,088.9      8,382.2                  610
1080i/30, 1080p/30          3,407.4      7,019.3                  1,973
720p/50                     3,066.7      6,337.8                  2,654
720p/60                     2,555.6      5,315.6                  3,676
720p/30 (not supported)     5,111.1      10,426.7                 -1,435
=========================== ============ ======================== ===============

The 1/1.001 rates differ from their neighbours by less than 10 cycles. We
support the 1080-line formats at 23.98 to 30 frames and the 720-line formats at
50 to 60 frames. 720p at 24 to 30 frames has lines of 44 us and more, and its
barred line would make samples late, so it is not supported. The worst supported
format is 1080p/23.98, which leaves 260 cycles, room for about 160 words of
other ancillary packets ahead of the audio.

The delay then sets the depth. An entry stays from the end of its packet until
the tracker takes it. When a packet ends, the entries of its group are the
samples whose instants are later than ``t`` of the last pulse and that have
arrived. An arrived sample's instant lies at least 59 cycles in the past,
because its packet ends at least 38 words after the EAV that follows its
instant. We take the input streams to carry their words at the video word rate,
as they come from the deserializer. The last pulse is less than one house period
(2,396 cycles) old, so the window spans less than 9,000 + 2,396 - 59 = 11,337
cycles. Five source periods of a source within 0.1% of 48 kHz take at least
11,968 cycles, so no more than five samples fit in the window, and five entries
per group are enough.

This holds only if a pulse's commits leave the buffer before a packet that ends
after the pulse is counted against them. Working the same window from the oldest
committed sample gives a deadline of 11,968 - 11,337 = 631 cycles after the
pulse, less the phase error of the loop in lock, a few cycles. The Interface
specification therefore requires committed entries to be freed within 600
cycles of the pulse. We first had the output instant 9,600 cycles behind the
pulse, which left only 31 cycles for this and would have needed a sixth entry.
A source further off than 0.1% still locks within the loop's range of 2,300 to
2,500 cycles, but it may fill its five entries, and then the new packet is
dropped and counted.

All of this is the steady state of a locked group. Lock-up needs its own
argument. Say a group locks at the pulse ``P``, with ``t = P - 9,000``. It had
no entry at its previous step, or it would have locked then (a failing head is
discarded, see below). So every entry it holds ended after that step, less than
2,396 + 8 = 2,404 cycles before ``P``. With the worst lag of 8,732 cycles from
an instant to the end of its packet (1080p/23.98 in the table above), a due
entry, one whose instant is at or before ``t``, has its instant within
(P - 11,136, P - 9,000]. That span is under 2,136 cycles, less than one source
period (at least 2,393.4 cycles at +0.1%). So at most one entry is due at a
lock, and the lock step commits it. After the lock step no entry has its
instant at or before ``t``, which is where the steady state starts, and the
argument above holds from there.

Before the lock the group holds entries and commits nothing. A packet that ends
at ``T``, before the pulse, finds only entries that ended after the previous
step, with instants within (P - 11,136, T - 59]. That is less than 11,077
cycles, so at most five samples fit, as above.

The commit in the lock step matters. Without it a due head entry stays until
the next pulse and the window grows by one house period. The line after the
barred line, which brings up to four samples of a group at once, can then bring
a sixth entry, and the packet is dropped. A sixth entry per group would also
cure this, but it costs 8 x 125 more flip-flops a partition, so we commit at
the lock instead.

The lock-up bound assumes that the packets before the lock pass their checks.
Each step discards at most one failing head, so after failing packets older
entries can remain when the group locks, and the bound does not hold. Such
drops are counted like any other.

A lock step takes up to three more tracker cycles for its group than a step of
a locked group, because the head entry goes through the compare again before
its commit. If all eight groups lock at one pulse, that is 24 cycles before the
first MAC read (first row of the table below), which come out of the margin of
973 cycles at two lanes (1,613 at four).

Schedule of a house period
~~~~~~~~~~~~~~~~~~~~~~~~~~

A house period is 2,396 cycles at 8.695 ns, or 2,395.8 at exactly 115 MHz, and we
budget 2,395. Per group the sequencer has 64 interpolations and 4 x 64 MACs,
which is 320 multiplies. A history word gives two taps of one channel and a
``u_coef`` word four taps of one phase, so neither memory limits the lanes.

=============================================== =========== ===========
cycles                                          LANES = 2   LANES = 4
=============================================== =========== ===========
pulse to first MAC read                         40          40
interpolation and MACs, per group               160         80
pipeline fill and drain, per group              12          12
eight groups                                    1,376       736
rounding and bank writes of the last group      6           6
pulse to last bank write                        1,422       782
margin to 2,395 cycles                          973         1,613
=============================================== =========== ===========

The first 40 cycles cover the house latency of three cycles, the tracker's
commit pass, the history writes of up to 16 commit slots (two words each, both
memories at once) and the division of group 0.

At two lanes, lane 0 serves channels 0 and 1 from ``u_hist0`` and lane 1
channels 2 and 3 from ``u_hist1``. Per pair of taps each lane interpolates one
coefficient, does four MACs and reads two history words in five cycles. At four
lanes each lane serves one channel, and per four taps the lanes do 4
interpolations and 16 MACs in five cycles while each history memory gives four
words. A window that starts in mid-word costs a channel a 33rd read, and phase 31
(whose upper neighbour ``h[32][k] = h[0][k+1]`` straddles words) costs ``u_coef``
one more, which both schedules absorb.

Three lanes are not used. Each tap carries five jobs (four MACs and one
interpolation), which do not split evenly over three lanes. With a fixed channel
per lane the busiest lane has 128 of them, only 20% fewer cycles than two lanes
for half as many multipliers again. Spreading the jobs evenly would rotate the
channels over the lanes tap by tap, so that each lane needs accumulators for all
four channels and a read path from both history memories.

We do not overlap groups in the pipeline. It costs 96 cycles a period and keeps
the sequencer simple. The idle time after the last bank write is when held
coefficient reads run. Coefficient writes do not wait for it. The filter reads
``u_coef`` in three cycles of every ten, so a write takes the next free cycle and a
host load of all 2,048 coefficients runs at the pace of the control stream, at
most six cycles a write, whether or not the partition is filtering. The bench
reports the worst period of the workload as ``FIGURE mac_cycles N``, and
register ``0x1040`` gives the same figure.

Top level
---------

=================== ======= ===========================================================
unit                count   job
=================== ======= ===========================================================
``rx_skid``         8       two-entry skid buffer per input, in the north band
``house_sync``      1       east-edge strobe registers, ``house_slot``, equal-latency distribution
``reset_sync``      1       west-edge reset register and equal-latency distribution
``sample_bank``     4       RM_IHPSG13_2P_512x32_c2_bm_bist, 32 channels x 16 ring slots
``slot_crossbar``   1       slot tables, a read arbiter beside each bank, a return bus per bank
``anc_formatter``   8       output packets, channel status, clock-phase words, control packets
``config_decoder``  1       control commands, top registers, partition requests, status answers
=================== ======= ===========================================================

Port A of each bank takes its partition's 32 writes per period and port B serves
the crossbar. A formatter's request reaches its sample word in six cycles
(request register, arbiter, bank read, read-data capture, return register and
formatter capture), against the specified seven. The eight outputs make 128
reads per period in all, so even with all slots mapped to one bank the arbiter
has about eighteen times the bandwidth needed.

Clocks, resets and modes
------------------------

========== ================================ ============================================
name       kind                             value
========== ================================ ============================================
``clk``    the only clock, at both levels   8.695 ns in ``func``, 40 ns in ``shift``
``rst_n``  synchronous reset, active low    at least 4 cycles at the port
``func``   functional mode                  ``test_scan_en`` at 0 by case analysis
``shift``  scan shift mode                  ``test_scan_en`` at 1 by case analysis
========== ================================ ============================================

``clk`` enters at the centre of the north edge. The top-level tree runs to the
four partition ``clk`` pins, the banks and the top registers. Each partition
builds its tree from its ``clk`` pin, so the four copies are alike and the top
has to reach four pins with equal latency. The top-level tree takes the
insertion delay measured in the partition clock tree run, so that the top port
registers line up with those of the partition within the skew allowed at port
registers.

Clock gates are ``clock_gate`` wrappers around sg13g2_slgcp_1. The flow platform
lists that cell as don't-use so that synthesis never infers one, and our flow
keeps the instances in the wrapper as they are. A gate serves a whole register bank that is
written as a unit or from one source: one per output's slot table and one for the
channel status bytes, for example, where each entry keeps its value through a
multiplexer unless it is the one addressed. These banks are written only during
configuration, so a gate per bank keeps almost all of their clock power off while
keeping the gate count and the number of gated clock nets small.

The reset pipeline follows the Interface specification, section "Reset and
clearing". ``rst_n`` is registered at the west edge and registered again in
``reset_sync`` (``rst_n_dist``), which drives every partition and top unit, and
it is captured once more at the partition pin or the unit input. So all
registers see reset three cycles after the port. With ``rst_n`` first high at
the port in cycle ``c``:

=================== ========================================================
port cycle          event
=================== ========================================================
c - 4 to c - 1      ``rst_n`` low at the port, the minimum of four cycles
c - 1 to c + 2      all registers see reset
c                   the registered reset-active signal holds the clock gates open
end of c            gated registers take their reset values
c + 1, c + 2        margin for the distribution registers
c + 3 to c + 514    512 cycles of clearing, histories and banks
c + 516             all ready outputs are high, 516 cycles after reset ends
=================== ========================================================

``u_reset`` ends clearing with ``clear_done`` and raises ``clear_soon`` one
cycle before it. Each formatter registers ``clear_soon`` into a copy of
``clear_done`` of its own, which equals the one in ``u_reset`` in every cycle.
The copy keeps the die-wide wire of the broadcast off the formatters' logic
paths, which missed setup by 0.075 ns in run C2 when they took ``clear_done``
straight from ``u_reset``.

Each partition has four scan chains of 2,300 flip-flops and the top four of
1,279 or 1,280 (runs P3 and T3). The four chains of the top use
``test_scan_in[3:0]`` and ``test_scan_out[3:0]``, and partition ``p`` uses bits
``4p+7`` to ``4p+4``. Each partition chain starts at the top on a scan head, a
scan flip-flop of the top beside the west pins (``scan_head[15:0]``) that takes
its port's bit in both modes, so seen from the ports a partition chain is one
flip-flop longer than inside the partition. The partition views keep their scan
arcs in ``func``, and without the head the route of up to 3.8 mm to the far
partition did not fit after the 4.3 ns port budget (run C2, -0.340 ns on
``test_scan_in[18]``). A load of the longest chain takes 2,301 x 40 ns = 92 us
at 25 MHz.
In ``shift`` the SRAM enables are held off and the top ports have 10 ns of input
or output delay.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition area follows from its cells at 53% utilization of the core less
the macros and their 10 um halos. The core is the outline less ten sites
(4.80 um) at the west and east and one row (3.78 um) at the south and north. The
three memories stand on the core edge, so each halo is counted on three sides.
Utilization is measured by a script of the project. The cell area below is the
estimate before synthesis. The floorplan script repeats these steps on the
synthesized netlist, so the first synthesis run sets the outline from its
measured area.

======================================= ===========================================
item                                    value
======================================= ===========================================
three 512x64 macros                     3 x 784.48 x 191.34 = 450,307 um2
the same with halos on three sides      3 x 804.48 x 201.34 = 485,922 um2
cells, estimate before synthesis        540,000 um2
core width                              999.84 - 2 x 4.80 = 990.24 um
core height at 53%                      (540,000 / 0.53 + 485,922) / 990.24 = 1,519.6 um
core height in rows                     403 rows, 1,523.34 um
outline                                 999.84 x 1,530.90 um
utilization                             52.8%
======================================= ===========================================

The estimate counts 6,000 sg13g2_sdfrbpq_1 flip-flops at 63.50 um2, each with a
sg13g2_tiehi (7.26 um2) for its unused reset, and 12,000 other cells of about
9.6 um2 on average. The width, 2,083 tracks of 0.48 um, is set by the memories.
``u_coef`` (784.48 um) fits along the south edge with its halos, and the two
history columns leave a middle band of 588 um for the MAC lanes. Where the
macros need more height than the cells, which happens below a north band of
150 um, the script keeps the taller outline and reports the lower utilization.

Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis (run S1) replaced the estimate. A partition has 39,675 logic
cells and 9,202 registers at ``LANES = 2``, the smallest lane count and also the
smallest design, and the top's own logic has 23,701 cells. The planned size is
corrected to these figures: about 182,000 cells in all instead of 81,000. Most of
the difference is registers the estimate left out, above all the 5,000 bits of
the pending buffers.

The floorplan script takes the cell area after the scan swap, with a tie cell for
each scan flip-flop, and chooses the partition width so that the top comes out
about 2:1 with every partition origin on the track grid.

======================================= ===========================================
item                                    value (run P1)
======================================= ===========================================
cell area after the scan swap           919,224 um2
partition outline                       1,176.48 x 1,912.68 um (2,451 tracks wide)
partition core                          1,166.88 x 1,905.12 um
north band of the partition             848.5 um
utilization after placement             55.6% (project check script)
top die                                 4,836.96 x 2,332.26 um, ratio 2.07
top north band                          370.4 um
======================================= ===========================================

These figures supersede the estimate above.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is derived once more on the frozen RTL, with the corner pockets
beside ``u_coef`` counted as blocked. Those pockets reach the rest of the
partition only through the channel, and in the first routed run their cells
overflowed the global router over the memories, so they take no cells. The
floorplan script does the sum below and the floorplan check measures the
result.

======================================= ===========================================
item                                    value
======================================= ===========================================
cell area after the scan swap           918,556 um2, tie cells included
core width                              1,199.04 - 2 x 4.80 = 1,189.44 um
memories with halos on three sides      3 x 804.48 x 201.34 = 485,922 um2
history memories' lower edge            72 rows, 272.16 um above the core edge
two corner pockets                      2 x 192.48 x 262.16 = 100,921 um2
core height at 53%                      (918,556 / 0.53 + 586,843) / 1,189.44 = 1,950.47 um
core height in rows                     516 rows, 1,950.48 um
partition outline                       1,199.04 x 1,958.04 um, 2.348 mm2
utilization after placement             53.2% entering placement, 55.7% placed (project check script, build C13)
top die                                 4 x 1,199.04 + 3 x 30.24 + 2 x 20.16 = 4,927.20 um wide
top die height                          1,958.04 + 370.44 band + 2 x 22.68 = 2,373.84 um
top die area                            11.70 mm2, ratio 2.08
======================================= ===========================================

After the clock tree the partition's standard cells take 69.0% of the same
area. Most of the growth is the tree itself (4,162 sg13g2_buf_16, about
189,000 um2) and 2,278 hold delay cells, so a smaller clock buffer for the
leaves is the first thing to try when the partition is next implemented.

Partition placement
~~~~~~~~~~~~~~~~~~~

The three memories face the MAC logic. Coordinates are from the partition origin,
as the floorplan script places them in the outline at RTL freeze.

============ ============== ================= ==================================
instance     orientation    lower left, um    pins
============ ============== ================= ==================================
``u_coef``   MX             (207.36, 3.78)    facing north, into the channel
``u_hist0``  R90            (4.80, 275.94)    facing east, into the middle band
``u_hist1``  MX R90         (1002.90, 275.94) facing west, into the middle band
============ ============== ================= ==================================

``u_hist1`` is mirrored rather than turned the other way, so both history
memories have their address and data bits in the same order from south to north.
From south to north the partition holds ``u_coef``, a channel of 80.8 um between
the macros (60.8 um of rows inside the halos), the history memories with the
middle band between them, and a north band of 893.8 um. The MAC lanes, read-data
capture registers and history write logic are in the middle band. The parsers,
pending buffers, tracker, configuration and bank writer are in the north band,
next to the pins.

At 1,199.04 um the middle band is 806.7 um wide between the history memories
(786.7 um between their halos), so ``u_coef`` (207.36 to 991.84 um) lies wholly
below it and none of its pins is under a history column. The floorplan check
still holds every read-data capture register within 120 um of its pin.

All 131 pins of ``audio_part`` are on Metal4 on the north edge, at a 1.44 um
pitch from 20.16 to 207.36 um from the west corner, inside the pin region that
the floorplan script allows (20.16 to 260.16 um) and below the gap beside the
bank. Their order follows the logic inside, with the bank bus at the east end,
nearest the bank. The Integration notes list them by group.

Top outline
~~~~~~~~~~~

The partitions stand side by side along the south edge, partition 0 at the west,
all four placed R0. Each partition origin must lie on the 0.48 um Metal2 and
Metal4 track pitch, the 0.42 um pitch of the horizontal layers and the 3.78 um
row grid, so the four copies see the top-level tracks alike. The floorplan script
makes its tracks from the technology LEF pitches. The stock track file of
the flow platform uses 0.42 um for Metal2 and Metal4, and would break this.

The top floorplan script reads the partition's size from its abstract and
derives the rest. The figures below are those of build C13. The RTL of release
1.2 gave one track more (1,199.52 um). The script widens the partition a track
at a time until the top is at least twice as wide as it is high, and the
smaller cell area of this RTL gets there one track sooner.

====================== ======================================================
item                   value
====================== ======================================================
partition              1,199.04 x 1,958.04 um, 2,498 tracks by 518 rows
channel                30.24 um, 63 tracks
partition step         1,229.28 um, 2,561 tracks
partition origins      x = 20.16 + 1,229.28 p, y = 22.68 um
die width              2 x 20.16 + 4 x 1,199.04 + 3 x 30.24 = 4,927.20 um
north band             370.44 um, 98 rows
die height             22.68 + 1,958.04 + 370.44 + 22.68 = 2,373.84 um
die area, ratio        11.70 mm2, 2.08:1
four partitions        9.39 mm2, 80% of the die
====================== ======================================================

The north band is sized for the top's own cells at 50% of what the banks and
their halos leave free, but never less than 120 um of rows above the banks.
On the 499,486 um2 of cells of T3's floorplan (after the scan swap) the first
rule gives 342.7 um, so the second sets the band: 219.77 um of bank, 20 um of
halo and 120 um of rows, rounded up with the halo to 98 rows.

From south to north the band holds 11.34 um of halo between the partitions and
the banks, the banks (219.77 um) and 139.33 um of rows under the north pins,
129.33 um of them clear of the banks' halos.
Each bank is placed MX with its pins facing north, its east edge 10.03 um inside
that of its partition. The gap west of each bank is 504.0 um wide and carries
the signals of its partition, whose pins lie in its first 210 um. Formatters sit
under their ``tx`` pins, the skid buffers of each partition's inputs at the
north end of its gap, the crossbar arbiters and return
registers beside each bank, the configuration decoder and reset register at the
west end and ``house_sync`` at the east end.

The banks and their halos leave about 1,134,000 um2 of the band. The top's
cells of T3's floorplan take 44% of it. The first synthesis (run S1) counted
23,701 cells against the 13,000 planned, and after routing the project script
reads 58.0% (standard cells over the core less macros, halos and blockages,
run T3). The rest is left for the partition buses and the long distribution
routes along the band.

Timing plan
-----------

SRAM timing
~~~~~~~~~~~

These figures are read from the Liberty files of RM_IHPSG13_1P_512x64_c2_bm_bist
(views ``slow_1p08V_125C`` and ``fast_1p32V_m55C``), from the ``cell_rise`` and
``cell_fall`` tables of ``A_DOUT`` and the ``hold_rising`` and ``setup_rising``
tables of the inputs, taking the larger of rise and fall. Expected transitions
are the table points nearest our planned slews, 0.192 ns at the clock and
0.062 ns at the data pin for the slow corner and 0.112 ns and 0.034 ns for the
fast one.

================================================ ============== ============
figure                                           slow           fast
================================================ ============== ============
``A_CLK`` to ``A_DOUT``, whole table             6.31 to 6.73   2.32 to 2.48
``A_CLK`` to ``A_DOUT``, expected clock, 10 fF   6.50           2.39
``A_DIN``, ``A_BM`` hold, smallest transitions   1.05           0.41
``A_DIN``, ``A_BM`` hold, expected transitions   1.05           0.41
``A_ADDR`` hold, smallest transitions            0.85           0.34
``A_ADDR`` hold, expected transitions            0.97           0.40
``A_MEN``, ``A_WEN``, ``A_REN`` hold, expected   0.53           0.25
``A_DIN`` setup, expected transitions            -0.83          -0.26
``A_MEN``, ``A_WEN`` setup, expected transitions 0.33           0.14
================================================ ============== ============

All figures are in ns. The bank macro RM_IHPSG13_2P_512x32_c2_bm_bist is within
0.03 ns of these for hold and 0.14 ns slower from clock to output, and the top
treats it the same way. The scan flip-flop sg13g2_sdfrbpq_1 takes 0.35 ns
(1 fF) to 0.47 ns (23 fF) from clock to output at the slow corner, at 0.174 ns
clock transition, and 0.15 to 0.20 ns at the fast one, at 0.097 ns (tables
``cell_rise`` and ``cell_fall`` of ``Q`` in ``sg13g2_stdcell_slow_1p08V_125C``
and ``sg13g2_stdcell_fast_1p32V_m40C``). Its setup is 0.37 ns at the slow corner.
Note that the cells' fast view is at -40 C and the SRAMs' at -55 C. The fast
corner uses both as the kit gives them.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

A memory input driven straight from a flip-flop holds for its clock-to-output
only, 0.33 ns at the slow corner after the 5% early derate. That is 0.77 ns short
of the ``A_DIN`` hold and uncertainty at the slow corner and 0.32 ns at the fast
one, on 140 inputs of each 1P macro. We therefore hang the SRAM clock pins on the
tree 0.9 ns (slow corner) ahead of the mean register leaf. The clock script
builds the register tree first, then connects each SRAM clock pin to a buffer fed
from the level that is 0.9 ns earlier, and reports the difference. Buffer delays
at the fast corner are about half of those at the slow corner (sg13g2_buf_8 at
0.097 ns input transition takes 0.13 ns unloaded and 0.24 ns at 187 fF slow, and
0.07 and 0.12 ns fast), so the advance is about 0.45 ns there. That figure is an
estimate until the clock tree run measures it.

======================================= =============== ===============
hold slack before repair, ns            slow            fast
======================================= =============== ===============
advance                                 0.90            0.45 (estimate)
``A_DIN``, ``A_BM``                     +0.13           +0.13
``A_ADDR``                              +0.21           +0.14
``A_DIN`` without advance               -0.77           -0.32
======================================= =============== ===============

The slack is the derated clock-to-output plus the advance, less the hold and
50 ps of uncertainty. The 5% derate on the two clock branches below their common
point takes roughly another 0.1 ns at the slow corner, so the advance must not
fall below 0.87 ns there. What hold remains is repaired at both corners.

The advance helps the read path by the same amount. Each SRAM data output goes
straight into a register within about 100 um of its pin. From a 0.9 ns early
clock, a slow-corner read of 6.52 ns (20 fF) derated to 6.85 ns and the 0.37 ns
setup leave about 2.1 ns of slack at 8.695 ns with 0.26 ns of uncertainty, and
1.9 ns with the worst table entry. On the input side the advance costs 0.9 ns,
but ``A_DIN`` has a negative setup and the enables have 0.33 ns, so the SRAM
inputs keep more than 5 ns.

Clock trees
~~~~~~~~~~~

Each level builds its register tree with the memory and partition clock pins
taken off, at most 8 sinks a leaf (Liberty's fanout limit holds on clock nets
too), then hangs each of those pins back on the built tree. A branch starts at
a tree buffer, runs through a repeater every 400 um, a delay cell and a
sg13g2_buf_8 beside the pin. The clock script picks the tap by estimate, then
tries each delay cell (sg13g2_buf_2 and the three sg13g2_dlygate4sd cells) and
keeps the one whose measured arrival comes nearest the wanted one. In the
partition the tree reaches its registers at 2.54 ns (slow corner, mean) and the
three memories are hung 0.97 to 1.00 ns ahead of that (run P2).

================================== ============ ============
partition clock tree (run P2)      slow, ns     fast, ns
================================== ============ ============
mean register arrival              2.541        1.336
``u_coef`` advance                 0.970        0.373
``u_hist0`` advance                0.997        0.398
``u_hist1`` advance                0.981        0.428
================================== ============ ============

The fast-corner advance is lower than the 0.45 ns estimated above, because the
delay cells and the tree's buffers do not scale alike, so a little more hold is
repaired at the fast corner than planned.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition has 9,200 registers. About 5,000 of them sit behind the 40
entry gates of ``u_pending`` (125 each) and 800 behind the eight state gates
of ``u_tracker`` (100 each). Placement groups registers by data bit, so the
registers of one gate lie across the whole partition, about one in 90 um over
some 640 x 1,450 um. The first tree (runs P2 and P3) let the tree builder
build an H-tree below each gate from wherever the gate had been placed, with
a buffer every 100 um and sg13g2_buf_16 throughout. That gave some 75 buffers
a gate and 4,162 sg13g2_buf_16 in all (about 189,000 um2, 23.2 of the
42.6 mW measured in run P3), and the gated registers arrived up to 0.7 ns
apart from the others.

The tree is now built to this plan (``flow/scripts/cts.tcl``).

* Each gate goes to the median of its registers and drives a tree of its own.
  Leaves of eight registers come from halving the registers along the longer
  side of their box until eight are left. The leaves are grouped by four the
  same way, and a root buffer sits beside the gate. Every buffer is
  sg13g2_buf_8: a leaf carries eight clock pins and about 500 um of wire
  (120 fF), a level buffer four leaves across some 300 um. A 125-register
  gate takes 21 buffers.
* The gates are then taken off the root net like the SRAMs, and the tree
  builder builds the register tree for the 3,389 ungated registers: leaves of
  eight within 60 um on sg13g2_buf_4 (about 30 fF), levels on sg13g2_buf_8
  with a buffer every 100 um, and a sg13g2_buf_16 root.
* Each gate hangs on a tree buffer, through a repeater every 400 um, a delay
  cell and a sg13g2_buf_8, so that its registers reach the mean register
  arrival. The tap is picked by an estimate of 1.0 ns for the gate and its
  three levels, and the delay cell on the registers' measured mean arrival.
* Leaf drivers whose registers arrive early get delay stages up to the 90th
  percentile of the leaf means. The tree builder leaves a few registers on
  level buffers, one leaf buffer early. A stage in front of such a buffer
  would delay every leaf below it too, so these registers first get a
  sg13g2_buf_4 of their own and the stages go in front of that.
* The SRAMs hang on the root buffer of the register tree and keep their
  advance of about 0.9 ns at the slow corner (see above). The tap estimate
  alone put ``u_hist0``, on the west edge, on a level-2 buffer 0.55 ns ahead.

Liberty's fanout limit of 8 holds on every clock net. The clock slew limit of
150 ps at the typical corner is met with these loads by the buffers' tables
(sg13g2_buf_8 at 120 fF and sg13g2_buf_4 at 30 fF both stay under 110 ps
before wire).

================================== ============== ==============
clock network, partition           run P3         run P4
================================== ============== ==============
clock cells                        4,160 (tree)   3,744
clock cell area                    189,000 um2    58,600 um2
register arrival, slow, min/max    2.057/2.765    2.611/3.148
register arrival, slow, 5%/95%     --             2.660/2.854
hold buffers                       about 2,000    1,447
================================== ============== ==============

The P4 figures are from its clock-tree database on placement parasitics, the
P3 ones after routing. The late end at 3.15 ns is six leaves of the register
tree itself, so the register skew of 0.54 ns there misses the aim of 0.30 ns.
1,321 of the 1,447 hold buffers serve scan inputs, so the chains' order
across leaves, not the functional paths, now sets the hold repair.

After the tree each chain keeps its flip-flops but is stitched again so that
neighbours on it share a leaf where they can: a leaf's flip-flops join the
chain where the placement order first meets the leaf, nearest first, but
only those within 100 um of that flip-flop, since a gated tree's leaf can
hold registers hundreds of um apart. Without that bound (run P5) one hop in
five was over 150 um and 43 pins missed their slew or capacitance limits;
with it (run P6) 54 of 9,200 hops are over 150 um (26 in the placement
order), and the tree stage leaves 449 hold buffers against 1,447 in the
placement order.

A partition's registers sit its whole internal tree behind its clock pin, and
that is more than the top's own tree would be. Hung on the top's tree, the four
partitions came out 0.06 to 1.54 ns behind the top's registers. The top
therefore feeds each partition from a tap at the clock port over repeated
lines, and puts delay cells at the root of its own tree until the partitions'
registers can line up with its own. Each partition branch then gets delay cells
in series until it arrives the partition's mean latency ahead of the top's mean
register. The top's registers then see their clock about 5 ns after the port
at the slow corner, and each partition's about as late. The banks are hung
0.95 ns ahead like the partition memories. The partition latency comes from
the partition's implementation views (below), so the top's tree follows the
partition's.

The top's registers lie in a strip about 4.9 mm wide and 0.35 mm high along
the north edge. Over that strip the tree builder's H-tree left level buffers
near the middle driving leaf buffers up to 2.6 mm away; the east end's
registers arrived about 1.3 ns after the west end's, and the top missed setup
by 2.30 ns after its tree, on formatter paths where hold repair at that skew
had added delay cells. The top therefore builds its register tree itself
(``flow/scripts/top_tree.tcl``): the strip is cut into 16 equal regions along
x, a binary trunk with branches of equal length and the same number of
repeaters on every branch of a level (one every 350 um at most) feeds one tap
buffer a region, and the tree builder builds the local trees below the taps
and below every clock gate. A clock gate that the builder clones on the way
gets a plain tree of its own, since a second run of the builder in one
session stops in its characterization. Delay stages then go ahead of early
taps and ahead of early leaf drivers, up to the 90th percentile of the leaf
drivers' mean arrivals. With the builder's tree the registers arrived 2.98 to
4.30 ns after the port (5% to 95%: 3.02 to 3.98 ns) on the trial placement of
run T2; with the trunk, 3.30 to 4.37 ns (5% to 95%: 3.33 to 3.97 ns, half of
them within 3.36 to 3.43 ns) on run T3, both before the root delay, at the
slow corner on placement parasitics (``flow/scripts/report_register_arrivals.tcl``).
On the placement of T3's first attempt the slack after the tree's repair
went from -2.30 ns with the builder's tree to +0.03 ns with the trunk; the
recorded run ended its tree stage at +0.059 ns. The late tail is the
formatters' channel registers behind clock gates whose registers lie far
apart.

Two corrections to this tree came from run T6. The builder leaves a few
registers on level buffers, and a delay stage put in front of such a buffer
for its early registers delays every leaf below it as well, so those
registers first get an sg13g2_buf_4 of their own and the stages go in front
of that buffer. And the router takes the west half of the trunk around the
crossbar's congestion, where the taps arrive up to 0.3 ns later on the global
routes than the tree assumed. After the first global route, early regions
therefore get delay stages in front of their taps on the router's parasitics
(``flow/scripts/top_grt.tcl``), and a root delay cell is swapped so that the
mean register arrival, which the partitions and the port budgets follow,
stays within 40 ps of where it was.

The top is placed, clocked and routed against implementation views of the
partition, written one corner a session from the partition's clock-tree
database (``build/audio_part/impl``), so that the top can start before the
partition is routed. Its ECO and final stages, its hand-off and sign-off read
the routed partition's views. Both abstracts obstruct the whole outline on
every layer the partition uses, so the top's wiring stays valid, and the
Makefile stops the top's ECO if the two abstracts differ.

Wires and port budgets
~~~~~~~~~~~~~~~~~~~~~~

We estimate a buffered wire from the slow-corner Liberty of the buffers and the
nominal wire RC in ``setRC.tcl`` of the flow platform. The delay and slew of each
stage come from the cell's tables, and the wire is counted by Elmore.

=============== ========== ========== ============================== ==============
buffer          input cap  drive      400 um segments, average wire  on Metal5
=============== ========== ========== ============================== ==============
sg13g2_buf_4    3.5 fF     1.27 kohm  0.77 ns/mm                     0.50 ns/mm
sg13g2_buf_8    8.0 fF     0.61 kohm  0.55 ns/mm                     0.36 ns/mm
=============== ========== ========== ============================== ==============

The average signal wire is 2.07 ohm/um and 0.173 fF/um, and Metal5 is
0.68 ohm/um and 0.086 fF/um. These are estimates. The slow-corner extraction,
the 5% derate and detours add perhaps 30%, so we plan with 1.0 ns/mm for short
routes and 0.5 ns/mm for long routes along the band, which go on Metal5 and
TopMetal1 with sg13g2_buf_8. Across the whole die (4.9 mm) that is about 2.5 ns.
Each long route (house and reset distribution, the configuration bus and the
crossbar return buses) still gets one register-to-register cycle. The slot
table's requests are registered once more inside the crossbar for this
reason, since synthesis merges the table address into the configuration
address register at the west edge, and a read's lookup missed setup behind
that route in run C3.

The input streams and the bank bus of a partition meet a top register at the
north end of the gap above its pins. The skid buffers of its two inputs sit
there, and the bank bus goes to the second ``bank_writer`` register beside the
bank. The longest route from a partition pin to such a register is about
0.45 mm, up the gap past the bank and across it.

The reset, house and configuration signals are shared. One top register drives
each of them to all four partitions: ``rst_n_dist`` from ``reset_sync`` at the
west end, ``part_sample`` and ``part_slot`` from ``house_sync`` at the east end,
and ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` from
``config_decoder`` at the west end, which also captures every partition's
``cfg_ack`` and ``cfg_rdata``. ``house_sync`` is up to 4.7 mm from partition 0,
and ``config_decoder`` about 3.9 mm from partition 3. The partition chains
start on the scan heads beside the west pins, and the scan outputs and
``test_scan_en`` run straight to the top's west pins, whose own budget is
4.3 ns.

We take the partition budgets from the top as built. ``make
report-part-ports`` times the top with the partitions' views and lists, for
each partition port, the top's side at the farthest of the four partitions:
for an input, the latest arrival at the pin after the mean register clock
arrival, and for an output, how long before the next edge (less the 0.26 ns
uncertainty) it must arrive. The budgets below add 0.14 to 0.30 ns to the
figures of build C12's routed top, with extracted wires, before its ECO
rounds. The routes are slower than a planned buffered wire, because the top's
repair leaves a route alone while its path meets timing against the
partition's views, and these paths do (the partition's own side is short).
For example, ``cfg_addr[6]`` takes nine buffer stages of 0.4 to 0.6 ns from
the west end to ``u_part3``.

.. list-table::
   :header-rows: 1
   :widths: 60 22 18

   * - partition ports, mode ``func``
     - top side (C12)
     - budget
   * - ``rxK_data``, ``rxK_valid``
     - 1.91 ns
     - 2.9 ns
   * - ``rxK_ready``, ``bank_we``, ``bank_addr``, ``bank_wdata``
     - 2.65 ns
     - 2.9 ns
   * - ``rst_n``, ``house_sample``, ``house_slot``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``test_scan_in``
     - 5.61 ns
     - 5.9 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - 6.10 ns
     - 6.4 ns
   * - ``test_scan_out``
     - 7.46 ns
     - 7.6 ns
   * - ``test_scan_en``
     - not timed
     - 7.6 ns

Each budget is taken at the farthest of the four placements, so the budgets
hold in all four. ``test_scan_en`` is held at 0 by case analysis in ``func``
and takes the scan outputs' figure. The last flip-flop of each partition
chain sits beside its scan-out pin, which leaves the partition 0.8 ns from
the mean clock arrival to the pin. In mode ``shift`` every partition port gets
13.2 ns of the 40 ns period, the top's 10 ns shift budget at its west pins plus
2.65 ns of route (the repeaters to the farthest partition on the routed top of
run T4) and 0.5 ns of skew. Minimum delays are 0, and the flat run with
parasitics checks hold across the boundary. The budgets count from the mean
clock arrival at the registers of the partition, so one constraint set serves
all four copies.

Pipelines
~~~~~~~~~

The multiplier has two stages ahead of the accumulator, and each lane's 40-bit
saturating accumulate completes in one cycle. The tracker's 36-bit updates take
one cycle each, and its 20-bit fractional phase comes from a division at one bit
per cycle. The division of a group runs during the MACs of the group before it.

Power
-----

The partition grid has Metal1 rails and vertical TopMetal1 stripes over the
cells, and it ends on TopMetal1 pins. Metal5 runs parallel to the rails, and a
Metal5 stripe over the cells would cut the rails of the other net beneath it off
from their vias, so the rails connect straight to TopMetal1. The memories'
supply pins are vertical Metal4 strips. Horizontal Metal5 stripes over
``u_coef`` alone cross its strips, and the TopMetal1 stripes cross those of the
rotated history memories, whose strips run east to west. The top has vertical
TopMetal1 and horizontal TopMetal2 stripes, with TopMetal2 for power only, and
feeds each partition through its TopMetal1 pins.

The 3% static drop is split as 1% inside the partition and 2% in the top,
because the drops of the two levels add. At the typical corner (1.20 V), where the
drop is judged at the activity of the full-load workload, that is 12 mV and
24 mV. For scale, a read of the 512x64 macro takes about 69 pJ and a write 80 pJ
at the typical corner (``A_CLK`` internal power), so the three memories of a
partition draw an estimated 4.5 mW at 1,352 accesses per period.

ECO readiness
-------------

The late change stops a packet that failed its check from writing history. The
``ok`` bit travels with each pending entry into the history write data, and each
commit slot has its own write flag, so the change is one gate per slot, the flag
ANDed with that slot's ``ok``. The flags and the write data registers sit in the
middle band beside the history memory pins. After global placement the flow adds
twelve spare gates in each of two strips there (four AND2, two NAND2, two
NOR2, two inverters, an A21OI and a MUX2, inputs tied low), and a partial
blockage caps the density at 50% in each 40 um strip beside the pins of a
history memory. The new cells then fit without moving macros or pins, and the
same database change serves all four copies.

Figures that come from runs
---------------------------

========================================= =====================================
figure                                    run that gives it
========================================= =====================================
cells and area per unit, outline          first synthesis of each level
``mac_cycles`` and power activity         workload run of the bench
SRAM clock advance at both corners        partition clock tree run
hold and read path slack                  routed timing at both corners
wire delay per mm                         first placed run of the top
static drop                               sign-off at the workload activity
chain lengths                             scan insertion of each level
========================================= =====================================
