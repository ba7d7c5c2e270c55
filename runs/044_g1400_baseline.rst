1.4 GHz grade: baseline
=======================

Run 044 is the 1.4 GHz grade's first build: today's RTL and layout settings,
synthesized and laid out at the grade's clock (``MARNE_GRADE=1400``, clk_s
714.286 ps), in ``build/marne_lane_g1400`` and ``build/marne_g1400``. It was
built from the scripts of commit ``88d4ec8``. The lane went to GDS and through a
whole sign-off, and the top to GDS and the hand-off views, so that the own
checks could read flat timing of both levels.

Release 1.2's flat table projected to the new periods said where the time
would go: clk_h to clk_h at -198 ps (the lane's peak search), clk_h to clk_q
at -128 ps and clk_q to clk_q at -241 ps (*Marne-ETS design specification*,
section The 1.4 GHz grade). Synthesis at the grade's clock takes those cones
with faster cells from the start: the lane's netlist has 5.7% SLVT cells
(3.1% at 1.2 GHz) for 1.5% more area, and the synthesis estimate met 714 ps
with 9 ps (lane) and 16 ps (top) to spare.

Worst setup slack by clock group at SS, from the flow's own reports (ideal
clocks at placement, propagated after the tree), with scan flops, clock gates,
OCV and uncertainty in:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Placed, 1.2 GHz
     - Placed, 1.4 GHz
     - Routed, 1.4 GHz
     - Worst cone at placement (1.4 GHz)
   * - lane clk_s
     - +101.6
     - +70.5
     - +25.5
     - ``rst_s_n`` port to the input stage's beat counter
   * - lane clk_h
     - -67.1 (13 ends, TNS -182)
     - -76.3 (36 ends, TNS -1,198)
     - +28.1
     - lag 17's correlation to ``u_peak.split_value`` (40 cells)
   * - top clk_s
     - +292.4
     - +108.3
     - +53.4
     - digitizer port to ``u_lane7``
   * - top clk_h
     - +170.9
     - +90.3
     - +132.2
     - ``u_hold_ctrl.align_residual`` to ``u_stitch`` sum
   * - top clk_q
     - +132.2
     - +32.0
     - +89.7
     - ``u_hold_ctrl.done_toggle`` to ``u_sequencer.booked``
   * - top axis_aclk
     - +1,031.8
     - +832.2
     - +843.3
     - readout register to ``axis_tdata``

The lane fails at placement, where nothing is repaired, as it does at 1.2 GHz.
The tree stage's setup repair sizes the peak-search cone and takes LVT and
SLVT cells on it, and the lane routed with every endpoint met, hold at FF
+6.6 ps. The top met at every stage.

The lane's sign-off (``signoff run signoff/marne_lane_g1400.toml``) passed 27
checks and failed only ``record``, which needs a ``--record`` run: setup
+25.0 ps, hold +6.9 ps, power 4.206 mW (goal 4.45), cell area 2,885.0 um2
(goal 3,135), clock skew 24.6 ps, IR drop 0.24%.

The own checks of the grade (``make checks GRADE=1400``) passed but one. The
flat table had no negative slack: worst setup +28.7 ps (clk_h to clk_h, SS),
worst hold +5.7 ps (clk_h to clk_h, FF), clk_h to clk_q +89.7 ps and clk_q to
clk_q +269.2 ps at SS. SLVT was 5.97% in the lane and 3.23% at the top,
insertion 500.2 ps and skew 39.4 ps at the top, scan shift passed on every
chain, latency 69 clk_h, and every hand-off view read within 1.3 ps of flat
timing. The lane boundary check failed at FF in functional mode:

::

    LANE FF func u_lane2  lag  -10.6 to   23.4 ps  clk_h mean  291.9 ps
    LANE FF func u_lane6  lag   -7.8 to   27.2 ps  clk_h mean  296.7 ps
    CHECK FAIL: u_lane2 lag -10.6 to 23.4 ps outside the lane window -33.0 to 20.0 ps at FF func
    CHECK FAIL: u_lane6 lag -7.8 to 27.2 ps outside the lane window -33.0 to 20.0 ps at FF func

The trims had left lanes 2 and 6 at 15.5 and 16.2 ps at FF on estimated wires.
Routing moved them 9 to 10 ps later, and the lag repair on the routed top
could not bring them back: lane 6's clock pins were already driven by a
regular-Vt trim and an SLVT leaf buffer, the slowest and fastest flavours.
Every lane's FF lag stayed above -22.3 ps. Flat hold was still met (+5.7 ps),
but the lane's own hold repair had assumed at most 20 ps. Run 045 re-derives
the lane's FF window at this grade from these lags.

Not run here: the top's sign-off (its lane had no passing run yet), and the
power by group.
