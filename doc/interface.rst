===================
Marne-ETS interface
===================

Marne-ETS takes eight band streams from the digitizer front ends, is
controlled over APB4, and streams each finished bank of accumulators to the
acquisition memory controller over AXI4-Stream. What follows is seen at the
ports of ``marne`` and of its lane partition ``marne_lane``, and is meant to be
enough to verify the block from. The structure and budgets behind it are in
*Marne-ETS design specification*.

In normal use, software writes the template of every lane, writes ACQ_COUNT
and sets CTRL.RUN. The block then accepts triggers, accumulates ACQ_COUNT
acquisitions into the bank, streams the bank out, sets IRQ_STATUS.BANK_DONE
and starts the next bank for as long as RUN stays 1. From release 1.1 the
block also sets IRQ_STATUS.DISCARD whenever it discards an acquisition, so
software can take an interrupt instead of polling DISCARDS. REVISION tells
the dies of each release and metal revision apart, and IRQ_SET lets software
raise either interrupt to test ``irq``.


Ports of marne
==============

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_s``
     - in
     - 1
     -
     - sample clock, the digitizer clock divided by four: 1.2 GHz (4.8 GS/s) or 1.4 GHz (5.6 GS/s) by grade
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous to clk_s
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``dig0_data`` to ``dig7_data``
     - in
     - 32
     - clk_s
     - four signed 8-bit samples of band n, the earliest (sample 0) in bits
       7:0
   * - ``dig0_valid`` to ``dig7_valid``
     - in
     - 1
     - clk_s
     - the beat holds valid samples
   * - ``dig0_trig`` to ``dig7_trig``
     - in
     - 1
     - clk_s
     - trigger marker on this beat
   * - ``axis_aclk``
     - out
     - 1
     -
     - readout clock, clk_q forwarded (300 MHz, or 350 MHz at the 1.4 GHz grade)
   * - ``axis_tdata``
     - out
     - 64
     - axis_aclk
     - readout data
   * - ``axis_tvalid``
     - out
     - 1
     - axis_aclk
     - readout beat valid
   * - ``axis_tlast``
     - out
     - 1
     - axis_aclk
     - last beat of a bank
   * - ``axis_tready``
     - in
     - 1
     - axis_aclk
     - memory controller accepts the beat
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``pstrb``
     - in
     - 4
     - pclk
     - byte strobes
   * - ``pprot``
     - in
     - 3
     - pclk
     - ignored
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, high while an enabled IRQ_STATUS bit is set
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift mode, 0 in functional use
   * - ``scan_in``
     - in
     - 36
     - shift
     - scan chain inputs, lane n on bits 4n to 4n+3, the top on 32 to 35
   * - ``scan_out``
     - out
     - 36
     - shift
     - scan chain outputs, numbered as ``scan_in``

The supply pins are ``VDD`` and ``VSS``.


Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 12 12

   * - Ports
     - Clock
     - Counted from
     - Input delay
     - Output delay
   * - ``dig*``
     - clk_s
     - mean arrival of clk_s at the lane input registers
     - 0 to 330 ps
     -
   * - ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``
     - axis_aclk
     - rising edge at the ``axis_aclk`` pin
     -
     - 0 to 1.65 ns
   * - ``axis_tready``
     - axis_aclk
     - rising edge at the ``axis_aclk`` pin
     - 0 to 1.65 ns
     -
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``pprot``
     - pclk
     - mean arrival of pclk at the APB registers
     - 0 to 5 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - pclk
     - mean arrival of pclk at the APB registers
     -
     - 0 to 5 ns

An input delay of 0 to 330 ps means that the value launched at a reference
edge reaches the pin no earlier than that edge and no later than 330 ps after
it, and is captured at the next edge. An output delay of 0 to 1.65 ns means
that the receiver needs the value 1.65 ns before its capturing edge and holds
it until that edge. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 5 fF, in both modes. ``rst_n``, ``presetn`` and ``scan_mode``
are asynchronous.

Digitizer timing reference
--------------------------

The digitizer input delays count from one register of the clock unit, the
top's clk_s register nearest the mean clk_s arrival of the top's own
registers. The hand-off constraints name it as the reference pin of every
digitizer port. Its clk_s arrival from the clk_s pin is the reference against
which the front ends must launch. The mean arrival at the lanes' digitizer
input registers is given beside it.

.. list-table:: Digitizer reference, flat timing of each grade's routed layout (runs 043 and 045)
   :header-rows: 1
   :widths: 14 14 36 18 18

   * - Grade
     - Corner
     - Reference register
     - Reference arrival (ps)
     - Input registers' mean (ps)
   * - 1.2 GHz
     - SS
     - ``u_crg.gen_lane_reset[0].stage_s[1]``
     - 430.8
     - 437.8
   * - 1.2 GHz
     - FF
     - ``u_crg.gen_lane_reset[0].stage_s[1]``
     - 274.4
     - 283.0
   * - 1.4 GHz
     - SS
     - ``u_crg.gen_lane_reset[5].stage_s[1]``
     - 449.5
     - 451.2
   * - 1.4 GHz
     - FF
     - ``u_crg.release_pipe[0]``
     - 295.6
     - 293.2

The hand-off constraints name the register found at SS for every corner. The reference is not the mean
that the sign-off's helper computes over every clk_s register of the top,
because that mean counts the divider's two counter flops, which the trunk
clocks ahead of the tree (406.5 ps at SS, 262.0 ps at FF). The front ends must
launch from a clock balanced to the reference, so that each beat is launched
at the same time as the lane input registers capture the previous one.
``make check-lane-boundary`` prints these figures for the built layout.


Digitizer input
===============

Each band sends one beat of four signed 8-bit samples per clk_s cycle on
``dig<n>_data``, sample 0 (the earliest) in bits 7:0 and sample 3 in bits
31:24. ``dig<n>_valid`` marks a beat whose samples are valid. The front ends
mark the trigger with ``dig<n>_trig`` on the same beat on every band. A
trigger counts whether or not its beat is valid. Samples of invalid beats are
recorded as they arrive, and the acquisition is then discarded.

Sample n of a record is sample n mod 4 of the record's beat n/4, where beat 0
is the trigger beat. A record holds the trigger beat and the next 127 beats,
512 samples.


Functional definition
=====================

Lane estimate
-------------

Each lane keeps the first 16 beats of its record as the window W[0..63] and
correlates it with its template T[0..63], both signed samples, over LAGS lags.
The arithmetic is exact.

.. code-block:: text

   C(L) = sum of T[i] * W[i+L] over i = 0..63,   W[j] = 0 for j outside 0..63
   L    = -LAGS/2 .. LAGS/2-1

The peak lag Lp is the lag with the largest C(L), and ties go to the smallest
lag. When Lp is an end lag (-LAGS/2 or LAGS/2-1), ``est_flags[0]`` is 1 and the
fraction f is 0. Otherwise a parabola is fitted through the peak and its
neighbours.

.. code-block:: text

   cm = C(Lp-1)    c0 = C(Lp)    cp = C(Lp+1)
   num = cp - cm
   den = 2 * (2*c0 - cm - cp)              den >= 0 and |num| <= den/2
   q   = floor(32 * |num| / den)           0 to 16, and 0 when den = 0
   f   = sign(num) * ((q + 1) >> 1)        -8 to 8
   est_offset = 16*Lp + f

The vertex of the parabola lies (cp - cm) / den lags from Lp, on the side of
the larger neighbour, and f is that distance in 1/16 sample, rounded half up
in magnitude. ``est_flags[1]`` is 1 when one of the 16 window beats had
``dig_valid`` at 0. ``est_offset`` is a 9-bit signed number in 1/16 sample.

For example, at LAGS 16 a window with C(1) = 900, C(2) = 1000 and
C(3) = 960 has Lp = 2, num = 60 and den = 280. Then q = 6, f = 3 and
``est_offset`` is 35, which is 2 3/16 samples.

Combiner
--------

For an accepted acquisition that is not discarded, with lane estimates o_0 to
o_7, the combiner gives the mean offset m, the phase p and the band shifts
s_b. The sums are signed and floor() rounds towards minus infinity.

.. code-block:: text

   m   = floor((o_0 + o_1 + ... + o_7 + 4) / 8)
   p   = m mod 16                              0 to 15, the low four bits of m
   s_b = floor((o_b - p + 8) / 16)             for each band b

The following example has the eight offsets spread over about one and a half
samples.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Band b
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - o_b
     - -21
     - -3
     - -18
     - -9
     - -14
     - -26
     - -11
     - -5
   * - s_b
     - -1
     - 0
     - -1
     - -1
     - -1
     - -2
     - -1
     - 0

The sum is -107, so m = floor(-103 / 8) = -13 and p = 3. Band 5 then has
s_5 = floor(-21 / 16) = -2 and band 7 has s_7 = floor(0 / 16) = 0. LAST_ACQ
reads 0x01F3_0003 afterwards.

Stitch and accumulate
---------------------

With R_b[k] the sample k of band b's record, and R_b[k] = 0 for k outside 0 to
511, the stitched record and the accumulation are as follows.

.. code-block:: text

   S[n] = R_0[n + s_0] + R_1[n + s_1] + ... + R_7[n + s_7]     n = 0..511
   acc[p][n]  = acc[p][n] + sign_extend_32(S[n])  (mod 2^32)
   hits[p]    = hits[p] + 1

S[n] is 11-bit signed (-1,024 to 1,016). In the example above,
S[0] = R_1[0] + R_7[0], because every other band reads before its record
starts, and S[511] = R_0[510] + R_1[511] + R_2[510] + R_3[510] + R_4[510] +
R_5[509] + R_6[510] + R_7[511]. An accumulator cannot overflow, because a bank
holds at most 65,535 acquisitions.

Discards
--------

An accepted acquisition is discarded when any of the following holds. It is
then neither accumulated nor counted, and DISCARDS is incremented once.

* The lanes' records did not all start in the same clk_h cycle, or a lane did
  not start one. Records whose trigger beats are one beat apart may start in
  the same clk_h cycle, so such an acquisition may or may not be discarded.
* Some ``est_flags`` is not 0, so a peak lay on an end lag or a window beat
  was invalid.
* Some lane marked its record with ``rec_bad``, so a record beat was invalid.


Acceptance, arming and counting
===============================

An acquisition is *accepted* when the lanes start their records at a trigger
beat, is *in flight* from then until it is counted or discarded, and is
*counted* when its accumulation ends. The rules below decide which triggers
are accepted.

#. A lane starts a record at a trigger beat when it is armed and not already
   recording. Triggers during a record are ignored.
#. Each record is written into the hold buffers in a burst of 64 words and
   read back directly after, and the next record is written after that read.
   There is no timeout.
#. While arming allows, a trigger beat at least 256 beats (128 clk_h cycles)
   after the previous accepted trigger beat is accepted, and one at most 253
   beats after it is ignored. At 254 or 255 beats the outcome is free.
#. The lanes are armed only while CTRL.RUN is 1, no readout is pending or
   running, the clear pass after reset is done, and the number counted plus
   the number in flight is below ACQ_COUNT. A discarded acquisition leaves
   the count of those in flight when its discard is known, at the latest when
   its last record word is written, so its place is taken by a later trigger.
#. The lanes are armed no later than 40 clk_h cycles after the latest of
   these events: the APB write that sets RUN completes, the clear pass ends,
   or a readout ends while RUN is 1. Triggers before that may or may not be
   accepted. Likewise, after a write that clears RUN or sets FLUSH, triggers
   within 40 clk_h cycles of its completion may still be accepted, and such
   an acquisition completes and counts in the current bank.
#. A readout starts when COUNTED has reached ACQ_COUNT and none is in flight,
   or after a FLUSH once none is in flight. No trigger is accepted from then
   until the readout ends.

ACQ_COUNT = 0 behaves as 1 in every rule.

The timeline of one acquisition at the full rate is as follows, in clk_h
cycles from the trigger beat. The figures are plan figures, and only the
rules above are checked.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - 0
     - trigger beat at the lane inputs, records start
   * - about 3
     - first record word written into the hold buffer
   * - about 54
     - ``est_valid`` from every lane
   * - about 60
     - phase and shifts in the combiner's table
   * - about 66
     - last record word written, ``rec_bad`` known
   * - about 67 to 130
     - read burst, alignment, stitch and accumulation
   * - 128
     - the next trigger, 256 beats later, is accepted, and its first word is
       written after the last read
   * - about 145
     - acquisition counted

With ACQ_COUNT = 1 and a trigger every 128 clk_h cycles, the first trigger is
accepted and fills the count, so the lanes stay disarmed. The acquisition is
counted, the bank is streamed out holding exactly that acquisition, and only
then are the lanes armed for the next bank (SR-1). With a trigger every
200 clk_h cycles every trigger is accepted, because each record is read right
after its write and the lanes are armed again well before the next trigger
(SR-2).


Readout
=======

The readout is an AXI4-Stream master on ``axis_aclk``. A bank is sent as
4,104 beats of 64 bits, first the 4,096 accumulator beats in phase order and
then 8 beats of hit counts, with ``axis_tlast`` on the last beat.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - ``axis_tdata``
   * - i = 0 to 4,095
     - {acc[p][2k+1], acc[p][2k]} with p = i / 256 and k = i mod 256, so
       acc[p][2k] is in bits 31:0
   * - 4,096 + h, h = 0 to 7
     - {hits[2h+1], hits[2h]}

The interface follows the usual valid and ready rules. Once ``axis_tvalid``
is high, ``axis_tdata`` and ``axis_tlast`` are held until the beat is taken
with ``axis_tready`` high, unless a core reset withdraws it (see Resets).
``axis_tdata`` and ``axis_tlast`` are 0 while
``axis_tvalid`` is 0. The controller may hold ``axis_tready`` low for any time
and the readout waits. ``axis_tvalid`` may be low between beats, and a bank
takes at least 4,104 axis_aclk cycles.

A readout ends when its last beat is taken. Each accumulator and hit count is
cleared as it is read, so after the readout the bank and the hit counts are
zero, STATUS.COUNTED returns to 0 and IRQ_STATUS.BANK_DONE is set within 4 pclk
cycles of the last beat, also when a core reset follows it. If RUN is
still 1, the next bank starts. A FLUSH of an empty bank streams a bank of
zeros.


Register map
============

The APB4 slave decodes ``paddr[11:2]``, and ``paddr[1:0]`` are ignored. All
registers are 32 bits wide, and bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] FLUSH (write 1 to request, reads 0)
   * - 0x004
     - ACQ_COUNT
     - RW
     - 1
     - [15:0] acquisitions per bank, 0 behaves as 1
   * - 0x008
     - STATUS
     - RO
     -
     - [0] BANK_ACTIVE, [1] READOUT, [2] CLEARING, [31:16] COUNTED in the
       current bank
   * - 0x00C
     - DISCARDS
     - RO, write clears
     - 0
     - [15:0] discarded acquisitions, saturating
   * - 0x010
     - LAST_ACQ
     - RO
     - 0
     - [3:0] phase p, [24:16] m (9-bit signed) of the last accumulated
       acquisition
   * - 0x020
     - IRQ_STATUS
     - W1C
     - 0
     - [0] BANK_DONE (readout finished), [1] DISCARD (acquisition discarded,
       from release 1.1)
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [0] BANK_DONE enable, [1] DISCARD enable (from release 1.1), irq = OR
       of (IRQ_STATUS AND IRQ_ENABLE)
   * - 0x028
     - ID
     - RO
     - 0x4D52_4E45
     - constant
   * - 0x02C
     - REVISION
     - RO
     -
     - [7:0] revision of the die, 0x02
   * - 0x030
     - IRQ_SET
     - WO, reads 0
     -
     - [0] sets BANK_DONE, [1] sets DISCARD
   * - 0x400 to 0x5FC
     - TEMPLATE
     - WO, reads 0
     -
     - lane n = (paddr - 0x400) / 0x40, word w = ((paddr - 0x400) mod 0x40)
       / 4

Registers 0x000 to 0x010 and TEMPLATE are core registers. They live at clk_h,
are reset by rst_n and are reached over a request and acknowledge handshake.
IRQ_STATUS, IRQ_ENABLE, ID, REVISION and IRQ_SET live at pclk, and
IRQ_STATUS and IRQ_ENABLE are reset by presetn. ID and REVISION are wired
constants with no reset. All other addresses are unmapped.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Behaviour
   * - CTRL.RUN
     - arms the lanes for the current bank while 1 (see Acceptance, arming
       and counting). Clearing it stops arming. Acquisitions in flight
       complete and count, and the bank waits for RUN or FLUSH.
   * - CTRL.FLUSH
     - a write of 1 requests a readout of the current bank, served once none
       is in flight. A request while a readout is pending or running is
       ignored. The core takes a write at some time between the end of its
       setup phase and its completion, so a FLUSH whose access spans a
       readout's last beat may be ignored or start the next readout.
   * - ACQ_COUNT
     - takes effect at once. A bank is read out when COUNTED has reached it,
       also after a write that lowered it below COUNTED.
   * - STATUS.BANK_ACTIVE
     - 1 while the lanes are armed or may still accept a trigger, while an
       acquisition is in flight, while COUNTED is not 0, and while a readout is
       pending or running. Otherwise it reads 0, also with RUN at 1 while the
       lanes wait to be armed: after RUN is set, after a discard and after a
       readout.
   * - STATUS.READOUT
     - 1 from the moment a readout is due until its last beat is taken
   * - STATUS.CLEARING
     - 1 during the clear pass after each core reset
   * - STATUS.COUNTED
     - acquisitions counted in the current bank, equal to the sum of the 16
       hit counts outside a readout. It keeps the bank's count during a
       readout and reads 0 after the last beat.
   * - DISCARDS
     - incremented once per discarded acquisition, holding at 0xFFFF. A write
       of any data with any ``pstrb`` clears it.
   * - LAST_ACQ
     - p and m of the last counted acquisition, kept across readouts
   * - IRQ_STATUS.BANK_DONE
     - set when a readout finishes, cleared by writing 1 to bit 0
   * - IRQ_STATUS.DISCARD
     - from release 1.1. Set when an acquisition is discarded, that is at
       every discard that DISCARDS counts, and also at a discard while
       DISCARDS holds at 0xFFFF. Cleared by writing 1 to bit 1. See Discard
       interrupt.
   * - IRQ_ENABLE
     - bit 0 enables BANK_DONE and bit 1 enables DISCARD onto ``irq``.
       ``irq`` follows a change of IRQ_STATUS or IRQ_ENABLE one pclk cycle
       later.
   * - REVISION
     - the revision of the die, as in Revision field. Writes are ignored
       without error, as for ID, and neither reset changes it.
   * - IRQ_SET
     - a write sets each IRQ_STATUS bit written with 1 and leaves the others,
       without a readout or a discard. A read returns 0.
   * - TEMPLATE
     - word w of lane n holds T[4w] to T[4w+3], T[4w] in bits 7:0. The
       template is not reset and is undefined after power-up until written.

Access rules
------------

RW registers honour ``pstrb`` byte by byte. IRQ_STATUS, IRQ_ENABLE and
IRQ_SET hold their bits in byte 0, so a write to them acts only with
``pstrb[0]`` at 1. A W1C write clears each bit written with 1, and an IRQ_SET
write sets each bit written with 1. A write to them takes effect at the pclk
edge that ends its setup phase. Writes to RO registers are ignored
without error, except that a write to DISCARDS clears it. ``pprot`` is
ignored. ``prdata`` is 0 except in the completing cycle of a read, and a read
that ends with ``pslverr`` returns 0. An access that ends with ``pslverr``
writes nothing.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Access
     - Completion
     - ``pslverr``
   * - IRQ_STATUS, IRQ_ENABLE, ID, REVISION and IRQ_SET
     - first access cycle
     - 0
   * - Unmapped address
     - first access cycle
     - 1
   * - Core register, core running
     - when the core answers, within 8 pclk cycles of the access phase
     - 0
   * - Core register while the core is in reset
     - within 8 pclk cycles of the access phase
     - 1
   * - TEMPLATE write while RUN is 1 or BANK_ACTIVE is 1
     - when the core answers
     - 1
   * - TEMPLATE write with ``pstrb`` other than 0xF
     - when the core answers
     - 1
   * - TEMPLATE read
     - when the core answers
     - 0, data 0

A master must accept wait states on every access.

Revision field
--------------

Each bit N of REVISION comes from a pair of tie cells in ``marne_revision``,
one tie-high cell (``u_apb.u_revision.u_high_N``) and one tie-low cell
(``u_apb.u_revision.u_low_N``). The read path of each bit is wired to one of
them, and both cells of every pair are kept through synthesis and layout. A
change made in the metal layers alone sets or clears bit N by moving the bit's
wire to the other cell of its pair, which needs no cell added or moved. Every
release and metal revision reads its own number, so software can tell the dies
apart.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - REVISION
     - Layers
     - Change
   * - 0x00
     - base layers of release 1.4
     - REVISION added, 0x030 unmapped
   * - 0x01
     - release 1.4, metal revision 1
     - IRQ_SET at 0x030
   * - 0x02
     - all layers of release 1.5
     - IRQ_SET in the base layers. A readout no longer starts while a trigger
       taken under the last arm can still be on its way, and a core reset
       just after a readout's last beat no longer loses BANK_DONE.

Discard interrupt
-----------------

This section is new in release 1.1. An acquisition is discarded at the clk_h
edge at which DISCARDS is incremented, or would be if it did not hold at
0xFFFF or was not cleared by a write in that cycle. The discard is decided
when the last record word is written, 67 to 69 clk_h cycles after the clk_s
edge at which the lane input registers take the trigger beat. IRQ_STATUS lives
at pclk, so each discard crosses to pclk over a request and acknowledge
handshake of its own, beside the one of the core registers. The core raises
the request at the discard edge, and the APB side sets DISCARD when the
synchronized request rises. The core lowers the request once the synchronized
acknowledge is high, and raises it again only after the acknowledge has
fallen.

A discard that comes while an earlier one is crossing is kept as one pending
flag, and crosses as soon as the earlier crossing ends. Several discards that
are pending together set DISCARD once. Every setting of DISCARD follows at
least one discard that came after the previous setting's request was raised,
so DISCARD is never set without a discard (or an IRQ_SET write), and a discard
after a W1C clear sets it again. A pending discard may set DISCARD again after
a clear that came while it waited, although the clear followed the discard.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Time from the discard edge
     - pclk cycles
   * - DISCARD set, no earlier discard crossing
     - at most 4
   * - DISCARD set, the longest wait behind an earlier crossing
     - at most 14
   * - ``irq`` high, DISCARD enabled
     - one more

So with DISCARD enabled and no earlier discard crossing, ``irq`` rises at
most 69 clk_h cycles and 5 pclk cycles (165 ns at 1.2 GHz, 148.6 ns at
1.4 GHz) after the lane input registers take the trigger beat of the discarded
acquisition.

The crossing works at any pclk frequency up to 100 MHz, and the bounds above
hold over that range. Discards come at least 65 clk_h cycles apart, one per
write burst of 64 cycles, and a whole crossing takes at most 8 pclk and 8
clk_h cycles. At 1.2 GHz that is 108 ns against 93.3 ns at 100 MHz, and at
1.4 GHz 92.9 ns against 91.4 ns. So at 100 MHz a discard never waits and
DISCARD is set within 4 pclk cycles, while below about 84 MHz (1.2 GHz grade)
or 98 MHz (1.4 GHz grade) a discard can come while an earlier one is crossing
and then waits. The other rules of
this document assume pclk at 100 MHz.

Lane interface
==============

The lanes are hardened partitions, and the top relies on the following rules
at their ports. The lane testbench checks them.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_s``, ``clk_h``
     - in
     - 1 each
     -
     - sample clock and clk_s divided by 2, rising together
   * - ``rst_s_n``, ``rst_h_n``
     - in
     - 1 each
     - clk_s, clk_h
     - synchronous resets of the two domains, active low
   * - ``dig_data``
     - in
     - 32
     - clk_s
     - four signed samples, sample 0 in bits 7:0
   * - ``dig_valid``, ``dig_trig``
     - in
     - 1 each
     - clk_s
     - beat valid, trigger marker
   * - ``ctl_arm``
     - in
     - 1
     - clk_h
     - arm level from the top
   * - ``ctl_tpl_we``
     - in
     - 1
     - clk_h
     - template word write
   * - ``ctl_tpl_addr``
     - in
     - 4
     - clk_h
     - template word w
   * - ``ctl_tpl_data``
     - in
     - 32
     - clk_h
     - T[4w] to T[4w+3], T[4w] in bits 7:0
   * - ``rec_valid``
     - out
     - 1
     - clk_h
     - record word valid
   * - ``rec_data``
     - out
     - 64
     - clk_h
     - record word, eight samples, the earliest in bits 7:0
   * - ``rec_last``
     - out
     - 1
     - clk_h
     - word 63 of the record
   * - ``rec_bad``
     - out
     - 1
     - clk_h
     - with ``rec_last``, the record held an invalid beat
   * - ``est_valid``
     - out
     - 1
     - clk_h
     - estimate valid, one pulse per record
   * - ``est_offset``
     - out
     - 9
     - clk_h
     - band offset in 1/16 sample, signed
   * - ``est_flags``
     - out
     - 2
     - clk_h
     - [0] peak on an end lag, [1] invalid window beat
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - shift
     - the lane's four chains

Every lane input is registered at its pin and every output is driven from a
register. ``ctl_arm`` is a level, registered in the lane. While it is 1 and the
lane is not recording, the next beat with ``dig_trig`` at 1 starts a record.
The start is decided at clk_s and carried with the beat, so the window and the
record framing agree. The top drops ``ctl_arm`` when it sees the record start.

``rec_valid`` is high for exactly 64 consecutive clk_h cycles per record. Word
k holds samples 8k to 8k+7, so the first word carries the trigger beat in bits
31:0 and the next beat in bits 63:32. ``rec_last`` comes with word 63, and
``rec_bad`` is 1 with it when any of the 128 beats had ``dig_valid`` at 0.
``rec_bad`` is 0 on every other word.

``est_valid`` is one clk_h pulse per record with ``est_offset`` and
``est_flags`` as defined in Lane estimate. It comes at most 59 clk_h cycles
after the record's first ``rec_valid`` word, so always before ``rec_last``.

A template write takes one clk_h cycle. The correlator reads the template in
the 32 clk_h cycles from the window load, so a write after the load can change
that record's estimate. The top writes the template only while no bank is
active.

The top asserts ``rst_h_n`` one or two clk_s cycles after ``rst_s_n`` and
releases it one clk_s cycle after ``rst_s_n``. While either is asserted the
lane starts no record and is not armed, and while ``rst_h_n`` is asserted it
gives no estimate. Template writes are ignored while ``rst_h_n`` is asserted,
and ``rst_s_n`` alone does not block them. Either one alone returns its own
domain's control to reset at its next clock edge, and a record or estimate in
progress may then end early or be marked bad. After both are released the lane
is idle and not armed, and a trigger on a beat taken at or before the first
clk_h edge that samples ``rst_h_n`` high is ignored, because the arm register
is then still clear.

After either reset alone, every ``est_valid`` pulse still belongs to a record
sent on ``rec_valid`` and comes within 59 clk_h cycles of its first word. After
``rst_s_n`` alone, an armed lane drops a trigger that comes up to 126 beats
after the interrupted record's trigger beat, and then ignores triggers for the
127 beats after it. At 127 beats the outcome is free. After ``rst_h_n`` alone
the record output stops at once, and triggers are ignored until the
interrupted record's 128 beats have passed. A record whose trigger beat is
taken in the five beats before the first clk_h edge that samples ``rst_h_n``
low, or at that edge, counts as interrupted although none of its words is
sent.


Resets
======

The block has two resets, rst_n for the core and presetn for the APB side.
Both are asynchronous and active low, synchronized inside the block, and
applied synchronously, so their clocks must run while they are asserted.
At power-up both must be asserted, and presetn must be released only after
rst_n has been held low for its minimum length with clk_s and pclk running.
The APB side then leaves reset after the core's request to set BANK_DONE has
been cleared, whatever state the core powered up in.

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - rst_n alone
     - Effect
   * - Lanes
     - not armed, no record, no estimate, and idle after the release
   * - Acquisitions in flight
     - lost, neither counted nor discarded
   * - Readout
     - stops within 16 clk_s cycles after rst_n falls. Until then beats, the
       last one among them, can still be offered and taken, and from then
       ``axis_tvalid`` is low. A bank whose last
       beat was taken has ended and sets BANK_DONE. Otherwise the partial bank
       is lost and BANK_DONE is not set.
   * - Accumulators and hit counts
     - written to zero by the clear pass after the release, 256 clk_q cycles
       with STATUS.CLEARING at 1 and ``axis_tvalid`` low
   * - Core registers
     - CTRL, ACQ_COUNT, DISCARDS, LAST_ACQ and STATUS return to their reset
       values. The template keeps its contents.
   * - APB side
     - accesses to core registers end with ``pslverr``. IRQ_STATUS,
       IRQ_ENABLE, ID, REVISION and ``irq`` are unaffected.
   * - DISCARD
     - a discard whose crossing has not set DISCARD when the core enters
       reset is delivered or lost, and a pending one is lost. A delivered one
       sets DISCARD no later than the 6th pclk rising edge after rst_n falls.
       After that DISCARD is set only by discards after the release (and by
       IRQ_SET writes), and the first of them crosses once the acknowledge of
       any earlier crossing has fallen. DISCARD is never set without a discard
       or an IRQ_SET write.
   * - Clocks
     - clk_h, clk_q and ``axis_aclk`` keep running, and no phase is shorter
       than nominal

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - presetn alone
     - Effect
   * - APB side
     - presetn acts at the third or fourth pclk rising edge after it falls,
       and from then until the APB side leaves reset ``pready`` and ``irq``
       are low. IRQ_STATUS and IRQ_ENABLE return to 0.
   * - Access in flight
     - abandoned. A write that had reached the core may or may not take
       effect, and the core completes its half of the handshake.
   * - Core
     - runs on. Acquisitions, accumulation and readout continue.
   * - BANK_DONE
     - a readout that ends while presetn is asserted, or within 3 pclk cycles
       after its release, may or may not set it. BANK_DONE is never set
       without a readout having ended or an IRQ_SET write.
   * - DISCARD
     - a discard whose request reaches the APB side while presetn is
       asserted, or within 3 pclk cycles after its release, may or may not set
       it, and if it does, no later than the 7th pclk rising edge after
       presetn rises. The APB side acknowledges requests while presetn is
       asserted, so the handshake completes and later discards set DISCARD as
       in Discard interrupt. DISCARD is never set without a discard or an
       IRQ_SET write.

Minimum lengths
---------------

rst_n must be held low for at least 16 clk_s cycles (13.3 ns, or 11.4 ns at
1.4 GHz) with clk_s running. The synchronized reset clears the pipeline at
once, so every domain reset is asserted at the second edge of its own clock
after that, and only the release travels down the pipeline. The domain resets
must be asserted one clk_q period before the park stage releases, so that every
domain, clk_q the slowest, sees an edge of its own clock in reset before the
divider is parked.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - rst_n part
     - clk_s cycles
   * - Synchronizer, one cycle lost on the asynchronous edges
     - 1
   * - Pipeline cleared to clk_q reset asserted, at most two clk_q edges
     - 8
   * - One clk_q period in reset before the park
     - 4
   * - Margin
     - 3
   * - **Minimum rst_n low time**
     - **16**

The pipeline is then cleared for at least 15 cycles. The core's clk_h reset
is asserted at most 4 clk_s cycles after the clear and released 15 cycles
after the park stage releases, so it lasts at least 26 clk_s cycles: 21.7 ns at
1.2 GHz, more than two pclk periods, and 18.6 ns at 1.4 GHz, more than one.
Either way at least one pclk edge falls well inside the core's reset, so the
APB side always sees a core reset through its own two-stage synchronizer and
ends a pending core access with ``pslverr``. The core side of the handshake is
reset by the same pulse.

presetn must be held low for at least 4 pclk cycles (40 ns) with pclk running.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - presetn part
     - pclk cycles
   * - Synchronizer, one cycle lost on the asynchronous edges
     - 1
   * - One edge with every APB-side register in reset
     - 1
   * - The two stages that bring the core's acknowledge into pclk refilled
       with its current value, so the APB side leaves reset with the true
       handshake state
     - 2
   * - **Minimum presetn low time**
     - **4**

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - While the logic behind it is in reset
   * - Digitizer
     - the lanes are not armed, so no trigger is accepted
   * - AXI4-Stream
     - ``axis_tvalid`` is low from 16 clk_s cycles after rst_n falls, and
       stays low through the clear pass
   * - APB, presetn
     - ``pready`` is low
   * - APB, rst_n
     - core register accesses end with ``pslverr``
   * - Lane control
     - ``ctl_arm`` is ignored, and template writes while ``rst_h_n`` is asserted

First access after a reset
--------------------------

The core leaves reset 17 to 18 clk_s cycles (14.2 to 15.0 ns at 1.2 GHz, 12.1 to 12.9 ns at 1.4 GHz) after rst_n
rises, and the APB side sees this at the second pclk rising edge after that.
Counting pclk cycles from the first rising edge after rst_n rises, a core
register access whose setup phase lies in the first or second cycle ends with
``pslverr``, and from the fourth cycle on core accesses are served. In the
third cycle the outcome is free. Accesses to the pclk registers are served
throughout. The lanes are armed only after the clear pass and a write of RUN.

The APB side leaves reset 2 to 3 pclk cycles after presetn rises. An access
that starts in the first pclk cycle after presetn rises is held with
``pready`` low until then, and is then served normally.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is as
listed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - APB write to a template word and a correlation
     - cannot meet. The write ends with ``pslverr`` while RUN or BANK_ACTIVE is
       1, and the template is unchanged.
   * - Readout clearing and accumulation on the accumulator macros
     - cannot meet. A readout starts only with none in flight, and no trigger
       is accepted until it ends.
   * - A trigger during a read burst
     - ignored, unless it comes at least 256 beats after the previous accepted
       trigger. It is then accepted, and its first word is written after the
       last read of the burst.
   * - A trigger 254 or 255 beats after the previous accepted trigger
     - free, accepted or ignored
   * - FLUSH during a write or read burst
     - the acquisition in flight completes and counts unless discarded, and
       the readout follows
   * - FLUSH during a readout
     - ignored
   * - FLUSH in the cycle the count is reached
     - one readout
   * - APB access during a readout
     - served normally. Clearing RUN stops only the next bank.
   * - ACQ_COUNT write during a bank
     - takes effect at once, as in Fields
   * - DISCARDS write and a discard in the same cycle
     - free, DISCARDS reads 0 or 1 afterwards. From release 1.1 the discard
       sets DISCARD either way.
   * - IRQ_STATUS write of 1 and BANK_DONE set in the same cycle
     - the set wins
   * - IRQ_STATUS write of 1 to bit 1 and DISCARD set in the same cycle
     - the set wins (release 1.1)
   * - IRQ_STATUS write that clears one bit while the other is set
     - each bit follows its own set and clear, so only the bit written with
       1 is cleared
   * - IRQ_SET write of 1 and BANK_DONE or DISCARD set in the same cycle
     - the bit is set
   * - IRQ_SET write and an IRQ_STATUS W1C write
     - cannot meet in one cycle, because each is an access of its own. The
       later one decides the bits that both write.
   * - A discard while an earlier one is crossing
     - pending, and delivered after the earlier crossing, as in Discard
       interrupt
   * - Core register access and a rst_n edge
     - free, ``pslverr`` or a normal completion within the windows of First
       access after a reset. A TEMPLATE write may or may not take effect.
   * - rst_n during a readout
     - as in What each reset does alone
   * - A readout ending and presetn
     - as in What each reset does alone
   * - RUN cleared and a trigger within 40 clk_h cycles
     - free. An accepted acquisition completes and counts.


Modes
=====

In functional use ``scan_mode`` and ``scan_en`` are 0. In shift mode
``scan_mode`` is 1, clk_h and clk_q follow clk_s, and clk_s and pclk run at
100 MHz. ``scan_en`` at 1 shifts the chains. ``scan_mode`` changes only while
rst_n is asserted, and the reset that follows restarts the divider as for any
core reset. presetn must also be asserted after a scan shift, because until
then IRQ_STATUS, IRQ_ENABLE, ``irq`` and the APB side of every handshake hold
scan data.
