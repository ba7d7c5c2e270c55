Top detailed route, GDS and whole sign-off
==========================================

Runs 011 to 014 took the top from its clock tree to GDS and through the
sign-off command, on a lane laid out again with the same scripts.

Run 011: first detailed route
-----------------------------

The clock tree stage got a buffered trunk from the clk_s pin to the clock unit
(three BUFx16f, the divider clock at 149 ps at SS instead of 356 ps
unbuffered), tree nets below the divider's output cells only, the SRAM clock
pins hung on the tree afterwards, a per-lane trim of the clk_h lag and a delay
on the top's clk_s registers to meet hold at the digitizer ports, which were
still wired straight into the lanes. Every clk_s register but the divider's
counter now takes the replica's output (RTL change in the clock unit), so one
tree balances the reset pipelines with the lanes' registers.

Repairing design rules on global routes inserted 55,133 buffers and overfilled
the rows (nets that global routing leads over the lanes on M7 read as long
wires), so the top repairs design rules at the placement stages only. The
route then closed: flow timing met at SS and FF in both modes, no DRC marker
from the router, GDS written. The whole sign-off run failed on:

.. code-block:: text

   OPEN  placement    fail legal: check_placement: region placement (47): hold23593 ...
   OPEN  parasitics   fail SS: 272 of 43567 loaded nets have no or partial parasitics: dig0_data[0] ...
   OPEN  electrical   fail slew/func/SS: 12 pins over; worst u_lane0/scan_mode 1.311 ns (at most 0.32)
                      fail port_buffers: 274 ports meet logic with no buffer or pad between: dig0_data[0] ...
   OPEN  clocks       fail slew/func/TT: 99.36 ps (at most 60), u_crg.gen_lane_reset[2].stage_s[1]$_DFF_P_/CLK
   FAIL  sdc          fail input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
   OPEN  crossings    fail unlisted/func: 85 crossings with no [[crossing]] entry
   OPEN  gatesim      fail final/test=workload: axis_aclk: high phase of 0.416 ns, shorter than two clk_s periods
                      fail final/test=gearbox,seed=1: apb: pready high with presetn held
   SIGNOFF FAIL marne: setup_slack_ns=0.094328 hold_slack_ns=0.004941 power_mw=82.593

Flat timing (``make slack-table-doc``) missed hold at the digitizer ports by
45.7 ps at SS: the reference register and the lane registers sit on different
branches, so the 5% derates on their separate clock paths count in full.

Run 012: digitizer strip and the fixes
--------------------------------------

* Each lane row stands 5.4 um off its die edge; the digitizer pins sit on the
  edge facing the lane pins, and every port has a buffer in the strip, with
  the hold buffers that its budget needs. The delay on the top's clk_s
  registers is gone, and with it the slow delay cells on the clock.
* The east region ends short of the east lanes' reset regions (they overlapped).
* scan_mode, held by case analysis, is repaired too.
* Each SRAM has a clock buffer of its own, tapping the tree two levels above
  its launching registers' leaves (the direct hang had loaded those branches
  and spread clk_q over 367 ps).
* The lag trim may use strong buffers, which add the least delay; every lane
  then lands in its windows (lane 4 had stayed at +33 ps at SS).
* The bench judges axis_aclk phases from the first real edge and the APB reset
  rule from four pclk edges after the shift (gate-level simulation starts from
  random flop states and shifts real scan data).

========================================  ==============  ==============
Figure (SS unless named)                  run 011         run 012
========================================  ==============  ==============
die                                       359.4 x 211.4   359.4 x 222.2
flow setup WNS, top only (SS)             +101.8 ps       +151.3 ps
flow hold WNS (FF)                        +5.8 ps         +2.8 ps
clk_h at the registers, mean / max        742 / 802 ps    658 / 697 ps
clk_q at the registers, mean / max        598 / 704 ps    676 / 687 ps
flat hold, digitizer ports (SS / FF)      -45.7 / -34.5   +37.2 / +8.2
flat hold clk_s to clk_h (FF)             -14.6 ps        -8.8 ps
hold buffers at the top                   not counted     2,377
========================================  ==============  ==============

A trial with only BUFx16f and BUFx12f in the tree brought clk_h 30 ps earlier
but clk_q 70 ps later, and was not kept.

Runs 013 and 014: sign-off of run 012
-------------------------------------

The lane, laid out again by the changed scripts, gave the same figures as run
010 and SIGNOFF PASS with ``--record`` (run 013). The top's whole run on run
012 (run 014) passed 27 checks and failed two:

.. code-block:: text

   ERROR placement    error legal: check_placement gave no verdict
                      (RESULT 1 vector::_M_range_check: __n (which is 562) >= this->size() (which is 360))
   FAIL  electrical   fail slew/func/SS: 12 pins over; worst u_lane0/scan_mode 1.045 ns (at most 0.32)
   SIGNOFF FAIL marne: setup_slack_ns=0.14732 hold_slack_ns=0.004967 power_mw=115.22

The placement checker stopped on the rows: the lanes' rows of the die have no
row at any height, as the channels between lanes are kept free of rows. With
an empty row at each such height, under the channels' placement blockage, the
same checker passes (tried on the sign-off's own database). scan_mode had kept
the single small buffer that port buffering gave it, because repair leaves
nets that case analysis holds.

Run 015: the last layout
------------------------

scan_mode gets a buffer for each column of loads, chained across the die; the
routed top gets the empty rows; and the placement stages keep 15% under the
slew limits, since two pins had come out 1 and 16 ps over after routing
without a global-route repair. The lane was laid out again (same figures) and
signed off again with ``--record`` (run 016), then the top (run 017).

Own checks on run 015 (``make check-clock-tree check-cell-mix check-scan-shift
slack-table-doc``): insertion at SS clk_h 752.2, clk_q
734.0, clk_s 706.3 ps (limit 700, missed); skew within a clock 64.1 ps and
between clocks 74.5 ps; SLVT 0.09% at the top; scan shift through all 36 top
chains passes; flat timing misses hold by 9.9 ps at FF from clk_s to clk_h
inside lane 6 (``doc/slack_table.rst``).

Run 017: whole sign-off of the top
----------------------------------

``signoff run signoff/marne.toml -j 10 --record`` on run 015, after run 016
had signed off the lane's GDS:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   figures: synth_cells=23092 die_area_um2=79868 cell_area_um2=5568.9 power_mw=115.2
            period_ns=0.83333 setup_slack_ns=0.13932 hold_slack_ns=0.004904
   SIGNOFF PASS marne: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The command times the top by the lane's timing views, so the two misses of the
project's own checks (insertion delay and the flat hold path inside lane 6)
are not in its verdict; they stand in signoff/pending.
