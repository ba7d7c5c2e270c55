First synthesis and lane size
=============================

Both levels were synthesized at SS from the first RTL that built at both
levels, the lane alone at ``LAGS`` 16 and the top with the eight lanes as black
boxes (``make synth``). The netlists were then used as the start of the layout.
Each level met its clock by the synthesis estimate of the layout:

.. code-block:: text

   marne_lane: [FLOW-040] 11964 cells, 3112 of them registers, area 1911.5;
               the clock of 833 ps is met with 13 ps to spare
   marne:      [FLOW-040] 23074 cells, 6248 of them registers, area 17206.1;
               the clock of 833 ps is met with 30 ps to spare

Cells
-----

The top's count includes its 24 SRAM macros and the 8 lane instances, and its
area includes the macros (14,125 um2).

=================  ========  ==========  ==========  =======  =======  =======
Level              Cells     Registers   Area um2    RVT      LVT      SLVT
=================  ========  ==========  ==========  =======  =======  =======
marne_lane         11,964    3,112       1,911.5     91.0%    6.2%     2.8%
marne              23,074    6,248       17,206.1    98.8%    0.5%     0.5%
=================  ========  ==========  ==========  =======  =======  =======

SLVT stays far below the limit of 35% at both levels. The top's own 23,042
cells are 51% above the plan's 15,300 before layout (17,600 with the 15% that
layout adds). Two fifths of its registers (2,576) are in the eight aligners.

Worst setup slack by clock
--------------------------

These slacks come from the synthesis timer with ideal clocks and wire loads by
fan-out, before any repair, so they are rougher than the estimate above. The
lane's worst path runs from the peak index into the fit's subtraction, and the
top's from the accumulator write enables to the data pins of the 256x64 macros.
After global placement and repair the lane had 265 ps on clk_s and 30 ps on
clk_h.

==========  ===========  =========  ============================================
Level       Clock        Slack ps   Endpoint
==========  ===========  =========  ============================================
marne_lane  clk_s        198.8      ``u_input.beat_count[4]`` from ``rst_s_n``
marne_lane  clk_h        -63.0      ``u_fit.difference[21]``
marne       clk_s        514.5      ``u_crg.release_pipe[1]``
marne       clk_h        151.0      ``u_stitch.gen_sample[0].sum1[0][7]``
marne       clk_q        102.3      ``u_acc_ram7.u_macro/wd_in[63]``
marne       pclk         1,179.3    ``u_apb.u_core_ready_sync.stage1`` (bound)
marne       axis_aclk    1,441.8    ``axis_tvalid``
==========  ===========  =========  ============================================

Lane size against LAGS
----------------------

The lane was synthesized at each accepted lag count (``make lags``), and the
placed size was taken as 12% above the synthesized count.

======  ========  ==========  ==========  =======  ===============
LAGS    Cells     Registers   Area um2    SLVT     Placed estimate
======  ========  ==========  ==========  =======  ===============
12      9,972     2,853       1,630.8     2.0%     11,170
16      11,964    3,112       1,911.5     2.8%     13,400
20      13,762    3,317       2,165.3     2.4%     15,410
24      15,555    3,549       2,432.3     2.8%     17,420
======  ========  ==========  ==========  =======  ===============

Each lag costs about 450 cells, against the plan's 840, so no accepted value
reaches 22,000 placed cells. LAGS 24 comes nearest, 21% short of it.

Not checked
-----------

The top was synthesized without the lane's timing view, so paths into and out
of the lanes carry guessed pin times. Hold is not timed in synthesis.
