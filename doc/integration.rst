=============================
Marne-ETS integration notes
=============================

Marne-ETS is delivered as one hard block, ``marne``, of about 358 x 205 um in
ASAP7, containing eight hardened lane partitions and 24 SRAM macros. It
connects to the eight digitizer front ends on its north and south edges, and
to the chip PLL, the APB host, the acquisition memory controller and the test
controller on its east edge. These notes tell the chip team what it receives
and what the block expects from the chip. The rules at each port are in
*Marne-ETS interface*, and the floorplan and clocking in *Marne-ETS design
specification*.


Views handed off
================

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the whole block, with the lanes and macros merged
   * - LEF abstract
     - outline, pins, and obstructions on M1 to M7, with the chip-bus stripes
       on M7 left open
   * - Liberty
     - one view for each mode (``func``, ``shift``) and corner (SS at 0.63 V
       and 100 C, FF, TT). The setup and hold of the digitizer pins against
       the clk_s pin include the block's clk_s insertion delay.
   * - SDC
     - one file for each mode, with the clocks and port budgets the block was
       signed off with
   * - Netlist
     - Verilog, with the lanes as ``u_lane0`` to ``u_lane7`` and the scan
       chains stitched
   * - SPEF
     - one for each corner and level, the lane's to be read at each lane
       instance
   * - Slack table
     - worst setup and hold slack for each pair of clk_s, clk_h and clk_q in
       both directions, at SS and FF, from flat timing of both levels

The lane's own GDS, LEF and Liberty come along for flat timing only. The SRAM
views are typical only, so every SRAM figure in the Liberty views and the
slack table is an estimate.


Placement and pins
==================

Band n has its digitizer pins on the north edge for n = 0 to 3 and on the
south edge for n = 4 to 7, over the lane of that band, which spans x = 92m to
92m + 82 um with m = n mod 4. Their front ends should sit close to these
pins, because the input budget leaves little for chip wiring. All other
signal pins are on the east edge between y = 62 and 143 um, with clk_s at the
middle of that edge.


Clocks
======

``clk_s`` comes from the chip PLL at 1.2 GHz and ``pclk`` at 100 MHz from the
APB clock, asynchronous to clk_s. The block divides clk_s by two and four
itself. ``axis_aclk`` is an output, clk_q forwarded from the east edge, and
the memory controller's readout registers must be clocked by it, because the
readout budgets count from the ``axis_aclk`` pin. axis_aclk keeps running
through a core reset, and the divider restart never makes one of its phases
shorter than nominal.


Digitizer timing reference
==========================

The digitizer input delays count from the mean arrival of clk_s at the lane
input registers, not from the clk_s pin. The block's timing views report this
arrival for each corner, about 500 ps after the clk_s pin at SS. The chip's
clock tree must launch the front ends from a clock balanced to it, at every
corner, so that a front end launches each beat when the lane input registers
capture the previous one. The input window of *Marne-ETS interface*, section
Port timing, then has to hold the front end's clock-to-output, its wiring to
the pin and the skew between the two clocks. Each digitizer port has a
buffer in a strip of rows between the die edge and its lane, where the top's
hold repair adds what the port budget needs.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are
asynchronous, active low and synchronized inside the block. They act
synchronously, so clk_s must run while rst_n is asserted and pclk while
presetn is asserted, for at least the minimum lengths given in *Marne-ETS
interface*, section Resets.

The memory controller is not reset by rst_n. A core reset during a readout
ends the stream without ``axis_tlast``, so the controller, or the software
that asserted rst_n, must drop the partial bank.


Routing over the block
======================

The block uses M1 to M7, and M8 and above are free. One third of the M7
tracks are left for chip buses running north to south over the block. The
plan reserves stripes of 63 tracks (4.032 um) at a pitch of 189 tracks
(12.096 um) from the west edge, and the LEF abstract gives the exact stripes,
which carry no block wiring and no supply straps.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, so the chip
grid can land on every strap from M8. The static IR drop limit of 3% per rail
is taken from these pins, 1.0% in the lanes and 2.0% at the top, at the
typical corner with the sustained workload's power and 2.0 mW a 256x64 macro
and 1.5 mW a 128x64 macro. The chip's own drop above the M7 pins is outside
this budget.


Scan
====

The block has 36 scan chains, each holding registers of one clock, so no
lockup latches are needed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 4n to 4n+3, n = 0 to 7
     - the four chains of lane n
   * - 32
     - top registers on clk_s
   * - 33
     - top registers on clk_h
   * - 34
     - top registers on clk_q
   * - 35
     - top registers on pclk

Shifting runs at 100 MHz on clk_s and pclk with ``scan_mode`` at 1, which
bypasses the dividers so that clk_h and clk_q follow clk_s. ``scan_en`` also
drives the test enable of every clock gate. The divider counter is not on a
chain. The chain lengths are reported with the netlist.


Mode pins
=========

``scan_mode`` and ``scan_en`` are 0 in functional use. ``scan_mode`` must
change only while rst_n is asserted, and the reset that follows restarts the
divider. A change of ``scan_mode`` switches the clock selects and can shorten
one phase of clk_h, clk_q and ``axis_aclk``. The block's own logic is held by
rst_n then, so the chip changes ``scan_mode`` either with clk_s stopped or
with the memory controller held in reset.
