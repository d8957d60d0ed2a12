.. ===========================================================================
.. 07-top-tree-route.rst : top clock tree with the skew schedule, routing
.. ===========================================================================

Run 07: top clock tree with the skew schedule, and routing
==========================================================

The top was synthesized and placed with the routed partition's views of
run 06 and the RTL of commit ``f42979f``, and taken through its clock tree
at 8 threads with the scripts of commits ``7e4b120`` to ``8e390b0``. The
scripts were first tried on a copy of the run 03 placement with the
placed partition views, which found the faults below before the real
tree was built.

Trunk and divider
-----------------

The first macro trunk chained one buffer a column and reached the far
partition pin at 461 ps. With the partition's insertion on top, the core
registers would have had to wait until 692 ps, against 595 ps of core
insertion. The trunk is now a tree of SLVT buffers in which every path
from the root to a column tap is about 490 um long, and it reaches all
eight partition pins within 5 ps of each other at 302 to 307 ps.

The divider sat at the end of the register tree, so the cfg tree started
about 600 ps after the corner pin and the cfg registers were clocked at
1,342 ps (715 ps allowed). The divider, its next-state gates, the stop
request registers and the cfg clock mux now sit beside the root, the mux
has a driver of its own, and the cfg tree starts at a root buffer beside
the mux.

With both corners loaded, OpenSTA gave cfg_clk the slow corner's latency
up to the divider at FF, and the other way round, so every crossing
between core_clk and cfg_clk showed a miss:

.. code-block:: text

   Endpoint: u_cfg_regs.cfg_rdata[21]$_SDFFE_PN0P_ (clocked by cfg_clk)
   Corner: fast
      6.99    6.99 ^ core_clk (in)          <- slow-corner delays on the capture clock
    -145.19   slack (VIOLATED)

Hold repair then stopped at its buffer limit (``RSZ-0060``, 10,218
buffers). The flow's repair now leaves those crossings out, and sign-off
times them one corner a session.

Schedule
--------

The delay stages on the partition pins (7.6 fF each in the routed views)
add about 50 ps a stage, so the first two trees landed the pins 19 to 33
ps from plan (the earlier tree below). The register stages were moved beside the register tree's
first buffer, pads stop within half a stage, and the last stage of each
pin tries seven masters. The landing with placement parasitics at SS is
listed below.

=============== ============ ================ ===================
sink            planned      earlier tree     final tree
=============== ============ ================ ===================
partition pins  -171.2 ps    -137.8 to -140.1 -163.8 to -166.2
SRAM clock pins -60.0 ps     -37.4 to -45.8   -56.1 to -63.1
core registers  mean         484.9 ps         506.6 ps
cfg registers   mean         519.5 ps         519.7 ps
=============== ============ ================ ===================

Repair after the tree
---------------------

The worst setup slack after repair was +3.8 ps at SS with placement
parasitics, with the core-cfg crossings left out. Hold repair inserted
6,744 buffers for 3,176 endpoints, most on the SRAM write buses, which
need 50 ps of hold at every corner. The input delay stages added 7,700
stages at 1,067 ports, nearly all lane inputs (review finding R25).

Global routing
--------------

The first global route failed after 30 congestion rounds and 24 minutes:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   M4 ... 158   M5 ... 179   M6 ... 118   M7 ... 36   Total ... 493

The overflow lay in two regions of the 8 um channel between the
partitions and the transmit SRAMs, where each partition's 1,056 bus pins
meet the SRAM pins and the hold buffers of the write buses. The rounds
had taken the congested regions from 5,027 to 35 by the 15th round and
to 10 by the 20th, so the second attempt stops at 20 rounds and lets the
detailed router take the rest.

The second attempt did not get through either. After its rounds and the
timing repair that follows global routing, it stopped with the same error
after 88 minutes:

.. code-block:: text

   M4 ... 220   M5 ... 223   M6 ... 132   M7 ... 63   Total ... 639
   [ERROR GRT-0116] Global routing finished with congestion.

Allowing congestion and fewer rounds is not a fix. The top has no routed
database, GDS or whole sign-off run from this run. The cause lies in the
floorplan: the 8 um channel between the partitions and the transmit SRAMs
carries each partition's 1,056 bus pins, the SRAM pins and the hold
buffers of the write buses, and about 7,700 input delay stages crowd the
lane side. The next attempt needs a wider partition-to-SRAM channel (or
the buses split between M5 and M7 over the SRAMs) and the lane budgets of
review finding R25 mended, which removes most of the input stages.
