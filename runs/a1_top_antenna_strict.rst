A1: strict antenna ratios of the top's GDS (builds C6 and C8)
=============================================================

A probe of the top's final GDS of build C6 (commit 61e71e8) with the kit's
antenna deck made stricter at run time: a protection diode counts on a
layer only where the wiring up to that layer joins the net. The kit's deck
as shipped counts a net as protected once any diode is on it, even one that
only a higher metal joins, so a gate whose driver is reached through Metal4
passes it with a long Metal3 run at its pin. The router's antenna check,
the kit's deck and the sign-off's ``antenna`` check all pass this layout.

The probe is now the own check ``scripts/checks/antenna_strict.sh`` (make
targets ``antenna-strict`` and ``antenna-strict-eco``, both in the own
check list), which rewrites the kit's deck into the build folder with three
substitutions and fails on any gate over a cumulative ratio of 220 (the
kit's limit is 200; see below for the margin), and on a rewrite that no
longer matches the deck, a KLayout failure, a missing or truncated report,
a rule missing from it, or an item it cannot read.

Run
---

``scripts/checks/antenna_strict.sh .../c6/build/audio_shuffle/6_final.gds
audio_shuffle OUT``, KLayout with two threads beside build C8: 1,549 s
(4.25 GB peak in a first run of the same deck by hand). The report holds 78 items, all of rule Ant.b (cumulative
metal area without a diode), on 18 gate shapes, two fingers each of nine
gates::

    strict antenna audio_shuffle: 18 gate shapes over the kit's limit, 4 over 220
       251.2  Ant.b_Metal4       at (2068.55, 2157.72)   inside u_bank1's memory
       228.7  Ant.b_Metal5       at (2110.88, 2178.76)   inside u_bank1's memory
       217.3  Ant.b_Metal4       at (3172.17, 2195.55)   inside u_bank2's memory
       214.2  Ant.b_Metal4       at (1924.73, 2195.55)   inside u_bank1's memory
       211.7  Ant.b_Metal4       at (1960.09, 2195.55)   inside u_bank1's memory
       208.6  Ant.b_Metal3       at (3013.05, 2195.55)   inside u_bank2's memory
       204.9  Ant.b_Metal3       at (3445.19, 2195.55)   inside u_bank2's memory
       201.8  Ant.b_Metal4       at (1816.18, 2276.15)   u_crossbar/g_bank[1].u_arbiter/_515_ (mux2)
       200.6  Ant.b_Metal3       at (4437.29, 2195.55)   inside u_bank3's memory
    FAIL strict antenna audio_shuffle: 4 gate shapes over 220, worst 251.2 at (2068.55, 2159.32)

The same script on the top's GDS of build C8 (the same layout; its
database equals C6's byte for byte) gave the same 18 gate shapes and
figures, and failed the same way (1,678 s, beside C8's top sign-off).

Nothing inside the four partitions is flagged: their inputs have the
edge diodes of ``flow/scripts/edge_diodes.tcl``. Eight of the nine gates
are input gates of the two-port bank memories, reached by the top's nets
that end on the memories' north pins with 170 to 185 times the gate area
of Metal3 (``m3_ratio``), whose driver joins them only on Metal4 or
Metal5.

Where the router's model stands
-------------------------------

``check_antennas -net NAME -verbose`` on C6's final database gives the
router's cumulative ratio on the same nets from the memory's LEF
(``ANTENNAGATEAREA``). For the gates at 1924.73 (pin ``A_DIN[9]``) and
1960.09 (``A_DIN[11]``) it reads 193.5 and 191.0 against the deck's 214.2
and 211.7: about 10% lower, within its limit of 200, so neither the
router nor its repair acted. The two gates over 220 could not be matched to
a pin from the coordinates alone; the highest router figure among the pins
beside them is 178.1 (``B_ADDR[8]``), which would make the deck's figure
1.4 times the router's there.

========================  ==========  ==============
gate (x, um)              deck        router (pin)
========================  ==========  ==============
1924.73                   214.2       193.5 (A_DIN[9])
1960.09                   211.7       191.0 (A_DIN[11])
2068.55                   251.2       not matched
2110.88                   228.7       not matched
========================  ==========  ==============

Cause and what would fix it
---------------------------

The router sizes its check with the memory's gate areas as the LEF gives
them, which are larger than the gates the deck finds in the memory's
layout, and it sees no violation, so it places no diode. The check's limit
of 220 allows for the 10% measured on the matched pins; two gates of
``u_bank1`` stand over it. A fix, not made in this release since it changes
the top's routing and needs a top build and sign-off of its own: a ratio
margin on the top's antenna repair after detailed routing (the partition's
global-route repair already runs with ``-ratio_margin 30``), or a diode
beside each bank memory input, as the partitions' inputs have. The row
``top_antenna_strict`` in ``signoff/pending`` carries it.

Picture: ``runs/img/audio_shuffle_a1_antenna_bank1.png`` (C6's final DEF
around ``u_bank1``'s north pins by ``flow/scripts/layout_png.py``; red
frames at the flagged gates, the memory in the lower half).
