Release 1.5: the sequencer mended and the top laid out again
============================================================

Run 054 lays out both grades' tops again from the RTL of ``125b05e``, which
mends two faults of release 1.4's sequencer, holds IRQ_SET in the base layers
and reads REVISION 0x02, with placement's design repair kept off the memories'
read-data nets. The lanes are release 1.3's: rebuilt from the current scripts,
their layouts and views are byte-identical at both grades. The layouts come
from the scripts of ``de10dcc``; later commits change no layout input.

RTL
---

The fold of IRQ_SET (``08257b5``) applies ``eco/rtl.patch`` and
``eco/tb.patch`` of ``e29f204`` to ``rtl/`` and ``tb/``; the result equals the
ECO's patched copies file by file (checked by extracting both trees and
comparing them). The mends are review rows S5-01 to S5-04:

* The readout also waits until permit has been low at two clk_q edges
  (``disarmed`` in ``marne_sequencer``).
* ``bank_done_req`` is no longer cleared by the core reset, the APB side holds
  ``bank_done_ack`` high in its own reset, and ``readout_done`` has no reset.
* The interface requires presetn to be released after rst_n has been held for
  its minimum length with clk_s running.

``flush_rearm`` and ``reset_bank_done`` fail on ``08257b5`` at both grades and
three seeds (6 to 11 of 48 cases split, 7 to 10 of 32 readouts without
BANK_DONE) and pass on ``125b05e``. ``make sequencer-mutants`` catches all
five mutants at seeds 1, 11 and 22 (the last-beat mutant only after
``reset_bank_done`` was extended to rst_n falling ahead of the last beat), and
``make irq-set-mutants`` all 17 at the same seeds.

Data buffers
------------

Global placement's design repair put chains of BUFx3 every 20 um on the
memories' 1,536 read-data nets, from its wire-length rule. Those nets are now
held dont_touch for that repair alone (``repair_holds_memory_outputs``).

.. list-table::
   :header-rows: 1

   * - Layout (1.2 GHz grade)
     - Buffers inserted by placement's repair
     - Data buffers, routed (class script)
   * - Release 1.4 base (run 052)
     - 7,900
     - 9,402
   * - This RTL, repair as in release 1.4
     - 7,733
     - 9,154
   * - Read nets held (trial on ``347e3a5``)
     - 4,920
     - 7,477
   * - Read nets held, release 1.5
     -
     - 6,645 (1.4 GHz: 6,509)

The goal of release 1.2, at most 9,023 at 1.2 GHz, is met. Timing met at every
scene from the tree stage on.

Lane lags at 1.2 GHz
--------------------

``make check-lane-boundary`` fails at FF func: the clk_h lag behind clk_s at
the pins of lanes 2, 3, 6 and 7 ends at 23.0, 21.8, 21.2 and 20.8 ps, past
the lane's window end of 20 ps. Routing moved the lags from what the tree
stage's trims saw on estimated wires:

.. list-table::
   :header-rows: 1

   * - Lane
     - FF lag at the tree stage (ps)
     - FF lag, routed and extracted (ps)
   * - 0, 1, 4, 5 (west)
     - up to 15.4, 14.9, 16.8, 12.5
     - up to 10.0, 7.6, 11.2, 5.1
   * - 2, 3, 6, 7 (east)
     - up to 19.5, 18.2, 16.8, 16.4
     - up to 23.0, 21.8, 21.2, 20.8

The lanes' lows leave room (-29.6 ps at worst against -33), so the east lanes
need about 3 ps more delay on clk_s. The route stage's lag repair swaps the
threshold voltage of the two drivers, and found nothing: the trims of lanes 6
and 7 are already the slowest plain buffer in RVT and their clk_h drivers
SLVT. Three repairs were tried on copies of the layout and none was adopted:

* Any cell of the trim list for either driver, with a new legalization and
  route of their nets. Lane 3 came inside (FF -18.9 to 15.5 ps on the
  extraction before the new route), lanes 6 and 7 did not: the next slower
  cell, HB1xp67, moves the lag by 16 ps at FF and 43 ps at SS.
* A second trim cell at the tree stage, with the FF aim 3 ps lower. No lane
  took one, because the SS aim then bound the trims.
* A buffer added ahead of a driver on the routed top, chosen on the
  extraction with its new net read without wires. Legalization moved the
  cells of lanes 6 and 7 by 82 and 103 um, and their FF lags ended at -64 to
  -23 ps with FF hold at -26.9 ps.

Flat timing of both levels meets hold at FF by 1.2 ps on the clk_s to clk_h
pairs, so the lanes still work at the lags they have, but the lane's own
sign-off is not valid past its window. The item stands in ``signoff/pending``.
The 1.4 GHz grade's lags keep 4 ps inside its window (-26 to 30 ps).

Sign-off and own checks
-----------------------

Each configuration was run with ``--record`` on this build:

::

    SIGNOFF PASS marne_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marne_lane_g1400: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marne_g1400: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF FAIL marne (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record

The 1.2 GHz top's ``rebuilt`` failed because that run started before the new
hand-off views were committed; every other check passed. The whole of
``make signoff`` is run 055.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz
     - 1.4 GHz
   * - Setup / hold (sign-off)
     - +220.7 / +5.0 ps
     - +64.0 / +5.3 ps
   * - Flat setup at SS / hold at FF
     - +33.4 / +1.2 ps
     - +30.2 / +6.1 ps
   * - ``power_mw`` / ``cell_area_um2``
     - 88.56 / 4,555.3
     - 103.55 / 4,723.0
   * - Static IR drop
     - 0.78%
     - 0.90%
   * - SLVT share, insertion, skew in / between domains
     - 4.33%, 535.0 ps, 59.2 / 35.4 ps
     - 4.10%, 499.6 ps, 36.5 / 30.8 ps
   * - Spare clusters, worst reach
     - 42, 24.73 um
     - 41, 24.73 um

The own checks of both grades (``make checks checks-bad check-abstract
check-abstract-bad``) pass, with their failing cases, except the 1.2 GHz lane
boundary above: four-state reset, scan shift on all 36 chains, latency (69
clk_h), SLVT share, insertion and skew, cell classes, flat timing, every
hand-off view against flat timing, and the abstract, which equals release
1.1's at both grades.

Not run
-------

Power and IR drop over the accumulation window and leakage at SS were not
measured on these layouts.
