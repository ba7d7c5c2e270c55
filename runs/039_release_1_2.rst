Release 1.2: closure
====================

Runs 039 to 042 take release 1.2 from the third recovery layout (runs 037 and
038, *Release 1.2: power and area recovery*) to a signed-off top and lane. The
measures below each answer a failure or a missed goal of run 038, and all of
them are in the scripts of commit ``e2427fc``, whose build the figures come
from unless a run says otherwise.

Measures
--------

1. Pins. The floorplan had placed the top's east pins for the new netlist, so
   the abstract differed from release 1.1's in 439 of 509 pins. The top now
   places every pin from a plan generated out of release 1.1's abstract
   (``flow/marne_pins.tcl``, ``make pin-plan``), and ``make check-abstract``
   passes: ``handoff/marne.lef`` equals the file of commit ``20459b7`` byte
   for byte, and so does the pin table in ``doc/integration_pins.rst``.
2. Port buffers. Setup repair after the tree had taken five ``pwdata`` port
   buffers out as it takes out any buffer, which failed the sign-off's
   ``port_buffers`` item. Port buffers are now ``dont_touch`` once placed.
3. Setup repair after the tree only sizes, swaps and unbuffers. Sizing alone
   had met every endpoint with 191 ps to spare, buffering then added 2,031
   cells, and the repair's cell moves had left ``u_regfile.tpl_we[7]`` 38 um
   from its clock leaf, 52 ps after every other clk_h register, which was the
   whole of the 105.9 ps clk_h skew. Flat clk_h skew is now 60.3 ps.
4. Lane trims aim at the middle of the lane windows (they aimed 5 ps high).
5. No fanout limit at the top. Slew and load repair alone give ``scan_en`` a
   tree of 360 buffers; the limit of 24 had added 470 buffers after
   placement. The lane keeps its limit.
6. Gated memories tapped one level higher. The memory's clock gate is about
   one tree level slower than the buffer it replaced, so the memories had
   been clocked with their launching registers, not ahead of them. Hold cells
   at the top fell from 757 to 286 in a scratch layout of these scripts.
7. Hold padding. The router's hold repair pads ends that meet the margin
   narrowly, for coupling: 1,256 cells at the top in run 037 and 297 in the
   lane. The top's route stage repairs to just under 0 ps, and both levels'
   route-stage hold repair now pads no end that meets its margin (router
   option, ``tools/hooks/repair_settings.tcl``).
8. Lane FF window -33 to 20 ps (it was -32 to 28). The late end sets the hold
   cells on the 512 window-to-sample transfers and the width the port
   budgets. The window stands 3 and 6 ps outside the lags of a routed top with
   the trims at the middle (-29.7 to 14.3 ps, run 039's scratch layout).
   Layout stages now depend on the constraints' content: the first change to
   the window had left the layouts as they were.
9. Lag repair on the routed top. Routing moved lane 4's lag 12 ps past what
   the trims saw (FF 24.7 ps against the window's 20). On the extracted top, a
   lane within 2 ps of a window's end gets the buffers of its two clock pins
   in other threshold voltage flavours, which share one layout, so no route
   changes (``flow/clock_lags.tcl``, ``build/marne/route_lag_repair.rpt``).
   In this build lane 4's clk_s leaf went from SLVT to RVT: FF -11.9 to 21.6
   ps became -19.6 to 14.7 ps.
10. Slow nets on global routes. The top does not repair design rules on global
    routes (there it would buffer 58,000 nets led over the lanes), and run 039
    failed ``electrical`` with 16 pins over the 320 ps slew limit at SS, on
    long scan hops and adder outputs, which global routes read up to 20% low.
    The route stage now buffers each net over 260 ps on global routes at its
    driver: 151 nets.
11. GDS without time stamps. The sign-off identifies a level's GDS by content,
    and a lane streamed again from the same DEF had no longer counted as
    judged (run 038's ``levels`` failure).

The layout thread count is pinned at 8 whatever ``THREADS`` is, since the
layout depends on it.

Runs
----

======  ==========================================================  ========================================
Run     What                                                        Result
======  ==========================================================  ========================================
039     top sign-off ``--record``, build of ``2da1177``             SIGNOFF FAIL, 29 passed: electrical
                                                                    (16 slew pins, measure 10 answers it)
040     lane sign-off ``--record``, build of ``2da1177``            SIGNOFF PASS, 27 passed
041     top sign-off ``--record``, build of ``e2427fc``             SIGNOFF PASS, 30 passed
042     ``--release`` of both levels, build of ``e2427fc``          top SIGNOFF PASS, 31 passed;
                                                                    lane SIGNOFF PASS, 28 passed
======  ==========================================================  ========================================

The lane of ``e2427fc`` is the lane of run 040: its DEF and GDS are the same
files (sha256 of the GDS checked after the rebuild).

Run 040, the lane:

.. code-block:: text

   PASS  goals        4 of 4 items passed
         pass die_area_um2: 5163.7 (at most 5200)
         pass power_mw: 3.5753 (at most 3.95)
         pass cell_area_um2: 2849.8 (at most 2850)
   figures: cell_area_um2=2849.8 power_mw=3.5753 setup_slack_ns=0.043746 hold_slack_ns=0.003298
   SIGNOFF PASS marne_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The cell area meets its goal by 0.16 um2, so the lane's row in
``signoff/pending`` is gone. Hold at FF reads +3.3 ps at the lane; the flat
timing of both levels reads +1.6 ps at FF (below).

Run 041, the top:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   figures: cell_area_um2=4758.9 power_mw=88.737 setup_slack_ns=0.19732 hold_slack_ns=0.004122
   SIGNOFF PASS marne: 30 passed; not applicable: frozen, antenna, faults, record

The top draws 88.7 mW (goal 110.0, release 1.1 116.0) and takes 4,758.9 um2
of cells (goal 5,260, release 1.1 5,845.7).

Run 039, the top of ``2da1177``: power 88.68 mW (the lanes counted by their
own run), cell area 4,736.9 um2, setup +199.5 ps, hold +1.6 ps, every check
but ``electrical`` passing, ``levels`` and ``goals`` among them.

Before and after
----------------

Cells / um2 by the class script, which gives the sign-off's
``cell_area_um2``. Release 1.1 is the baseline (run 034).

============================  ====================  ====================  ====================  ====================
Class                         lane 1.1              lane 1.2              top 1.1 (ECO)         top 1.2
============================  ====================  ====================  ====================  ====================
synthesized logic             10,464 / 1,201.2      10,717 / 1,221.9      14,743 / 1,413.6      16,256 / 1,590.4
resized and remapped          1,513 / 184.3         1,383 / 169.8         2,089 / 238.3         608 / 32.4
ECO cones                     0                     0                     56 / 4.3              0
scan flops                    3,622 / 1,320.3       3,628 / 1,322.5       6,255 / 2,280.6       6,255 / 2,280.5
other registers               0                     0                     2 / 0.6               2 / 0.6
clock tree                    217 / 41.0            183 / 36.6            390 / 66.2            421 / 68.7
port buffers                  162 / 12.0            162 / 11.9            423 / 36.8            460 / 40.2
repair buffers                139 / 12.3            626 / 62.3            1,351 / 121.7         7,896 / 713.9
rebuffers                     781 / 58.8            145 / 7.4             15,385 / 1,612.4      0
hold buffers                  1,564 / 134.9         234 / 17.0            888 / 71.0            489 / 31.1
tie cells                     8 / 0.4               8 / 0.4               5 / 0.2               28 / 1.2
**cells (sign-off count)**    **18,470 / 2,965.1**  **17,086 / 2,849.8**  **41,587 / 5,845.7**  **32,415 / 4,758.9**
data buffers (bound)          2,646                 1,167                 18,047                8,845 (9,023)
============================  ====================  ====================  ====================  ====================

The lane's hold buffers by path class (``make measure-hold-marne_lane``):
clk_s to clk_h gearbox 115 (1,363 in release 1.1), inputs 93, scan shift 24,
other 2, all binding at FF.

Lane power by group (``make measure-power-marne_lane``, TT, sign-off
workload; the own run reproduces the sign-off's instance power to 0.000%):

==============================  ===========  ===========
Group (mW)                      lane 1.1     lane 1.2
==============================  ===========  ===========
clock tree cells                1.033        0.861
register clock pins             1.880        1.569
registers, without clock pins   0.534        0.539
combinational logic             0.341        0.343
buffers the layout added        0.420        0.263
**total (sign-off power_mw)**   **4.208**    **3.575**
==============================  ===========  ===========

Own checks
----------

``make checks``, ``make check-abstract`` and ``make check-handoff-models`` on the
build of ``e2427fc``:

.. code-block:: text

   FIGURE flat_setup_slack_SS_ps 33.4        FIGURE flat_hold_slack_FF_ps 4.2
   CHECK PASS: no negative slack between clk_s, clk_h and clk_q
   CHECK PASS: SCAN SHIFT PASS (36 chains at the top, longest 4,580; 4 in the lane)
   CHECK PASS: latency_clk_h 69 (limit 100)
   CHECK PASS: SLVT 4.21% of cells (limit 35%)           (lane 1.45%)
   CHECK PASS: insertion and skew of marne at SS         (clk_h skew 56.1 ps, with the lanes)
   CHECK PASS: lane boundary at every scene              (FF func lag -22.3 to 14.9 ps)
   CHECK PASS: every cell classified, within the bounds  (top 8,845 data buffers, lane 234 hold)
   CHECK PASS: build/handoff/marne.lef is release 1.1's abstract
   HANDOFF MODEL: every port of every view from 2.4 ps worse (shift SS, scan_out[19] setup)
                  to 0.7 ps better than flat timing (bounds 8 worse and 2 better)

On the build of ``2da1177`` ``make checks-bad check-abstract-bad
check-handoff-models-bad`` ended with every failing case failing as it should.
They were not run again on ``e2427fc``.
