Slack by clock pair
===================

Worst setup and hold slack between the core clocks, from flat timing of the top with all
eight lanes linked in. The figures come from the routed netlists of the top and the lane,
with the extracted parasitics of each and propagated clocks, under the top's functional
hand-off constraints, in which the port budgets count from the top's own reference
registers. Each corner is timed in a session of its own, and every path that the constraints
time between the two clocks counts, port paths included. This file is written by ``make
slack-table-doc`` from release 1.2's routed top and lane (build of commit e2427fc).

======  =======  =============  ============  =============  ============
Launch  Capture  Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
======  =======  =============  ============  =============  ============
clk_s   clk_s    204.3          40.1          346.0          7.4
clk_s   clk_h    489.5          31.9          638.4          9.2
clk_s   clk_q    450.7          77.6          585.3          44.7
clk_h   clk_s    411.0          187.3         624.8          75.2
clk_h   clk_h    33.4           25.9          763.4          4.2
clk_h   clk_q    103.3          24.0          834.5          9.3
clk_q   clk_s    no path        no path       no path        no path
clk_q   clk_h    983.8          97.3          1333.6         24.4
clk_q   clk_q    221.2          30.7          976.7          7.4
======  =======  =============  ============  =============  ============

clk_q to clk_s: no timed path joins the two clocks. No clk_q register feeds a clk_s
register. The one control that goes that way, the arming permit of the sequencer, crosses to
clk_h first: the hold-buffer controller registers it as the lanes' ctl_arm at clk_h, each
lane registers it again at clk_h, and only then does the lane's clk_s input stage take it
(clk_q to clk_h and clk_h to clk_s in the table).
