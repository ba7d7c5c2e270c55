=============================
Marne-ETS integration notes
=============================

Marne-ETS is delivered as one hard block, ``marne``, of |die| in ASAP7,
containing eight hardened lane partitions and 24 SRAM macros. It connects to
the eight digitizer front ends on its north and south edges, and to the chip
PLL, the APB host, the acquisition memory controller and the test controller
on its east edge. These notes tell the chip team what it receives and what
the block expects from the chip. The rules at each port are in *Marne-ETS
interface*, and the floorplan and clocking in *Marne-ETS design
specification*.


Changes in release 1.5
======================

Release 1.5 is a new layout of the top at both grades, from RTL that mends two
faults of the sequencer and holds IRQ_SET in its base layers. For the chip:

- Outline, pins, supply pins, M7 bus bands and the LEF abstract are
  unchanged, and equal release 1.1's byte for byte at both grades. No port is
  added or removed, and no clock or crossing changes. The lanes' layouts and
  views are release 1.3's.
- All layers of the top are new, so a chip built with release 1.4 takes all
  layers of release 1.5. REVISION reads 0x02, IRQ_SET is present as in
  metal revision 1, and the register map is otherwise unchanged.
- A readout no longer starts while a trigger taken under the last arm can
  still be on its way. In release 1.4 a FLUSH, or an ACQ_COUNT write at or
  below COUNTED, that reached the core as the lanes were armed again after a
  discarded acquisition could split the next acquisition between two banks.
  Software written for release 1.4 needs no change.
- A core reset no longer loses BANK_DONE for a readout whose last beat was
  taken just before it.
- At power-up presetn must be released only after rst_n has been held for its
  minimum length with clk_s and pclk running (*Marne-ETS interface*, Resets).
  A chip that releases the APB side earlier, with clk_s not yet running, can
  find BANK_DONE set after power-up.
- The top keeps its spare clusters, now placed for the new layout. Their
  places and free cells are in ``handoff/spare_clusters.rst`` and
  ``handoff/g1400/spare_clusters.rst``, and none is in use.
- The GDS, netlists, SPEF, Liberty views, constraints and slack tables in
  ``handoff/`` and ``handoff/g1400/`` are new.

Changes in release 1.4
======================

Release 1.4 is metal revision 1 of a new base layout of the top, at both
grades. For the chip:

- Outline, pins, supply pins, M7 bus bands and the LEF abstract are
  unchanged, and equal release 1.1's byte for byte at both grades. No port is
  added or removed, and no clock or crossing changes.
- The register map gains two registers (*Marne-ETS interface*). REVISION at
  0x02C is read-only and gives the metal revision in bits [7:0]: it reads 0x01
  on this release, and 0x00 on the base layers without the ECO. IRQ_SET at
  0x030 is write-only and reads 0 without an error. A write with
  ``pstrb[0]`` at 1 sets each IRQ_STATUS bit written with 1, so software can
  raise either interrupt to test the ``irq`` line. On the base layers 0x030
  is unmapped and ends with ``pslverr``.
- Each REVISION bit comes from a pair of tie cells, one high and one low,
  and the read path is wired to one of them, so a later metal change can set
  any bit.
- The top holds 41 spare clusters at 1.2 GHz and 40 at 1.4 GHz, each of an
  inverter, NAND2, NOR2, AOI21, OAI21, XOR2, buffer, delay cell, a non-scan
  flop and a tie cell, placed so that every point of the center band's
  standard-cell area is within 25 um of one. Metal revision 1 used 22 of the
  gates. The free cells and the place of each cluster are in
  ``handoff/spare_clusters.rst`` and ``handoff/g1400/spare_clusters.rst``. A later
  change that uses a spare flop must clock it from a leaf of its domain.
- The lanes have no spare cells. One hardened lane is placed eight times, so
  a metal change inside it would change every instance, and the 1.2 GHz
  lane meets its cell-area goal by 0.16 um2. The lanes' layouts and views are
  release 1.3's at both grades.
- The base layers of release 1.4 differ from release 1.3's, so a chip built
  with release 1.3 takes all layers of release 1.4. Later metal revisions of
  release 1.4 change metal and via layers only.
- The timing views, constraints, slack tables and netlists in ``handoff/``
  and ``handoff/g1400/`` are those of the ECO top. The ECO changed pclk
  timing only: about 70 to 120 ps less setup at SS on its paths, which keep
  about 4 ns, and at most 0.5 ps of hold.

Changes in release 1.3
======================

Release 1.3 adds a 1.4 GHz grade of the block beside the 1.2 GHz grade of
release 1.2. Both are the same design in the same slot. For the chip:

- Outline, pins, supply pins, M7 bus bands and the LEF abstract are the same
  for both grades, byte for byte, and equal release 1.1's (``make
  check-abstract GRADE=1200`` and ``GRADE=1400``). Either grade can be
  dropped into a floorplan made for the other.
- The 1.4 GHz grade takes clk_s at 1.4 GHz (714.286 ps), so clk_h and clk_q
  run at 700 and 350 MHz and ``axis_aclk`` at 350 MHz. pclk stays at 100 MHz
  and scan shift at 100 MHz. Every port budget keeps its value in ns: the
  digitizer ports' 330 ps input delay, the readout's 1.65 ns output delay
  against ``axis_aclk`` at its pin, and the APB ports' 5 ns. At 1.4 GHz the
  front ends and the memory controller keep the same absolute windows in a
  shorter period.
- Each grade has its own GDS, netlists, SPEF, Liberty views and constraints.
  The 1.2 GHz grade's views are in ``handoff/`` and those of the 1.4 GHz
  grade in ``handoff/g1400/``, under the same file names (``marne_func_SS.lib``
  and so on), so a chip uses the folder of its grade. The Liberty views of
  both grades have the same library and cell names, so a chip never reads
  both.
- The registers, the scan chains and their ports, the test procedure, the
  reset lengths and the latency in clk_h cycles are the same. The 1.4 GHz
  grade draws more power at its clock (see the README's release table) and
  its macros are budgeted at 2.34 mW (256x64, at 350 MHz) and 1.75 mW
  (128x64, at 700 MHz) for IR drop.
- The slack table of each grade is in *Slack by clock pair* (1.2 GHz) and
  *Slack by clock pair, 1.4 GHz grade*. The tables come from flat timing,
  whose timer adds a delay where it takes two inputs of a gate to switch
  together, so they read some paths slower than the sign-off. On the clk_h
  to clk_q path this is 94 ps at 1.2 GHz and 49 ps at 1.4 GHz (run 050), so
  the tables are the conservative reading there.

Changes in release 1.2
======================

Release 1.2 lays both levels out again for less power and cell area, with the
function, ports and registers of release 1.1. For the chip:

- Pins, outline, supply pins, M7 bus bands and the LEF abstract are those of
  release 1.1; the abstract is identical byte for byte (``make
  check-abstract``).
- The GDS, both netlists, the SPEF, the Liberty views and the constraints are
  new. The top draws less power on the sign-off workload (see the README's
  release table); most of the saving comes from the memories, whose clocks
  now run only in the cycles that access them, so the saving is smaller
  while the accumulator memories are busy than during readout.
- The memories' and the lanes' sample registers' clock gates start and stop
  their clocks in one cycle for all eight lanes and for a group of
  accumulator memories, which gives the block's supply current a step at
  those edges. Only static IR drop was checked.
- Scan chains keep their ports, clocks and test procedure. Each lane holds
  6 more scan registers (the sample register's step count), and the order of
  registers in every chain follows the new placement. The lanes' new clock
  gate passes the clock while ``scan_en`` is high; the memories' gates hold
  only memories, which carry no scan cells.

Release 1.1 is built from commit ``20459b7`` and release 1.0 from commit
``1fbaad3``.

Changes in release 1.1
======================

Release 1.1 adds the discard interrupt (IRQ_STATUS bit 1, DISCARD, enabled by
IRQ_ENABLE bit 1), made as an ECO on the routed top of release 1.0 with the
lanes untouched. For the chip:

- Pins, outline, supply pins, M7 bus bands and the LEF abstract are those of
  release 1.0, and the abstract is identical.
- The GDS, the top's netlist and SPEF, the Liberty views and the constraints
  are those of the ECO top. The lanes' views are unchanged.
- ``irq`` can now also rise for discarded acquisitions, once software sets
  IRQ_ENABLE bit 1. After reset both enables are 0, so ``irq`` behaves as in
  release 1.0 until then.
- Two scan chains are longer: chain 33 (clk_h) by 4 registers and chain 35
  (pclk) by 5. The other 34 chains are unchanged.
- After a scan shift, presetn must be asserted as well as rst_n, because the
  APB side holds scan data until then (*Marne-ETS interface*, section Modes).
  This holds for release 1.0 too.
- The new crossing between clk_h and pclk lies inside the block, and the
  chip's constraints need no change.
- The Liberty views are written with lane views made from the hand-off SPEF.
  The shift views now read ``scan_en`` setup as flat timing does, where
  release 1.0's read it up to 17.4 ps worse; every port of every view is
  within 8 ps of flat timing (section Using the timing views).

Hand-off views
==============

Every view is built from the routed and signed-off databases of both levels.
``make signoff`` builds and signs off the layouts, and ``make handoff`` then
writes the views into ``build/handoff/``. It reads the layouts as they are
and never lays them out again, so it must follow the sign-off run whose
layout is released. ``make handoff-commit`` copies the abstract, the timing
views and the constraints into ``handoff/`` of the repository, where the
sign-off checks that they equal the built ones, and writes the tables of
`Pins, bus bands and supply pins`_ from the abstract.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - View
     - File
     - How it is made
   * - GDS
     - ``build/handoff/marne.gds``
     - the layout flow's merge of the top's routed DEF with the kit's cells
       and the lanes' GDS, copied
   * - LEF abstract
     - ``build/handoff/marne.lef``, committed as ``handoff/marne.lef``
     - outline and pins, with obstructions over the whole die on every layer
       the top uses up to M6, and on M7 everywhere but the chip bus bands
   * - Verilog netlist
     - ``build/handoff/marne.v`` and ``build/handoff/marne_lane.v``
     - the routed netlists of the top and the lane, without fillers and taps;
       the top instantiates ``marne_lane`` as ``u_lane0`` to ``u_lane7``
   * - SPEF
     - ``build/handoff/spef/marne_CORNER.spef`` and
       ``build/handoff/spef/marne_lane_CORNER.spef``, CORNER = SS, TT, FF
     - extracted from each level's routed DEF by OpenROAD for each corner,
       with the kit's rules and via resistances, as the sign-off extracts
       them. The ASAP7 rules hold one model, so the three corners carry the
       same parasitics. The lane's file is read at each lane instance
       (``read_spef -path u_laneN``).
   * - Liberty
     - ``build/handoff/marne_MODE_CORNER.lib``, MODE = func, shift,
       committed under ``handoff/``
     - written from the routed top, with the lanes' timing views and the SPEF
       of that corner, in a session with that one corner loaded, from the
       mode's constraints without the input driving cells. The shift views
       take lane views made in shift mode.
   * - SDC
     - ``build/handoff/marne_MODE.sdc``, committed under ``handoff/``
     - the mode's constraints, read on the routed top with the clock tree
       built at SS and written back as plain SDC: every clock, generated
       clock, port budget and mean clock arrival with its value, and nothing
       sourced from the build machine

The lane's own GDS, LEF and Liberty views stay in the build for flat timing
only. The SRAM views are typical only, so every SRAM figure in the Liberty
views is an estimate.

Using the timing views
----------------------

The views' clock pins (``clk_s``, ``pclk``) carry the block's whole clock
tree, so the chip propagates its clocks up to the pins. The delay arcs from
the clock pins to the outputs are nominal and take the chip's own on-chip
variation derate, as any cell does. The setup and hold arcs of the inputs
already hold the block's 5% derate on its own clock and data paths. From
release 1.2 each input arc also holds what the hand-off driver (a BUFx4 at the
pin, as in the hand-off constraints) gives on the routed port net, which the
view's lumped pin capacitance alone would make slower; a chip driver of another
strength differs from that by the difference between the two drivers on the
same net.

``axis_aclk`` has no arc in the views, because it is a clock that the block
forwards. Until the views carry it, its delay from the ``clk_s`` pin must be
taken from flat timing with the netlists and SPEF.

``make check-handoff-models`` times each view at its ports in a session of
its own and compares every port's worst setup and hold slack with flat
timing of both routed levels, with the hand-off constraints and SPEF, at the
same corner and mode. The view's session takes the flat run's driving cells,
its derates on cell delays and its arrival or required time at each port, so
that only the view is compared. The check fails where a view reads a port
more than 8 ps better than flat timing, which would mislead the chip's
timing, or more than 8 ps worse, which would cost the chip margin. From
release 1.2 the first bound is 2 ps: release 1.1's views read ``pwdata[29]``
hold 6.1 ps better than flat timing at SS, because the hand-off driver was
slower on the view's lumped pin than on the routed net.
``rst_n`` and ``presetn`` are left out, because their bound ignores the
clock latency, which no view can keep.

The lane views inside the top's views are written again for the hand-off, in
each mode, from the hand-off SPEF of each corner. Release 1.0's views took the
lane views of the layout flow, which read the flow's own extraction: its
capacitance is a few percent above the sign-off's, and on the long
``scan_en`` paths into every lane register that made the shift views read
``scan_en`` setup 17.4 ps worse than flat timing at SS. From release 1.1 the
views read every port within the bounds below.

.. list-table:: Worst port slack difference, view minus flat, from ``make check-handoff-models`` on the release 1.1 layout (run 031)
   :header-rows: 1
   :widths: 15 15 25 45

   * - Mode
     - Corner
     - Difference (ps)
     - Port and check
   * - func
     - SS
     - +6.1 / -2.7
     - ``pwdata[29]`` hold / ``pwdata[29]`` setup
   * - func
     - TT
     - +5.0 / -3.2
     - ``pwdata[29]`` hold / ``pwdata[29]`` setup
   * - func
     - FF
     - +3.8 / -2.7
     - ``pwdata[29]`` hold / ``dig2_data[0]`` hold
   * - shift
     - SS
     - +6.1 / -3.4
     - ``scan_in[20]`` hold / ``scan_out[7]`` setup
   * - shift
     - TT
     - +5.0 / -3.4
     - ``pwdata[29]`` hold / ``scan_out[7]`` setup
   * - shift
     - FF
     - +3.8 / -3.2
     - ``pwdata[29]`` hold / ``scan_out[31]`` setup


Pins, bus bands and supply pins
===============================

The die is |die|. Band n has its digitizer pins on the north edge for n = 0
to 3 and on the south edge for n = 4 to 7, over the inner end of its lane.
Their front ends should sit close to these pins, because the input budget
leaves little for chip wiring. All other signal pins are on the east edge,
with clk_s at the middle of that edge. The tables below are generated from
the abstract.

.. include:: integration_pins.rst


Clocks
======

``clk_s`` comes from the chip PLL at 1.2 GHz and ``pclk`` at 100 MHz from the
APB clock, asynchronous to clk_s. The block divides clk_s by two and four
itself. ``axis_aclk`` is an output, clk_q forwarded from the east edge, and
the memory controller's readout registers must be clocked by it, because the
readout budgets count from the ``axis_aclk`` pin. axis_aclk keeps running
through a core reset, and the divider restart never makes one of its phases
shorter than nominal.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Clock
     - Period
     - Source
     - Relation
   * - ``clk_s``
     - 833.333 ps
     - input pin, chip PLL
     - the master of clk_h, clk_q and axis_aclk
   * - ``clk_h``
     - 1666.667 ps
     - made inside, clk_s divided by 2
     - synchronous to clk_s; clk_s in shift mode
   * - ``clk_q``
     - 3333.333 ps
     - made inside, clk_s divided by 4
     - synchronous to clk_s and clk_h; clk_s in shift mode
   * - ``axis_aclk``
     - 3333.333 ps
     - output pin, clk_q forwarded
     - the readout port's clock
   * - ``pclk``
     - 10 ns
     - input pin, APB clock
     - asynchronous to all others

The clk_s pin reaches the block's registers 459 to 471 ps later at SS
(insertion, ``make check-clock-tree`` in run 026), every clock cell of the
tree being SLVT.


Digitizer timing reference
==========================

The digitizer input delays count from the clk_s arrival at one register of the
clock unit, which the hand-off constraints of each grade name as the reference
pin of every digitizer port. The chip's clock tree must launch the front ends
from a clock balanced to that reference, at every corner, so that a front end
launches each beat when the lane input registers capture the previous one.
The reference differs between the grades, because each grade's top has a
clock tree of its own, so the front ends' clocks are balanced again when a
chip changes grade, although the abstract is the same. The figures are the
clk_s arrival from the clk_s pin in flat timing of each grade's routed
levels (``make check-lane-boundary``, runs 043 and 045):

.. list-table::
   :header-rows: 1

   * - Grade
     - Reference register, SS
     - Reference register, FF
     - Lane input registers' mean, SS and FF
   * - 1.2 GHz
     - ``u_crg.gen_lane_reset[0].stage_s[1]``, 430.8 ps
     - the same, 274.4 ps
     - 437.8 and 283.0 ps
   * - 1.4 GHz
     - ``u_crg.gen_lane_reset[5].stage_s[1]``, 449.5 ps
     - ``u_crg.release_pipe[0]``, 295.6 ps
     - 451.2 and 293.2 ps

The hand-off constraints name the register found at SS as the reference for
every corner. A front end balanced for
the 1.2 GHz grade would launch about 21 ps early at FF against the 1.4 GHz
grade's lanes, which is more than the digitizer ports' hold margin. The input
window of *Marne-ETS interface*, section Port timing, then has to hold the
front end's clock-to-output, its wiring to the pin and the skew between the
two clocks. Each digitizer port has a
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
tracks are left for chip buses running north to south over the block, in
bands 8 um wide at a pitch of 24 um from the west edge (``bus_band_width``
and ``bus_band_period`` in the top's settings). The bands carry no block
wiring and no supply straps, and the abstract leaves them open on M7. Their
positions are in `Open M7 bands`_.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, one pair in
each gap between two bus bands, so the chip grid can land on every strap from
M8. Their positions are in `Supply pins`_. The static IR drop limit of 3% per rail
is taken from these pins, 1.0% in the lanes and 2.0% at the top, at the
typical corner with the sustained workload's power and 2.0 mW a 256x64 macro
and 1.5 mW a 128x64 macro. The chip's own drop above the M7 pins is outside
this budget. In release 1.3 the sign-off measured 0.18% in a lane and 0.86% at
the top at the 1.2 GHz grade (88.7 mW for the block), and 0.24% and 0.92% at
the 1.4 GHz grade (103.4 mW), where the macros count at 2.34 mW (256x64) and
1.75 mW (128x64) for their faster clocks. The SRAM figures rest on
typical-only models and are estimates, as are the SRAM timing arcs in the
Liberty views.

The workload's mean is not its peak. While acquisitions are accumulated the
1.2 GHz block draws 106.4 mW and the top's drop is then 0.96%, and the
1.4 GHz block draws 123.8 mW with a drop of 1.10% (run 049, over the window
that the workload's own lines mark at each grade). All eight lanes load their
sample registers in the same clk_h cycle, since the trigger falls in the same
beat on every band, so the block's supply current steps up by about 17 mA in
that cycle and stays about 30 mA above idle for the next 63 ns (1.2 GHz
grade, cycle averages); a group of eight accumulator macros also starts on one
clk_q edge. The chip's decoupling near the block should take such steps.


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
