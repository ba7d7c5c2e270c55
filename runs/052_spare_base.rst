Release 1.4 base: spare cells and the revision field
====================================================

Run 052 lays out both grades' tops again from the base RTL of release 1.4,
which adds REVISION (0x02C) and its tie-cell wrapper, with spare clusters
placed after global placement. The lanes are release 1.3's: rebuilt from the
new scripts, their layouts and views are byte-identical at both grades (only
the date line of the SPEF differs). The figures are those of the build of
commit ``51f9488`` (``12c6714`` for the ECO that follows it, run 053).

Spare clusters
--------------

``flow/spares.tcl`` places a grid of 9 by 3 clusters over the center band,
one cluster beside each of the APB block, the register file, the sequencer,
the combiner and the readout, and then a cluster at the worst band point
until every point lies within 25 um of one. The grid alone reached 30.4 um,
because the accumulator pin channels and the band's ends fall between grid
points, so the count is higher than the plan's 27. Each cluster is one run of
ten RVT cells on a row (INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1,
BUFx2, HB1xp67, DFFHQNx1 and a TIELOx1 whose net ties every input, the flop's
clock and data included), about 1.09 um2 at these sizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.4 GHz grade
   * - Clusters (grid, units, reach)
     - 41 (27, 5, 9)
     - 40 (27, 5, 8)
   * - Spare gates / flops / cells
     - 328 / 41 / 410
     - 320 / 40 / 400
   * - Spare area
     - 44.8 um2
     - 43.7 um2
   * - Worst reach over the band
     - 24.73 um
     - 24.73 um

``make spares-check-bad`` takes one cluster out of a copy of the stitched top,
and the script then fails on the count and on a band point 30.3 um from the
nearest cluster. Scan stitching takes only scan flops, so the chains are those
of release 1.3. The tree builder runs with the spare flops present (fixed
only, not dont_touch). The floorplan check, the cell classes, the scan trace
and the clock tree check each know the spares; each has its failing case.

Layout and the last violations
------------------------------

Both grades met timing at every stage. The 1.2 GHz top's sign-off, read on
the first routed layout, then failed by a little on two counts
(``signoff run signoff/marne.toml --only slack,clocks,electrical``):

::

    fail hold/func/FF: -0.002988 ns (at least 0), dig4_data[23] to u_lane4/dig_data[23]; 22 of 14883 endpoints miss
    fail slew/func/SS: 11 pins over; worst _31754_/A2 0.3567 ns (at most 0.32)

Detailed routing took up to 13 ps of hold from the digitizer ports into lanes
0, 1 and 4, which the tree stage had repaired to 10 ps and global routing saw
as met, and global routes read some long nets' slew far under the extraction
(an INVx1 driving 68 um to the readout's south edge read 354 ps). The route
stage now ends with an ECO on the extracted top, driven by two settings
(``route_fix_hold_margin 3``, ``route_fix_slew_limit 300``): a delay cell at
each end under 3 ps at FF, a stronger driver on each net with a pin over
300 ps at SS, legalization of those cells alone, an incremental route and a
new extraction. On the 1.2 GHz top it added 36 delay cells and sized 5
drivers (92 nets rerouted, ``build/marne/route_fix.rpt``):

::

    check      scene     before_ps   after_ps
    setup      SS            232.9      216.7
    hold       FF             -1.2        3.0

At 1.4 GHz nothing was under either bound, so the stage wrote nothing and the
layout is byte-identical to the first one, whose sign-off stands.

Timing of the routed bases against release 1.3 (the flow's extracted
reading, SS setup and FF hold, ps; TNS is 0 in every group):

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.2 GHz, release 1.3
     - 1.2 GHz, base
     - 1.4 GHz, release 1.3
     - 1.4 GHz, base
   * - clk_s setup / hold
     - 197.7 / 15.2
     - 216.7 / 3.0
     - 50.1 / 12.4
     - 69.9 / 8.3
   * - clk_h setup / hold
     - 219.8 / 4.2
     - 290.2 / 6.8
     - 124.6 / 2.5
     - 197.3 / 8.8
   * - clk_q setup / hold
     - 103.3 / 7.4
     - 293.5 / 12.6
     - 159.3 / 10.9
     - 228.5 / 10.2
   * - axis_aclk setup / hold
     - 1068.5 / 51.5
     - 961.1 / 38.9
     - 815.7 / 33.4
     - 669.1 / 38.1
   * - pclk setup / hold
     - 4064.5 / 9.5
     - 4055.2 / 8.1
     - 4053.8 / 11.8
     - 4087.6 / 9.7

Sign-off
--------

::

    SIGNOFF PASS marne_g1400: 30 passed; not applicable: frozen, antenna, faults, record

The 1.4 GHz base (``signoff run signoff/marne_g1400.toml --record``, 34 min):
power 103.63 mW, cell area 4,991.1 um2, setup +69.6 ps, hold +4.4 ps, static
drop 0.65%. Its own checks (``make checks checks-bad check-abstract
check-abstract-bad GRADE=1400 TOP_LAYOUT=base``) pass with their failing
cases: flat timing +30.2 ps at SS and +6.6 ps at FF, scan shift on all 36
chains, latency 69 clk_h, SLVT 3.05% at the top, insertion 502.5 ps, skew
48.2 ps in a domain and 36.2 ps between domains, the lane boundary at every
scene, every cell classified (9,058 data buffers, 400 spare cells in their
own class), every hand-off view against flat timing, and the abstract equal
to release 1.1's.

::

    SIGNOFF PASS marne: 30 passed; not applicable: frozen, antenna, faults, record

The 1.2 GHz base (``signoff run signoff/marne.toml --record``, 37 min): power
88.67 mW, cell area 4,909.1 um2, setup +217.5 ps, hold +1.3 ps (the digitizer
ports into the lanes, after the last-violation ECO), static drop 1.11%. Its
own checks pass with their failing cases but one: flat timing +33.4 ps at SS
and +3.4 ps at FF, scan shift on all 36 chains, latency 69 clk_h, SLVT 4.03%,
insertion 520.6 ps, skew 60.1 and 36.3 ps, the lane boundary at every scene
(FF lag -23.4 to 19.6 ps against -33 to 20 ps), every hand-off view against
flat timing and the abstract. The cell-class check fails on the data buffers
(below), a listed miss.

Data buffers at 1.2 GHz
-----------------------

The 1.2 GHz base has 9,402 buffers on data nets by the class script, against
release 1.2's goal of at most 9,023 (release 1.2: 8,845), so that goal is
missed. The growth is in placement: global placement's design repair added
7,900 buffers (7,480 in release 1.2), the stitch stage 269 (184) and the tree
stage 243 (77), and the last-violation ECO 36 delay cells. A probe on a copy
of the layout found the cause: 3,014 of the 3,390 long-wire buffers after
global placement sit on the memories' read-data nets, in chains of BUFx3
every 19 to 20 um, although the worst load slew on those 1,536 nets was 35 ps
before repair (the limit is 320 ps) and the read paths had 210 ps of setup
slack. The chains come from the repair's own length rule, and a maximum wire
length does not lift it (120 to 1,000 um gave more buffers, not fewer).
Holding the read nets out of design repair alone, at the 1.2 GHz grade, cut
the data buffers at the tree stage from 9,079 to 6,215 with every scene met,
but that layout's route stage then stopped in legalization (DPL-0036) on a
flop that its slew repair had sized up. That change was not taken into this
release, for lack of time to route and sign it off again; it is the first
step for the goal.

Not run
-------

SS leakage was not measured again for the base. The accumulation-window power
(run 049) was measured on release 1.3's layouts, not on the base.
