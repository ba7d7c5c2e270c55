Lane sign-off pass
==================

The lane of run 009 (layout scripts and RTL of commit ``690ece8``) was signed
off whole with ``signoff run signoff/marne_lane.toml -j 4 --record``, which
also wrote its figures to ``runs/signoff.csv``. Every check passed or had
nothing to judge. The verdict lines of that run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  equiv        5 of 5 items passed, 330 s
   PASS  crossings    4 of 4 items passed, 371 s
   PASS  routing      5 of 5 items passed, 556 s
   PASS  grid         7 of 7 items passed, 568 s
   PASS  rtl          6 of 6 items passed, 1078 s
   PASS  power        4 of 4 items passed, 1139 s
   PASS  parasitics   3 of 3 items passed, 1171 s
   PASS  electrical   13 of 13 items passed, 1172 s
   PASS  slack        30 of 30 items passed, 1172 s
   PASS  corners      11 of 11 items passed, 1172 s
   PASS  bench        16 of 16 items passed, 1211 s
   PASS  coverage     3 of 3 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1292 s
   PASS  exceptions   3 of 3 items passed, 1470 s
   PASS  constrained  19 of 19 items passed, 1470 s
   PASS  clocks       16 of 16 items passed, 1470 s
   PASS  sdc          21 of 21 items passed, 1470 s
   PASS  gatesim      24 of 24 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 1653 s
   PASS  mutants      2 of 2 items passed, 1718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marne_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Main figures: setup slack +95.2 ps and hold slack +5.7 ps over both modes at
SS, TT and FF; 15,765 synthesized cells; cell area 2,968.8 um2 on a 5,163.7 um2
die; power 4.11 mW on the workload; static IR drop 0.20% against the lane's
1.0% share. DRC markers are all in the rules that stock blocks also break
(12,463), and LVS passed.

Not checked here: the lane inside the top, which only the top's whole run and
the flat slack table judge.
