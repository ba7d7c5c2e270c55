1.4 GHz grade: closure
======================

Run 045 lays both 1.4 GHz levels out again with the lane's FF lag window taken
from run 044's routed top, and signs them off. The figures are those of the
build of commit ``091aa33``. The same run rebuilt the 1.2 GHz grade from
release 1.3's scripts.

The lane's FF window
--------------------

Run 044's routed top put lanes 2 and 6 at FF lags up to 23.4 and 27.2 ps,
past the 20 ps that the lane's hold repair assumes, after routing had moved
them 9 to 10 ps later than the trims saw. The lag repair on the routed top
swaps the threshold voltage of a lane's two clock-pin buffers; lane 6's trim
was already regular-Vt and its clk_h leaf buffer SLVT, so nothing was left to
swap. Moving the trims' aim lower at FF does not help either: a trim delays
a lane's clk_s at SS about 1.8 times as much as at FF, and the SS lags then
leave their window first.

At the 1.4 GHz grade alone the lane's FF window is -26 to 30 ps, 3 ps outside
the lowest and highest lags that run 044 saw (-22.3 and 27.2 ps); the control
ports' minimum input delay follows its width (46 ps), and the top's lag
repair keeps 2 ps inside it (``block_clock_lag_limits`` in
``flow/marne_g1400.tcl``). The late end costs the lane hold repair on the
clk_s to clk_h transfers: 787 hold cells against 308 in run 044, 31 um2 more.

In the new top, routing moved lanes 0, 1 and 4 early instead, to -26.7 ps at
FF, and the lag repair brought them to -20.8 ps. Flat timing then puts every
lane inside its window:

::

    SPREAD FF func: lag -22.4 to 15.2 ps, earliest control 22.7 ps
    SPREAD SS func: lag -34.7 to 37.8 ps, earliest control 68.0 ps
    SPREAD FF shift: lag -56.3 to -26.2 ps, earliest control 26.4 ps
    CHECK PASS: lane boundary at FF func

Sign-off
--------

::

    SIGNOFF PASS marne_lane_g1400: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marne_g1400: 30 passed; not applicable: frozen, antenna, faults, record

Both runs were ``--record`` runs, which wrote the grade's rows of
``runs/signoff.csv``; ``record`` has nothing to compare on a first record.
The top's ``levels`` check read the 1.4 GHz lane's own run, and its
``rebuilt`` check the views of ``handoff/g1400/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 044
     - Run 045
     - Goal or limit
   * - Lane setup / hold (sign-off)
     - +25.0 / +6.9 ps
     - +25.0 / +3.5 ps
     - met
   * - Lane power, cell area
     - 4.206 mW, 2,885.0 um2
     - 4.216 mW, 2,916.3 um2
     - 4.45 mW, 3,135 um2
   * - Top setup / hold (sign-off)
     - not run
     - +54.7 / +2.5 ps
     - met
   * - Top power, cell area
     - not run
     - 103.36 mW, 4,720.3 um2
     - 110 mW, 5,260 um2
   * - Flat setup SS / hold FF
     - +28.7 / +5.7 ps
     - +30.2 / +2.5 ps
     - no negative slack
   * - IR drop lane / top
     - 0.24% / not run
     - 0.24% / 0.92%
     - 1.0% / 2.0%
   * - SLVT lane / top
     - 5.97% / 3.23%
     - 5.44% / 3.67%
     - 35%
   * - Top insertion, skew in a domain, between domains (SS)
     - 500.2, 39.4, 31.3 ps
     - 514.3, 60.3, 33.8 ps
     - 700, 100, 100 ps
   * - Lane boundary
     - fails at FF func (lanes 2, 6)
     - passes at every scene
     -

The flat table of the grade (``handoff/g1400/slack_table.rst``):

::

    Launch  Capture  Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
    clk_s   clk_s    54.8           40.9          201.6          8.8
    clk_s   clk_h    330.3          52.3          500.9          24.3
    clk_h   clk_h    30.2           19.9          631.9          2.5
    clk_h   clk_q    159.3          31.9          726.8          11.3
    clk_q   clk_q    337.8          46.4          732.5          10.9

The own checks of the grade (``make checks checks-bad check-abstract
check-abstract-bad GRADE=1400``) pass, and each failing case fails as it
should. Every hand-off view reads its ports from 1.7 ps worse to 0.2 ps
better than flat timing, and the grade's abstract equals release 1.1's.

Cells by class
--------------

From the class script on the routed layouts (``make check-cell-classes
GRADE=1400``):

.. list-table::
   :header-rows: 1

   * - Class
     - Lane cells
     - Lane um2
     - Top cells
     - Top um2
   * - logic
     - 11,839
     - 1,342.8
     - 16,241
     - 1,588.5
   * - scan flops
     - 3,628
     - 1,322.5
     - 6,255
     - 2,280.6
   * - clock tree
     - 242
     - 40.0
     - 432
     - 69.9
   * - port, repair and rebuffers
     - 835
     - 70.1
     - 8,065
     - 718.7
   * - hold buffers
     - 787
     - 52.0
     - 269
     - 16.8
   * - resized and remapped
     - 894
     - 88.6
     - 686
     - 44.0
   * - total as the sign-off counts
     - 18,233
     - 2,916.3
     - 31,978
     - 4,720.3

Power by group
--------------

From ``make measure-power-marne_lane measure-power-marne GRADE=1400``, which
splits the sign-off's power (TT, the workload at 1.4 GHz) by group and checks
that the groups add up to it. The top's macros count with the fixed figures of
the grade's limits (2.34 mW a 256x64 macro, 1.75 mW a 128x64 macro) beside
their Liberty power, and each lane with its own run.

.. list-table::
   :header-rows: 1

   * - Group
     - Lane (mW)
     - Top (mW)
   * - clock network (tree cells and register clock pins)
     - 2.818
     - 7.452
   * - registers without clock pins
     - 0.643
     - 0.554
   * - combinational logic
     - 0.441
     - 0.607
   * - added buffers (port, repair, rebuffer, hold)
     - 0.315
     - 1.469
   * - macros
     -
     - 59.554
   * - hardened blocks (8 lanes)
     -
     - 33.728
   * - total, equal to the sign-off's power_mw
     - 4.216
     - 103.364

Against release 1.2's top at 1.2 GHz (88.74 mW), the fixed macro figures add
7.4 mW, the lanes 5.1 mW and the top's own cells about 2 mW, roughly the
ratio of the clocks.

The 1.2 GHz grade
-----------------

The grade's scripts changed the constraints' text (the grade variable and its
branches), the settings' names and the build rules, so every 1.2 GHz layout
stage ran again. The lane's and the top's routed DEF, GDS and netlists, and the
lane's timing views, came out byte-identical with run 043's, so release 1.2's
sign-off figures stand for the 1.2 GHz grade of release 1.3.

Not run in this record: a sequential proof of the gated lane against release
1.1's lane, and the power and IR drop over the accumulation part of the
workload at this grade (review rows PR-4, PR-6, PR-7 and G-08).
