.. ===========================================================================
.. 03-timing-rtl-depth16.rst : placed timing after the RTL fixes
.. ===========================================================================

Run 03: placed timing after the RTL fixes, depth 16
===================================================

Both levels were placed again with the RTL of commit ``55341b1`` and the
flow of commit ``cdf19e8``, at SS with ideal clocks and 8 threads. The
top still used the partition's placed views of run 01.

Each failing path of run 01 was cut by a register in the RTL, keeping the
one-cycle credit decision and every observable rule. The calendar builds
the next request's contents a cycle ahead with two candidates (request or
none) and picks between them last. The tag queue's head is read ahead.
The cfg reset is the output of its cfg-clock synchronizer, and every AXI
output is a register. The partition's core-side lane resets are
registered. The table below gives the slack before and after.

=============================== ============ ============
path                            run 01 (ps)  run 03 (ps)
=============================== ============ ============
top core_clk, worst             -163.1       +35.2
top cfg_clk, worst              -221.3       +88.7
tag queue rows, rtr_txq         -163.1       +356
AXI outputs                     -221.3       +606
SRAM read to receive calendar   +8.6         +73.4
partition core_clk, worst       +93.1        +137.7
partition tx_clk / rx_clk       +367 / +367  +313 / +313
=============================== ============ ============

The new worst top path runs from the calendar's select register to the
next client registers (40 muxes on one flop). Placement moved long-wire
paths by up to 80 ps between runs at the top's 5.8% standard-cell
density, and the SRAM read paths still count on the planned early SRAM
clock, which only the clock tree gives.

With ``LANE_FIFO_DEPTH`` at 16 the partition has 10,356 placed cells
(58.6% utilization, core 32.4 x 97.2 um) and the top 32,887. SLVT is
5.4% of the partition's cells and 2.4% of the top's. The specification's
planned sizes were corrected to these counts.
