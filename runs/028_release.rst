Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` builds from the scripts and RTL
of commit ``24eeb58``. It was laid out on a fresh clone of ``f893d62`` with an
empty build folder (run 026), signed off on the same clone after pulling
``24eeb58`` (run 027), and put through the release bars of the sign-off
command (run 028). The commits between ``f893d62`` and ``24eeb58`` changed the
lane's constraints for its scan outputs, two project checks and a report's
text; ``make`` redid the lane's synthesis, which gave the same netlist, and
the hand-off views of the lane in shift mode, which gave the same files, and
laid nothing out again.

Verdicts
--------

.. code-block:: text

   run 026  make signoff SIGNOFF_FLAGS=--record (clean clone of f893d62, 25 min to GDS)
            SIGNOFF FAIL marne_lane: 26 passed; failed: slack (output_hold/shift/FF, scan_out[2], -9.3 ps)
            SIGNOFF FAIL marne: 29 passed; failed: levels (the lane's verdict)
            checks: clock-tree bad case and hand-off model check failed (runs/018_closure.rst, run 026)
   run 027  make signoff SIGNOFF_FLAGS=--record (same clone at 24eeb58), make exit 0, 36 min
            SIGNOFF PASS marne_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
            SIGNOFF PASS marne: 30 passed; not applicable: frozen, antenna, faults, record
   run 028  signoff run signoff/marne_lane.toml --release
            SIGNOFF PASS marne_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
            signoff run signoff/marne.toml --release
            SIGNOFF PASS marne: 31 passed; not applicable: frozen, antenna, faults

Own checks (run 027)
--------------------

=========================  =====================================================================
Check                      Result
=========================  =====================================================================
four-state                 pass; no control output unknown after reset
scan shift                 pass; every chain of both levels through the routed netlists
latency                    pass; 67.5 to 69 clk_h from trigger to phase (limit 100)
cell mix                   pass; SLVT top 2.66%, lane 1.42% (limit 35%); placed 51.7% and 57.9%
slack table                pass; every pair met at SS and FF, worst setup +31.6 ps, hold +8.6 ps
clock tree                 pass; insertion 470.6 ps at SS (limit 700), skew 34.2 / 27.0 ps
lane boundary              pass at SS, TT, FF in func and shift
hand-off models            pass; view minus flat from +6.1 ps to -17.4 ps (bounds +10 / -25)
failing cases              each of the checks above fails on its bad input
=========================  =====================================================================

Against run 017
---------------

=============================  =====================  =====================
Figure                         run 016/017            run 027
=============================  =====================  =====================
top setup / hold (sign-off)    +139.3 / +4.9 ps       +223.3 / +6.0 ps
lane setup / hold (sign-off)   +95.2 / +5.7 ps        +59.4 / +5.7 ps
top power                      115.2 mW               116.0 mW
IR drop, top / lane            0.95% / 0.20%          0.95% / 0.25%
insertion at SS                752.2 ps               470.6 ps
skew within / between clocks   64.1 / 74.5 ps         34.2 / 27.0 ps
flat hold at FF, worst pair    -9.9 ps                +8.6 ps
lane synthesized cells         15,765                 15,723
lane placed cells, cell area   18,381, 2,968.8 um2    18,470, 2,965.1 um2
top cell area (no macros)      5,568.9 um2            5,838.4 um2
=============================  =====================  =====================

The hand-off views (``make handoff``) of run 026 were identical to the
committed ones, and the top's sign-off compares them (``rebuilt``).

Not run
-------

* A second ``make signoff`` from an empty build folder at ``24eeb58``: run 027
  reused run 026's layout, which the changes left untouched.
* The mutant proofs (``make mutant-proofs``) are not part of ``make
  signoff``; they ran once on the frozen RTL (all three proofs and their bad
  copies as expected, 9 minutes).
* Timing of the SRAMs rests on their typical-only views with a 10% derate, so
  every figure on an SRAM path is an estimate.
