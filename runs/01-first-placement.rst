.. ===========================================================================
.. 01-first-placement.rst : first placement of both levels
.. ===========================================================================

Run 01: first placement of both levels
======================================

Both levels were synthesized and placed from the RTL of commit ``58e5655``
with the flow of commit ``cdf19e8`` (``make place-section place-top
NUM_CORES=8``), at SS with ideal clocks, scan flops swapped and chains
stitched. The partition was placed first and its placed views (LEF and
Liberty per corner) stood in the top.

The partition met every clock. The top missed setup on core and cfg:

.. code-block:: text

   core_clk     setup    -163.1 ps
   cfg_clk      setup    -221.3 ps
   Startpoint: u_tx_calendar.position_q[0]$_SDFFE_PN0P_
   Endpoint: u_tx_credit.g_row[23].row_q[12]$_DFF_P_
        20   30.9   19.3   64.4  897.5 v place8097/Y (BUFx24_ASAP7_75t_L)
                             -163.1   slack (VIOLATED)

The core path runs from the calendar's round position through the map
lookup into a row of the tag queue, about 18 levels with a buffered
fanout of 15. The cfg path runs from the cfg reset release counter, which
is clocked by the core clock, combinationally into ``cfg_bvalid`` and into
about 320 clock-gate enables of the map rows, leaving half a cfg period
less the 683 ps output budget. Both are fixed in the RTL by registering
the request's contents one cycle ahead and by making the cfg reset and
every AXI output a cfg register (run 03).

The placed cell counts settle the sizing parameter (design review R10).
The table below compares them with the plan.

============ ============= ============ ============= ==================
level        synthesized   placed       plan (placed) LANE_FIFO_DEPTH
============ ============= ============ ============= ==================
msl_section  6,587         6,976        21,000        8
msl_top      28,072        32,609       20,000        8
============ ============= ============ ============= ==================

A lane FIFO entry costs about 264 cells in a partition, so the largest
accepted depth (16) adds about 2,100 cells and still leaves the partition
far below the plan. The depth is set to 16, the value nearest the plan,
and the planned sizes in the specification are corrected to the measured
ones. The top is larger than planned because the four maps, the demapper
stage and the tag queue are held in flops.

The floorplan and scan check passed on both levels (19 items on the
partition, 183 on the top), and was seen to fail with a utilization
setting of 70% and with ``core_clk`` moved to the south edge.
