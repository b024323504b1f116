B3: bench time alone, and the test command with the four-state steps
====================================================================

Both on commit 8f574d2 (RTL, cases and bench as in build C13), in a fresh
clone with an empty ``HOME``, on the 15-core machine of build C13 with
nothing else running.

Test command
------------

``.ci/run``, which installs what the checks use and runs ``make ci``,
passed all ten steps in 787 s; the bench lane and the flow lane ran side by
side.

================= ========= =================
step              result    time, s
================= ========= =================
model-test        passed    2
cases-current     passed    21
four-state-part   passed    0
four-state-top    passed    3
bench-part        passed    258
bench-top         passed    501
flow-part         passed    313
check-part        passed    55
early-part        passed    44
early-top         passed    175
================= ========= =================

Within ``bench-part`` and ``bench-top`` the sign-off's ``bench`` took 37 s
and 35 s, ``coverage`` 46 s and 52 s, and ``mutants`` 258 s and 499 s, with
the flow lane running beside them.

Bench time
----------

Then ``signoff run signoff/NAME.toml --only bench --out
build/signoff/bench_alone_NAME`` at each level in turn, the machine
otherwise idle (the ECO levels after ``make eco-src``). The times are the
``bench`` check's own, as the tool prints them:

===================== ================= =========
configuration         items             time, s
===================== ================= =========
``audio_part``        14 of 14 passed   34
``audio_shuffle``     14 of 14 passed   32
``audio_part_eco``    13 of 13 passed   33
``audio_shuffle_eco`` 13 of 13 passed   32
===================== ================= =========

All four are within the 40 s aim when run alone (the sign-off tool notes
that a bench over 40 s makes gatesim and mutants slow). In build C13's
sign-off runs, each beside other stages, the same bench took 46.7 to 54.6 s,
so the aim holds on an idle machine and not on a loaded one. Each time is
one run: the spread between repeated runs was not measured.
