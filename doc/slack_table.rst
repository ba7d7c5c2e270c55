Slack by clock pair
===================

Worst setup and hold slack between the core clocks, from flat timing of the top with all
eight lanes linked in. The figures come from the routed netlists of the top and the lane,
with the extracted parasitics of each and propagated clocks, under the top's functional
hand-off constraints, in which the port budgets count from the top's own reference
registers. Each corner is timed in a session of its own, and every path that the constraints
time between the two clocks counts, port paths included. This file is written by ``make
eco-slack-table-doc`` from the release 1.1 top (``make slack-table-doc`` writes it from the
1.0 top).

======  =======  =============  ============  =============  ============
Launch  Capture  Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
======  =======  =============  ============  =============  ============
clk_s   clk_s    228.6          39.9          342.9          8.6
clk_s   clk_h    460.9          63.0          623.6          21.2
clk_s   clk_q    454.0          105.5         570.6          69.6
clk_h   clk_s    447.7          182.1         630.3          69.2
clk_h   clk_h    31.6           27.5          751.8          9.1
clk_h   clk_q    336.7          31.1          931.4          14.7
clk_q   clk_s    no path        no path       no path        no path
clk_q   clk_h    896.9          136.2         1267.9         39.8
clk_q   clk_q    219.8          30.7          968.8          10.9
======  =======  =============  ============  =============  ============

clk_q to clk_s: no timed path joins the two clocks. No clk_q register feeds a clk_s
register. The one control that goes that way, the arming permit of the sequencer, crosses to
clk_h first: the hold-buffer controller registers it as the lanes' ctl_arm at clk_h, each
lane registers it again at clk_h, and only then does the lane's clk_s input stage take it
(clk_q to clk_h and clk_h to clk_s in the table).
