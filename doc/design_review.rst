=======================
Marne-ETS design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. The first review gave
DR-01 to DR-13, and a second review of the corrected plan gave SR-1 to SR-4.
The discard interrupt of release 1.1 was reviewed the same way, from the
specification and the change alone, before its RTL was written, and gave CR-1
to CR-7.
The power and area recovery of release 1.2 was reviewed in the same way
before its first layout, and gave PR-1 to PR-10. The 1.4 GHz grade of release
1.3 gave SG-01 to SG-03 in the review of its plan and G-01 to G-11 in a second
review, from the requirements, the plan and the grade's work order, which was
started before the grade's first layout and reported after its baseline
layouts (run 044).
The spare cells and metal-only ECO of release 1.4 gave SP-01 to SP-04 in the
review of its plan and R4-01 to R4-15 in a second review before the first
base layout.
Every finding below held for the plan it was found in, and *Marne-ETS design
specification* and *Marne-ETS interface* describe the design after the fixes.
The last column names the testbench runs (``marne_tb`` for the top,
``marne_lane_tb`` for the lane, selected by ``+test``) and our own scripts that
cover each finding. Figures in the table are those of the release layout,
built from the scripts and RTL of commit ``24eeb58`` (runs 026 to 028).

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A shifter fed by the current and previous word reaches 9 samples, but
       the band shift plus the trigger beat's place spans about 20 values at
       LAGS 16. All bands at lag -7 and one at +6 with an odd trigger cannot
       be aligned.
     - high
     - The whole-word part of each shift is the band's read start address,
       with words outside the record read as zero. A three-level shifter takes
       the 0 to 7 sample residual and a delay of up to two words lines the
       bands up.
     - ``marne_tb +test=discard`` and the lag-wide triggers of
       ``+test=workload``, ``+test=gearbox`` and ``+test=spacing``;
       ``marne_lane_tb +test=sweep``, ``+test=extremes``; the lane bench at
       LAGS 12 and 24 (``tests/marne_lane_lags_tb.sv``)
   * - DR-02
     - A trigger in the second beat of a clk_h word makes a record span 65
       words, so samples 508 to 511 are lost or the port needs 129 cycles.
     - high
     - The lane gearbox frames each record at its trigger beat with a 2:1
       select held for the record.
     - ``marne_tb +test=gearbox`` (seeds 1 and 2, after reset and after a
       scan shift), ``marne_lane_tb`` at ``+hphase=0`` and ``+hphase=1``
   * - DR-03
     - With the hold-buffer port always busy, an arm and read start sent from
       the clk_q sequencer miss the next trigger for half the trigger phases,
       giving 256 clk_h cycles an acquisition.
     - high
     - One clk_h hold-buffer controller times the arm and the read start from
       the start of the current write burst.
     - ``marne_tb +test=workload`` at all four clk_s phases against clk_q,
       ``FIGURE acq_interval_cycles`` at 128
   * - DR-04
     - A read burst starting in the second clk_h slot of a clk_q cycle
       misframes the clk_q gearbox, and beats land in the wrong macros.
     - high
     - An 88-bit word register with a 2:1 select before the clk_q gearbox
       keeps samples 16j to 16j+15 in one beat.
     - ``marne_tb +test=workload``, ``marne_tb +test=gearbox``
   * - DR-05
     - With two acquisitions in flight, the aligners and accumulate take the
       next acquisition's phase and shifts from the combiner.
     - medium
     - A two-entry table of phase, shifts and discard bit, indexed by
       hold-buffer half.
     - ``marne_tb +test=workload`` with different offsets each time
   * - DR-06
     - With a count of N and exactly N triggers, the last record waits for a
       write that never comes and the readout never starts. The readout also
       held ``axis_tvalid`` low and refused APB.
     - high
     - An acquisition counts when accumulated. The pending read, first
       started by a timeout, now follows each write (SR-1, SR-2).
       ``axis_tvalid`` low and ``pslverr`` apply to a core reset only, and a
       readout blocks only triggers.
     - ``marne_tb +test=count``, ``marne_tb +test=apb``, ``marne_tb
       +test=backpressure``
   * - DR-07
     - The accumulator macros have no reset, so after power-up or a core reset
       in mid-readout the next bank adds onto old or unknown values.
     - high
     - After every core reset the sequencer writes zero to all 256 words of
       the 16 macros before arming.
     - ``marne_tb +test=reset_core`` (seeds 1 and 2) and
       ``+test=reset_both``, in mid-accumulation and mid-readout, with the
       final bank checked; the four-state check (``make check-four-state``)
   * - DR-08
     - The estimate leaves the lane before the record ends, so an invalid beat
       in the last ten words is never flagged and is accumulated.
     - high
     - The lane marks such a record with ``rec_bad`` on its last word and the
       top discards it.
     - ``marne_tb +test=discard``, ``marne_lane_tb +test=invalid``
   * - DR-09
     - Two separate dividers can be left by a scan shift with clk_q rising one
       clk_s after clk_h, so clk_h to clk_q paths get 808 ps. Leaving shift
       mode also switched the bypass at any moment.
     - high
     - One 2-bit counter gives both clocks and stays out of the chains.
       ``scan_mode`` changes only while rst_n is asserted.
     - ``marne_tb +test=gearbox`` (scan shift, then data through both
       gearboxes), flat timing slack table (``make check-slack-table``)
   * - DR-10
     - clk_h reaches every lane 100 to 160 ps after clk_s at SS, which breaks
       the skew limit and fails hold at FF on about 580 endpoints a lane,
       seen only in flat timing.
     - high
     - clk_s to the lanes passes a replica of the divider's output path, and
       the lane constraints carry the remaining lag as clk_h source latency.
     - flat timing slack table, clock-tree check (``make check-clock-tree``)
   * - DR-11
     - Top registers that exchange data with the lanes, and the reset
       pipelines' last stages, are balanced to the lane pins only and sit 260
       to 360 ps from the lane registers, failing hold.
     - medium
     - These sinks are balanced to the lanes' internal latency from the lane
       Liberty views.
     - flat timing slack table, clock-tree check at port registers
   * - DR-12
     - The SRAMs' 55 ps derated hold at 1,768 macro inputs needs 5,000 to
       9,000 hold buffers, which breaks the top's size and fills the pin
       channels.
     - medium
     - Each macro clock pin is driven one buffer level above its launching
       registers' leaves, about 40 ps early. The remaining hold buffers are in
       the top's size. As built, each SRAM has a clock buffer of its own that
       taps the tree two levels above the leaves of its launching registers,
       which are found through three cells of logic with buffers and
       inverters not counted, so all sixteen accumulator macros tap near them.
     - top clock tree and hold repair run, buffer count and FF hold slack
   * - DR-13
     - The first center band reached 48% top utilization, not 52%, under any
       measure.
     - medium
     - Utilization is cells and macros over the core less the lane
       footprints, with one central hold-buffer row above the accumulator
       row. The die is fixed at 359.424 x 222.21 um (52.0% at the top, 56.0%
       in the 82.08 x 62.91 um lane), within the outline limits of 80,000
       and 5,200 um2.
     - floorplan check, the sign-off's die-area goals
   * - SR-1
     - With a count of 1 and a trigger every 128 clk_h cycles, two more
       records are captured before the first is counted. They are added to
       the bank being streamed, or to the next one.
     - high
     - The lanes are armed only while counted plus in flight is below the
       count. A discard frees its place, and the readout starts when none is
       in flight.
     - ``marne_tb +test=count``
   * - SR-2
     - With a read timeout, a trigger every 200 clk_h cycles (3 M/s) loses
       every second trigger, although the block must take 4.7 M/s, while the
       test at 128 cycles passes.
     - high
     - Each record is read directly after its own write, ``rec_bad`` cancels
       its accumulation, and the timeout is removed.
     - ``marne_tb +test=spacing`` (200 clk_h apart at all four clk_s phases
       against clk_q, then 129 to 250)
   * - SR-3
     - Forcing the divider to 0 at the reset release can give clk_q, and so
       ``axis_aclk``, a 2.5 ns period, which the memory controller is not
       reset against.
     - high
     - The counter runs on to 0 and holds there until the release, so a phase
       can only lengthen.
     - an assertion in every ``marne_tb`` run that each ``axis_aclk`` phase
       lasts at least two clk_s periods, with ``rst_n`` released at all four
       clk_q phases (``+test=reset_core``, ``+test=reset_both``)
   * - SR-4
     - The 330 ps digitizer budget assumed front ends launching as late as the
       lane input registers, about 500 ps after the clk_s pin. Counted from
       the pin, hold fails and lanes capture different beats.
     - high
     - Input delays count from the clk_s arrival at the top register nearest
       the mean of the top's clk_s registers, named as reference pin in the
       hand-off constraints (421.6 ps at SS, 270.7 ps at FF, within 10 ps of
       the lane input registers' mean), and the front ends launch from a clock
       balanced to it. At the top every clk_s register but
       the divider's counter takes the replica's output, so one tree balances
       them with the lanes' registers, and each digitizer port has a buffer in
       a strip of rows off the die edge, where hold repair pads what the
       balance leaves.
     - the clocks check of the sign-off command (port registers near the
       mean arrival), flat timing slack table on the hand-off constraints,
       ``make check-lane-boundary``

Release 1.1: discard interrupt
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The 4 and 14 pclk bounds counted from the clk_h edge at which DISCARDS
       counts a discard, which no port shows. A design that sets DISCARD
       10 us late passed every check a bench could write.
     - medium
     - The discard is decided 67 to 69 clk_h cycles after the lane input
       registers take the trigger beat, and ``irq`` rises at most 165 ns
       after that edge.
     - ``marne_tb +test=discard_irq`` (every discard cause, seeds 1, 11, 22)
   * - CR-2
     - The request was raised where DISCARDS counts, which it does not at
       0xFFFF or under a clearing write in the same cycle, against the rows
       that ask DISCARD to be set in both cases.
     - medium
     - The discard edge is defined apart from the counter. The request is
       raised by the discard itself.
     - ``marne_tb +test=discard_clear`` (DISCARDS writes swept across the
       discard). Saturation needs 65,535 discards and is not simulated.
   * - CR-3
     - After either reset alone the free outcome of a crossing had no end, so
       a late delivery could not be told from a false setting.
     - medium
     - A delivered crossing sets DISCARD by the 6th pclk edge after rst_n
       falls, or by the 7th after presetn rises. The APB side acknowledges
       during presetn, so the handshake always completes.
     - ``marne_tb +test=discard_reset``
   * - CR-4
     - At 100 MHz a discard never waits, so the pending flag, the merge rule
       and the 14-cycle bound could not be reached, and their mutants would
       survive.
     - medium
     - The crossing is specified for any pclk up to 100 MHz, and discards wait
       below about 84 MHz.
     - ``marne_tb +test=discard_rate`` (pclk slowed to 20 MHz), ``eco/mutants.sh``
   * - CR-5
     - A W1C write of IRQ_STATUS had no rule for ``pstrb``.
     - low
     - IRQ_STATUS and IRQ_ENABLE change only with ``pstrb[0]``.
     - ``marne_tb +test=discard_irq``
   * - CR-6
     - After a scan shift only rst_n was asked for, so IRQ_STATUS could read a
       setting without a discard (BANK_DONE had the same gap).
     - low
     - presetn is also asserted after a scan shift.
     - ``marne_tb +test=discard_reset``
   * - CR-7
     - The plan named the pclk register file at both ends of the new crossing.
     - low
     - The plan names the clk_h core register block and the pclk APB block.
     - document fix


Release 1.2: power and area recovery
------------------------------------

The recovery plan (run 035, *Release 1.2: power and area recovery*) was
reviewed with the sources of commit ``a17f593``, which gate the memory clocks
and the lane's sample register, before any recovery layout. The fixes below
are therefore what the recovery must do, and none is built yet. Delays and
slews of single cells are read from the kit's Liberty tables, and those at a
macro clock pin come from timing a ``BUFx4_ASAP7_75t_SL`` and an
``ICGx1_ASAP7_75t_R`` alone into one macro pin, with no wire and no derate.
Other figures are those of the routed release 1.1 levels.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Each memory is now clocked by the wrapper's ``ICGx1_ASAP7_75t_R``,
       which drives the macro's 25 fF clock pin by itself behind the buffer
       that taps the tree above the launching registers. Compared with that
       buffer driving the pin, the pin's rising edge comes 62 ps later at FF,
       93 ps at TT and 151 ps at SS. The 40 ps lead of DR-12 becomes a lag of
       about 20 ps at FF, so the derated 55 ps hold at up to 1,768 macro
       inputs falls back on hold buffers, against the goal of halving them.
       The pin's slew is 267 ps at SS, over the macro's 227 ps limit, and
       165 ps at TT, over the 60 ps that sign-off allows at an ASAP7 clock
       pin. The tree step takes the gate off the tree and every repair bars
       ICG cells, so nothing in the flow sizes or buffers that net.
     - high
     - A clock buffer behind the gate, or a stronger gate in the wrapper,
       drives each macro pin, and gate and buffer are placed beside the pin.
       The tap is chosen so that the macro pin itself, gate delay included,
       leads its launching registers by about 40 ps at FF. The tree step
       reports that lead for every macro at SS and FF.
     - sign-off checks ``clocks``, ``electrical`` and ``slack`` (hold at FF,
       both modes) on the routed top, top hold buffers by the class script
       (``make check-cell-classes``), recovery layout run, to be recorded
   * - PR-2
     - The lane's clk_h windows hold the lags of two routed release 1.1 tops
       with 3 to 13 ps to spare, and routing moved the trimmed lags by 2 to
       13 ps. The 1.2 top changes what sets those lags: the calibrated
       parasitics move the tree's estimates and the extraction, the memory
       gates change the loads at the macro taps, fewer rebuffers move cells
       around the spines, and the sample gate changes the lane's internal
       clk_h latency that the top balances to. A window narrowed from release
       1.1's lags fails hold at FF on every lane's clk_s to clk_h transfers,
       which shows only in flat timing, after the lane is laid out with fewer
       hold buffers. The top's trim windows, 20 ps narrower than the lane's,
       shrink with them and leave the trims less room.
     - high
     - Windows are narrowed only from the lags that ``make
       check-lane-boundary`` reads on two routed 1.2 tops (calibrated
       extraction, gated lane views), each edge keeping the spread between
       the two plus 5 ps. The top's trim windows move in the same change,
       and the lane is laid out again with the new windows before the top's
       last layout.
     - ``make check-lane-boundary`` (all six corners and modes) and the flat
       slack table (``make check-slack-table``, clk_s to clk_h hold at FF) on
       the routed 1.2 top, sign-off ``slack`` of the lane
   * - PR-3
     - The sample gate puts the whole shift register (608 flops at LAGS 24)
       behind one ``ICGx1_ASAP7_75t_R``. Its 512 window bits are the
       endpoints of most of the lane's 580 clk_s to clk_h transfers, which
       call for its hold buffers. Release 1.1's gated branches hold 32 flops
       each and the lane's clk_h arrivals spread 6 ps at FF. A gated branch
       spread over all lag units needs its gate near the root, and every ps
       that it lands late is a ps of hold lost at FF on those 512 paths, in
       shift mode too, where clk_h already leads clk_s by 9 to 109 ps.
     - medium
     - After the tree, the sample flops' arrival is reported against the
       other clk_h flops and the window flops at SS and FF in both modes.
       If it is more than 5 ps off, the register is split over several gates,
       one per group of lag units, like the window's one per slot.
     - ``make check-clock-tree``, lane hold buffers by path class
       (``make measure-hold-marne_lane``) before and after the gate,
       sign-off ``slack`` of the lane in both modes
   * - PR-4
     - The counter changes the register's state but no proof covers it. After
       reset or a scan shift the samples keep their start values until the
       first load, where release 1.1 cleared them 36 clk_h cycles after
       reset. For LAGS 14, 18 and 22, which the requirements allow, SAMPLES is
       odd and ``SAMPLES / 2`` steps leave position 0 holding window sample
       63, against the module's own comment. The outputs still agree because
       the template pair is zero outside a correlation and the first product
       clears the accumulators. ``make equivalence`` compares the netlist
       only with its own RTL, and the lane benches run at LAGS 12 and 24.
     - low
     - The counter loads ``(SAMPLES + 1) / 2``, or stops after the steps the
       correlation reads, and the specification states which. The gated
       lane's outputs are proved equal to release 1.1's lane RTL from reset.
     - all ``marne_lane_tb`` runs, ``tests/marne_lane_lags_tb.sv`` at LAGS
       12, 18 and 24, ``make check-four-state``, sequential equivalence with
       release 1.1's lane RTL, to be recorded
   * - PR-5
     - Any count of 31 steps or more gives the same outputs, so mutants of the
       counter's load value (38 to 34, 36, 39, 46 or 54), its decrement, its
       zero test or its reset change only frozen samples that a zero template
       pair multiplies. A proof through 24 multipliers may not end within a
       minute, so they remain survivors among the control mutants (counters,
       enables), where 14 of 20 must be caught.
     - medium
     - The gate's enable comes from the step sequence the bench already
       observes (active, ``pair_index`` and the product stages), or the
       count is exactly what the correlation needs so that a shorter one
       fails the bench. The new logic's mutants are listed with their
       verdicts.
     - sign-off ``mutants`` and ``coverage`` of the lane at seeds 1, 2 and
       3, recovery record
   * - PR-6
     - ``+test=workload`` accumulates 16 acquisitions and then reads 4,104
       beats out, so about four fifths of the run is readout, which is why ce
       was high in only 16 to 18% of cycles. During accumulation at the rated
       rate the hold-buffer port is busy every cycle and each accumulator
       macro is accessed in about half the clk_q cycles, so the memory gates
       save about 6.5 mW (16 x 0.81 x 0.5), not 21 mW. The 110 mW goal can
       then be met while a long bank draws about what release 1.1 drew.
       The power check also reads TT only, so leakage of added hold and SLVT
       cells at SS and 100 C is not seen.
     - medium
     - The goal stays on the sign-off's workload and corner. The recovery
       record also gives the power of both releases over the accumulation
       part of the same run, and their leakage at SS, and the README says
       which figure the goal is.
     - sign-off ``power``, ``make measure-power-marne``, recovery layout
       run, to be recorded
   * - PR-7
     - Static IR is computed at the workload's mean power, which the memory
       gates lower mostly through idle readout cycles, not during
       accumulation. All eight lanes load their sample registers in one clk_h
       cycle, because the trigger falls in the same beat on every band, and a
       group of eight accumulator macros starts on one clk_q edge. A steady
       load in release 1.1 thus becomes a current step that neither the static
       check nor any check of current density sees. The rows freed by the
       recovery are filled with plain fillers.
     - low
     - The drop is also computed at the accumulation window's power. Decap
       cells are placed before routing in the space freed beside the
       accumulator row and the lanes' correlators. *Marne-ETS integration
       notes* give the current step per clk_h cycle.
     - sign-off ``ir`` of both levels, recovery layout run, to be recorded
       (drop at accumulation power, worst rail segment current from the
       sign-off's current table against release 1.1's)
   * - PR-8
     - The parasitics are calibrated until the flow and sign-off agree within
       2% of the period on the ten worst paths, which is 17 ps at clk_s and
       33 ps at clk_h. That is more than the hold margins (5 ps in the lane,
       10 ps at the top) and the 10 ps setup margin. A per-layer fit is right
       on average, so nets with more coupling than the mean read faster in
       the flow than at sign-off, and the clock nets move the lags and skews
       that the trims set.
     - medium
     - The fit is judged by the largest difference per path in the
       optimistic direction, at SS for setup and at FF for hold in both
       modes, and by the lanes' clk_h lag at their pins. No path may read
       better in the flow than at sign-off by more than its margin, and the
       margins stay as they are.
     - the baseline record's extraction comparison, extended to hold paths
       and lags, sign-off ``slack`` of both levels
   * - PR-9
     - The repairs bar ``*xp*_ASAP7*``, which also bars ``HB1xp67`` to
       ``HB4xp67``. Dropping the pattern to free them frees every xp33 and
       xp67 logic cell as well, and lets design and setup repair use delay
       cells as buffers on long nets. ``HB4xp67_ASAP7_75t_R`` gives 35 to 49
       ps at FF and 69 to 101 ps at SS on its lightest loads, so a cell sized
       for hold at FF on a clk_s to clk_h transfer (808 ps) costs twice that
       at SS. Its weak output also slows the next cell as wire is added, and
       the SL versions count towards the 35% SLVT share.
     - medium
     - Only ``HB1xp67_ASAP7_75t_R`` to ``HB4xp67_ASAP7_75t_R`` are freed, for
       ``repair_timing -hold`` alone, and barred again before any other
       repair. Hold repair keeps the setup margin, and the class script
       counts hold cells by type and threshold voltage.
     - ``make check-cell-classes``, ``make check-cell-mix`` (SLVT), sign-off
       ``slack`` (setup at SS) and ``electrical`` of both levels
   * - PR-10
     - The sign-off's ``rebuilt`` check compares the built LEF with
       ``handoff/marne.lef``, which ``make handoff-commit`` overwrites with
       release 1.2's. A supply pin moved by a grid change for IR, a pin
       shape, or a layer newly counted as occupied would pass once committed,
       although the top's abstract must stay release 1.1's.
     - medium
     - An own check compares the built LEF byte for byte with
       ``handoff/marne.lef`` of commit ``20459b7``, with a failing case (one
       pin moved), and runs in ``make signoff``.
     - the LEF comparison, to be written, ``make check-handoff-models``

What the recovery did with these rows (runs 035 to 038, *Release 1.2: power
and area recovery*): PR-1, the memory gate is an ICGx4 beside the pin; PR-2,
only the FF window narrowed, and the SS narrowing of the first layout was
taken back when one lane's trimmed lag left it; PR-3, the sample gate is hung
one buffer earlier; PR-4, the count loads ``(SAMPLES + 1) / 2``, and no
sequential proof against release 1.1's lane was run; PR-5, the counter's
mutants were not listed apart; PR-6 and PR-7, not measured; PR-8, the final
extraction is the sign-off's own; PR-9, as proposed; PR-10, ``make
check-abstract``.

In the closure (runs 039 to 042, *Release 1.2: closure*): PR-2, the FF window
is -33 to 20 ps, and ``make check-lane-boundary`` holds it at every scene of
the routed top, where lanes whose lag routing moved near a window's end get
their clock pins' buffers in another threshold voltage; PR-10, the abstract
is release 1.1's byte for byte. PR-4 to PR-7 stand as above.

In release 1.3: PR-6 and PR-7 were measured at the 1.2 GHz grade (run 046,
``make power-window``): the accumulation part draws 106.5 mW against the
workload's 88.7, the top's static drop there is 0.957% and the lane's
0.184%, and the eight lanes' load step is about 17 mA; the 1.4 GHz grade's
figures are estimates from that run. PR-4: the direct proof of the lane
against release 1.1's from reset does not end (``make lane-release-proof``,
a listed miss), and the correlators of both releases are proved equal by model
checking at LAGS 24, 22, 18 and 14 (``make lane-release-correlator``, run
047). PR-5: at seeds 1 to 3 the sign-off drew three surviving counter
mutants, each proved equal at the outputs with every single-bit change of the
load value (``make sample-counter-proofs``), and two caught ones.

In release 1.4, run 051 made a second attempt at the direct proof of PR-4, of
another kind. A lemma that the two releases' sample registers are equal after
any load taken out of reset, and that release 1.2's is zero above a frontier
set by its shift count, is proved by k-induction on the correlators (``make
lane-release-invariant``, about 10 s at LAGS 24 and 14, and the changed
release 1.1 fails). The miter of the two whole lanes at RTL that assumes it
stays undecided after 1,500 s (``make lane-release-assumed``), so the direct
proof remains a listed miss, with both attempts recorded.


The 1.4 GHz grade
-----------------

The second review retimed release 1.2's layouts at the grade's periods, with
the port budgets kept, before any layout of the grade was judged. Its
figures are that projection; the last column gives what the grade's own
layouts, synthesized at 1.4 GHz (runs 044 and 045), showed.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-01
     - The 1.2 GHz lane meets its cell-area goal by 0.16 um2 (2,849.8 of
       2,850) and a scan flop is 0.36 um2. A peak-search stage shared by both
       grades (about 27 flops, 10 um2) fails that goal as soon as the 1.2 GHz
       grade is laid out again.
     - high
     - The lane's time is looked for first in threshold voltage and sizing;
       an RTL stage is paid for by a saving shown on the 1.2 GHz lane first.
       No RTL stage was needed: synthesis at 1.4 GHz and the layout's setup
       repair met every path.
     - the 1.2 GHz lane's goals after the rebuild of run 043; the RTL is
       unchanged since release 1.2
   * - SG-02
     - The constraints derive clk_q and axis_aclk by dividing clk_s by four.
       Written at the clk_s bar of 0.714286 ns, clk_q is 2.857144 ns, over a
       first bar of 2.857143 ns.
     - medium
     - The clk_q and axis_aclk bar is 2.857144 ns, four times the clk_s bar,
       and clk_h's is 1.428572 ns. The constraints set 714.286 ps and
       uncertainties of 21.43, 42.86 and 85.72 ps.
     - sign-off ``sdc`` and ``timing`` of both 1.4 GHz levels (runs 044,
       045)
   * - SG-03
     - The needs rested on release 1.1's flat table, while release 1.2's top
       signs off at +197.3 ps against +223.3; a clk_q path would need about
       265 ps and a top clk_h path fail by about 34 ps, and the readout's
       output setup keeps only about 36 ps.
     - medium
     - Release 1.2's table is written first (``handoff/slack_table.rst``)
       and the needs are derived from it in *Marne-ETS design
       specification*, section The 1.4 GHz grade. The readout outputs keep
       about 600 ps (G-02).
     - release 1.2's slack table; the baseline run 044
   * - G-01
     - The lane boundary keeps its budgets in ns, so the lane side of
       ``rst_h_n`` has 386 ps of clk_h and of ``rst_s_n`` 293 ps of clk_s.
       Release 1.2's lane retimed at 1.4 GHz fails them by 85.4 and 48.2 ps
       (21 and 10 endpoints), while the whole top-to-lane paths meet by 808
       and 134 ps. Threshold voltage on the shared hold segment of
       ``rst_s_n`` would take shift-mode hold at FF to -11.4 ps.
     - medium
     - Keep the split unless the grade's own layout fails it. The lane
       synthesized at 1.4 GHz met every port path at sign-off, so the split
       stands.
     - sign-off ``slack`` of the 1.4 GHz lane (runs 044, 045), ``make
       check-lane-boundary GRADE=1400``
   * - G-02
     - ``axis_tready`` keeps its 1.65 ns budget from the clk_q registers'
       mean arrival and fails by 96.6 ps in the projection. It is not in the
       plan's needs, and its readout outputs keep +606.5 ps, not 36.
     - medium
     - Added to the needs; closed by the grade's synthesis and repair, with
       a registered slice only if that fails (an RTL change for both
       grades).
     - sign-off ``slack`` of the 1.4 GHz top (run 045)
   * - G-03
     - clk_h to clk_q (the hold-buffer controller's done toggle into the
       sequencer's 16-bit booked count) goes to -120.5 ps in flat timing and
       -26.5 ps at sign-off. On the same netlist, parasitics and constraints
       the flat timer reads the path 94 ps slower, all of it in six full
       adders' carry arcs.
     - medium
     - Added to the needs, with the flat figure as the target. In release
       1.4 the cause was found (run 050): the flat timer adds a term where it
       takes two inputs of a gate to switch together, and it adds 9 to 21 ps
       on six adders because the increment and the carry come from one launch
       edge. The Liberty files, loads and arcs are the same in both timers,
       and with the term off flat timing reads +198.9 ps against the
       sign-off's +197.3 ps. The late carry edge comes about 650 ps after the
       increment settles, so the term is pessimism and the sign-off's reading
       is not the optimistic one. The flat figure stays the target.
     - run 050; the 1.4 GHz slack table (clk_h to clk_q), sign-off ``slack``
   * - G-04
     - Five lane cones fail in the projection, not one: the peak search
       (-187.2 ps), the 22-bit lag accumulators (-175.1), the fit's divider
       and differences (-81.5, -55.3) and the boundary ports (G-01). The
       compare tree that the plan names as the RTL fallback is already in the
       RTL. A threshold-voltage trial of 1,356 lane cells and 301 top cells
       closes both levels.
     - medium
     - The lane is closed by synthesis at the grade's clock and the layout's
       repair, which sizes and takes LVT and SLVT cells on the failing cones,
       and the RTL option is dropped.
     - runs 044 and 045 (lane SLVT 6.0%, setup met at sign-off and flat)
   * - G-05
     - Faster cells lower hold. SLVT flops launch 13 to 14 ps earlier at FF,
       and SLVT capture needs 5 to 7 ps more, against the +3.3 ps the lane
       keeps in shift mode. The trial's swaps give -2.4 ps (func) and -0.2 ps
       (shift) at FF.
     - medium
     - Threshold voltage is chosen before the route stage's hold repair, and
       hold is repaired at FF in both modes after it. An ECO on a routed
       database swaps no flop without checking every path it launches or
       captures in both modes.
     - sign-off ``slack`` hold at FF in both modes, both 1.4 GHz levels;
       ``make check-scan-shift GRADE=1400``
   * - G-06
     - The plan argues a stage's room from the top latency of 69 of 100
       clk_h, but that figure is set by the write burst. What binds is the
       lane's estimate, 52 clk_h after the first record word against the
       bench's 59, and 61 before the hold-buffer controller rejects.
     - low
     - The margin is stated as 52 of 59 clk_h; no stage was added.
     - ``marne_lane_tb``, ``marne_tb +test=workload`` at 1.4 GHz
   * - G-07
     - Pulse width at the memories cannot be checked: their Liberty views give
       the clock pin only a minimum period (157 ps) and no minimum pulse
       width.
     - low
     - Listed as not checked. The memory clock runs at 350 and 700 MHz,
       with pulses of over 700 ps.
     - none; the sign-off's pulse-width items cover the registers and the
       lane clock pins
   * - G-08
     - The accumulation-window IR run counted the lanes at 0 mW, and its
       window was in 1.2 GHz nanoseconds.
     - low
     - The lanes' power is given explicitly (3.70 mW, held to the lane's
       window run within 1%). In release 1.4 the window at each grade comes
       from the lines that the workload prints at the first trigger of the
       bank and at the start of its readout (``make accumulation-window``),
       and both grades are measured.
     - run 046; run 049 (``make power-window`` at both grades)
   * - G-09
     - The abstract is the same for both grades, but the digitizer reference
       register's clock arrival is not: one re-layout moved it by 9.2 ps at
       SS and 3.7 ps at FF, against 7.4 ps of flat hold at the digitizer
       ports at FF. A chip balanced for one grade may miss digitizer hold
       with the other in the same slot.
     - medium
     - The integration notes give the reference arrival of each grade, and
       the front ends' clock is balanced again for each grade.
     - ``make check-lane-boundary`` (reference lines) and ``make
       check-handoff-models`` of both grades
   * - G-10
     - *Marne-ETS interface* gives discard figures in ns at 1.2 GHz (165 ns,
       93.3 ns, 84 MHz), which differ at 1.4 GHz.
     - low
     - The figures are given for each grade.
     - ``marne_tb +test=discard_irq`` and ``+test=discard_rate`` at 1.4 GHz
   * - G-11
     - Every constraint file is stamped by content, so an edit for the grade
       lays the 1.2 GHz grade out again, whose lane meets its area goal by
       0.16 um2.
     - low
     - Every value of the 1.4 GHz grade sits in a branch of its own; the
       1.2 GHz grade's values are unchanged, and its rebuild must give
       release 1.2's figures.
     - the rebuild of the 1.2 GHz grade in the release run
   * - G-12
     - Found while the interface's figures were written for both grades: the
       core stays in reset for at least 26 clk_s cycles, which *Marne-ETS
       interface* gave as more than two pclk periods so that the APB side
       sees every core reset. At 1.4 GHz that is 18.6 ns, under two 10 ns
       periods.
     - low
     - One pclk edge inside the reset is enough for the two-stage
       synchronizer to see it, and 18.6 ns holds at least one edge with over
       8 ns to spare; the interface states both figures.
     - ``marne_tb +test=reset_core``, ``+test=reset_both`` at 1.4 GHz
       (sign-off ``bench`` of ``marne_g1400``)


Spare cells and the metal-only ECO
----------------------------------

Release 1.4 gives the top spare clusters and a metal-programmable revision
field, and then adds IRQ_SET as a metal-only ECO. The plan's own review gave
SP-01 to SP-04. A second review, from the requirements, the plan and the
release's scope, was made before the first base layout and gave R4-01 to
R4-15. The runs are 052 (the bases) and 053 (the ECOs).

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-01
     - The router also moves nets that the ECO does not change, and the clock
       trunks; ``frozen`` base_layers and clock_tree compare cells, not wires.
     - high
     - In a scratch session from the DEF, every unchanged net is made special
       with its shapes, only the changed nets are routed, and their wiring is
       spliced back (``flow/eco_route_held.tcl``, ``flow/eco_wires.py``).
       ``eco_wires.py compare`` fails on any unchanged net whose wiring
       differs from the base's. The goals were set before the first run.
     - ECO sign-off ``frozen`` and goals at both grades (52 and 53 nets
       rerouted, 0 cells added, removed, moved or resized);
       ``make eco-wires-bad``; the lane boundary and slack table on the ECO
   * - SP-02
     - Spare flops cannot be used as planned, and a dont_touch spare flop
       stops the tree builder.
     - medium
     - Spare gates and ties are dont_touch, spare flops fixed only. The scan
       trace names spare flops as functional flops outside the chains, and
       the clock tree check leaves out spare flops whose clock is tied off.
       The ECO uses no spare flop.
     - base tree stage at both grades; ``make check-scan-spares-bad``; the
       clock tree check on the base and the ECO
   * - SP-03
     - The cell-class script fails on the first ``spare_*`` cell, and the
       data-buffer goal does not say where spare buffers count.
     - medium
     - Spares are a class of their own, outside the data buffers and outside
       the clock-port rule for registers.
     - ``make check-cell-classes`` and ``check-cell-classes-bad``
       (``spare_good.def``, ``spare_bad.def``) at both grades
   * - SP-04
     - The reach rule over all cell area needs clusters in the edge strips.
     - low
     - The reach covers the center band, and the edge strips get none. The
       band needs 41 (1.2 GHz) and 40 (1.4 GHz) clusters for a 25 um reach,
       not 27, because the accumulator pin channels fall between grid
       points, and a cluster is 1.09 um2 at x1 sizes.
     - the spare report of the base (run 052); ``make spares-check-bad``;
       the floorplan check's settings reach in CI
   * - R4-01
     - Spares fixed near the lanes' clock leaves and trims can push them in
       legalization and use up the lag margins, and the lanes must stay
       byte-identical.
     - high
     - No halo was added. The lane boundary was judged on each base and ECO:
       at 1.2 GHz the FF lag reads -23.4 to 19.6 ps against the window's
       20 ps, so only 0.4 ps is left at that end.
     - ``make check-lane-boundary`` on the base and the ECO at both grades
   * - R4-02
     - A held tie net or old data net keeps its wire on a pin that the ECO
       takes over, and shorts with the new net.
     - high
     - Every net that gains or loses a pin counts as changed and is routed
       again, the used clusters' tie nets and both REVISION bit 0 nets among
       them.
     - ECO sign-off ``routing``, ``lvs`` and ``frozen``; no failing case
       with a held tie net was made
   * - R4-03
     - Spare outputs have no access point in the base, and with every other
       net held the ECO router may not reach them.
     - high
     - Seen at 1.4 GHz: eight violations at ``spare_28``, whose row had one
       free M2 track. The ECO script takes a spare only where each pin has two
       M2 tracks clear of held wiring.
     - ECO held route and ``drt::check_drc`` with 0 violations at both grades
   * - R4-04
     - IRQ_SET needs 13 to 18 gates, so more than one cluster.
     - high
     - The change takes 22 spare gates from six (1.4 GHz) or seven (1.2 GHz)
       clusters, in the pslverr-and-set form. The clusters were not moved
       east of x 340 um and carry a tie-low only.
     - the ECO script's report; ECO sign-off ``electrical``
   * - R4-05
     - Synthesis drops the unused tie-high cells and may fold the tie-low
       constant into the read logic.
     - medium
     - dont_touch on the 16 tie cells and the 8 low nets in synthesis, and
       the layout keeps ``u_apb.u_revision.*``. No netlist script was
       written; equivalence and the structure check stand instead.
     - sign-off ``structure``, ``equiv`` and ``rtl`` on the bases; the ECO's
       equivalence with REVISION 0x01
   * - R4-06
     - The unloaded tie-high cells land anywhere, and bit 0's change then
       needs a long route.
     - medium
     - Not done. Bit 0's new route passed every check at both grades.
     - ECO sign-off ``routing`` and ``slack``
   * - R4-07
     - Tapped nets are routed again whole, and the APB capture registers on
       them hold the pclk domain's narrowest FF hold.
     - medium
     - Tapped nets are routed again whole. pclk hold at FF went from 8.1 to
       10.7 ps (1.2 GHz) and from 9.7 to 9.2 ps (1.4 GHz) in the flow's
       extracted reading. Per-endpoint figures were not taken.
     - ``eco_timing_change.rpt`` (run 053); ECO sign-off ``slack``
   * - R4-08
     - Clock nets held as special wires lose their spacing rule, and ECO
       wires beside them move the lanes' lags.
     - medium
     - No blockage was added. The ECO moved no lane lag by more than 0.1 ps.
     - ``eco_lags_change.rpt``; ``make check-lane-boundary`` on the ECO
   * - R4-09
     - The route stage's tail would resize cells and move fillers, and metal
       fill in the ECO alone would change every held net's RC.
     - medium
     - The ECO stage does not run the route stage's tail. Its fill step keeps
       the base's fillers and places nothing. The kit's platform has no metal
       fill rules and the base has no metal fill, so the ECO adds none.
     - ECO ``frozen`` (base_layers) at both grades
   * - R4-10
     - The placement rules stop the base flow on a spare flop's tied clock.
     - medium
     - The rules pass ``spare_*_flop/CLK`` only.
     - the base flow at both grades
   * - R4-11
     - The class script of the ECO would name cells after the patched
       synthesis.
     - medium
     - The ECO's checks take the base's synthesized netlist as reference, and
       its cell-mix and scan checks the base's placement and chains.
     - ``make checks TOP_LAYOUT=eco`` at both grades
   * - R4-12
     - CI cannot hold the clusters' count and reach, since it builds the top
       only to synthesis.
     - medium
     - The floorplan check computes the grid's reach from the settings, and
       the routed base's spare report holds the placed clusters.
     - ``make layout-check`` and ``layout-check-bad`` in CI
   * - R4-13
     - At 1.2 GHz the top's data buffers leave 2% to the goal of 9,023, and
       a new layout may pass it.
     - medium
     - It did: 9,402 on the 1.2 GHz base, a missed goal. The cause and a
       first fix are in run 052.
     - ``make check-cell-classes`` at 1.2 GHz, which fails (a listed miss)
   * - R4-14
     - An ECO wire on M8 or in a chip-bus band would change the abstract.
     - low
     - The scratch session takes the flow's routing layers and blockages.
     - ``make check-abstract`` on the ECO; ECO ``frozen`` pins and outline
   * - R4-15
     - The kit has no antenna rules, so long ECO branches go unchecked.
     - low
     - None.
     - sign-off ``slack`` and ``electrical`` on the ECO

Release 1.5: the sequencer's readout start and BANK_DONE
--------------------------------------------------------

Simulation of release 1.4 showed two faults of the sequencer (S5-01, S5-02).
Their mends were reviewed from the requirements, the interface and the RTL
before the new layout, which gave S5-03 and S5-04. S5-05 is the data-buffer
goal that release 1.4 missed, taken up in the same layout, and S5-06 a miss
of that layout.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S5-01
     - A discarded acquisition, then a trigger 254 to 261 beats after it,
       while a FLUSH (or an ACQ_COUNT write at or below COUNTED) reaches the
       core as the lanes are armed again. The readout starts 14 ns after the
       trigger, and the acquisition is split between the flushed bank and the
       next. ``readout_go`` took ``quiet_q``, which shows an arm one clk_q
       edge after the hold controller raised it from the previous permit.
     - high
     - A readout also needs permit low at two clk_q edges, for every cause
       that makes it due.
     - runs ``flush_rearm``; mutants ``start_armed`` and ``start_one_edge``
   * - S5-02
     - rst_n falls up to 2.5 ns after the clk_q edge that takes a readout's
       last beat. The core reset clears ``bank_done_req`` 0 to 10 ns after it
       rose, and the APB side's synchronizer misses it: BANK_DONE reads 0.
     - medium
     - The core reset no longer clears a raised request, only its
       acknowledge does. The APB side holds the acknowledge high in its own
       reset, so a request left from power-up is cleared.
     - runs ``reset_bank_done``; mutants ``done_reset_clears`` and
       ``done_ack_free``
   * - S5-03
     - rst_n falls 6 to 8 ns before the last beat. The stream register still
       presents the last beat at the edge where ``rst_q_n`` arrives, the
       receiver takes it, and ``readout_done``, reset with the domain, drops
       the request: BANK_DONE reads 0 after a whole bank with ``axis_tlast``.
     - medium
     - ``readout_done`` has no reset, and the request is raised from it
       alone.
     - mutant ``done_last_beat_in_reset``
   * - S5-04
     - At power-up presetn is released while clk_s does not yet run. A core
       that powered up with ``readout_done`` at 1 raises the request once
       clk_q starts, and the APB side, already out of reset, sets BANK_DONE
       without a readout. Release 1.4 had the same fault.
     - low
     - *Marne-ETS interface* now requires presetn to be released only after
       rst_n has been held for its minimum length with clk_s running. No RTL
       gate can tell a powered-up request from a real one.
     - none in the bench (the review's own bench showed it)
   * - S5-05
     - At 1.2 GHz the top's data buffers were 9,402 in release 1.4 against
       the goal of 9,023. Placement's design repair put chains of BUFx3
       every 20 um on the memories' 1,536 read-data nets, whose worst slew
       was 35 ps before repair.
     - medium
     - The memories' output nets are held out of design repair after
       placement, at both grades: 6,645 data buffers at 1.2 GHz and 6,509
       at 1.4 GHz (run 054).
     - ``make check-cell-classes`` at 1.2 GHz
   * - S5-06
     - On the new 1.2 GHz layout routing moves the FF lags of lanes 2, 3, 6
       and 7 up by 3.5 to 4.4 ps from the trims' aim, to 20.8 to 23.0 ps
       against the lane's window end of 20 ps.
     - medium
     - None adopted. Three repairs were tried (run 054); the route stage's
       cells move the lag in steps too coarse for lanes 6 and 7.
     - ``make check-lane-boundary`` at 1.2 GHz, which fails (listed in
       ``signoff/pending``)
