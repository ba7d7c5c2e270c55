Power and IR drop over the accumulation part
============================================

Run 046 answers review rows PR-6 and PR-7 for the 1.2 GHz grade, on release
1.2's layouts (build of ``e2427fc``, the same files as the 1.2 GHz grade of
release 1.3). Every figure comes from the sign-off's own ``power`` and ``ir``
checks, run with a time window and a corner from a configuration of their own
(``signoff/marne_accumulation.toml``, ``signoff/marne_lane_accumulation.toml``)
by ``make power-window``.

The window is the workload's first accumulation: from the first accepted
trigger (8,062.6 ns) to the last accumulation write of bank 0 (11,501.6 ns),
ten ns before its readout. The times come from one run of the workload on the
RTL with a probe bound into the bench; the probe is not part of the project,
so the window is a pair of constants in the configurations, and a change to the
bench's stimulus moves it. Bank 1's window gives the top 106.41 mW against
bank 0's 106.50, so the choice of bank does not matter. The lane is measured
where it stands, as lane 0 of the top's bench with all eight lanes as the
routed netlist, and the top counts each lane at that lane's window power
(3.70 mW), which ``check-lane-window-power`` holds within 1% of the lane's run.

Power (TT)
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Whole run (sign-off)
     - Accumulation, bank 0
   * - Top ``power_mw``
     - 88.74
     - 106.50
   * - 8 lanes
     - 28.60 (own bench, 3.575 each)
     - 29.60 (3.70 each)
   * - 16 accumulator SRAMs
     - 36.43
     - 40.54
   * - 8 hold SRAMs
     - 15.11
     - 25.86
   * - Top standard cells
     - 8.60
     - 10.50

The accumulation part draws 20% more than the whole run, 3.5 mW under the
110 mW goal, which stays on the sign-off's whole-run figure. Most of the rise
is in the hold SRAMs, whose port is busy every cycle while acquisitions
arrive. Over the whole top workload a lane draws 3.03 mW, so the top's
sign-off figure, which counts each lane at its own bench's 3.575 mW, is 4.3 mW
high for the whole run.

Leakage at SS (100 C): 0.080 mW a lane (0.0093 at TT), 0.174 mW for the top's
own cells (0.023 at TT), about 3.9 mW for the block with the SRAMs' 3.09 mW.
The SRAMs have one typical Liberty view, so their leakage at SS is that view's
and is an estimate.

IR drop and the lanes' load step
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Accumulation
     - Limit
   * - Top, worst rail
     - 0.864% (6.05 mV)
     - 0.957% (6.70 mV)
     - 2%
   * - Lane, worst rail
     - 0.181% (1.27 mV)
     - 0.184% (1.28 mV)
     - 1%

The top's worst rail segment currents rise by about 70% (VSS M6 to M7 via,
0.72 to 1.22 mA); the sign-off judges no current density. The eight lanes
load their sample registers at one clk_h edge. Lane 0's power over one load
cycle is 1.50 mW above an idle cycle (2.14 mA at 0.7 V), and 2.60 mW above
idle over the 38 shift cycles that follow, so the block's supply current
steps up by about 17 mA in the load cycle and stays about 30 mA above idle for
63 ns, against a mean of 152 mA over the accumulation. These are cycle
averages of a zero-delay run; no dynamic drop was computed, and the step of a
group of eight accumulator macros on one clk_q edge was not measured.

Not run: the same windows at the 1.4 GHz grade. Its whole-run power is 1.165
times the 1.2 GHz grade's, so its accumulation part is estimated at about
124 mW and its top drop at about 1.1%, under the 2% limit (estimates, not
runs). Release 1.1 was not measured.
