Release 1.5: make signoff from an empty build folder
====================================================

Run 055 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of ``614b864``, from an empty build folder. It took 5,210 s and ended
with exit 2.

All four routed layouts (final DEF, GDS and netlist of both lanes and both
tops) are byte-identical with the build of run 054, and so are the lanes'
abstracts and timing views. Each configuration gives SIGNOFF PASS with the
release bars, ``record`` among its checks:

::

    SIGNOFF PASS marne_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS marne: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS marne_lane_g1400: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS marne_g1400: 30 passed; not applicable: lock, frozen, antenna, faults

``lock`` is not applicable in a clone outside the project's own folder, where
the locked limits are not found. The same check passes in every run of run 054
and in ``make ci``.

Two own targets failed, so ``make signoff`` failed:

* ``make check-lane-boundary`` at 1.2 GHz, FF func, the listed miss of run 054
  (lanes 2, 3, 6 and 7 at 23.0, 21.8, 21.2 and 20.8 ps against 20 ps).
* ``make discard-mutants``: its mutant ``clear_wins`` did not apply, because
  its line still named the APB block's set of DISCARD as it was before IRQ_SET
  was folded in. The other 18 discard mutants were caught at every seed. The
  line was brought up to the folded RTL afterwards, and ``make
  discard-mutants`` then caught all 19 at seeds 1, 11 and 22 (on the build of
  run 054).

Everything else passed: the own checks of both grades and their failing cases
(the 1.4 GHz grade's in full), the discard runs on the RTL at three seeds and
on the routed 1.2 GHz netlist, and the mutants of IRQ_SET and the revision
field (17) and of the readout start and BANK_DONE request (5), each caught at
seeds 1, 11 and 22.
