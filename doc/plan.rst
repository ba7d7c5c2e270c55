==============================
Marne-ETS design specification
==============================

Marne-ETS is the band-stitched equivalent-time recombiner of the
sampling-oscilloscope acquisition ASIC. Eight band paths arrive from the
digitizer front ends, already corrected and placed in their bands. For each
acquisition the block measures how far each band sits from a common template,
shifts the bands into line, adds them, and accumulates the stitched 512-sample
record into one of sixteen phase bins. Over many acquisitions the bins build an
equivalent-time picture of the input at 1/16-sample resolution, which is
streamed to the acquisition memory controller over AXI4-Stream. The block is
built in ASAP7 for 1.2 GHz and signed off at SS (0.63 V, 100 C), FF and TT.


Normal operation
================

Software writes a 64-sample template into each lane, sets the number of
acquisitions per bank and sets RUN. The lanes are then armed. At its next
trigger marker each lane starts a 512-sample record and keeps the first 64
samples as its correlation window. While the record streams into the band's
hold buffer, the lane correlates the window against the template over LAGS
lags and fits the peak, which gives the band's offset in 1/16 sample. About 60
clk_h cycles after the trigger the combiner has turned the eight offsets into
the acquisition's phase and each band's integer shift. Directly after the last
word of the record has been written, the hold-buffer controller reads the
eight records out together. The aligners shift them, the stitch tree adds
them, and the sum is added into the accumulators of that phase. Once the
programmed number of acquisitions has been accumulated, the bank is streamed
out and cleared as it is read, and the next bank begins.

The block takes one acquisition every 128 clk_h cycles (4.69 M/s) and
accumulates 512 stitched samples for each. The functional definition, the
register map and every rule seen at the ports are in *Marne-ETS interface*,
and the hand-off to chip integration is in *Marne-ETS integration notes*.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Lane partition, hardened
     - ``marne_lane``
     - ``u_lane0`` to ``u_lane7``
     - ``signoff/marne_lane.toml``
   * - Top
     - ``marne``
     -
     - ``signoff/marne.toml``

Lanes 0 to 3 form the north row and lanes 4 to 7 the south row, west to east,
so lane n and lane n+4 share column n. Band b is carried by lane b. The top
also contains the clock unit ``u_crg`` (``marne_crg``), the hold-buffer
wrappers ``u_hold_ram0`` to ``u_hold_ram7`` and the accumulator wrappers
``u_acc_ram0`` to ``u_acc_ram15``.

The lane's size parameter is ``LAGS``, an even number from 12 to 24. The lags
run from -LAGS/2 to LAGS/2 - 1 samples, so the search range follows LAGS while
throughput and latency do not. We planned 16, and LAGS is set after the first
synthesis to bring the lane nearest its estimate of 22,000 cells (see Cell
budget). Every instance uses the module's default, with no parameter override.

.. note::

   After the first synthesis, LAGS is set to 24, the accepted maximum, which
   gives a lane of 15,765 cells.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk_s``
     - 833.333 ps
     - input pin, from the chip PLL (the 4.8 GS/s sample clock divided by 4)
     - lane input registers, window capture, reset pipelines
   * - ``clk_h``
     - 1,666.667 ps
     - clk_s divided by 2 in ``marne_crg``
     - lane correlator, lane-to-top buses, hold buffers, combiner, aligners,
       stitch tree
   * - ``clk_q``
     - 3,333.333 ps
     - clk_s divided by 4 in ``marne_crg``
     - sequencer, accumulators, hit counters, readout
   * - ``axis_aclk``
     - 3,333.333 ps
     - clk_q, forwarded by a buffer at the east edge
     - the memory controller's side of the readout port
   * - ``pclk``
     - 10 ns
     - input pin, asynchronous to the others
     - APB register file, interrupt registers

Divider
-------

Both divided clocks come from one 2-bit counter on clk_s in the clock unit at
the die center. clk_h is the inverted low bit and clk_q the high bit. The
counter and its two output cells form the wrapper ``marne_clock_divider``. The
output cells are kit AO22 cells used as 2:1 clock selects with ``scan_mode``
as the select, and the constraints create clk_h and clk_q on these cells, not
on the counter registers. The counter is kept out of the scan chains.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Counter state
     - 0
     - 1
     - 2
     - 3
   * - clk_h
     - 1
     - 0
     - 1
     - 0
   * - clk_q
     - 0
     - 0
     - 1
     - 1

clk_h rises on entering states 0 and 2 and clk_q on entering state 2, so
every clk_q rising edge is also a clk_h rising edge, whatever state the
counter was left in. Paths between clk_s and a divided clock therefore get
one clk_s period, and paths between clk_h and clk_q one clk_h period, with no
multicycle paths. Two separate dividers could be left out of step by a scan
shift, which is why there is only one counter (DR-09).

Resets and the divider restart
------------------------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asynchronous
active-low inputs, synchronized in the clock unit by two-stage
``marne_reset_sync`` wrappers. Every register uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, so the clocks must run
while a reset is asserted.

While the synchronized core reset is asserted the counter runs normally, and
every domain sees edges of its own clock in reset. Its release then travels
down a clk_s pipeline.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - clk_s cycle
     - Stage
     - Effect
   * - -2
     - two-stage synchronizer
     - the release of rst_n reaches the core
   * - 0
     - park
     - the counter steps on through its states until it reaches 0, and holds
       there
   * - 3
     - counter release
     - the counter stands at 0 and counts on from the next edge
   * - 11
     - domain release
     - ``rst_s_n`` and ``rst_h_n`` of every lane and the top's clk_s, clk_h
       and clk_q resets are released

From the park stage the counter skips no state, so a clk_h or clk_q phase can
be lengthened, by up to three clk_s cycles, but never shortened. After the
release the divided clocks stand in a fixed phase to the release cycle. The
domain resets are released eight clk_s cycles (two clk_q periods) after the
counter restarts, through pipelines of equal depth to every lane, so all lanes
leave reset in the same cycle and every domain sees its restarted clock while
still in reset.

For example, suppose the counter enters state 2 in the park cycle, so clk_q
has just risen. The counter steps to 3 and to 0, holds 0 through the release
cycle and counts on, so the next clk_q rising edge comes five clk_s cycles
later (4.17 ns) instead of four. Forcing the counter to 0 at the release
would have given three cycles, a 2.5 ns period on ``axis_aclk``, and the
memory controller that receives it is not reset by rst_n (SR-3).

The minimum length of each reset and what each reset does alone are given in
*Marne-ETS interface*, section Resets.

Divider replica and clk_h source latency
----------------------------------------

clk_h leaves the clock unit later than clk_s by the counter's clock-to-output
delay and its select cell, 100 to 160 ps at SS and about 55 ps at FF. Left
alone, this lag would break the 100 ps skew limit and fail hold at FF on every
clk_s to clk_h endpoint, about 580 a lane (DR-10). The clk_s feed to the lanes
and to every top clk_s sink outside the clock unit therefore passes through a
replica of the divider's output path. The replica is the same AO22 cell, with
its select tied so that clk_s passes, behind a delay matched to the counter
register's clock-to-output at SS. What remains of the clk_h lag at each corner
is written into the lane constraints as clk_h source latency, a window that
holds the lag ranges which flat timing of the routed top gave over all lanes,
early against late arrivals from the trunk's end with the derate on both
paths, with 3 to 13 ps to spare (at FF -37 to 33 ps in func). The lane's own
timing and hold repair therefore see it, and ``make check-lane-boundary``
holds every routed top to it.

Scan shift
----------

The block has two modes, ``func`` and ``shift``. In shift mode ``scan_mode`` is
1, the AO22 selects pass clk_s to clk_h and clk_q, and clk_s and pclk run at
100 MHz. There are 36 chains, four in each lane and four in the top, and each
chain holds registers of one clock only, so no lockup latches are needed.
``scan_en`` also drives the test enable of every clock gate. ``scan_mode``
changes only while rst_n is asserted, so the divider restart above also covers
the exit from shift mode. The chain assignment is given in *Marne-ETS
integration notes*, section Scan.

Crossings
---------

The three synchronous clocks meet only as described above. Every crossing
from or to pclk goes through a ``marne_sync`` or ``marne_reset_sync`` wrapper,
keeps a maximum-delay bound in the constraints with its hold check removed,
and is listed with its reason. The APB side reaches the core registers over a
request and acknowledge handshake, with the request and the acknowledge each
synchronized into the receiving clock.
From release 1.1 each discard also crosses from clk_h to pclk, to set
IRQ_STATUS.DISCARD, over a second request and acknowledge handshake of the
same kind, from the core register block at clk_h, where DISCARDS counts, to
the APB block at pclk, which holds IRQ_STATUS. A discard that comes
while an earlier one is crossing waits in a pending flag (*Marne-ETS
interface*, section Discard interrupt).


Lane pipeline
=============

The lane registers its digitizer inputs at its outer edge, frames each record
at its trigger beat, and streams it to the top at clk_h while it correlates
the window. Samples are signed 8-bit values. Cycle counts here and in the
top's table are clk_h cycles unless marked, and are plan figures for the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Stage
     - Clock
     - Cycles
     - Function
   * - Input registers
     - clk_s
     - 1 clk_s
     - register ``dig_data``, ``dig_valid`` and ``dig_trig`` at the outer
       edge, and decide the record start while armed
   * - Gearbox
     - clk_s to clk_h
     - 1
     - two beats (8 samples) and their flags per clk_h word, framed at the
       trigger beat, sent as the record stream
   * - Window capture
     - clk_s
     - 16 clk_s (8)
     - the trigger beat and the next 15 beats are written into a 512-bit
       window, one clock gate per beat slot
   * - Window load
     - clk_s to clk_h
     - 1
     - the correlator's shift register (64 + LAGS samples, zero at both ends)
       loads the window through a 2:1 select
   * - Correlate
     - clk_h
     - 32 + 2
     - the shift register moves two samples a cycle, and each of the LAGS lag
       units multiplies two window samples by the two template samples
       chosen by a 32:1 select and accumulates them in 22 bits
   * - Peak search
     - clk_h
     - 2
     - largest correlation, its lag and both neighbours
   * - Three-point fit
     - clk_h
     - 7
     - parabolic fit with a five-step restoring divider for the fraction
   * - Estimate
     - clk_h
     - 1
     - ``est_offset``, ``est_flags`` and ``est_valid`` registered at the inner
       edge

The gearbox keeps no phase counter. At each clk_h edge two word registers take
the pairings of the last three input-register beats, and a 2:1 select in clk_h
picks one of them for the whole record. The select is set at the record start
from a start flag that the clk_s side attaches to the trigger beat, so every
record begins with its trigger beat and is exactly 64 words long (DR-02). A
clk_s to clk_h path never holds more than this 2:1 select. Since the framing
travels with the data, any counter state after reset or a scan shift gives
correctly framed words.

The template is 64 samples in flops, written as 16 words of four samples, one
clock gate per word. The estimate is ready about 54 clk_h cycles after the
trigger, before the record ends, so an invalid beat late in the record would
be missed by the estimate's flags. The lane therefore marks such a record with
``rec_bad`` on its last word (DR-08).


Top pipeline
============

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 56

   * - Stage
     - Clock
     - Cycles
     - Function
   * - Lane boundary registers
     - clk_h
     - 1
     - ``rec_*`` and ``est_*`` of each lane registered beside the lane's inner
       edge, balanced to the lane's internal clock latency
   * - Hold-buffer write
     - clk_h
     - 1
     - one 128x64 macro per band, 64-word write burst into one half
   * - Combiner
     - clk_h
     - 4
     - mean offset, phase, eight band shifts and the discard bit, written into
       a two-entry table indexed by hold-buffer half (DR-05)
   * - Hold-buffer control
     - clk_h
     -
     - one controller for all bands, timing the arm and the read start from
       the start of the current write burst
   * - Hold-buffer read
     - clk_h
     - 2
     - 64-word read burst of the same record, directly after its write
   * - Aligners
     - clk_h
     - 3
     - per band, the whole-word part of the shift is the read's start address
       (words outside the record read as zero and take no port cycle), a
       three-level shifter takes the remaining 0 to 7 samples from the current
       and next word, and a delay of up to two words lines the bands up
       (DR-01)
   * - Stitch tree
     - clk_h
     - 3
     - adds the eight aligned words into 8 samples of 11 bits, one register
       per level
   * - clk_q gearbox
     - clk_h to clk_q
     - 2
     - an 88-bit word register with a 2:1 select, so that every clk_q beat
       holds samples 16j to 16j+15 (DR-04)
   * - Accumulate
     - clk_q
     - 2
     - 16 samples a cycle, read at one edge in one group of eight macros and
       written at the next, while the other group is read
   * - Hit counters
     - clk_q
     - 1
     - sixteen 32-bit counts, one per phase
   * - Sequencer
     - clk_q
     -
     - counts acquisitions, runs the clear pass after reset, starts readout
   * - Readout
     - clk_q
     - 2
     - 4,104 beats of 64 bits, each word cleared the edge after it is read
   * - APB4
     - pclk
     -
     - register file, with the core registers behind the handshake

The hold buffer's single port
carries a 64-cycle write burst and a 64-cycle read burst per acquisition, so
at the full rate it is always busy. Each record is read directly after its own
write, and the next record is written after that read (SR-2). The combiner's
table is ready about 60 clk_h cycles after the trigger, a few cycles before
the write burst ends at about 66. The controller runs at clk_h and times the
arm and the read start from the start of the current write burst, so the
trigger's phase against clk_q costs no cycle (DR-03). With the plan figures an
acquisition is counted about 145 clk_h cycles after its trigger.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 18 20

   * - Use
     - Macro
     - Count
     - Clock
     - Size (um)
     - Wrapper
   * - Hold buffers
     - ``fakeram7_128x64``
     - 8
     - clk_h
     - 16.72 x 21.60
     - ``marne_hold_ram``
   * - Accumulators
     - ``fakeram_256x64``
     - 16
     - clk_q
     - 16.72 x 42.00
     - ``marne_acc_ram``

Both are single-port macros with their pins on the left edge in M4 and
obstructions on M1 to M4. Neither has a bit mask, so every write is a whole
64-bit word. Their Liberty views are typical only, so their timing arcs carry
a 10% derate and every figure that rests on them is an estimate. The read
access is 218 ps (240 ps derated) and the input setup and hold are 50 ps
(55 ps derated). We write our own behavioural models, because the 128x64 ships
none and the shipped 256x64 model ORs its writes.

Each hold buffer has two 64-word halves, and records alternate between them.

Accumulate mapping
------------------

The 8,192 accumulators (512 samples x 16 phases) are 32-bit and packed two to
a macro word. Sample n of phase p lives in macro (n/2) mod 16, word 16p + n/32,
half n mod 2 (half 0 in bits 31:0). Clk_q beat j carries samples 16j to
16j+15, which fall in macros 8(j mod 2) to 8(j mod 2)+7 at word 16p + j/2. Each
macro is read at one clk_q edge and written at the next, so the two groups of
eight (macros 0 to 7 and 8 to 15) alternate and a macro never sees two
requests in one cycle. Both samples of a word come in the same beat, which
suits macros without a bit mask. For example, sample 37 of phase 3 comes in
beat 2 and lives in the upper half of word 49 of macro 2.

The macros have no reset. After every core reset the sequencer writes zero to
all 256 words of all 16 macros in parallel, which takes 256 clk_q cycles,
before it first arms the lanes (DR-07). Readout clears each word in the cycle
after it is read.


Latency budget
==============

The requirement is at most 100 clk_h cycles from the trigger sample at a lane
input to the acquisition offset at the clk_q accumulate sequencer. The plan
gives 64, independent of LAGS.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Stage
     - clk_h cycles
     - Running total
   * - Input register and gearbox
     - 1
     - 1
   * - Window capture (16 beats)
     - 8
     - 9
   * - Window load
     - 1
     - 10
   * - Correlate (32 steps, 2 pipeline stages)
     - 34
     - 44
   * - Peak search
     - 2
     - 46
   * - Three-point fit
     - 7
     - 53
   * - Estimate and lane boundary
     - 3
     - 56
   * - Combiner into the table
     - 4
     - 60
   * - Transfer to the clk_q sequencer
     - 4
     - 64

This leaves 36 cycles of margin against the limit, and puts the table entry
about seven cycles ahead of the read burst that needs it.


Timing budgets at SS
====================

Setup uncertainty is 3% of each period (25 ps for clk_s, 50 ps for clk_h,
100 ps for clk_q and axis_aclk, 300 ps for pclk) and hold uncertainty 10 ps.
Sign-off applies a 5% derate, early and late, to every cell and net, and 10%
to the SRAM arcs. The available time below is what the data path may take,
late-derated, between its launching and capturing registers.

.. list-table::
   :header-rows: 1
   :widths: 26 14 26 12 22

   * - Path
     - Clocks
     - Derivation (ps)
     - Available
     - Plan
   * - Digitizer pin to lane input register
     - clk_s
     - 833 - 330 input - 25
     - 478 ps
     - register at the lane edge
   * - Gearbox, window load
     - clk_s to clk_h
     - 833 - 25
     - 808 ps
     - at most a 2:1 select
   * - Input register to window slots
     - clk_s
     - 833 - 25
     - 808 ps
     - fanout to 16 slots, one gate each
   * - Lag multiply, then sum and accumulate
     - clk_h
     - 1,667 - 50
     - 1,617 ps
     - product registered
   * - Template select to lag units
     - clk_h
     - 1,667 - 50
     - 1,617 ps
     - 32:1 select, fanout 2 x LAGS
   * - Lane to top boundary
     - clk_h
     - 1,667 - 50
     - 1,617 ps
     - registers on both sides
   * - clk_h and clk_q, both directions
     - clk_h, clk_q
     - 1,667 - 50
     - 1,617 ps
     - registered both sides
   * - Register to hold-buffer input (estimate)
     - clk_h
     - 1,667 - 50 - 55 setup - 40 early clock
     - 1,522 ps
     - registers beside the pins
   * - Hold-buffer read to aligner (estimate)
     - clk_h
     - 1,667 - 50 - 240 read
     - 1,377 ps
     - one shifter level, then a register
   * - Accumulate read-modify-write (estimate)
     - clk_q
     - 3,333 - 100 - 240 read - 55 setup
     - 2,938 ps
     - 32-bit add in the pair's channel
   * - Readout register to pin
     - axis_aclk
     - 3,333 - 1,650 output - 100
     - 1,583 ps
     - register beside the pins
   * - APB pin to register, register to pin
     - pclk
     - 10,000 - 5,000 - 300
     - 4,700 ps
     - registered at both ends

The SRAM clock pins are about 40 ps ahead of the registers that feed them (see
Clock tree). This costs 40 ps on paths into a macro and gives it back on paths
out of one, so the read-modify-write loop, which starts and ends at the same
macro clock, is unaffected.

On the clk_s to clk_h paths inside a lane the two clocks share the trunk, and
the derate on their separate parts (the divider or replica, the spines and the
lane trees, about 400 ps each) costs about 40 ps of the 808 ps. At FF the hold
side of these paths is one of the known risks in the Marne-ETS hand-off
sheet. It is held by the replica, the clk_h source latency in the lane
constraints and the lane's own hold repair, and it is checked by flat timing.

The digitizer input budget counts from the mean arrival of clk_s at the lane
input registers, not from the clk_s pin (SR-4). With the reference at the pin,
the new beat could reach an input register up to 500 ps, the clock's
insertion delay, before that register captured the old one, and lanes would
capture different beats. The front ends must launch from a clock balanced to
that mean arrival, as given in *Marne-ETS interface*, section Port timing.


The 1.4 GHz grade
=================

The block is also built as a faster grade for a 5.6 GS/s digitizer: clk_s at
1.4 GHz, clk_h at 700 MHz and clk_q at 350 MHz, with pclk and scan shift at
100 MHz as before. It takes one acquisition every 128 clk_h cycles, which is
5.47 M/s. Both grades share the RTL, the testbenches, the outline of both
levels and every pin, so the top's abstract is the same file and either grade
fits the same slot. Each grade has its own synthesis, layout, sign-off
configuration and hand-off views. The 1.2 GHz grade keeps the names
``marne_lane`` and ``marne`` and the build folders of those names; the 1.4 GHz
grade is ``marne_lane_g1400`` and ``marne_g1400`` (``build/marne_lane_g1400``,
``signoff/marne_g1400.toml`` and so on). The constraints of each level take
the grade as ``MARNE_GRADE`` beside the mode and the corner.

The grade shortens every period and leaves every port budget at its value in
ns, since the front ends, the memory controller and the APB master keep their
own timing. The insertion delay, skew and SLVT limits, the IR shares, the hold
uncertainty and the lanes' lag windows are absolute. The table gives what a
path may take at SS, with setup uncertainty at 3% of the period.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 14 14

   * - Path
     - Clocks
     - Derivation (ps)
     - 1.2 GHz
     - 1.4 GHz
   * - Digitizer pin to lane input register
     - clk_s
     - period - 330 input - uncertainty
     - 478
     - 363
   * - clk_s to clk_s, and clk_s to and from the divided clocks
     - clk_s
     - period - uncertainty
     - 808
     - 693
   * - clk_h to clk_h, clk_h to and from clk_q
     - clk_h
     - period - uncertainty
     - 1,617
     - 1,386
   * - Lane boundary, lane side (the top keeps 1,000)
     - clk_h
     - period - uncertainty - 1,000
     - 617
     - 386
   * - clk_q to clk_q, read-modify-write
     - clk_q
     - period - uncertainty
     - 3,233
     - 2,771
   * - Readout register to pin
     - axis_aclk
     - period - 1,650 output - uncertainty
     - 1,583
     - 1,121

Release 1.2's flat table (*Slack by clock pair*, 1.2 GHz) gives what each pair
needs if its delays stayed as they are. A path keeps its slack less the time
that the period loses: 115 ps on paths of one clk_s period, 231 ps on those of
one clk_h period and 462 ps on clk_q to clk_q. That leaves clk_s to clk_s at
+89 ps and clk_s to clk_h at +374 ps, but clk_h to clk_h at -198 ps, clk_h to
clk_q at -128 ps and clk_q to clk_q at -241 ps. These cones are the lane's
peak search (lag accumulator to split value), the sequencer's booking from the
hold-buffer controller, and the accumulators' read-modify-write through the
SRAMs, each synthesized and repaired for 833 ps.

Synthesized at the grade's own clock, with the layout settings of the 1.2 GHz
grade, both levels met these paths. The lane placed at -76 ps on the peak
search and met after the clock tree, where setup repair sized the cone and
took LVT and SLVT cells on it (5.4% SLVT in the lane, 3.7% at the top). The
grade's flat table (*Slack by clock pair*, 1.4 GHz) shows no negative slack,
so no RTL stage was added, and the 1.2 GHz grade keeps release 1.2's
layouts. The one setting that differs is the lanes' FF lag window, which
routing of the 1.4 GHz top moved (see Clock tree).


Cell budget
===========

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells (LAGS = 16)
   * - Lane lag units, 750 each
     - 12,000
   * - Lane window, shift register, template and its select
     - 3,400
   * - Lane peak search, fit, gearbox and control
     - 2,200
   * - **Lane after buffering and repair (+12%)**
     - **19,700**
   * - Top aligners
     - 5,100
   * - Top stitch tree, accumulate and hit counters
     - 4,300
   * - Top boundary registers, hold-buffer control, readout, combiner, APB
     - 5,000
   * - **Top after buffering and repair (+15%), with about 1,000 SRAM hold
       buffers (estimate)**
     - **17,600**

Each lag costs about 840 cells after repair (750 x 1.12), so a lane is about
19,700 + 840 (LAGS - 16) cells, from 16,300 at LAGS 12 to 26,400 at LAGS 24.
The Marne-ETS hand-off sheet estimates 22,000 cells a lane and 17,000 for the
top's own logic, about 193,000 placed cells in all. The top's size does not
depend on LAGS. The sign-off limits allow twice the planned count at each
level (44,000 a lane and 34,000 for the top). At most 35% of the cells at each
level may be SLVT.

The built design differs from this budget. A lag unit synthesizes to about 500
cells, so even at LAGS 24 the lane is 15,765 cells after its first synthesis
(15,723 with the final lane constraints, which the outline does not follow). The top's
own logic is 23,092 cells, more than planned, mostly in the eight aligners.
The floorplan below is sized from these counts.

The SRAM hold buffers are kept few by clocking each macro early (DR-12).
Without that, the 55 ps hold at the 1,768 macro inputs would take 5,000 to
9,000 buffers.


Floorplan
=========

.. code-block:: text

          north edge, digitizer pins of lanes 0 to 3
    +------------+ +------------+ +------------+ +------------+
    |   lane 0   | |   lane 1   | |   lane 2   | |   lane 3   |  MX
    +------------+-+------------+-+------------+-+------------+
    |  boundary registers, aligners, stitch tree              |
    |          [H0 H4] [H1 H5] [H2 H6] [H3 H7]     sequencer, |
    |                   clock unit             APB, readout   |<- east pins
    | [A0 A8] [A1 A9] [A2 A10] [A3 A11] ... [A7 A15]          |
    +------------+-+------------+-+------------+-+------------+
    |   lane 4   | |   lane 5   | |   lane 6   | |   lane 7   |  R0
    +------------+ +------------+ +------------+ +------------+
          south edge, digitizer pins of lanes 4 to 7

Sizes
-----

Utilization at a level is the area of the cells and macros placed at that
level over its core area less the lane footprints, 56% in the lane and 52% at
the top (DR-13). The outline was derived once from the synthesized netlists
(LAGS 24) and is now fixed in the floorplan settings (``die_size`` in
``flow/marne_lane.tcl`` and ``flow/marne.tcl``), so a new netlist cannot move
the outline that chip integration receives. The specification limits the die
to 5,200 um2 for the lane and 80,000 um2 for the top. Cell areas are those the
floorplan stage reports (``floorplan: cells ... um2``), with every flop counted
as the scan flop that replaces it.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Derivation
     - Value
   * - Lane cell area
     - 15,765 cells synthesized
     - 2,718.5 um2
   * - Lane core
     - 2,718.5 / 0.56 = 4,854.5 um2 at the planned aspect of 62:82, rounded
       up to 225 rows of 0.27 um and 1,480 sites of 0.054 um
     - 79.92 x 60.75 um
   * - Lane die
     - core and a 1.08 um margin (four rows) on every side, 5,163.65 um2
     - 82.08 x 62.91 um
   * - Lane starting utilization
     - 2,718.5 / 4,855.1
     - 56.0%
   * - Top cell area
     - 23,092 cells synthesized
     - 3,905.3 um2
   * - Macro area
     - 8 x 16.72 x 21.60 + 16 x 16.72 x 42.00
     - 14,125.1 um2
   * - Lane column pitch
     - 82.08 + 10 um channel, rounded up to the 0.432 um M5 pitch
     - 92.448 um
   * - Die width
     - 3 x 92.448 + 82.08, at least the accumulator row of
       8 x (2 x 16.72 + 10 + 0.864) = 354.4 um
     - 359.424 um
   * - Height at 52%
     - ((3,905.3 + 14,125.1) / 0.52 + 8 x 5,163.65) / 359.424
       = (34,673.8 + 41,309.2) / 359.424
     - 211.40 um
   * - Die height
     - 211.40 + 2 x 5.4 um edge strips, rounded up to 823 rows of 0.27 um
     - 222.21 um
   * - Top die
     - 359.424 x 222.21
     - 79,867.6 um2
   * - Center band height
     - 222.21 - 2 x 5.4 - 2 x 62.91, at least the 80.56 um that the macro
       rows need (2 x 6.48 + 42.00 + 21.60 + 2 x 2.0)
     - 85.59 um
   * - Top starting utilization
     - 18,030.4 / (359.424 x 211.41 - 41,309.2)
     - 52.0%

Four lane columns and their channels set the die width, and the accumulator
row fits within it. The lane height follows from the lane's area, and the band
height from the top's. The edge strips between the lane rows and the die edges
hold only the digitizer ports' buffers and are added outside the area at 52%.
The floorplan stage logs the utilization of the synthesized netlist in this
fixed outline on the same terms (``floorplan: starting utilization``); counted
with the strips, the top would be 46.8%. ``make check-cell-mix`` measures the
utilization on the placed layout of each level (strips included), with the
port and repair buffers and the taps, beside the utilization after routing.

Lanes
-----

The lanes sit in two rows of four, 5.4 um off the north and south die edges
and flush with the west and east ends, so lane n (n = 0 to 3) is placed at
x = 92.448n um in the north row and lane n+4 at the same x in the south row.
The channels between them are 10.368 um wide (10 um rounded up to the M5
pitch), 1.6 um inside the 12 um limit. The north row
is placed mirrored (MX), so every lane has its 34 digitizer pins on its outer
edge and its 131 other pins on its inner edge facing the band. The inner-edge
pins are on M5, 0.48 um apart, and take about 63 um of the 82 um edge, with
the clock pins at the middle. The top's digitizer pins lie on the die edge
facing the lane's own pins, and the strip between holds each port's buffer.

.. figure:: images/marne_lane_layout.png
   :width: 70%

   The routed lane, south (digitizer) edge at the bottom: standard cells in
   gray (fillers and taps left out), M5 and M6 supply straps in amber, signal
   pins in blue. The picture is a generated file, drawn from the routed
   layout by ``make layout-picture``.

Center band
-----------

The band between the rows is 359.424 x 85.59 um. Along its south side runs one row
of the 16 accumulator macros in face-to-face pairs, with macro j placed MY on
the west and macro j+8 placed R0 on the east of a 10 um pin channel, at a
pitch of 44.93 um, spread over the die width. Each pin channel holds its pair's read-modify-write
logic, about 100 flops and two 32-bit adders, which fills under a quarter of
its 420 um2 and leaves room for the pair's 148 M4 pins and its hold buffers.
Because one macro of each pair is read while the other is written, the pair
shares its logic.

Above the accumulator row, in the middle of the band, sit the 8 hold buffers
in one row of four face-to-face pairs oriented in the same way, two pairs on
each side of a 14 um gap for the clock unit, 196.4 um long in all. Pair k holds bands k and k+4, the two lanes of column k. The boundary registers, aligners and
stitch tree sit around them, so the record buses of all lanes converge on the
center. The stitched stream drops into the accumulator row below, and the
readout chain runs east along it. The south lanes' buses cross the
accumulator row on M5 and M7, above the macros' obstructions, and the outer
lanes' buses run about 130 um along the band on M6. The clock unit sits at
the die center. The sequencer, combiner, APB and readout are at the east end
of the band, beside their pins.

Spare cells
-----------

Late logic changes go into the metal layers alone, through spare clusters
placed after global placement. Each cluster is one run of ten RVT cells on a
row: an inverter, NAND2, NOR2, AOI21, OAI21, XOR2, BUFx2, a HB1 delay cell, a
non-scan flop and a tie-low cell whose net holds every input, the flop's clock
and data included. A 9 by 3 grid over the band reaches 30 um at worst,
because the accumulator pin channels and the band's ends fall between grid
points, so we add one cluster beside each of the APB block, the register file,
the sequencer, the combiner and the readout, and then one at the worst band
point until every point lies within 25 um of a cluster. That takes 42
clusters at 1.2 GHz and 41 at 1.4 GHz in release 1.5's layouts, about 45 um2. The edge strips get
none. A metal change takes its gates from the nearest clusters with two free
M2 tracks at each pin, and routes only its own nets while every other net
keeps its wiring. REVISION's tie pairs, one high and one low cell for each
bit in ``marne_revision``, give the revision number that the change sets.

Pins
----

All top pins other than the digitizer pins are on the east edge of the band,
235 of them on M4 along its 81.6 um less 2 um at each end, on average
0.35 um apart. The
clk_s pin is at the middle of the east edge.

Routing layers
--------------

Lanes route on M1 to M6 and the top on M1 to M7. Routing blockages cover one
third of the M7 tracks, which are left for chip buses over the block. M7 runs
north-south at a 64 nm pitch, and we block bands of 125 tracks (8.0 um) at
a period of 375 tracks (24.0 um) from the west edge, 15 bands and 120 um of
the 359.4 um die width. The top's M7 straps, between the bands at the same
period, and its north-south wires use the other two thirds.

Power grid
----------

The lane grid has M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top adds M7 straps over the whole die outside the chip-bus
stripes, joining the lanes' M6 pins, and reaches its own rows and the macros'
M4 rails through M5 and M6 straps in the band. The top's supply pins are on
M7.

The static IR drop limit of 3% per rail covers both levels, whose drops add,
so it is split into 1.0% in the lane and 2.0% at the top. At the typical
corner's 0.7 V these are 7 mV from the lane's M6 pins to its cells and 14 mV
from the top's M7 pins to its own cells, its macros and the lane pins. The top
takes the larger share because the 24 macros draw 44 mW between them (2.0 mW
a 256x64 and 1.5 mW a 128x64), concentrated in the band, and its current
travels further.


Clock tree
==========

clk_s enters at the middle of the east edge and runs on a 179 um trunk to the
clock unit at the die center. From there clk_s, through the divider replica,
and clk_h run to the lanes on matched H-trees, with the same cells, layers and
lengths, so that they track at every corner. Each branch runs 92 um east or
west to the middle of a pair of columns, 46 um to the middle of a column and
40.5 um north or south to the lane's inner edge, 178.5 um to every lane. Each
lane balances its own clk_s and clk_h trees to one latency. The top's clk_h
and clk_q sinks get ordinary trees from the clock unit, and ``axis_aclk`` is
driven from the clk_q tree beside the readout registers.

Every top register that exchanges data with a lane, the last stages of the
reset pipelines included, is balanced to the lane's internal latency, taken
from the lane's Liberty view, so the top's tree targets the lane registers and
not only the lane pins (DR-11). Each SRAM clock pin is taken off one buffer
level above the leaves of the registers that feed it, so that it is about
40 ps ahead of them and most SRAM input hold is met without buffers (DR-12).

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Target
     - Limit
     - Plan
   * - Insertion delay from the clk_s pin at SS, dividers included
     - 700 ps
     - about 500 ps
   * - Skew within each domain
     - 100 ps
     -
   * - Skew between clk_s, clk_h and clk_q wherever they meet
     - 100 ps
     -
   * - Spread of the registers on port paths about their mean arrival,
       lane input registers of all lanes included
     -
     - within 30 ps
   * - SRAM clock pin ahead of its launching registers (estimate)
     -
     - about 40 ps

We allow about 100 ps at SS for the trunk, 140 ps for the divider or its
replica, 80 ps for the H-tree and 180 ps for a lane's own tree.

As built
--------

The layout builds the tree in these steps, each in the clock tree stage:

* The trunk is three buffers from the clk_s pin to the clock unit, on the line
  from the pin to the divider. It clocks only the divider's counter, the
  replica and the bypass inputs of the output cells; every other clk_s
  register, the reset synchronizer and pipelines included, takes the replica's
  output, so that one tree balances them with the lanes' clk_s pins.
* The tree builder gets only the nets below the three output cells and the
  pclk pin. It takes each lane clock pin as a sink with the insertion delay of
  the lane's timing view, so the top's registers are balanced to the lanes'
  registers. The lane spines are therefore built by the tree builder, not as
  the matched H-trees above.
* Every clock cell of both levels is SLVT: trunk, tree, root, balance and
  pin buffers, the SRAM clock buffers, and the divider's counter flops,
  inverters, output cells and replica, which are swapped in place. That took
  the insertion at SS from 752 ps to 471 ps, at 0.1% of the cells.
* The clk_q tree, which has no lane sinks, gets delay cells behind the
  divider's clk_q output until its mean arrival meets clk_h's at SS.
* The lanes' clk_h then still lags their clk_s by 10 to 50 ps at SS. Each lane
  gets at most one buffer ahead of a clock pin, of the cell that brings the
  lag range, early against late from the trunk's end, nearest the middle of
  the lane constraints' windows in both modes at SS and FF. The trims see
  estimated wires, and routing moved the lags by 2 to 13 ps, so they aim 5 ps
  above the windows' middles. At the 1.4 GHz grade the trims aim at the same
  ranges, and routing of its first top moved the FF lags of lanes 2 and 6
  (the third column) 9 to 10 ps later than the trims saw, to 23.4 and 27.2 ps,
  past the FF window's 20 ps, where no threshold voltage swap of their clock
  pins' buffers reached. Every lane's FF lag stayed above -22.3 ps. The
  1.4 GHz lane therefore takes an FF window of -26 to 30 ps, about 3 ps outside
  both ends, and the lag repair on the routed top keeps 2 ps inside it.
* The SRAM clock pins are off the tree while it is built. Each is then driven
  by a buffer of its own beside the pin, which taps the tree two levels above
  the leaves of most of its launching registers (found through three cells of
  logic, buffers and inverters not counted), so that the SRAM is clocked one
  buffer level ahead of them and its wire loads none of their branches.

The digitizer ports are not wired straight into the lanes: each lane row
stands 5.4 um off its die edge, and that strip of rows holds one buffer for
every digitizer port, and the hold buffers that its port budget needs.


Verification and sign-off
=========================

The top testbench ``marne_tb`` is written from *Marne-ETS interface* and the
reference model, and the lane testbench ``marne_lane_tb`` covers the
correlator, peak search and fit. The sustained workload run triggers every
128 clk_h cycles and prints ``FIGURE acq_interval_cycles N`` with the clk_h
cycles per accepted acquisition, against a limit of 128. Flat timing across
both levels gives the table of worst setup and hold slack for each pair of
clk_s, clk_h and clk_q in both directions at SS and FF. The runs that cover
each review finding are listed in *Marne-ETS design review*.
