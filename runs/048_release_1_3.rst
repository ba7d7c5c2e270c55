Release 1.3
===========

Run 048 builds release 1.3 once from nothing: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``1cdd6ba`` with an empty
build folder, in a folder beside the project so that the sign-off's lock step
compared the locked files. Commit ``1cdd6ba`` holds every script, constraint,
configuration, record row and committed view that the release's layouts and
sign-offs read; the commits after it add documents, measurement targets
(``make power-window``, ``make lane-release-proof`` and the proofs of run 047)
and runs.

It laid out both levels of both grades, wrote both grades' hand-off views, ran
the sign-off command with the release bars on all four configurations, the
own checks of both grades with their failing cases, and the discard runs and
mutants. It took 9,176 s (2 h 33 min) and ended with exit 0.

::

    SIGNOFF PASS marne_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS marne: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS marne_lane_g1400: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS marne_g1400: 31 passed; not applicable: frozen, antenna, faults

``record`` passed in each, so every main figure lies within 2% of
``runs/signoff.csv``. The routed DEF and GDS of all four builds are byte-identical
with the builds that the records were taken from (runs 043 and 045), and the
own checks gave the same figures: flat setup +33.4 ps (1.2 GHz) and +30.2 ps
(1.4 GHz) at SS, flat hold +4.2 and +2.5 ps at FF, hand-off views from 2.4 ps
worse to 0.7 ps better than flat timing, both abstracts equal to release
1.1's, and every failing case failing as it should.
