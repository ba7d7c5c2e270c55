Power and IR drop over the accumulation part at both grades
============================================================

Run 049 measures the power and static IR drop of the workload's first
accumulation at the 1.4 GHz grade, and measures the 1.2 GHz grade again in the
same way. Both run on release 1.3's routed layouts (build of ``091aa33`` for
the 1.4 GHz grade, the files of ``e2427fc`` for the 1.2 GHz grade). Every
figure comes from the sign-off's own ``power`` and ``ir`` checks at TT with
4 jobs, each in a folder of its own under ``build/signoff``.

Window
------

Run 046 took its window from a probe bound into the bench, which left two
constants in the configurations. Now the workload prints a line at the first
trigger of each bank and another where the readout of that bank starts
(``ACCUMULATION START`` and ``ACCUMULATION END``). ``make accumulation-window
GRADE=1200`` (or ``1400``) runs the workload on the RTL at the grade's clk_s
period, and ``checks/accumulation_window.py`` writes bank 0's window into
``signoff/marne_accumulation_window.toml`` (or
``signoff/marne_g1400_accumulation_window.toml``), which the top's and the
lane's configurations include. The script fails on a missing or unparsed line,
on a run that did not end with BENCH PASS and on a log of the other grade. Its
failing cases (``make check-accumulation-window-bad``, no end line and a start
line in another format) are in ``tests/cases/accumulation_window_bad`` and fail
as they should.

::

    marne_tb: test workload seed 1 clk_s period 714 ps
    ACCUMULATION START 8050.350 ns: first trigger of the bank at beat 11275
    ACCUMULATION END 11019.519 ns: readout of the bank starts
    CHECK PASS: window 8050.350 to 11019.519 ns, 2969.2 ns or 4157 clk_s cycles

.. list-table::
   :header-rows: 1

   * - Grade
     - From (ns)
     - To (ns)
     - Length
   * - 1.2 GHz, run 046 (constants)
     - 8,062.0
     - 11,502.0
     - 3,440 ns
   * - 1.2 GHz, printed
     - 8,062.607
     - 11,526.637
     - 3,464.0 ns, 4,157 clk_s cycles
   * - 1.4 GHz, printed
     - 8,050.350
     - 11,019.519
     - 2,969.2 ns, 4,157 clk_s cycles

The start is exactly run 046's first accepted trigger (beat 9679). The end is
25 ns later than run 046's, because the bench sees the first readout beat at
its port and the last accumulation write lies inside the design. Both grades
span the same 4,157 clk_s cycles, as they should for one stimulus. The
workload on the routed netlists inside the sign-off's power runs printed the
same times to the picosecond at both grades (``activity/run.log``).

Power and IR drop (TT)
----------------------

Each run is the one that ``make power-window`` makes, at TT only, in this
order: the 1.4 GHz lane, the 1.4 GHz top, the 1.2 GHz top and the 1.2 GHz lane.

::

    signoff run signoff/marne_lane_g1400_accumulation.toml --only power,ir -D corner=TT -j 4 -v \
        --out build/signoff/marne_lane_g1400_accumulation_TT
    signoff run signoff/marne_g1400_accumulation.toml --only power,ir -D corner=TT -j 4 -v \
        --out build/signoff/marne_g1400_accumulation_TT

The first 1.4 GHz top run failed both checks (``macro.report: there is no file
build/signoff/marne_lane_g1400/report.json``), because the build folder held
the routed layouts without the lanes' sign-off reports. It passed once release
1.3's lane reports were in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz, run 046
     - 1.2 GHz, run 049
     - 1.4 GHz, estimate
     - 1.4 GHz, run 049
   * - Top ``power_mw``
     - 106.50
     - 106.36
     - about 124
     - 123.81
   * - Top drop, worst rail
     - 0.957% (6.70 mV)
     - 0.956% (6.69 mV, VDD)
     - about 1.1%
     - 1.102% (7.71 mV, VDD)
   * - Lane ``power_mw`` (lane 0)
     - 3.70
     - 3.695
     - none
     - 4.349
   * - Lane drop, worst rail
     - 0.184% (1.28 mV)
     - 0.184% (1.28 mV, VSS)
     - none
     - 0.248% (1.74 mV, VDD)

The top counts each lane at that lane's window power, 3.70 mW at 1.2 GHz and
4.35 mW at 1.4 GHz. ``make check-lane-window-power`` holds each to the
lane's run within 1% (3.70 against 3.695 mW, 4.35 against 4.349 mW), run here
on the reports above with ``make -o power-window-lane`` so that the sign-off
was not run twice.

At 1.2 GHz the printed window gives 0.14 mW less than run 046's, since its
last 25 ns come after the last accumulation write. The parts are 29.6 mW in the
lanes, 40.5 mW in the accumulator SRAMs, 25.8 mW in the hold SRAMs and 10.5 mW
in the top's cells, each within 0.1 mW of run 046's.

The 1.4 GHz top's accumulation part splits as follows: 34.8 mW in the eight
lanes, 47.0 mW in the 16 accumulator SRAMs, 29.8 mW in the 8 hold SRAMs (both
with the grade's fixed macro power of 2.34 and 1.75 mW) and 12.2 mW in the
top's own cells. It is 1.164 times the 1.2 GHz grade's 106.36 mW, close to the
ratio of 1.165 between the two grades' whole runs that the estimate used, so
the estimate held (123.8 against about 124 mW, and 1.10% against about 1.1%).
The part draws 20% more than the 1.4 GHz whole run (103.36 mW) and is 13.8 mW
over the 110 mW goal, which stays on the sign-off's whole-run figure. The
worst VDD point moved from a clock buffer at 1.2 GHz to hold buffer 3's
macro. Both drops stay under the 2% share of the top and the 1% share of the
lane.

Not run
-------

- The SS runs for leakage (``make power-window`` runs them after TT). Run
  046's leakage figures at 1.2 GHz stand, and leakage does not depend on the
  clock.
- No dynamic drop and no current density; the kit has no current-density
  rule.
- The SRAMs' power is their typical Liberty view plus the fixed macro power of
  the limits, so every top figure here is an estimate in that part.
