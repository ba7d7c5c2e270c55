Release 1.2: power and area recovery
====================================

Release 1.2 lays both levels out again to draw less power and take less cell
area, with the function, the interface, the outline and the top's abstract of
release 1.1. The baseline is release 1.1's layouts as rebuilt and signed off
in run 034 (*Release 1.2 baseline*). Runs 035 to 037 are the three recovery
layouts, and run 038 signs off the third. The goals stand in each level's
sign-off configuration, set before the first recovery layout.

Measures
--------

Each answers a cause that the baseline showed.

1. Memory clocks. The memories' Liberty charges every clock edge, and their
   clock pins drew 25.9 mW of the top's 116.0 mW while ce was high in 16 to
   18% of the cycles. Each memory wrapper clocks its macro through a clock
   gate enabled by ce. The first gate was an ICGx1, which the review (PR-1)
   showed too weak for the 25 fF pin (180 ps and a 357 ps slew at SS); the
   wrapper's gate is now an ICGx4 in the tree's low-Vt flavour, and the tree
   step puts it beside the pin, where it had hung a BUFx4.
2. Sample register. The lane's 608 sample flops drew 0.50 mW of clock power
   while their outputs toggled at 41 MHz. A count of the steps after a load
   gates their clock (test enable scan_en).
3. Placer buffering. Timing-driven placement kept 15,386 buffers at the top
   (44% of the cell area) on paths that met the clock by over 160 ps after
   the tree. It now keeps none; repair after placement and after the tree
   adds what limits and timing need.
4. Hold cells. Hold repair takes the kit's delay cells HB1xp67 to HB4xp67
   (RVT) and no other step does. In a trial on the baseline lane the tree
   stage's hold cells fell from 1,455 to 702.
5. Lane hold at the sample register. The tree builder hung the sample gate
   where the free branches hang, so the gated flops were clocked 13 ps after
   the other clk_h registers, against 512 clk_s to clk_h transfers. The gate
   now takes its clock one buffer higher.
6. Lane windows. The FF window narrows from -37 to 33 ps to -32 to 28 ps
   (control minimum 50 ps), 7 and 11 ps outside release 1.1's routed lags,
   and the top's FF trim window to -17 to 23 ps. Narrowing SS as well failed
   at the first layout: a lane whose FF lag needed a trim moved 13 ps at SS,
   past a narrower SS window, so SS and TT keep theirs.
7. Parasitics. The flow extracted in the router, which read 6 to 11% more
   capacitance than the sign-off's extraction. Every stage now estimates with
   layer values fitted to the sign-off's extraction of the baseline
   (``flow/layer_rc.tcl``), and the final extraction is the sign-off's own,
   whose SPEF it reproduces byte for byte.
8. Top hold on global routes. There the top read the lanes' result paths up
   to 18 ps worse than the extracted layout, and repair put two delay cells on
   each; the route stage now repairs hold to 0 ps instead of 10.

Runs
----

=====  ==========================================  ============  ===========  ===============  ==============
Run    Layout                                      lane area     lane hold    top area (flow)  top data bufs
=====  ==========================================  ============  ===========  ===============  ==============
034    release 1.1 (baseline)                      2,965.1       1,564        5,845.7          18,047
035    measures 1 to 4, 6 (SS narrowed too), 7     not signed    1,030        4,825.6          8,914
036    + 5, SS and TT windows restored             2,871.1       649          5,000.7          10,431
037    + 8, repair settings                        2,875.6       695          5,038.5          10,283
=====  ==========================================  ============  ===========  ===============  ==============

Areas in um2. Lane areas of runs 036 and 037 are the sign-off's; the top's
are the class script's on the flow's layout, which equals the sign-off's
figure. Run 035's top was laid out on run 035's lane and its SS window
failed (lane 5 reached 41.3 ps against 38 ps), so run 036 laid out both
levels again.

Lane sign-off of run 036: power 3.56 mW, setup +30.0 ps, hold +4.7 ps; of run
037: power 3.60 mW, setup +42.7 ps, hold +6.8 ps, every check passing but
``goals`` (cell area) and ``record`` (the recorded figures of release 1.1).

What limits the rest
--------------------

The lane's cell area stays 25.6 um2 over its goal. Of its 2,875.6 um2,
2,536 um2 is synthesized logic and scan flops, 36.6 of clock tree, 11.8 of port
buffers, 63.0 of slew and fanout buffers (163 of them the scan_en tree), 45.1
of hold cells and 6.8 of resizing. The goal stands in ``signoff/pending``.

The top's data buffers moved between runs 035 and 037 from 8,914 to 10,283.
Without the placer's buffering, slew repair after placement strings buffers
along the long nets from the accumulator memories and the boundary registers,
about 8,100 of them, and setup repair after the tree then resized some 10,000
cells and rebuilt 2,000 buffers to mend 5 to 24 endpoints. The route stage's
hold repair also padded endpoints that met hold narrowly: in run 037, 1,256
cells with no endpoint failing. A run that kept that padding out and gave
spare slack back in power recovery was laid out for the lane (2,872.0 um2 by
the class script, 695 hold cells) but not for the top, for lack of time, and
its script changes were taken back.

Run 038: sign-off and own checks of run 037's build
---------------------------------------------------

The build of commit ``2427a6e`` (run 037's scripts, laid out again from the
same stages, with the same DEF of both levels byte for byte) was signed off at
the top with ``signoff run signoff/marne.toml --record``, and the lane's
figures were renewed with ``--only size,power,slack,record --record`` and
``--only placement,routing,record --record`` after its whole run 037.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 5 ports meet logic with no buffer or pad between: pwdata[11], pwdata[13], pwdata[18], pwdata[23], pwdata[26]
   FAIL  levels       0 of 1 items passed
         fail marne_lane: no run of its own has judged this GDS
   PASS  goals        4 of 4 items passed
   figures: cell_area_um2=5038.5 power_mw=60.119 setup_slack_ns=0.1981 hold_slack_ns=0.009236
   SIGNOFF FAIL marne (not signed off): 28 passed; failed: electrical, levels; not applicable: frozen, antenna, faults, record

The lane's GDS was written again from the same DEF after its run 037, so
``levels`` fails and the top counted each lane by its Liberty view alone:
``power_mw`` 60.1 mW leaves the lanes' own power out. With each lane at its
own 3.60 mW the top draws 88.9 mW (its cells 16.12 mW, the memories' fixed
44.0 mW), against 116.0 mW in release 1.1.

``make checks`` on the same build:

.. code-block:: text

   FIGURE flat_setup_slack_SS_ps 31.9        FIGURE flat_hold_slack_FF_ps 3.3
   CHECK PASS: no negative slack between clk_s, clk_h and clk_q
   CHECK PASS: SCAN SHIFT PASS (36 chains, longest 4,580)
   CHECK PASS: latency_clk_h 69 (limit 100)
   CHECK PASS: SLVT 2.42% of cells (limit 35%)          (lane 1.38%)
   CHECK FAIL: clk_h skew 105.9 ps over 100 ps           (top with lanes, SS)
   CHECK FAIL: u_lane6 lag -3.4 to 31.5 ps outside the lane window -32.0 to 28.0 ps at FF func
   CHECK FAIL: 10283 data buffers over the bound of 9023
   CHECK PASS: every cell classified, within the bounds  (lane: 695 hold buffers, bound 782)

``make check-abstract`` fails: the floorplan placed 439 of the 509 pins
afresh for the new netlist. The top's hand-off views were built
(``make handoff``) and committed; ``check-handoff-models`` with the 2 ps
bound was not run on release 1.2's layout.

Not run
-------

* A fourth top layout (port buffers kept, pins from release 1.1's abstract,
  lane 6's trim, padding left out, power recovery on the route stage).
* The release runs (``--release``) of either level.
* ``make check-handoff-models`` on release 1.2's layout. Its cause and fix
  (the hand-off driver timed on the view's lumped port net) landed and were
  shown on release 1.1's layout: every port within 2.6 ps worse and 0.9 ps
  better than flat timing.
* The power of both releases over the accumulation part of the workload,
  and their leakage at SS (PR-6), and IR drop at the accumulation power
  (PR-7).
