First placement
===============

The first placement of the full RTL on the L outline (``make place``,
timing-driven, RTL of the tree before commit c73392c) reached global placement
with scan chains stitched. The outline is a 303.48 um square with the notch
from x 105.84 um and y 152.28 um, and the placed cells fill 46.5% of the L.

.. code-block:: text

   outline: 303.48 um square, notch from x 105.84 and y 152.28, cells 22944 um2, macros 5056 um2
   worst slack max -423
   24765 scan flops in 16 chains (462 on each lane, 87 on apb_clk, 2010 on core_clk)

Timing-driven global placement took 74 minutes of the 85, almost all in the
netlist repair that runs inside it on one thread. CI therefore places without
timing-driven mode (``PLACE_TIMING=0``), which takes about 4 minutes and does no
repair, so its slack (-2,280 ps at commit c73392c) reads the unbuffered
fanout of the synthesized netlist and says little about the RTL's paths.

The placed WNS of -423 ps at SS misses the aim of -50 ps. The paths behind it
have not been analysed yet, so no RTL change followed. The unit estimates
without wires put the longest register paths near 690 ps in the pool manager
(header queue drain, link table read into the next block, slot list take) and
the commit path from the flit checker into the pool manager's clock-gate
enables near 590 ps, which leaves little for wires across a 300 um block.

=====================  ==============  ==============
figure                 timing-driven   CI placement
=====================  ==============  ==============
WNS at SS, func        -423 ps         -2,280 ps
TNS at SS, func        -289 ns         -4,280 ns
utilization of the L   46.5%           47.4%
run time               74 min          about 4 min
=====================  ==============  ==============
