Lane routing and first sign-off
===============================

Run 007 took the lane from the clock tree of run 006 through global and
detailed routing, filler cells, GDS and the views for the top
(``make layout-lane``), and ran the whole sign-off on it twice
(``signoff run signoff/marne_lane.toml``). Both routes had no global-route
overflow, and the detailed router closed in five passes (1,940 violations
after the first, none after the fifth). The kit has no antenna rules, so
``check_antennas`` found nothing to repair.

First sign-off
--------------

DRC (12,206 markers, all in the 12 rules that stock blocks break too), LVS,
routing, clocks, grid and static IR drop passed. Two failures came from the
flow:

.. code-block:: text

   FAIL electrical  fail port_buffers: 10 ports meet logic with no buffer or pad
                    between: ctl_arm, ctl_tpl_we, dig_trig, dig_valid, rst_h_n and 5 more
   FAIL slack       fail hold/shift/SS: -0.093254 ns, scan_in[2] to
                    u_template.g_word[2].samples[3]$_DFF_P_/SI; 4 of 10923 endpoints miss

The flow timed and repaired the functional mode only, and the functional
constraints cut the scan inputs, so nothing delayed a scan input that meets a
chain head directly. The clock tree stage now times scan shift as well, as two
more scenes (SS and FF with the shift constraints), and puts a buffer on every
input and output port before the tree is built. The same stage now gives both
clock pins an input buffer of their own (run 006), so the balance no longer
depends on the driver of the pins.

Second sign-off
---------------

Electrical, slack (30 of 30, both modes at SS, TT and FF), clocks, DRC
(12,431 markers, all in the stock rules), LVS, routing, placement, grid and IR
drop passed. The remaining failures are not the layout's:

* ``rtl`` and ``gatesim``: the lane RTL changed after this netlist was
  synthesized (``u_control.pending`` differs), and the testbench's
  ``reset_s`` test, which now passes on the RTL, fails on the old netlist. The
  lane must be synthesized and laid out again.
* ``structure``: ``scan_mode`` is an unread input of the lane.
* ``crossings``: 616 clk_s to clk_h transfers are unlisted, because the
  configuration does not state that the two clocks keep a fixed phase
  (``related_clocks``).
* ``record``: no row in ``runs/signoff.csv``.

The first sign-off also failed ``bench``, ``coverage`` and ``mutants`` on the
same ``reset_s`` test, which the RTL change mended.

Third sign-off
--------------

The lane was then synthesized from the changed RTL and laid out again with the
same scripts (run 009). Every check passed except ``record``, which wants a run with
``--record``: setup slack +95.2 ps, hold +5.7 ps, 90,786 um of wire, 4.11 mW,
DRC 12,463 markers in the stock rules, and no router violation.

=============================  =============  =============
Figure (SS unless stated)      first route    second route
=============================  =============  =============
setup WNS clk_s / clk_h ps     +175.4/+115.4  +104.6/+108.4
hold WNS SS / FF ps            +18.6 / +3.5   +21.4 / +5.3
sign-off setup / hold ps       +136.9 / -93.3 +103.7 / +4.4
(hold -93.3 in shift mode)
clk_s / clk_h insertion ps     197 / 204      214 / 224
clk_h minus clk_s, SS / FF ps  +7.0 / +5.1    +10.5 / +7.1
hold buffers                   1,032 + 144    990 + 157
global-route overflow          0              0
router violations              0              0
utilization                    61.1%          61.6%
cell area um2 (sign-off)       2,947.3        2,972.4
wire length um (sign-off)      90,788         91,749
power mW (sign-off)            4.05           4.11
=============================  =============  =============

Not checked
-----------

The top's run 008 read the views of the second route. No sign-off run was
made with ``--record``.
