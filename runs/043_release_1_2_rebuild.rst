Release 1.2 rebuilt from an empty build
=======================================

Release 1.2 had been signed off on a build that grew stage by stage (runs 040
to 042). Run 043 builds it once from nothing: ``make signoff`` on a fresh clone
of commit ``e7d72fe`` with an empty build folder, in a folder beside the
project so that the sign-off's lock step compared the locked files. Commit
``e7d72fe`` holds release 1.2's layout scripts unchanged (``e2427fc``) and the
hand-off fixes that came after it: the slack table written from release 1.2,
the README's ``make ci`` row and ``make fold-proof`` taking both of its RTL
trees from their commits.

The run took 8,757 s (2 h 26 min) and ended with exit 0, while other work
shared the machine. It ran synthesis and layout of both levels, the hand-off
views, the sign-off command on the lane and the top, the own checks of both
levels with their failing cases (``checks``, ``checks-bad``,
``check-abstract``, ``check-abstract-bad``; ``check-handoff-models-bad`` is
one of ``checks-bad``), and the discard runs and mutants.

::

    SIGNOFF PASS marne_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS marne: 31 passed; not applicable: frozen, antenna, faults

Every figure equals the README's of release 1.2, and the lane's DEF, GDS and
timing views are byte-identical with the rebuild of the 1.2 GHz grade from
release 1.3's scripts (run 045).

.. list-table::
   :header-rows: 1

   * - Figure
     - README (runs 040, 041)
     - Run 043
   * - Lane power, cell area
     - 3.575 mW, 2,849.8 um2
     - 3.5753 mW, 2,849.8 um2
   * - Lane setup, hold (sign-off)
     - +43.7, +3.3 ps
     - +43.746, +3.298 ps
   * - Top power, cell area
     - 88.74 mW, 4,758.9 um2
     - 88.737 mW, 4,758.9 um2
   * - Top setup, hold (sign-off)
     - +197.3, +4.1 ps
     - +197.32, +4.122 ps
   * - Flat setup SS, hold FF
     - +33.4, +4.2 ps
     - +33.4, +4.2 ps
   * - SLVT top, lane
     - 4.21%, 1.45%
     - 4.21%, 1.45%
   * - clk_h skew (flat), insertion at SS
     - 56.1 ps
     - 56.1 ps, 518.9 ps
   * - Top data buffers, lane hold buffers
     - 8,845, 234
     - 8,845, 234
   * - Hand-off views against flat timing
     - 2.4 ps worse to 0.7 ps better
     - 2.4 ps worse to 0.7 ps better

The lane boundary check passed at every scene, scan shift on all 36 chains,
latency 69 clk_h, and the abstract equalled release 1.1's. Every failing case
failed as it should.

