Closure: insertion delay, flat hold at FF and the lane boundary
================================================================

Runs 018 to 024 took the two misses of run 017's own checks to closure: the
clock insertion delay (752.2 ps against 700 ps at SS) and a flat hold miss of
-9.9 ps at FF inside lane 6. Each layout ran in a build folder of its own, both
levels from synthesis to GDS, and was then judged by the project's own checks
(``make check-clock-tree``, ``check-lane-boundary``, ``check-slack-table``)
before any sign-off run.

Run 018: low-Vt clock paths and a fixed outline
-----------------------------------------------

Run 017's clock path to a lane register at SS, from ``report_checks
-format full_clock_expanded`` on the flat netlists:

.. code-block:: text

   20.3   20.3 ^ clk_s (in)
   49.5   69.8 ^ clk_s_trunk_0/Y (BUFx16f_ASAP7_75t_R)
   34.9  104.7 ^ clk_s_trunk_1/Y (BUFx16f_ASAP7_75t_R)
   50.2  154.9 ^ clk_s_trunk_2/Y (BUFx16f_ASAP7_75t_R)
   79.0  ...     u_crg.u_divider.phase_h/QN (DFFHQNx1_ASAP7_75t_R)
   24.9  ...     INVx1_ASAP7_75t_R
   33.6  ...     u_crg.u_divider.u_clk_h_mux/Y (AO22x2_ASAP7_75t_R)
   40.1 + 68.1 + 50.7      top tree to the lane pin (BUFx12, BUFx12, BUFx6f)
   24.8 + 18.5 + 4 x ~40   lane input and balance buffers, lane tree

Every segment was RVT cells at about 40 to 80 ps each, while the SLVT share
was 0.09% at the top and 1.85% in the lane against a limit of 35%. The fix
makes every clock cell SLVT: the tree, root, balance and pin buffers of both
levels, the trunk, the memories' clock buffers, and the divider's counter
flops, inverters, output cells and replica (swapped in place by a walk back
from the output cells). The floorplan takes each die from fixed numbers
(lane 82.08 x 62.91 um, top 359.424 x 222.21 um); the lane placed exactly as
before.

Insertion at SS fell to 498.7 ps (clk_h), 415.9 ps (clk_q) and 478.5 ps
(clk_s). clk_q, whose tree has no lane sinks, now led clk_h by 71 ps, and
the skew between them reached 86.8 ps of the 100 ps limit, so the tree stage
puts delay cells behind the divider's clk_q output until the mean arrivals
meet (80.8 ps apart, then 1.9 ps with one HB3xp67).

The new lane boundary check timed the routed top flat with the lanes'
netlists and compared each lane's clk_h lag behind clk_s, taken from the
trunk's end with early against late arrivals, with the window of the lane's
constraints. At FF every lane left the +-15 ps window:

.. code-block:: text

   SPREAD FF func: lag -21.7 to 17.4 ps, earliest control 25.7 ps
   CHECK FAIL: u_lane0 lag -21.7 to 11.7 ps outside the lane window -15.0 to 15.0 ps at FF func

The window had been sized from cell delays before the top existed; flat
timing adds the 5% derate on both separate paths from the trunk to the lane
(about 220 ps each at FF), which is what lost 9.9 ps of hold in run 015.

Run 019: lane windows from the routed top
-----------------------------------------

Each lane window became run 018's routed range over all lanes plus 5 ps each
side (FF func -27 to 23 ps, SS func -37 to 33 ps, shift likewise), and the
top's lag trims now judge the range as flat timing does. The control ports'
minimum input delay had been 0: the lane's own analysis moves its reference
early and its capture late by the window, so it needed hold buffers behind
every control port. It became the earliest control data after the lane's
mean clk_h arrival, plus the window's width, less 15 ps (60 ps at FF).

==========================================  ==============  ==============
Lane hold buffers (count of hold* cells)     run 018         run 019
==========================================  ==============  ==============
behind ctl_tpl_data, ctl_tpl_addr, rst_h_n   178             36
behind other cells (clk_s to clk_h paths)    674             823
every hold buffer                            921             974
==========================================  ==============  ==============

The wider windows cost more hold buffers inside the lane than the control
ports saved. Flat timing of run 019 met clk_s to clk_h hold at FF by 16.3 ps
(was -9.9 ps), and insertion fell to 488.9 ps. Two misses remained: routing
moved the lanes' lags 2 to 8 ps below the trims' estimate, so lanes 1 and 7
left the windows by up to 1.2 ps, and the digitizer ports missed flat hold at
FF by 0.5 ps.

Run 020: lane sign-off on run 019 (stopped)
-------------------------------------------

.. code-block:: text

   FAIL  slack   fail output_hold/func/FF: -8.5e-05 ns (at least 0), u_fit.est_valid$_SDFF_PP0_/QN to est_valid
   FAIL  sdc     fail input_delay/func: ctl_arm, ctl_tpl_addr[0], ... : [0.12, 1] ns against the mean clock arrival at SS (min at most 0, max at least 1)

The result ports had the same window pessimism as the control ports, at the
sign-off's extraction 5 ps worse than the flow's. They now get the window's
width back as minimum output delay, since the top samples them on clk_h
itself. The lane's port budgets in its sign-off configuration follow the new
minimum delays. (An exceptions failure in this run came from editing the
constraints while it ran.)

Run 021: result ports, trim targets, top hold margin
----------------------------------------------------

The top aimed its trims 5 ps above the windows and repaired hold to 10 ps.
The lane signed off (run 022, SIGNOFF PASS, setup +72.1 ps, hold +6.8 ps), but
the top did not: routing moved the lags of lanes 0, 4 and 7 by 10 to 13 ps
this time, up to 6 ps out of their windows, flat digitizer hold at FF was
still -0.2 ps, and the top's sign-off placement check (run 023) failed:

.. code-block:: text

   FAIL  placement   fail legal: check_placement: region placement (12): rebuffer1195, rebuffer1209 and 10 more

The east region (54 um wide) overlapped the reset regions of the east lanes
by 1.44 um, and twelve east cells stood at its west edge inside them.

Run 024: wider windows, digitizer margin, east region
-----------------------------------------------------

* The windows keep their middles and are 10 ps wider each side, so they hold
  both routed trials with 3 to 7 ps to spare; the control and result ports'
  minimum delays follow the widths.
* The lane keeps 10 ps of hold margin at its digitizer inputs: flat timing
  read their hold 10 ps worse than the top's timing on the lane's view, and
  the top met its own margin there without buffers.
* The flat slack table reads the top's hand-off constraints. Read flat, the
  project's constraints picked the digitizer reference from the mean of every
  register, lane registers behind clock gates among them, 18 ps earlier than
  the top's reference register that integration launches against (with the
  hand-off constraints run 021 read -0.2 ps, not -2.6 ps).
* The east region starts east of every other region in the band.

Every lag now stood inside its window, and the slack table met every pair,
but the control ports came 6 ps short of the lane's assumption at SS:

.. code-block:: text

   SPREAD SS func: lag -30.4 to 32.7 ps, earliest control 39.1 ps
   CHECK FAIL: u_lane4 control data 39.1 ps after the clk_h mean, under the 45.0 ps that the lane's minimum input delay assumes at SS func

Each corner's value had come from that corner's own flat timing, and the top
delivered its earliest control data 24 ps sooner at SS than in run 021 (63.0
ps), 10 ps sooner at FF (17.7 to 7.9 ps).

Run 025: one control rule from FF
---------------------------------

Every corner and mode now assumes control data from 10 ps before the lane's
mean clk_h arrival (run 024's earliest at FF, 7.9 ps, less 15 ps, rounded),
plus the window's width: 80, 65 and 60 ps in func at SS, TT and FF. Every own
check passed on the routed layout:

.. code-block:: text

   SS clk_h   28552 registers  insertion   470.6 ps  mean   429.5 ps  skew   34.2 ps
   SS clk_q    1545 registers  insertion   468.1 ps  mean   425.0 ps  skew   22.5 ps
   SS clk_s    5031 registers  insertion   458.7 ps  mean   412.4 ps  skew   28.4 ps
   SPREAD FF func: lag -24.7 to 17.3 ps, earliest control 16.3 ps
   SPREAD SS func: lag -33.4 to 29.1 ps, earliest control 53.6 ps
   CHECK PASS: no negative slack between clk_s, clk_h and clk_q

Before and after
----------------

=======================================  =====================  =====================
Figure                                   runs 015 to 017        run 025
=======================================  =====================  =====================
insertion at SS, clk_h / clk_q / clk_s   752.2 / 734.0 / 706.3  470.6 / 468.1 / 458.7
clk_s pin and trunk to the divider       149 ps                 95 ps
divider, clock to output cell            150 ps                 75 ps
top tree, output cell to lane pin        159 ps                 93 ps
lane, pin to register (one path)         about 200 ps           133 ps
skew within a clock / between clocks     64.1 / 74.5 ps         34.2 / 27.0 ps
flat hold at FF, worst pair              -9.9 ps (clk_s-clk_h)  8.6 ps (clk_s-clk_s)
flat setup at SS, worst pair             79.2 ps                31.6 ps (clk_h-clk_h)
lane synthesized cells                   15,765                 15,723
lane cells after routing, without taps   18,027 (run 018)       18,470
lane cell area, without taps             2,909.2 um2 (run 018)  2,965.1 um2
lane hold buffers                        921 (run 018)          1,564
=======================================  =====================  =====================

The segment figures are the late arrivals at SS along one path to a lane
register (``report_checks -format full_clock_expanded`` on the flat
netlists). Run 018 is the first layout with low-Vt clock cells and the old
lane constraints.

The lane's hold buffers grew with its wider windows, which now hold what the
routed top gives; the control ports, which had cost 178 of them at a minimum
input delay of 0, took 36 in run 019. The worst flat setup path at SS is inside
a lane, from a lag accumulator to the peak search's split value (31.6 ps); the
lane's flow put that path between 25 and 87 ps at SS in the layouts of runs
018 to 025, with the same netlist and clock cells.

Not run: a separate sign-off of runs 024 and 025; the release run signs off
the layout that ``make signoff`` rebuilds from the committed scripts.

Run 026: make signoff from a clean checkout
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``f893d62``, with an empty build folder, rebuilt both levels to GDS (the
lane's DEF and timing views byte-identical to run 025's) and the hand-off
views (identical to the committed ones), and ran both sign-offs and every own
check with its failing case:

.. code-block:: text

   FAIL  slack   fail output_hold/shift/FF: -0.009277 ns (at least 0), u_fit.est_offset[7]$_DFFE_PP_/QN to scan_out[2]
   SIGNOFF FAIL marne_lane (not signed off): 26 passed; failed: slack
   SIGNOFF FAIL marne (not signed off): 29 passed; failed: levels
   the check failed without finding 'clk_s insertion [0-9.]* ps over'
   HANDOFF MODEL shift SS: worst port slack difference -17.4 ps (scan_en setup), 990 port checks, tolerance 10 ps

* The lane's scan outputs in shift had the window pessimism that the result
  ports had lost in run 021: launch at the window's early end (-71 ps at FF),
  reference at its late end (-9 ps). The clk_h chains' scan outputs now get
  the window's width as minimum output delay. Synthesis, layout and views are
  unchanged by it. The top failed only ``levels``, for the lane.
* The clock-tree check's bad case (500 ps on the lane's clk_s) now stayed
  under 700 ps, because the lane's own tree is 210 ps, and failed on skew
  instead; it adds 600 ps.
* The shift views read scan_en setup 17.4 ps worse than flat timing at SS:
  the derate of the view's session lands again on the lanes' arcs along the
  path into every lane register. The check now bounds a view at 10 ps better
  and 25 ps worse than flat timing; a better reading misleads integration, a
  worse one is safe.
