Slack by clock pair
===================

Worst setup and hold slack between the core clocks, from flat timing of the top with all
eight lanes linked in, under the functional constraints of the top. The figures come from
the placed netlists of the top and the lane, with parasitics estimated from placement and
ideal clocks, so the hold figures and those between clocks are provisional until the clock
tree is built. Each corner is timed in a session of its own, and every path that the
constraints time between the two clocks counts, port paths included. This file is written by
``make slack-table-doc``.

======  =======  =============  ============  =============  ============
Launch  Capture  Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
======  =======  =============  ============  =============  ============
clk_s   clk_s    241.5          16.6          428.0          3.2
clk_s   clk_h    549.4          74.3          672.0          31.4
clk_s   clk_q    500.1          147.9         622.8          67.6
clk_h   clk_s    657.1          82.5          737.6          36.2
clk_h   clk_h    33.7           31.4          750.4          -7.0
clk_h   clk_q    321.5          72.2          943.2          30.2
clk_q   clk_s    no path        no path       no path        no path
clk_q   clk_h    999.7          82.8          1321.2         34.7
clk_q   clk_q    389.6          29.7          1005.0         -8.1
======  =======  =============  ============  =============  ============
