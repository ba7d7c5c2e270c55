Release 1.4: IRQ_SET and metal revision 1 as a metal-only ECO
=============================================================

Run 053 uses the spares of each grade's routed base (run 052) once. IRQ_SET
(0x030) sets the IRQ_STATUS bits written with 1, and REVISION reads 0x01. The
RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied to
copies in ``build/eco``. The figures are those of the build of commit
``12c6714``.

The change
----------

``eco/irq_set.tcl`` finds the base nets by query: the data nets of
``u_apb.irq_status``, ``discard_status`` and ``pslverr``, the APB state and
``pready`` flops, the APB reset term, and the APB inputs after their port
buffers. It builds the word decode of 0x00C, the write strobe, an OR into each
status bit under the reset and the mask of ``pslverr`` for the word in the idle
state from 22 spare gates (NAND2, NOR2, AOI21 and OAI21 as NAND2 or NOR2, and
INV), takes them from the nearest clusters, and moves REVISION bit 0 from
``u_low_0`` to ``u_high_0``. No cell is added, removed, moved, resized or
swapped in threshold voltage.

Routing held every unchanged net (SP-01): in a scratch session from the
connected DEF, every other net is special wiring with its own shapes, only the
changed nets are routed, and their wiring is spliced back. The base's fillers
stay; the kit has no metal fill rules and the base has no metal fill, so the
ECO adds none.

Three faults were found on the way and fixed in the script:

- At 1.4 GHz the held route left eight violations at ``spare_28``, whose row
  had one M2 track free of held wiring for about ten pins. The script now
  takes a spare only where each pin has two clear M2 tracks, and passes over
  seven spares at 1.4 GHz and six at 1.2 GHz.
- The sign-off's equivalence failed on the three changed registers: the
  decode took paddr[3:2] for the word's two set bits, where the word is
  paddr[11:2] and 0x00C sets paddr[5:4].
- The sign-off's port-buffer rule failed at 1.4 GHz: pwdata[0] and pwdata[1]
  reach their port buffer through a hold cell, and the script had tapped the
  port's own net. It now follows the chain of single buffers and delay cells
  from each port to its end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz ECO
     - 1.4 GHz ECO
     - Goal
   * - Spare gates used, clusters
     - 22 of 328, 7
     - 22 of 320, 6
     -
   * - Cells added / removed / moved / resized
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 0
   * - Nets changed / rerouted / unchanged nets rerouted
     - 53 / 53 / 0
     - 52 / 52 / 0
     - rerouted at most 53 and 52
   * - Held route and rule check violations
     - 0 / 0
     - 0 / 0
     - 0
   * - Largest lane lag move
     - 0.1 ps
     - 0.1 ps
     -

Timing before and after the ECO by clock group (the flow's extracted reading,
ps, ``eco_timing_change.rpt``). Every clock not listed moved by 0.4 ps or less, and TNS
is 0 in every group and scene before and after.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2 GHz base
     - 1.2 GHz ECO
     - 1.4 GHz base
     - 1.4 GHz ECO
   * - pclk setup SS
     - 4055.2
     - 3985.6
     - 4087.6
     - 3965.6
   * - pclk hold SS
     - 28.2
     - 34.5
     - 42.2
     - 41.8
   * - pclk setup FF
     - 4394.1
     - 4361.9
     - 4410.5
     - 4354.3
   * - pclk hold FF
     - 8.1
     - 10.7
     - 9.7
     - 9.2
   * - clk_h hold FF
     - 6.8
     - 6.8
     - 8.8
     - 8.4
   * - clk_s hold FF
     - 3.0
     - 3.0
     - 8.3
     - 8.2

The ECO's bench (``make eco-bench``): ``irq_set``, ``irq_set_done`` and
``irq_set_reset`` at seeds 1, 11 and 22, and ``apb``, ``reset_apb``,
``reset_both`` and ``discard_clear`` on the patched RTL, all pass. The 16
mutants of the new logic (``tests/eco/mutants.tsv``, ``make
eco-bench-mutants``) are caught at every seed; two survivors of a first round
got the tests ``irq_set_done`` and a write held through ``presetn``.

Sign-off
--------

::

    SIGNOFF PASS marne_g1400_eco: 31 passed; not applicable: antenna, faults, record

The 1.4 GHz ECO (``signoff run signoff/marne_g1400_eco.toml --record``,
35 min): ``frozen`` passes with base_layers, pins, pin order, outline and clock
tree held and the goals met; ``equiv`` proves the ECO netlist against the
patched RTL's synthesis and ``rtl`` against the patched RTL (9 of 21,345
points, the combiner's sums, rest on random runs); power 103.63 mW, cell area
4,991.1 um2, setup +69.5 ps, hold +4.4 ps, drop 0.65%. Its own checks (``make
checks checks-bad check-abstract check-abstract-bad GRADE=1400``) pass:
flat timing +30.2 ps at SS and +6.6 ps at FF, the lane boundary at every
scene, scan shift on 36 chains, insertion 502.7 ps and skew 48.2 and 37.1 ps,
every hand-off view against flat timing, and the abstract equal to release
1.1's.

::

    SIGNOFF PASS marne_eco: 31 passed; not applicable: antenna, faults, record

The 1.2 GHz ECO (``signoff run signoff/marne_eco.toml --record``, 33 min):
``frozen`` and the nine goals pass (53 nets rerouted, no cell changed), power
88.67 mW, cell area 4,909.1 um2, setup +217.5 ps, hold +1.3 ps, drop 1.11%.
Its own checks pass as the 1.4 GHz ECO's do (flat timing +33.4 ps at SS and
+3.4 ps at FF), but for the 1.2 GHz data-buffer goal, which the base misses
too (run 052).

Not run
-------

FF hold was not compared endpoint by endpoint on the tapped nets (review row
R4-07); the worst pclk hold is given above. No failing case was made for a
tie net left held (R4-02). The ECO's netlist was not simulated at gate level
beyond the sign-off's own ``gatesim``.
