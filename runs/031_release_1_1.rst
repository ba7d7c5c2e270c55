Release 1.1
===========

Release 1.1 adds the discard interrupt (IRQ_STATUS and IRQ_ENABLE bit 1,
*Marne-ETS interface*, section Discard interrupt) as an ECO on the routed top
of release 1.0, with the lanes untouched. This is the record of its sign-off.

Runs
----

* Run 031: ``signoff run`` on the lane, the 1.0 top and the ECO top, one
  after the other, on the build of commit ``a7c49c8`` (every level rebuilt
  from an empty build folder by ``make synth layout eco eco-sources``, then
  ``make handoff`` for both tops), then ``make checks checks-bad`` on the 1.0
  top and ``make eco-checks eco-tests eco-mutants`` on the ECO top.
* Run 032: ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of ``a7c49c8``
  with an empty build folder and an empty HOME. The clone stood outside the
  project's folder, where the sign-off command finds no lock to compare, so
  ``lock`` was not applicable there; it passed in runs 031 and 033.
* Run 033: ``signoff run signoff/marne_eco.toml --release`` on run 031's
  build.

The release commit follows ``a7c49c8`` with documents, this record, the
slack table's wording and a make target that writes it; the layouts and the
sign-off read none of these.

Verdicts
--------

.. code-block:: text

   run 031  signoff run signoff/marne_lane.toml -j 6        (10.7 min)
            SIGNOFF PASS marne_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
            signoff run signoff/marne.toml -j 6             (1.0 top)
            SIGNOFF PASS marne: 30 passed; not applicable: frozen, antenna, rebuilt, faults
            signoff run signoff/marne_eco.toml -j 6         (ECO top, 32.4 min)
            SIGNOFF PASS marne_eco: 32 passed; not applicable: antenna, faults
   run 032  make signoff SIGNOFF_JOBS=8 (clean clone of a7c49c8, empty HOME), make exit 0, 80.5 min
            SIGNOFF PASS marne_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
            SIGNOFF PASS marne: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
            SIGNOFF PASS marne_eco: 31 passed; not applicable: lock, antenna, faults
            every figure of the three reports equal to run 031's, the ECO's DEF identical
   run 033  signoff run signoff/marne_eco.toml --release -j 8 (run 031's build)
            SIGNOFF PASS marne_eco: 32 passed; not applicable: antenna, faults

The ECO's goals (set before its first run, in its configuration with their
reasons) and its [frozen] table, from run 031:

.. code-block:: text

   goals    cells_added 65 (at most 150), cells_moved 0 (at most 0), nets_rerouted 138 (at most 330),
            die_area_um2 79868 (at most 80000), bench_acq_interval_cycles 128 (at most 128)
   frozen   ports, pins, pin_order, outline, placement, clock_tree: 0 changes each;
            every frozen.except name matches a change
   equiv    ECO netlist against the resynthesized patched RTL: 102 of 102 outputs, 6257 of 6257
            registers' next states, clocks and resets, 2448 of 2448 macro inputs proved equal
   rtl      ECO netlist against the patched RTL: every output proved equal, 6248 of 6257 next
            states proved; the other 9 (u_combiner.sum bits, release 1.0 logic, as on the 1.0
            top) rest on random cycles: 0 differences in 64 random runs of 20000 cycles
   coverage patched RTL: lines 100% (795 of 795), branches 99.7% (325 of 326; the one left is
            release 1.0's, an else of the APB request state machine)
   levels   marne_lane: the unchanged lane's report says PASS

The ECO
-------

=============================  ======================================================
Item                           Result (run 031)
=============================  ======================================================
changed registers              ``u_apb.irq``, ``u_apb.prdata[1]`` (by the equivalence checker against the 1.0 netlist)
added registers                9: ``u_regfile.discard_req``, ``discard_pending``, the two stages of ``u_discard_ack_sync``; ``u_apb.discard_ack``, ``discard_status``, ``discard_enable``, the two stages of ``u_discard_sync``
cone cells brought in          56, from 37 cone inputs
cells added / removed          65 / 3 (``_29256_``, ``_43015_``, ``rebuffer1127``)
cells resized / moved          0 / 0; every start cell locked
nets rerouted                  138: the 109 nets whose pins changed, whose wires the ECO destroyed, and 29 whose wires the detailed router changed around them
scan                           the 9 new flops in the chains of their clocks: chain 33 (clk_h) +4, chain 35 (pclk) +5
clock tree                     the new flops on existing leaves (``clknet_leaf_6_pclk``, ``clknet_leaf_130__08417_``, ``clknet_leaf_138__08417_``); no clock cell added
router violations, antennas    0, 0
=============================  ======================================================

Timing and power before and after
---------------------------------

Worst slack of the sign-off command (``slack`` check), release 1.0 top against
the ECO top, both from run 031.

=============================  ===============  ===============
Check                          1.0 top          ECO top
=============================  ===============  ===============
setup, func, SS                +223.3 ps        +223.3 ps
setup, func, FF                +339.7 ps        +339.7 ps
hold, func, SS                 +28.1 ps         +16.8 ps
hold, func, FF                 +6.0 ps          +5.6 ps
setup, shift, SS               +1248.1 ps       +1230.3 ps
hold, shift, FF                +6.0 ps          +5.6 ps
output setup, func, SS         +498.4 ps        +498.4 ps
output hold, func, FF          +63.2 ps         +62.0 ps
power (sign-off workload)      116.03 mW        116.04 mW
leakage                        3.121 mW         3.121 mW
static IR drop                 0.95%            0.95%
cell area (no macros)          5,838.4 um2      5,845.7 um2
wire length                    693,349 um       695,412 um
=============================  ===============  ===============

The worst hold after the ECO is ``pwdata[11]`` to
``u_apb.command_wdata[11]`` at both SS and FF: the ECO took the new cones'
loads on the APB inputs behind the inputs' buffers (run 029 had failed
electrical without that), which moved the port nets' loads.

Own checks
----------

========================  =============================================================
Check                     Result (run 031)
========================  =============================================================
four-state, ECO top        pass; no control output unknown after reset
scan shift, ECO top        pass; all 36 chains through the routed netlists, the longest 4,580 flops
latency                    pass; 69 clk_h from trigger to phase (limit 100)
cell mix, ECO top          pass; SLVT 2.66% (limit 35%); placed 51.7%, routed 52.2%
slack table, ECO top       pass; every pair met at SS and FF, worst setup +31.6 ps, hold +8.6 ps
clock tree, ECO top        pass; insertion 470.6 ps at SS (limit 700), skew 34.2 / 27.0 ps
lane boundary, ECO top     pass at SS, TT, FF in func and shift
hand-off models, ECO       pass; view minus flat from -3.4 ps to +6.1 ps (bounds -8 / +8)
hand-off models, 1.0       pass; -3.4 ps to +6.1 ps, with the 1.0 top's views rebuilt by the fixed writer
1.0 top, the same checks   pass, with the figures of run 027
failing cases              each of the checks above fails on its bad input, on both tops
discard runs, RTL          5 runs (discard_irq, discard_clear, discard_rate, discard_reset, discard_scan) at seeds 1, 11, 22: 15 of 15 pass
discard runs, gate level   the 5 runs and ``apb`` and ``discard`` on the ECO netlist, seed 1: 7 of 7 pass
mutants of the new logic   19 of 19 caught at seeds 1, 11 and 22 (``make eco-mutants``)
========================  =============================================================

Not run
-------

* The lanes are not laid out again by the ECO: it reads the lane's routed
  database, views and GDS as release 1.0's flow builds them, and the top's
  lane verdict is the lane's own sign-off.
* ``signoff run --release`` on the lane and on the 1.0 top: release 1.0's
  release runs (run 028) stand, and run 031 gave both the figures of run 027.
* The mutant proofs (``make mutant-proofs``) are not part of ``make
  signoff`` and were not rerun; the RTL they cover is unchanged.
* No new timing exception was added; the new crossing is listed as a
  [[crossing]] of the ECO's configuration.
* Timing of the SRAMs rests on their typical-only views with a 10% derate, so
  every figure on an SRAM path is an estimate.
