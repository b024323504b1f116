T9: audio_shuffle with per-output table requests and the clock roots held
=========================================================================

The top of a90ea9e from synthesis to the final database against C3's
partition (copies with their content stamps, six threads). Two changes
against T8:

* RTL: each output of the crossbar registers its own decoded read and
  write select, and loads its own copy of the slot address and write data
  when a request addresses it. T8 missed by 0.015 ns from the one shared
  ``table_read_local`` to ``g_output[0].sent_addr[2]``.
* Flow: the trunk cells and clock gates are FIRM while the tree builder
  builds the local trees. Replaying T8's clock-tree steps on its placed
  database showed the tree builder moving the tap of region 4 from x 1,386
  um to 873 um, after which the slot tables' gates hung 350 um of wire off
  their local root. That was T8's 0.865 ns gate stage and its register skew
  of 1.179 ns.

Flow
----

::

    stage                        setup / hold, ns         other
    clock tree                   +0.049 / +0.072          148 cells held, 0 moved; bank advance 0.88 to 0.90 ns
    global route                 +0.133 / +0.062          no overflow, 207 s (T8 409 s)
    detailed route               -                        1,407 s (T8 1,974 s)
    ECO round 0                  -1.645 (35) / -0.097
    ECO round 1                  -0.101 (5) / +0.107      1 electrical miss
    ECO round 2                  -0.128 (5) / +0.110      kept
    ECO round 3                  stopped, RSZ-0074
    fanout, drive, extra round   -0.066 (2) / +0.110      final

The trunk rounds on the global routes settled better than in T8 (region
means 4.621 to 4.844 ns, then 4.584 to 4.749 ns after the root trim).

Round 3's setup repair stopped with ``[ERROR RSZ-0074] Failed to build tree
from global routes for pin 'u_crossbar/g_bank\[3\].u_arbiter/_462_/X'``,
and the stage failed. The loop now keeps the best database so far when a
round stops on a resizer error (102ac1d), and the stage was run again with
make from round 0; it reproduced rounds 1 and 2, stopped round 3 the same
way, kept round 2 and went on.

Sign-off, timing only
---------------------

``signoff run signoff/audio_shuffle.toml --only
slack,electrical,clocks,parasitics,corners``::

    PASS  electrical, parasitics, corners
    PASS  clocks       10 of 10 items passed
    OPEN  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.066244 ns (at least 0), u_crossbar/g_bank[3].u_arbiter/last[0]$_SDFFE_PP1P_/Q
            to u_bank3/u_sram/u_macro/B_ADDR[3]; 2 of 11053 endpoints miss, by 0.08819 ns in all
    figures: setup_slack_ns=-0.066244 hold_slack_ns=0.11025 clock_skew_ns=0.449 port_skew_ns=0.273 clock_slew_ps=39.4

======================  ========  ========
figure                  T8        T9
======================  ========  ========
setup slack, ns         -0.015    -0.066
failing endpoints       1         2
hold slack, ns          +0.110    +0.110
register skew, ns       1.179     0.449
port skew, ns           0.803     0.273
clocks check            FAIL      PASS
======================  ========  ========

The crossbar's table paths are gone from the worst list. Both misses are
read addresses of ``u_bank3``. With every output's logic now beside its own
formatter, the requesters spread from x 0.1 to 2.7 mm, and placement put
``g_bank[3].u_arbiter`` (median x 2.27 mm) between them and its bank at x
4.2 to 4.9 mm. The arbiter's winner address then crosses 2.2 mm of
repeaters after the round-robin logic. Picture:
``runs/img/audio_shuffle_t9_strip.png`` (the strip from the final DEF, the
arbiter's area and the read address pins of ``u_bank3`` framed in red, by
``flow/scripts/layout_png.py``).

Two answers were tried. Holding each arbiter's request holders and last
winner above its bank's read address pins during global placement (e7de275,
run T10) cut the address path at placement but left 928 global-route
overflows, since every request bus then ran the length of the strip; it
was reverted and T10's route stopped. The arbiter's own logic was then
made shorter (1a8ebf3): a one-hot round robin and an AND-OR of the holders
in place of the index arithmetic and the 8:1 multiplexer. The grants had
over 2 ns to spare in T9's round 2 (2.16 to 2.67 ns by bank), the holders'
inputs 1.25 to 2.46 ns.

Not run on T9: DRC, LVS, the other sign-off checks, flat timing and the own
checks.
