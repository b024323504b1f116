C14: a clean build of main in one piece, and a clock-tree stage that did not repeat
===================================================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone of cf0ac74 with the lock
beside it, started at 23:02:01 on the 15-core machine, with nothing else
running but the repeat and the checks named below. cf0ac74 holds the RTL,
constraints and flow that build C13 ended with (32ecdd2); the commits
between the two change documents, run records and the ``eco-cases``
target only. Nothing in the run was resumed or started by hand.

Result: ``audio_part`` is **SIGNOFF PASS** (30 checks). The top was built
to GDS and its views, and the own flat timing check passed on it, but the
session ended the run during the top's DRC, so the top and the late ECO's
levels have no sign-off verdict from C14. C14 is a layout of its own and not
C13's again, because the partition's clock-tree stage gave a different
database from the same inputs (below).

.. image:: img/audio_shuffle_c14_units.png

The top of C14, each standard cell coloured by its unit (``make
pictures``'s commands run by hand on C14's final databases, with
``img/audio_part_c14_units.png`` for one partition). The floorplan is
C13's and the units lie where they did.

Repeatability against C13
-------------------------

The partition's netlist equals C13's except for the source-file attributes,
which name the clone's folder. Its floorplan, power grid and placement
databases equal C13's byte for byte, and so does the top's floorplan.

The partition's clock-tree stage (``5_cts.odb``) does not. Its log differs
from C13's in one line, the last ``optimize_mirroring``::

    C13   [INFO DPL-0020] Mirrored 20952 instances
    C14   [INFO DPL-0020] Mirrored 20953 instances

and its slow-corner WNS reads 0.012 ns against C13's 0.011 ns, while the
tree's cells and skew report are the same. The stage was run again alone,
from C14's placed database with the same scripts, environment and thread
count (6), at lowered priority beside C14. It gave C14's database byte for
byte. The stage inputs' content stamps of C13 and C14 are equal, so make
saw the same tools and files. What made C13's run differ was not found;
C13's stage ran at lowered priority beside build C12, and the repeat ran
beside C14, so load alone does not explain it. Every later stage of both
levels follows from this database, so no clean build will give C13's
layout byte for byte.

Stages
------

===================== ============== ============== ==================================
stage                 partition      top            notes
===================== ============== ============== ==================================
synthesis             45 s           35 s
placement             233 s          200 s
clock tree            810 s          366 s          WNS +0.012 / +0.124 ns, hold
                                                    +0.068 / +0.077 ns
global route          487 s          414 s          no overflow at either level; WNS
                                                    +0.007 / +0.208 ns, hold +0.057 /
                                                    +0.061 ns
detailed route        4,010 s        3,544 s        with the antenna steps; 0
                                                    violations at both levels
ECO rounds, fanout,   61 min         56 min         partition +0.073 / +0.041 ns,
drive                                               top +0.056 / +0.110 ns
                                                    (extracted); the top's start
                                                    waited 80 min for the
                                                    partition's final views
final                 1,171 s        562 s
===================== ============== ============== ==================================

The top's first ECO round read setup WNS -1.199 ns on the extracted
database (C13: -0.474 ns), 42 endpoints, all behind one register of output
formatter 0::

    g_stream[0].u_formatter/word_index[0]$_SDFFE_PP0P_/Q      5.432
    fanout15586/X (sg13g2_buf_2)                              5.948
    g_stream[0].u_formatter/_0970_/Y (sg13g2_nor2_2)          7.125   slew 1.330, 7 loads
    ... two repeaters east, two west ...
    g_stream[0].u_formatter/u_output/out_data[9]   slack     -1.199

The NOR gate drives seven loads spread over the north band. The first
repair round took it to -0.073 ns (3 endpoints) and the second to
+0.056 ns, with no endpoint failing:

    eco-top round 1: setup WNS -0.073 ns, TNS -0.130 ns, hold WNS 0.107 ns, 0 electrical misses, 3 setup and 0 hold endpoints failing
    eco-top round 2: setup WNS 0.056 ns, TNS 0.000 ns, hold WNS 0.110 ns, 0 electrical misses, 0 setup and 0 hold endpoints failing

The partition's final stage routed the listed net
(``gen_parser\[0\].u_parser/_0761_``) again, as it does in every build.

Partition sign-off
------------------

From ``build/signoff/audio_part.log``::

    PASS  slack        30 of 30 items passed, 428 s
    PASS  clocks       10 of 10 items passed, 728 s
    PASS  drc          3 of 3 items passed, 4150 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS audio_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

================================ ============ ============
figure                           C13          C14
================================ ============ ============
setup slack, slow                +0.113 ns    +0.075 ns
hold slack, fast                 +0.033 ns    +0.041 ns
register skew (sign-off)         0.437 ns     0.455 ns
port skew                        0.087 ns     0.077 ns
IR drop                          0.039%       0.039%
power, typical                   30.1 mW      30.1 mW
logic cells                      39,752       39,752
DRC                              0            0
================================ ============ ============

The run took 4,157 s, most of it in DRC.

Flat timing and port budgets
----------------------------

The own flat timing check, run by hand on C14's final netlists and SPEF of
both levels (``FLAT_DIR`` of its own), passed in 914 s::

    func   slow       0.056      0.000      0.180      0.000   330 s
    func   fast       2.610      0.000      0.041      0.000   196 s
    shift  slow      25.780      0.000      0.180      0.000   200 s
    shift  fast      28.215      0.000      0.041      0.000   188 s
    PASS flat timing: setup WNS 0.056 ns (func slow), hold WNS 0.041 ns (shift fast), SPEF of both levels, propagated clocks

``make report-part-ports``'s command, run by hand on the final top, counts
the top's side of each partition port from the mean register clock
arrival (4.412 ns in C14), as the budgets were derived. Every port is
within its budget, and ``cfg_addr`` has the least to spare. The flat
check counts from its own reference register, about 0.22 ns later, and
from there ``test_scan_out`` reads 0.011 ns over its budget, although every
flat path meets:

=============== ========= ============= ==============
port            budget    mean arrival  flat reference
=============== ========= ============= ==============
cfg_addr        5.9 ns    5.881 ns      5.661 ns
bank_addr       2.9 ns    2.587 ns      2.809 ns
cfg_rdata       6.4 ns    5.906 ns      6.126 ns
test_scan_out   7.6 ns    7.356 ns      7.611 ns
=============== ========= ============= ==============

In C13 the port over its budget by the flat reference was ``bank_addr``
(2.965 ns); the README lists both as one weakness.

What had not ended
------------------

The session ended the run. By then (04:15) the top's sign-off run, started
at 03:07:09, had passed 27 checks, every one but ``drc`` and the checks that
follow it (``slack`` 30 of 30 items, ``lvs``, ``ir``, ``rtl``, ``gatesim``,
``coverage`` and ``mutants`` among them), and its DRC was still running.
The late ECO's partition and top had been built to GDS and views, and
their sign-off runs had not started. Of the own checks, scan shift of the
partition had passed (4 chains, 9,194 of 9,194 flip-flops) and scan shift
of the top was running. The flat timing check and the port report above
were run by hand beside the run, reading its files and writing elsewhere.
So C14 is not yet a signed-off build of the top: its top, its late ECO
levels and its remaining own checks have no verdict.
