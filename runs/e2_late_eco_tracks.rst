E2: the late ECO's new cells on free Metal2 tracks
==================================================

The late ECO (``eco/late_eco.tcl``) replayed on the final partition of
build C3, at four threads, to find why the sign-off counted 13 nets rerouted
against the ECO's own goal of at most 10 (six of its own and up to four
neighbours).

Cause
-----

One replay of the unchanged script with the detailed router's per-iteration
reports gave C3's result again (13 nets, the same list). All 45 violations
after the router's first iteration involve an ECO net, so none come from
the frozen routing. Most lie along the 880 um ``sample_ok`` branch at tile
edges and go in the next iteration. Eleven stay, all at the two AND2 cells::

    Short   Metal2 (664.22, 511.83) net:u_sequencer/_0341_ net:u_sequencer/eco_sample_ok_net
    Short   Metal2 (665.18, 513.10) net:u_sequencer/_1210_ net:u_sequencer/eco_commit_flag_0_net
    Spacing Metal2 (664.70, 511.70) net:net20975 net:u_sequencer/eco_sample_ok_net
    Short   Metal3 (693.02, 522.80) net:u_sequencer/net24033 net:u_sequencer/eco_sample_ok_net

Each AND2 had been put against its NAND4 at x = 663.36 um, in a gap that
eight or nine other nets cross on Metal2, with its B and X pins under the
wires of ``_0341_``, ``_1210_`` and ``net20975``. The router's first
iterations do not rip up nets that are already routed, so the shorts stayed
until its repair iteration routed ``_0341_``, ``_1210_``, ``net20975`` and
``net24033`` again, which moved ``_0332_``, ``_1250_`` and ``net18565`` in
turn. The antenna check found no violation after the first route, so the
antenna loop never ran.

Fix
---

Each new cell goes to the nearest spot within 20 um of the pin it serves
where every signal pin has a Metal2 track free of other nets' start wires,
with an empty site either side (596b49a). The search reads the start's
Metal1 and Metal2 wires. The stage's report now lists the nets whose wires
differ from the start.

=========================  =================  =================
cell                       before, um         after, um
=========================  =================  =================
eco_commit_flag_0          (663.36, 510.30)   (673.92, 510.30)
eco_commit_flag_1          (663.36, 517.86)   (666.24, 521.64)
eco_sample_ok              (761.28, 1557.36)  (761.28, 1557.36)
=========================  =================  =================

=========================================  ===============  =========
figure                                     before           after
=========================================  ===============  =========
nets changed against the start             13               6
router violations by iteration             45 / 12 / 11 / 0 40 / 2 / 0
ECO DRC and antenna reports                empty            empty
stage time                                 378 s            393 s
setup / hold after extraction, ns          -                +0.063 / +0.027
=========================================  ===============  =========

The ECO netlist is the same as C3's. ``signoff run
signoff/audio_part_eco.toml --only frozen,goals`` on the replay read frozen
6 of 6 (no start cell moved), ``cells_added`` 3 and ``nets_rerouted`` 6; the
other two goals are measured only by a full run and were not. Not run on
the replay: the ECO partition's DRC, LVS, equivalence and bench, the ECO
top, and any start on which the antenna loop runs. Metal3 above a new cell
is not searched. If no clear spot is found within 20 um the script takes
the one with the fewest blocked pins and says so; that did not happen here.
