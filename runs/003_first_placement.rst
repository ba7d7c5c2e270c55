First placement of both levels
==============================

Runs 003 to 005 took both levels from the first synthesis at ``LAGS`` 24
through floorplan, power grid, taps, scan flop swap, global placement, scan
stitching and detailed placement (``make layout``). Slacks are at SS with 5%
OCV and the clock uncertainty, with ideal clocks.

The lane
--------

The first lane placement (run 003) missed clk_h by 45.6 ps. The worst path ran
from the peak index through the 24:1 select of the two neighbouring
correlations into the 23-bit subtraction of the fit, all in one clk_h cycle::

   u_peak.peak_index[0] -> (select, 5 levels) -> 17 x FAx1 -> u_fit.difference[21]
   1590.02 arrival, 1545.94 required, -45.6 slack

The neighbour select now has a register stage of its own, which moves the
estimate one clk_h cycle later and leaves the latency budget unchanged in
effect (52 clk_h from the first record word to the estimate). Run 004 then
placed with clk_h at -26.3 ps, on the lag accumulators, where a 22-bit ripple
addition follows the clear select of the first product. That is within the
5% of the period allowed at this stage (-83 ps), and timing repair after the
clock tree is expected to take it.

========  =========  =========  ===============================
Run       clk_s ps   clk_h ps   worst path
========  =========  =========  ===============================
003       +271.5     -45.6      neighbour select into the fit
004       +274.6     -26.3      lag accumulator addition
========  =========  =========  ===============================

The lane die is 81.6 x 62.6 um at 57.9% utilization (plan 56%).

The top
-------

Run 005 placed the top on the placed lane's abstract: die 357.6 x 211.4 um,
36,022 cells and 5,214 taps, 55.8% utilization as the plan defines it (plan
52%). Every clock has positive slack (clk_s +241.5, clk_h +209.9, clk_q
+321.5, axis_aclk +822.2, pclk +3,998.4 ps). A trial global route of a copy
showed crowding in the strip between the south lane row and the accumulator
row (about 110 violations in each of a few gcells near y = 65 um).

Not checked
-----------

No clock tree, routing or extraction was run here, and hold was not timed.
The lane abstract used by the top is a placed-only view.
