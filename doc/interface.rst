Interface specification
=======================

This page gives what is seen at the ports and registers of ``audio_shuffle`` and
of its partition ``audio_part``, with enough detail to verify the design from it.
Everything runs on the one clock ``clk``. A transfer on a stream happens in a
cycle in which both ``valid`` and ``ready`` are high at the rising edge. All
resets are synchronous. Cycle numbers are ``clk`` cycles.

Word encoding
-------------

Ancillary words are 10 bits. Where a word carries a byte ``b``, it is sent as
``E(b) = {~p, p, b[7:0]}`` with ``p`` the XOR of ``b[7:0]``, so bits 0 to 8 have
even parity. Data identifiers, block numbers, data counts and user data words all
use this encoding.

A packet starts with the ancillary data flag ``000 3FF 3FF`` (hex), followed by
DID, DBN, DC, DC user data words and the checksum. The checksum's bits 8 to 0 are
the sum of bits 8 to 0 of every word from DID to the last user data word, modulo
512, and its bit 9 is the inverse of its bit 8.

A line starts with the end-of-active-video reference ``3FF 000 000 XYZ``. Only a
reference whose ``XYZ`` bit 6 (H) is 1 starts a line. The formatters send
``3FF 000 000 274`` as their line marker.

Audio data packet
~~~~~~~~~~~~~~~~~

Every audio data packet, in and out, has 31 words.

======== ================ ===================================================
word     name             content
======== ================ ===================================================
0 to 2   ADF              ``000 3FF 3FF``
3        DID              group 1 ``2E7``, group 2 ``1E6``, group 3 ``1E5``, group 4 ``2E4``
4        DBN              1 to 255, then 1 again, counted per output and group
5        DC               ``218`` (24 user data words)
6        CLK0             ``E(ck[7:0])``
7        CLK1             ``E({2'b00, 1'b0, mpf, ck[11:8]})``
8 to 23  CHn              four words per channel, channels 1 to 4 in order
24 to 29 ECC0 to ECC5     ``E(ecc[i])``
30       CS               checksum
======== ================ ===================================================

``ck`` is the clock-phase word, the count of video clocks from the first word of
the line reference of the line before the packet's line to the sample instant.
When ``mpf`` (multiplex position flag) is 1, the count is from the reference two
lines before the packet's line instead.

The four words of a channel carry the 24-bit sample ``s`` and the AES bits:

====== ===================================================
word   byte
====== ===================================================
0      ``{s[3:0], 3'b000, z}``
1      ``s[11:4]``
2      ``s[19:12]``
3      ``{p, c, u, v, s[23:20]}``
====== ===================================================

``z`` marks frame 0 of the channel status block and is set only in channels 1
and 3. ``v`` is the validity bit (1 means the sample is not valid), ``u`` the user
bit (always 0 on outputs), ``c`` the channel status bit and ``p`` the XOR of
``s``, ``v``, ``u`` and ``c``.

The six ECC bytes come from a shift register ``ecc[0:5]``, cleared to 0 at the
start of the packet, that is stepped once for each of words 0 to 23 (ADF to the
last channel word) with ``d`` the low byte of that word::

    in     = ecc[0] ^ d
    ecc[0] = ecc[1] ^ in
    ecc[1] = ecc[2]
    ecc[2] = ecc[3] ^ in
    ecc[3] = ecc[4] ^ in
    ecc[4] = ecc[5] ^ in
    ecc[5] = in

Audio control packet
~~~~~~~~~~~~~~~~~~~~

Each output sends one audio control packet per group and field. It has the DID
``1E3``, ``2E2``, ``2E1`` or ``1E0`` for groups 1 to 4, DBN ``E(0)``, DC ``E(11)``
and eleven user data words, all ``E(0)`` except the third (active channels),
which is ``E(8'h0F)``. These packets have no ECC.

Ports of ``audio_shuffle``
--------------------------

==================================== ===== =====================================================
port                                 dir   function
==================================== ===== =====================================================
``clk``                              in    the clock, 115 MHz in mode ``func``
``rst_n``                            in    synchronous reset, active low
``anc_rxN_data[9:0]``, ``_valid``    in    input stream N (N = 0 to 7)
``anc_rxN_ready``                    out   input stream N accepts a word
``anc_txN_data[9:0]``, ``_valid``    out   output stream N
``anc_txN_ready``                    in    output stream N accepts a word
``ctl_data[9:0]``, ``ctl_valid``     in    control stream
``ctl_ready``                        out   control stream accepts a word
``sts_data[9:0]``, ``sts_valid``     out   status stream
``sts_ready``                        in    status stream accepts a word
``house_sample``                     in    one-cycle pulse at each house 48 kHz sample
``house_block``                      in    high with the ``house_sample`` pulse of frame 0 of a channel status block
``house_line``                       in    one-cycle pulse at the start of each house line
``house_field``                      in    high with the ``house_line`` pulse of the first line of a frame
``test_scan_en``                     in    scan shift enable, 0 in mode ``func``
``test_scan_in[19:0]``               in    scan chain inputs
``test_scan_out[19:0]``              out   scan chain outputs
==================================== ===== =====================================================

Input N is served by partition N/2, on its ``rx`` port N mod 2. The 128
channels are numbered ``32*p + 4*g + c``, with partition ``p``, partition group
``g`` (0 to 3 for the groups of the partition's input 0, 4 to 7 for input 1) and
channel ``c`` of the group (0 to 3).

House strobes are synchronous inputs. ``house_sample`` pulses about every 2,396
cycles and ``house_line`` at the line rate of the house format. The strobes are
registered at the east edge, so all house timing inside the design is three
cycles behind the ports, for every partition and formatter alike. Input words
reach the parsers with the same latency, so every instant, house pulse and line
start below can be counted in port cycles, and that is how the reference model
counts them.

Reset and clearing
~~~~~~~~~~~~~~~~~~

``rst_n`` is registered at the west edge and distributed so that every register
of both levels sees it exactly three cycles after the port. The minimum reset
length is four cycles at the port: one cycle for the registered reset-active
signal to open every clock gate, one edge with the gates open and reset applied,
and two cycles of margin for the distribution registers. Reset clears every
control register, counter, handshake and pipeline valid bit, and sets the mute
bit of every partition.

When reset ends, both levels write zero marked invalid into every word of both
history memories and every bank, which takes 512 cycles. The top clears its
banks itself, and a partition makes no bank write during clearing. Until
clearing ends, ``anc_rxN_ready`` and ``ctl_ready`` stay low and
``anc_txN_valid`` and ``sts_valid`` stay low, so no port accepts or offers a
transfer while the logic behind it is in reset or clearing. When ``rst_n`` is
first high at the port in cycle ``c``, every ready output is low up to cycle
``c + 515`` and high from cycle ``c + 516`` (3 cycles of distribution, 512 of
clearing, 1 to register ready). Coefficients are kept across reset.

The ready outputs stay high in the first four cycles after ``rst_n`` falls at
the port, because the reset reaches the registers three cycles later. Words
accepted in the first four cycles of a reset are lost, and a command that has
started when the reset reaches the registers may or may not be carried out
(for a coefficient write, ``u_coef`` may or may not be written).

House strobes go on through a reset, and the design takes them as follows:

* strobes up to cycle ``c + 2`` are lost;
* from ``c + 3`` to ``c + 511``, ``house_sample`` steps the frame index and
  ``house_slot`` (which the read slots follow), and ``house_line`` steps the
  line index and restarts the clock-phase count, but neither gives a marker or
  makes a sample due;
* from ``c + 512`` on every strobe acts.

Input streams
~~~~~~~~~~~~~

The parser of each input looks for line references and audio data packets. It
accepts one word in every cycle once clearing has ended, and never lowers ready
for any other reason. Words outside references and packets are ignored, and
inside a packet the parser counts words by DC and looks for no reference or
flag. The three line starts are cleared by reset, and an instant taken from a
line start that has not been seen is computed from 0.

1. At each line reference with H = 1, the parser records the cycle in which the
   reference's ``3FF`` word was accepted as the start of a line. It keeps the
   last three starts.
2. An audio data packet with one of the four audio DIDs and DC ``218`` is
   checked. ``ok`` is 1 when both the checksum and the six ECC words match, all
   ten bits of each compared.
   Packets with another DID are skipped by their DC. An audio DID with another DC
   is skipped and counted in register ``0x1030 + K``.
3. The sample instant is the start of the line before the packet's line (two
   before when ``mpf`` is 1) plus the clock-phase word converted to cycles:
   ``(ck * R + 2**15) >> 16`` with ``R`` = 101,504 at 74.25 MHz and 101,605 at
   74.25/1.001 MHz, chosen per input by the partition control register.
   Instants are 24-bit cycle counts and wrap.
4. The four samples, their ``v`` bits, ``ok`` and the instant are stored in the
   group's pending buffer (group ``4*K + n - 1`` for group ``n`` of partition
   input ``K``). A packet that fails its check is stored with ``ok``
   at 0. A packet that finds its group's five entries full is dropped and
   counted.

Output streams
~~~~~~~~~~~~~~

Output N carries channels from the crossbar in its 16 slots. Slots 4j to 4j+3
form group j+1 of the output. Its words are sent in this order within a line:

1. the line marker ``3FF 000 000 274`` at each ``house_line`` pulse, sent before
   any other word of that line (after the packet in progress, if any), with its
   first word offered 5 cycles after the pulse on an idle output;
2. after the marker of a line that started with ``house_field``, the four audio
   control packets, groups 1 to 4;
3. the audio data packets of each sample that is due, oldest sample first,
   groups 1 to 4.

Slot ``s`` of the banks is written with the results of the house pulse that set
``house_slot`` to ``s``. Each formatter keeps its own read slot ``r``. The
sample in slot ``r`` becomes due at the house pulse that sets ``house_slot`` to
``r + 4`` (mod 16), the pulse four periods after the write, and is sent as the
sample of that pulse. It is sent in the first line that starts after that pulse.
Where that line's index after the last ``house_field`` equals one of the two
barred indices, the sample waits for the next line and its ``mpf`` is 1. A
``house_line`` pulse in the same cycle as the due pulse does not count as a line
after it.

The clock-phase word of the sample is the number of cycles from the last
``house_line`` pulse at or before the due pulse to the due pulse, converted to
video clocks as ``min(4095, (n * Q + 2**15) >> 16)`` with ``Q`` = 42,313 at
74.25 MHz and 42,271 at 74.25/1.001 MHz (top register ``0x120``). The channel
status frame index is 0 at a due pulse with ``house_block`` and one more than
at the previous pulse otherwise, modulo 192. ``z`` is 1 at frame 0, and ``c`` is
bit ``f mod 8`` of byte ``f / 8`` of the channel status block.

The read slot is latched for a whole output sample (the four packets) and
advances by one after it. A formatter held back by ``anc_txN_ready`` falls
behind. When the house pulse sets ``house_slot`` equal to the read slot (thirteen
samples due), the slot is being overwritten. If the formatter is in the middle
of a sample (its first packet has started), the packet being sent keeps its
samples, and every later packet of that sample carries zero samples marked
invalid and makes no bank reads. Then, or at once if no packet of the sample has
started, it sets its read slot to ``house_slot - 4`` (the sample due at this
pulse) and counts one slip. While the rest of a slipped sample goes out, further
slips are judged against the sample that the slip moved to. That sample slips
again in the same way, counting one more slip, when a house pulse sets
``house_slot`` to its slot.

Reset sets ``house_slot`` and every read slot to 0, so the first sample is due
at the fourth house pulse from cycle ``c + 512`` (section Reset and clearing),
and the outputs send line markers only until then. Every ``house_line`` pulse
from cycle ``c + 512`` on gives a marker. The first house pulse after reset has
frame index 1, and the first ``house_line`` pulse has line index 1. When several
``house_line`` pulses pass while an output is held, they give one marker. The
control packets follow the marker of every line that starts with
``house_field``, so an interlaced format gets one set per frame.

A formatter keeps up to two words in its output buffer. While its port holds
the last two words of a packet or marker, the formatter has already begun the
next item, and that item counts as the one in progress for the rules above. A
``house_line`` pulse then gets its marker after that item, a line pulse during
such a marker gets a marker of its own, and a sample whose last word is in the
buffer has ended, so its read slot has advanced.

The 24-byte channel status block is the same for every output. Bytes 0 to 22
come from the top registers and byte 23 is their CRCC (CRC-8 with polynomial
``x^8 + x^4 + x^3 + x^2 + 1``, initial value ``FF``, bits taken least significant
first, as in AES3; the check value of ``"123456789"`` is ``97``).

The ``v`` bit of an output channel is the OR of the bank word's ``v`` and
``err`` bits.

Control and status streams
~~~~~~~~~~~~~~~~~~~~~~~~~~

A command on ``ctl_data`` is a word with bit 9 set followed by words with bit 9
clear, whose low bytes carry the fields. A word with bit 9 set always starts a
new command, and a command cut short is dropped.

===== ============================================================
word  content
===== ============================================================
0     ``{1'b1, op[1:0], 3'b000, target[3:0]}``
1     ``{3'b000, addr[13:7]}``
2     ``{3'b000, addr[6:0]}``
3     ``{2'b00, wdata[15:8]}`` (writes only)
4     ``{2'b00, wdata[7:0]}`` (writes only)
===== ============================================================

``op`` is 0 for a write, 1 for a read and 2 for a write to all four partitions
(targets 0 to 3 ignored). ``target`` 0 to 3 is a partition and 4 the top. A read
is answered on the status stream by ``{2'b10, 4'b0000, target}`` and then the
read data's high and low bytes as two words with bits 9 and 8 clear. A
write has no answer. Commands are carried out in order. A command starts when
every partition has acknowledged the command before it and the answer of any read
before it is queued. While a complete command waits to start, the decoder accepts
at most one more word, and while a read is carried out, until its answer is
queued, at most two. A command that follows the last
coefficient write of a load therefore applies after that write is in ``u_coef``. A read of a live counter
returns its value in some cycle during the read, so the order against a
concurrent update is free.

Top registers
~~~~~~~~~~~~~

==================== ====== ======== =================================================
address              access reset    function
==================== ====== ======== =================================================
``0x000 - 0x07F``    rw     identity slot table: ``16*N + s`` gives the 7-bit channel of slot ``s`` of output N; reset value ``16*N + s``
``0x100 - 0x116``    rw     0        channel status bytes 0 to 22
``0x120``            rw     0        bit 0: formatters convert to 74.25/1.001 MHz
``0x121``            rw     7        first barred line index (11 bits)
``0x122``            rw     569      second barred line index (11 bits)
``0x130 - 0x137``    r      0        slip count of output N, 8 bits, saturating
==================== ====== ======== =================================================

The two barred indices must differ by more than one. Other addresses read as 0
and ignore writes.

Ports of ``audio_part``
-----------------------

==================================== ===== =====================================================
port                                 dir   function
==================================== ===== =====================================================
``clk``, ``rst_n``                   in    clock and reset, ``rst_n`` already distributed by the top
``rxK_data[9:0]``, ``rxK_valid``     in    input stream of partition input K (K = 0, 1)
``rxK_ready``                        out   high after clearing, in every cycle
``house_sample``                     in    house pulse, two cycles behind the top's port
``house_slot[3:0]``                  in    slot of the current house period, updated with ``house_sample``
``cfg_req``                          in    one-cycle configuration request
``cfg_we``                           in    1 for a write, 0 for a read
``cfg_addr[13:0]``                   in    configuration address
``cfg_wdata[15:0]``                  in    configuration write data
``cfg_ack``                          out   one-cycle acknowledge, one per request
``cfg_rdata[15:0]``                  out   read data, valid with ``cfg_ack``
``bank_we``                          out   one-cycle bank write
``bank_addr[8:0]``                   out   ``{slot[3:0], g[2:0], c[1:0]}``
``bank_wdata[31:0]``                 out   ``{6'b0, err, v, y[23:0]}``
``test_scan_en``                     in    scan shift enable
``test_scan_in[3:0]``                in    scan chain inputs
``test_scan_out[3:0]``               out   scan chain outputs
==================================== ===== =====================================================

Every input is captured by a register near its pin and every output comes
straight from a register.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The top raises ``cfg_req`` for one cycle and holds ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable from that cycle until the acknowledge. The partition answers
every request with exactly one ``cfg_ack`` pulse, and the top sends no other
request to it before that, so the next request may come in the cycle after the
acknowledge. With the request at the pins in cycle ``n``:

=============================== ==============================================================
access                          ``cfg_ack`` high in cycle
=============================== ==============================================================
register read or write          ``n + 2``
coefficient write               ``n + 3`` to ``n + 6``, written into ``u_coef`` at the end of that cycle
coefficient read                when the sequencer is idle, up to one house period later
=============================== ==============================================================

A coefficient write takes the next cycle in which the filter does not read
``u_coef``, and the filter reads it in at most three cycles in a row. A write
to a register that reads as 0 is acknowledged like any other.

Partition registers
~~~~~~~~~~~~~~~~~~~

==================== ====== ======= ===================================================
address              access reset   function
==================== ====== ======= ===================================================
``0x0000 - 0x07FF``  rw     kept    coefficient ``64*phase + tap``, 16-bit signed, scale 2^-15
``0x1000``           rw     1       bit 0 mute, bit 1 input 0 at 74.25/1.001 MHz, bit 2 input 1 at 74.25/1.001 MHz
``0x1001``           rw     3       phase gain shift ``k1`` (0 to 15)
``0x1002``           rw     8       period gain shift ``k2`` (0 to 15)
``0x1010 - 0x1017``  r      0       group g: bit 15 locked, bits 7:0 dropped packets (saturating)
``0x1020 - 0x1027``  r      0       group g: period estimate, bits 23:8 (cycles times 16)
``0x1030 - 0x1031``  r      0       input K: audio packets failing a check or with a DC other than ``218``, 8 bits, saturating
``0x1040``           r      0       worst cycles from a house pulse to the last bank write of its period
==================== ====== ======= ===================================================

Other addresses read as 0 and ignore writes.

Sample processing in the partition
----------------------------------

Rate tracker
~~~~~~~~~~~~

Each group has a state of ``locked``, ``phi`` (the predicted instant of the next
source sample, 24.12 fixed point), ``prev`` (the instant given to the newest
committed sample) and ``per`` (the source period, 12.12 fixed point, within
2,300 and 2,500 cycles), and a miss count. At each house pulse, captured in cycle
``H``, the output instant is ``t = H - 9000`` and the tracker steps through
groups 0 to 7.

An unlocked group with a pending entry takes the entry at the head. If it is
``ok``, the group locks with ``phi`` at the entry's instant, ``per`` at
2,395.8333 (``9813333 / 4096``) and ``prev = phi - per``, and goes on in the
same step as a locked group. A failing head entry is discarded instead, and
that step commits and discards nothing else.

A locked group commits up to two samples while ``phi <= t``, and so does a
group in the step that locks it. No step commits more than two. Each commit takes
the next pending entry, if there is one, with the error ``e = instant - phi``
when the entry is ``ok`` and ``e = 0`` when it is not, then sets::

    prev = phi
    phi  = phi + per + (e >>> k1)
    per  = clamp(per + (e >>> k2), 2300, 2500)

with ``e`` clamped to plus or minus 2,048 cycles before the shifts. A commit
with no pending entry sets ``prev = phi``, advances ``phi`` by ``per`` with no
write and adds one to the miss count, and eight such commits in a row unlock the
group. A commit with an entry clears the miss count.

The fractional phase of the output is ``mu = floor(2^20 * ((t << 12) - prev)
/ per)``, taken as 0 when the numerator is negative and as ``2^20 - 1`` when it
is larger, and kept as 20 bits: ``p = mu[19:15]`` and ``alpha = mu[14:0]``.
Instants, ``phi`` and ``prev`` wrap, so every comparison and difference between
them is taken as a signed difference modulo ``2^36`` (24.12 fixed point), and
``phi <= t`` means ``(t << 12) - phi >= 0`` in that sense. ``>>>`` is an
arithmetic shift, rounding towards minus infinity.

History commits
~~~~~~~~~~~~~~~

Each group has a 6-bit write pointer ``wp``, shared by its four channels. Commit
slot ``j`` (0 or 1) has its own write flag, which is 1 for every commit that
takes an entry. Its ring position is ``wp`` plus the number of earlier flagged
slots, and ``wp`` then advances by the number of flagged slots. A history entry
holds ``{ok, v, s[23:0]}`` in one 32-bit half of a word.

Filter
~~~~~~

With tap 0 the newest committed sample, ``x[k]`` is the sample at ring position
``wp - 1 - k``. The coefficient of tap ``k`` for phase ``p`` is ``h[p][k]``,
with ``h[32][k] = h[0][k+1]`` for ``k < 63`` and ``h[32][63] = 0``. The host
loads ``h[0][0] = 0``. The interpolated coefficient is::

    d    = h[p+1][k] - h[p][k]
    c[k] = sat16(h[p][k] + ((d * alpha + 2**14) >>> 15))

Each channel's accumulator starts at 0 and takes ``acc = sat40(acc + x[k] *
c[k])`` for ``k`` = 0 to 63 in that order. The result is ``y = sat24((acc +
2**14) >>> 15)``.

The bank word of a channel is ``{6'b0, err, v, y}`` with ``v`` the ``v`` bit of
its tap-0 history entry and ``err`` the inverse of that entry's ``ok``. When the
mute bit is set at the house pulse, or the group is not locked after that
pulse's tracker step, the word is
``{6'b0, 1'b0, 1'b1, 24'b0}``. The four words of a group are written to
``{house_slot, g, c}`` after its MACs.

Clearing writes ``s = 0``, ``v = 1`` and ``ok = 1`` into both halves of every
history word and ``32'h0100_0000`` into every bank word. Write pointers, tracker
states and pending buffers start empty and unlocked.

Timing of requests
~~~~~~~~~~~~~~~~~~

All cycles here are counted at the ports.

* The tracker step of a house pulse sees exactly the pending entries whose
  packet ended (checksum word accepted) at least 8 cycles before the pulse. A
  packet that ends at or after the pulse is not seen by that step. Between these
  the order is free.
* Entries committed at a pulse are freed no later than 600 cycles after it. A
  packet that ends while its group holds five entries is dropped. With the output
  instant 9,000 cycles behind the pulse, five entries then hold every supported
  format with a source within 0.1% of 48 kHz, from lock-up on if the packets
  before the lock pass their checks (see the Design plan).
* A write of the mute bit whose last control word is accepted at least 64 cycles
  before a house pulse applies from that pulse. One accepted after the pulse does
  not apply to it.
* A top register write takes effect within 16 cycles after its last control
  word is accepted. The video rate bit in force at a sample's due pulse converts
  its clock-phase word, and the barred indices in force at a ``house_line``
  pulse decide whether that line is barred.
* A formatter reads a sample's channel status bits when it begins the sample.
  That is at the ``house_line`` pulse of the line that carries the sample, or
  later if the output is busy, and always before the sample's first word is
  offered. It reads a group's slot table entries one slot at a time, each
  after the bank grant of the one before. It starts on group 1 when it begins
  the sample, and on each of groups 2 to 4 after the packet before it is first
  offered. It finishes before the group's own packet is first offered. Under
  bank contention that can be after the packet before the group has gone out.
  So an entry or byte written 16 cycles or more before that ``house_line``
  pulse applies to the sample. A channel status byte written after the
  sample's first word is offered does not apply to it, and neither does an
  entry written after its group's packet is first offered. In between, either
  value may apply.

Requests that meet
------------------

================================================= ==================================================
case                                              outcome
================================================= ==================================================
history commit and MAC reads                      commits of a period finish before its first MAC read
coefficient write while the sequencer runs        written in a free cycle of ``u_coef``, so that period may mix old and new taps
coefficient read while the sequencer runs         held until the sequencer is idle, then read
mute bit written during a period                  takes effect at the next house pulse
bank write and bank read on one address           cannot happen, because the read slot is never the written slot
two formatters reading one bank                   round robin, one read per cycle per bank
a packet for a full group                         dropped and counted, other groups unaffected
a formatter thirteen samples due                  the sample in progress ends with invalid zeros and the formatter slips
configuration read of a live counter              value of some cycle during the read (order free)
================================================= ==================================================
