Slack by clock pair
===================

Worst setup and hold slack between the core clocks, from flat timing of the top with all
eight lanes linked in, under the functional constraints of the top. The figures come from
the routed netlists of the top and the lane, with the extracted parasitics of each and
propagated clocks. Each corner is timed in a session of its own, and every path that the
constraints time between the two clocks counts, port paths included. This file is written by
``make slack-table-doc``.

======  =======  =============  ============  =============  ============
Launch  Capture  Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
======  =======  =============  ============  =============  ============
clk_s   clk_s    100.0          37.2          301.4          8.2
clk_s   clk_h    419.3          6.4           598.8          -9.9
clk_s   clk_q    402.4          118.7         548.8          70.2
clk_h   clk_s    398.0          175.4         609.6          67.2
clk_h   clk_h    79.2           22.7          777.8          7.7
clk_h   clk_q    352.5          77.2          940.3          46.7
clk_q   clk_s    no path        no path       no path        no path
clk_q   clk_h    582.8          134.2         1132.3         33.3
clk_q   clk_q    619.0          36.6          1103.6         14.1
======  =======  =============  ============  =============  ============
