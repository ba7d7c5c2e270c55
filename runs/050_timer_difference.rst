The two timers on the clk_h to clk_q path (review row G-03)
===========================================================

Run 050 finds why the sign-off and flat timing read the worst clk_h to clk_q
path 94 ps apart on release 1.2's top (the 1.2 GHz layout of release 1.3,
byte-identical). The path runs from the hold-buffer controller's done toggle
(``u_hold_ctrl.done_toggle$_DFFE_PP_``) through an XOR2, an AND2 and an
inverter into a ripple chain of 15 full adders and ends at the sequencer's
booked count (``u_sequencer.booked[14]$_DFF_P_/D``). At SS the sign-off reads
+197.3 ps and flat timing +103.3 ps, the figure in *Slack by clock pair*.

Both timers read the same thing for these cells. The full adders come from the
kit's SS files ``asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz`` and
``asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz`` in both sessions (these are
the only SIMPLE files at SS, and the sign-off's own Liberty copies are of the
SEQ files alone). Loads and effective capacitances agree, and so do the delays
of the other nine adders, within 0.02 ps. Each input of ``FAx1`` has three
arcs to CON, all ``negative_unate``: two with a ``when`` condition on the
other two inputs and one without, whose tables are a copy of the first
conditional one. Neither timer applies the conditions on this path. Both take
the latest of the three arcs, which is the unconditional arc (equal to the
first conditional one).

The difference is the router's timer's model for inputs that switch together,
which is on by default and which flat timing leaves on (``tools/README.rst``
names the setting). It adds a term to the arc of six of the adders and nothing
to the other nine. With the model off, the same session reads +198.9 ps. The
remaining 1.6 ps is in the clock paths, most of it at the clk_h divider's
output (slew 21.2 ps at sign-off, 16.3 ps in flat timing), and was not traced
further. Run 034 saw the same term on the lane's worst path (11.5 ps).

This term is pessimism on this path, so the sign-off's reading is not the
optimistic one. Every adder has one input driven by the increment (``_25832_``
from the AND2, or ``_25833_`` from its inverter), and its carry input comes
from the same launch edge one ripple stage later. The model takes the
increment and the carry of these six adders to switch together. At ``_42739_``
the increment on A settles by 830 ps after the launching clk_h edge in the
flat session's arrival windows, while the late carry edge on CI comes at 1,483 ps.
That is 650 ps later, about seven times the carry's slew. At the edge that
sets the path's delay only the carry moves, which is what the Liberty's
single-input arcs describe. The 1.4 GHz layouts show the same thing on
``booked[15]``: flat +159.3 ps, flat with the model off +208.5 ps, sign-off
+207.4 ps.

One adder in both timers
------------------------

``_42739_`` (``FAx1_ASAP7_75t_L``), arc CI rising to CON falling, in the
sign-off's SS session and in flat timing at SS. Delays are in ps, loads in fF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Sign-off
     - Flat timing
   * - Timer and design
     - OpenROAD as the sign-off runs it, ``final.odb`` and the sign-off's
       ``SS.spef``, ``constraints/marne.sdc``
     - the router's timer, ``final.v`` and ``final.spef`` of both levels,
       the hand-off's ``marne_func.sdc``
   * - Liberty file
     - ``asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz``
     - the same file
   * - Input pin, transition
     - CI rising, 85.53
     - CI rising, 88.38 (the driver ``_42737_`` carries the term too)
   * - Output load (total, effective)
     - 1.614, 1.608 (one CI pin)
     - 1.614, 1.608
   * - Arcs CI to CON
     - ``when (A * !B)`` 39.65, ``when (!A * B)`` 38.60, no ``when`` 39.65
     - 39.99, 38.94, 39.99
   * - Arc taken
     - latest of the three, no ``when`` (equals ``A * !B``)
     - the same
   * - Inputs switching together
     - not modelled
     - +19.60
   * - Late cell derate
     - 1.05
     - 1.05
   * - Delay on the path
     - 41.64
     - 62.57

The six adders whose arcs differ, from the path reports. The other nine
(``_42718_`` to ``_42735_``) agree within 0.02 ps.

=========  ===========  =========  ========  ===============  ==========
Adder      Cell         Arc        Sign-off  Flat timing      Flat, model
                                             (default)        off
=========  ===========  =========  ========  ===============  ==========
_42737_    FAx1 RVT     A to CON   65.27     76.27            65.27
_42739_    FAx1 LVT     CI to CON  41.64     62.57            41.64
_42741_    FAx1 LVT     CI to CON  51.14     61.36            51.14
_42743_    FAx1 LVT     CI to CON  39.28     60.61            39.28
_42745_    FAx1 LVT     CI to CON  51.62     61.72            51.61
_42747_    FAx1 LVT     CI to CON  36.09     57.31            36.10
Sum                                285.04    379.84           285.04
Slack                              +197.3    +103.3           +198.9
=========  ===========  =========  ========  ===============  ==========

Commands
--------

The inputs were copied from the release 1.3 builds into the build folder, and
nothing in the layout, the constraints or the sign-off changed. The sign-off
session is the sign-off's own SS timing script of the top up to its second
``read_spef``, with its paths moved to the copies. The flat session loads the
design as ``checks/flat_timing.tcl`` does at the final stage. Both then run the
same reports, and the sign-off session runs on one thread as the sign-off
does, while the flat one runs on 4::

   openroad -no_splash -no_init -threads 1 -exit signoff_arc.tcl
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 $(PNR) flat_arc.tcl

   report_checks -path_delay max -from [get_pins {u_hold_ctrl.done_toggle$_DFFE_PP_/CLK}] \
       -to [get_pins {u_sequencer.booked[14]$_DFF_P_/D}] -format full_clock_expanded \
       -fields {slew cap input_pins fanout} -digits 4
   report_lib_cell FAx1_ASAP7_75t_L
   report_dcalc -from [get_pins _42739_/CI] -to [get_pins _42739_/CON] -max -digits 4
   report_net -digits 4 _25865_
   report_arrival [get_pins _42739_/A]

Lines from the sign-off session's ``report_dcalc``, for the first of the three
arcs (``tools/README.rst`` has the flat session's)::

   CI ^ -> CON v
   Pi model C2=0.0229 Rpi=0.1109 C1=1.5906, Ceff=1.6082
   ------- input_net_transition = 85.5299
   Table value = 39.6540
   Delay = 39.6540

What was not settled
--------------------

* The timer's help says only that it times "inputs of a gate that carry one
  signal" as switching together. We do not know why it gives the term to the
  last six adders and not to the nine before them, which have the same
  increment and carry inputs and overlapping arrival windows.
* The adder was not simulated with two inputs switching, so the claim that
  the single-input arcs bound this edge rests on the 650 ps between the
  inputs' edges, not on a circuit simulation.
* Only setup at SS was compared. Hold at FF and the other clock pairs were
  not read with the model off.
* The two session scripts stay in the build folder and are not committed,
  because the sign-off one is a copy of the sign-off's own script.
