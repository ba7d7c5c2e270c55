Release 1.2 baseline
====================

Release 1.2 recovers power and area from the layouts of release 1.1: the lane
of release 1.0 and the ECO top. Before anything changes we measure those
layouts by class of cell, by power group and, for the lane's hold buffers, by
the class of path that called for them. This is run 034.

Build and runs
--------------

The layouts are those of commit ``20459b7`` (release 1.1), rebuilt on this
machine in a worktree of that commit with an empty build folder by ``make
synth layout eco handoff eco-sources``. The lane, the 1.0 top and the ECO top
were each laid out again. The sign-off command then ran whole on the lane and
on the ECO top of that build, and gave the figures of run 031:

.. code-block:: text

   run 034  signoff run signoff/marne_lane.toml
            SIGNOFF PASS marne_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
            power_mw 4.20806, cell_area_um2 2965.10544, setup +59.4 ps (SS), hold +5.7 ps (FF)
            signoff run signoff/marne_eco.toml
            SIGNOFF PASS marne_eco: 31 passed; not applicable: lock, antenna, faults
            power_mw 116.0377, cell_area_um2 5845.73436, setup +223.3 ps (SS), hold +5.6 ps (FF)

The worktree stands outside the project's folder, so ``lock`` compared
nothing there. The 1.0 top was not signed
off again. Its classes were counted on the same build (5,838.37 um2, as in run
031).

The project's scripts read these layouts and reports:

* ``checks/cell_classes.py`` classifies every instance of the routed DEF
  against the synthesized netlist (for the ECO top, the 1.0 netlist first,
  then the ECO's) and by the names that each layout step gives its cells.
* ``checks/power_groups.py`` sums the sign-off's instance power table
  (``power/instances.tsv``, TT corner, sign-off workload) by those classes,
  adds the fixed macro power of the limits and the lanes' own runs, and must
  give the sign-off's ``power_mw``.
* ``checks/register_clock_power.tcl`` reruns the sign-off's power session on
  its database, parasitics, port loads and workload activity, then stops
  every register pin but the clock and reads the registers' internal power
  again. That is the register clock pins' share. The rerun gave the sign-off's
  instance power to 0.000% at both levels.
* ``checks/hold_classes.tcl`` and ``.py`` time the routed lane on the
  sign-off's parasitics at SS and FF in both modes, with the lane constraints
  of ``20459b7``, and follow the eight worst hold paths of every endpoint
  through the hold buffers. Each buffer takes the class of its path of least
  slack. The FF session reads a worst hold slack of +5.67 ps where the
  sign-off reads +5.69 ps.

.. code-block:: text

   B=/var/cache/marne-baseline
   make measure-power-marne_lane measure-hold-marne_lane \
       LEVEL_BUILD_marne_lane=$B/marne_lane LEVEL_SIGNOFF_marne_lane=$B/signoff/marne_lane \
       LEVEL_SDC_marne_lane=<worktree of 20459b7>/constraints/marne_lane.sdc
   make measure-power-marne_eco LEVEL_DESIGN_marne_eco=marne \
       LEVEL_BUILD_marne_eco=$B/marne_eco LEVEL_SIGNOFF_marne_eco=$B/signoff/marne_eco \
       LEVEL_NETLISTS_marne_eco="$B/marne/synth.v $B/marne_eco/synth.v" (and the lane's folders)

Cells and area by class
-----------------------

The class script gives the sign-off's ``cell_area_um2`` exactly at every
level: 2,965.10544 um2 in the lane and 5,845.73436 um2 at the ECO top. Both
count every cell in the rows that has a signal pin, so fill and taps stay
apart. Resized and remapped cells are synthesized logic that repair changed
in size, threshold voltage or function.

============================  ======================  ======================
Class                         Lane                    ECO top
============================  ======================  ======================
synthesized logic             10,464 / 1,201.2        14,743 / 1,413.6
resized and remapped          1,513 / 184.3           2,089 / 238.3
ECO cones                     0                       56 / 4.3
scan flops                    3,622 / 1,320.3         6,255 / 2,280.6
other registers               0                       2 / 0.6
clock tree                    217 / 41.0              390 / 66.2
port buffers                  162 / 12.0              423 / 36.8
repair buffers                139 / 12.3              1,351 / 121.7
rebuffers                     781 / 58.8              15,385 / 1,612.4
hold buffers                  1,564 / 134.9           888 / 71.0
tie cells                     8 / 0.4                 5 / 0.2
**cells (sign-off count)**    **18,470 / 2,965.1**    **41,587 / 5,845.7**
fill                          66,832 / 1,867.0        244,541 / 6,925.7
taps                          790 / 23.0              5,351 / 156.0
macros                        0                       24 / 14,125.1
lanes                         0                       8 / 41,309.2
============================  ======================  ======================

Each entry is cells / um2. The layout added 2,646 buffers to the lane's data
nets (port, repair, rebuffer and hold) and 18,047 to the ECO top's, which is
43% of the top's cells and 32% of its cell area. The lane's clock tree holds
the 32 clock gates of the template and the window. The top's holds 24 memory
clock buffers and the trunk.

Buffers by drive strength, all threshold voltages together (the lane's
rebuffers also hold 470 inverters, from INVx1 to INVx11):

==========  =====  =====  ======  ========  =====  =====  =====  ======  ========  =====
Drive       Lane                                   ECO top
----------  -------------------------------------  -------------------------------------
cell        clock  port   repair  rebuffer  hold   clock  port   repair  rebuffer  hold
==========  =====  =====  ======  ========  =====  =====  =====  ======  ========  =====
BUFx2       0      157    56      78        848    0      17     892     6,689     672
BUFx3       0      0      52      140       0      1      406    294     3,851     0
BUFx4       13     4      11      41        716    63     0      6       1,494     216
BUFx4f      0      0      1       5         0      0      0      1       349       0
BUFx5       0      0      12      27        0      0      0      31      1,410     0
BUFx6f      35     1      6       17        0      154    0      50      324       0
BUFx8       100    0      1       3         0      45     0      6       79        0
BUFx10      0      0      0       0         0      0      0      6       49        0
BUFx12      37     0      0       0         0      119    0      0       6         0
BUFx12f     0      0      0       0         0      0      0      65      103       0
BUFx16f     0      0      0       0         0      3      0      0       1,031     0
HB3, HB4    0      0      0       0         0      2      0      0       0         0
==========  =====  =====  ======  ========  =====  =====  =====  ======  ========  =====

Power by group
--------------

Power at the sign-off's corner (TT) on its workload, in mW. The register
clock pins are the internal power that the registers draw with only their
clock toggling. The macros count with their Liberty power plus the fixed
power of ``[power] macro_mw`` in the locked limits, and each lane with its
own run.

==============================  ===========  ===========
Group                           Lane         ECO top
==============================  ===========  ===========
clock tree cells                1.033        2.758
register clock pins             1.880        3.822
**clock network**               **2.913**    **6.580**
registers, without clock pins   0.534        0.479
combinational logic             0.341        0.302
port buffers                    0.071        0.208
repair buffers                  0.009        0.081
rebuffers                       0.160        1.625
hold buffers                    0.180        0.116
**buffers the layout added**    **0.420**    **2.030**
macros, Liberty                 0            28.982
macros, fixed (limits)          0            44.000
lanes (8 x 4.2081)              0            33.665
**total (sign-off power_mw)**   **4.208**    **116.038**
==============================  ===========  ===========

Register clock pins by module (mW, with the registers' other power):

==========================  =========  ==========  =====
Module                      Registers  Clock pins  Other
==========================  =========  ==========  =====
lane ``u_correlator``       1,914      1.338       0.160
(of which the lag units)    1,296      0.898       0.093
(of which the samples)      608        0.433       0.066
lane ``u_fit``              226        0.153       0.021
lane ``u_input``            113        0.151       0.102
lane ``u_template``         565        0.039       0.002
lane ``u_window``           512        0.002       0.149
top ``u_stitch``            551        0.395       0.030
top ``u_readout``           874        0.311       0.019
top ``u_gearbox``           455        0.261       0.019
top ``gen_aligner[*]``      8 x 322    1.823       0.093
top ``gen_boundary[*]``     8 x 80     0.429       0.300
==========================  =========  ==========  =====

Lane hold buffers by path class
-------------------------------

======================  =======  =====  =========  ===============  ==========  ========================
Class                   Buffers  um2    Endpoints  Hold delay (ps)  Slack (ps)  Binding scene
======================  =======  =====  =========  ===============  ==========  ========================
clk_s to clk_h gearbox  1,363    118.6  614        27.6             17.2        FF func 1,363
inputs                  180      14.6   78         33.1             10.6        FF shift 115, FF func 65
scan shift              17       1.4    6          26.0             14.2        FF shift 15, FF func 2
other (clk_h to clk_s)  4        0.4    1          61.2             14.1        FF shift 4
======================  =======  =====  =========  ===============  ==========  ========================

The inputs are the control ports (110 buffers), the digitizer inputs (63),
the resets (5) and scan_en (2). Hold delay is the median delay of the hold
buffers on an endpoint's binding path, and slack the median binding slack of
a buffer, both on the sign-off's parasitics. The windows behind the classes
are the clk_h source latency of the lane constraints (early, late) and the
port budgets that derive from it:

======  ======  ==================  ========================  =========================
Mode    Corner  clk_h lag (ps)      Control ports, min input  Result ports, min output
======  ======  ==================  ========================  =========================
func    SS      -47 to +43          80                        90
func    TT      -39 to +37          65                        76
func    FF      -37 to +33          60                        70
shift   SS      -109 to -32         65                        77
shift   TT      -83 to -17          55                        66
shift   FF      -71 to -9           50                        62
======  ======  ==================  ========================  =========================

A clk_s to clk_h path is held against clk_h captured at the late end of the
window, a clk_h to clk_s path against clk_h launched at the early end. The
control inputs are held against their minimum input delay, the window's width
less 10 ps, and the digitizer inputs against -10 ps on clk_s.

What the numbers say
--------------------

Of the lane's 1,564 hold buffers, 1,363 sit on clk_s to clk_h paths, and all
of them bind at FF in the functional mode, where clk_h may arrive 33 ps late.
They hold 614 endpoints: the 512 sample registers of the correlator, which
load the window, 100 registers of the gearbox's three words and 2 of the
lane's control. Most endpoints carry two hold buffers (472) or three (137),
27.6 ps of delay, and keep 17.2 ps of hold slack after routing, so for 1,178
of these buffers the buffer's own delay is below the slack of every path
through it. At FF a BUFx2 gives 11.4 ps and a BUFx4 16.0 ps, and 659 of the
1,363 are BUFx4. The sample registers' buffers sit at the D pin behind the
load select, so they also delay the clk_h path into the same register from
another sample register, which keeps at least 61.9 ps of hold slack at FF. The
flow bars the kit's delay cells (HB1xp67 to HB4xp67) and the smallest buffers.
The inputs take 180 buffers, most of them at FF in shift mode, where the
control ports' minimum input delay is 50 ps.

At the top 15,385 rebuffers make up 85% of the data buffers and 27.6% of the
cell area, and 1,031 BUFx16f alone take 331 um2. Of the rebuffers, 11,319 are
in the center band and 4,041 in the 5.4 um strips of rows along the north and
south die edges, outside the lanes, with 637 of the BUFx16f. The placer also
put 2,136 cells of the center's logic into those strips (gearbox 260 and
readout 186 of them, aligner, stitch and accumulate the rest), so nets of the
top's own logic cross a lane to reach them: 8,027 of the 8,082 pins of the
strips' rebuffers are on nets that touch no lane pin. Only 25 rebuffers stand
in the channels between the lanes.

The top's 116.0 mW is 72.98 mW of macros, 33.67 mW of lanes and 9.39 mW of
its own cells. Of the macros, 44.0 mW is the fixed figure of the limits,
which nothing in the layout changes, 25.85 mW is Liberty internal power and
3.09 mW leakage. Nearly all of the internal power is on the clock pins, which
the Liberty charges on every edge whether the chip enable is high or not, so
a hold buffer macro on clk_h draws 1.75 mW and an accumulator macro on clk_q
0.94 mW. The 6.0 mW to recover must come from the other 72.0 mW, and the
lanes give 2.1 mW of it if each reaches its goal of 3.95 mW. In the top's own
cells the clock network is 6.58 mW, most of it register clock pins (3.82
mW), and the rebuffers draw 1.63 mW.

In the lane the clock network is 69% of the power: 1.03 mW of tree and 1.88
mW of register clock pins. The correlator's lag units and sample registers
are ungated and take 1.33 mW of that, while their data draw 0.16 mW, which
says that they hold still most of the time. The template and window registers are already
gated and draw 0.04 mW of clock pins for 1,077 registers. The layout's
buffers draw 0.42 mW, of which the hold buffers are 0.18 mW.

Flow extraction against sign-off
--------------------------------

The sign-off extracts the routed DEF in OpenROAD with the kit's rules, their
model 0 and the kit's resistance per cut (V1 to V3 17.2, V4 and V5 11.8, V6
and V7 8.2, V8 and V9 6.3 ohm). The flow extracted in the router, whose
extractor reads more wire capacitance on the same DEF: 10.9% more on the lane
and 6.2% more on the top, with more of it to ground and about half the
coupling. None of its own settings brought it within 6%. The router's timer
also adds a delay where inputs of a gate switch together, and read the lane's
worst setup path at 47.9 ps where the sign-off reads 59.4 ps on the same SPEF.
``make extraction-compare-<level>`` (``checks/extraction.mk``) times both
readings in the sign-off's own session, so that only the parasitics differ.

=========================  =============================  ==========  ==========
Total on routed nets       reading                        C / sign-off  R / sign-off
=========================  =============================  ==========  ==========
lane                       flow's final extraction        1.109       0.980
lane                       global-route estimate          1.161       1.070
lane                       placement estimate             1.134       0.771
ECO top                    flow's final extraction        1.062       0.987
ECO top                    global-route estimate          1.185       1.135
ECO top                    placement estimate             1.055       1.142
=========================  =============================  ==========  ==========

On the ten worst paths of each level the flow's extraction differed from the
sign-off's by up to -17.2 ps on the lane's setup at SS (the flow pessimistic)
and +6.9 ps on the top's, and by +0.8 and -1.5 ps on hold at FF. The lane's
worst path read 31.6 ps in the flow against 59.4 ps at sign-off: about 17 ps
of extraction and 11.5 ps of the timer.

Not measured
------------

* The top's 888 hold buffers were counted, not traced by path class.
* The 1.0 top was not signed off again, so it has no power by group here.
* The router's timer setting for inputs that switch together was not
  changed; the flow reads setup about 11 ps worse than sign-off for it.
* Macro power rests on the memories' typical-only views, so every macro
  figure above is an estimate.
