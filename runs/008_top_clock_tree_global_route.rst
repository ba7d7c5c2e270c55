Top clock tree and global route on the routed lane
==================================================

Run 008 took the top placement of run 005 through the clock tree stage and
global routing with repair, on the routed lane's abstract and timing views of
run 007. It ran the stage scripts on a copy of the placement, with the
functional mode alone at SS and FF, because each reading of the top
constraints after the tree takes minutes (the scan ports call
``at_mean_arrival`` once per chain). No detailed route was run.

Port buffers at the top
-----------------------

The first global route overflowed by 2,846 tracks on 2,487 gcell edges, up to
807% of capacity at the die edge:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:dig4_data[17] net:dig4_data[21] net:dig4_data[23] ...
       comment: capacity:0 usage:15 congestion:15
       bbox = (7.4100, 0.0000) - (7.9800, 0.5700)

The clock tree stage had put a buffer on every port. The digitizer ports of the
top lie on the lanes' pins over the lanes, where no cell can stand, so their
buffers and hold cells were placed in the band and each net ran back along the
die edge. Ports wired straight to a hardened block now keep no buffer, and the
second route closed with no overflow.

The clock tree
--------------

The tree builder takes the divided clocks through the bypass input of the
divider's output cells, so it builds one tree from clk_s to all 6,195 sinks and
holds the divider flops back to the latency of the other clk_s registers. A
buffer of their own for the divider flops and the replica, left out of the
tree, brought clk_h at the top registers from 1,113 to 850 ps at SS, but the
port still drives the 180 um to the clock unit unbuffered, and the divider
flops see clk_s at about 336 ps:

.. code-block:: text

   u_crg.u_divider.phase_h/CLK       315.4 : 356.4 ps (SS, early : late)
   u_crg.u_divider.u_clk_h_mux/Y     443.7 : 510.0
   u_crg.u_divider.u_clk_s_mux/Y     423.1 : 479.0
   u_lane0/clk_s                     593.4 : 671.3
   u_lane0/clk_h                     621.2 : 710.3

=============================  ==============  ===============
Figure (SS)                    first route     second route
=============================  ==============  ===============
global-route overflow, tracks  2,846           0
setup WNS clk_s/clk_h/clk_q    not repaired    +198.6/+209.3/+254.8 ps
hold WNS, digitizer ports      not repaired    -336.9 ps, 272 ends
hold WNS, other clocks         not repaired    +24.7 ps (FF +8.2)
clk_h at top registers         850 ps          909 ps
clk_q at top registers         765 ps          761 ps
utilization                    64.2%           66.7%
=============================  ==============  ===============

Open
----

The top misses the 700 ps insertion limit by about 200 ps. A buffered trunk
from the east pin to the clock unit, with the divider flops and the replica
at its end, and matched spines from the unit to the lanes, are the next step.
The lanes' clk_s pins are now 28 to 58 ps ahead of their clk_h pins, because
the replica's delay cell leads the divider flop by 21 to 31 ps and the two
spines are built apart. The digitizer ports miss hold by 337 ps at SS because
their input delay counts from the top's mean clk_s arrival while the lane
registers are clocked about 300 ps later, and no cell can stand on those nets
(the review case on the digitizer timing reference). SRAM clock pins are
still on the register tree. Scan shift was not timed at the top.
