Lane clock tree at two corners
==============================

Run 006 built the lane's clock trees on the placement of run 004 and repaired
setup and hold at SS and FF in one session (``make build/marne_lane/cts.odb``).
The trees use BUFx12 to BUFx4 with clock wires priced on M5, and a skew limit
of 30 ps.

Hold at the fast corner
-----------------------

The first try loaded both corners into one timing view and read the lane
constraints once. The constraints choose the clk_h lag window by corner, so
that session timed the fast corner with the slow window of -30 to +30 ps
instead of -15 to +15. Every clk_s to clk_h transfer (gearbox and window load)
then missed hold at FF by 5 to 20 ps, and repair added 1,676 hold buffers on
741 ends:

.. code-block:: text

   FF  clk_s->clk_h  -50..-20 ps:  46 ends   -20..-5 ps: 531   -5..0 ps: 26
   [INFO RSZ-0046] Found 741 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1676 hold buffers.

Each corner is now a scene with a mode of its own, and the constraints are
read once for each with that corner's window, as sign-off reads them. The same
ends then timed like a session of the fast corner alone (46 ends between -20
and -5 ps instead of 577). The ends that still need hold buffers are mostly
ports: the control inputs (``ctl_*``, ``rst_h_n``) have a minimum input delay of
0 against the mean clk_h arrival, so the 60 ps lag window and the derates give
them about -100 ps of hold at SS, which only delay cells can meet.

One latency for clk_s and clk_h
-------------------------------

The tree builder left clk_h 15.5 ps ahead of clk_s at SS. A first fix placed
the balancing buffer where the tool chose, at the clk_h pin 12 um from the
root, and added 31 ps instead. The flow now gives both clock pins the same
input buffer beside its root, so that the pins load their drivers alike (the
clk_s root alone had loaded its pin with 7.9 fF against 2.5 fF, which made the
balance depend on the driver), then tries each buffer of a short list behind
the earlier pin and keeps the one that brings the means closest.

=========================  ==============  ============
Figure                     one view        scene each
=========================  ==============  ============
hold ends repaired         741             435
hold buffers               1,676           1,032
utilization after repair   62.0%           60.7%
SS setup WNS clk_s / clk_h +175.8 / +20.6  +188.2 / +86.9
FF hold WNS clk_s / clk_h  +7.3 / +7.9     +7.6 / +5.2
=========================  ==============  ============

Insertion delay is about 214 ps for clk_s and 224 ps for clk_h at SS after
routing (run 007), with 5 to 9 ps spread within each clock.

Not checked
-----------

The hold buffers on the control inputs follow from the port budget of 0 ps
minimum delay. Whether the top can promise more (its own clock-to-output and
wire) was not examined.
