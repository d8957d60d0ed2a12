.. ===========================================================================
.. 04-partition-tree-route.rst : partition clock tree and routing
.. ===========================================================================

Run 04: partition clock tree and routing
========================================

The partition was taken through clock tree and routing three times with
the flow of commit ``c810c19`` (the third with the RTL of commit
``55341b1``, ``LANE_FIFO_DEPTH`` 16), at 4 threads.

The first tree stopped in hold repair at its buffer limit:

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.
   2,549 failing hold endpoints after 1,624 buffers

Every input port missed hold by about 10% of the clock insertion at SS,
because the port budget counts from the early clock at the reference
register while the capture takes the late clock with its 5% derate, and
scan shift paths 4 to 10 ps short of the 10 ps hold margin drew 2,500
buffers. A delay chain now follows each input's port buffer, and the hold
margin is 5 ps. The clock gates are resized to ICGx4 before the tree, so
gated registers are no longer clocked about 100 ps after free ones. The
table below gives the three attempts.

============ =============== ===================== ==========================
attempt      hold buffers    stage reached         result
============ =============== ===================== ==========================
1            1,624 (limit)   clock tree            hold repair stopped
2            3,394, +12.4%   detailed route        too many buffers, replaced
3            1,894, 6.5%     detailed route        stopped with 2 markers
============ =============== ===================== ==========================

In the third attempt the tree met the lane targets at SS with estimated
parasitics. The figures are listed below.

=========== ======================== ======== =================
clock       insertion, mean (range)  skew     target
=========== ======================== ======== =================
core_clk    220.8 ps (186 to 232)    46 ps    scheduled at top
tx_clk      151.9 ps                 5 ps     350 ps, 80 ps
rx_clk      264.9 ps                 8 ps     350 ps, 80 ps
=========== ======================== ======== =================

After the tree the worst setup slack at SS was +79.6 ps with no negative
slack, and the worst hold slack +5.0 ps at FF. Global routing finished
with no overflow (79,183 um of wire, 24.6% of the resources) in 6 min.
Detailed routing went from 5,356 markers to 553, 317 and then 2, and
stayed at 2 from the third to the 33rd iteration, when it was stopped
after 80 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   Metal Spacing ... net:core_clk net:rxb_data[82] ... on Layer M3

Both markers sit at the core_clk pin on the north edge. The tree's root
wire carries the router's double-spacing rule and lies one track from
``rxb_data[81]`` and ``rxb_data[82]``. This diagnosis is not yet checked.
The next run keeps tracks clear on either side of ``core_clk`` in the pin
placement. The run also showed that the flow named new buffers and their
output nets alike, which Yosys refuses when signoff reads the final
netlist; the hold and clock scripts now name the nets ``<name>_out``.
