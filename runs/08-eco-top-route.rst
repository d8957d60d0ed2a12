.. ===========================================================================
.. 08-eco-top-route.rst : partition ECO and sign-off, top floorplan and route
.. ===========================================================================

Run 08: partition ECO and sign-off, top channel and routing
===========================================================

The partition's routed database of run 06 was taken through a new stage,
the routed-database ECO (``flow/common/eco.tcl``, commit ``910b3e9``), then
the final stage, its views and a whole sign-off run. The top was changed in
its floorplan, hold repair and clock scripts (commit ``644c60a``), tried on
a trial placement, and then built again from synthesis at 6 threads.

Partition ECO
-------------

Run 06 left two open items: hold at FF at the lane inputs (-1.0 ps in
func, -8.4 ps in shift) and the scan-enable net without a buffer tree (the
flow's constraints hold scan_en at 0, so no repair touched it). Both lie
outside what the flow's repair sees: it repairs one mode, on placement
parasitics, and OpenROAD's timer passes no clock edge through a clock gate
whose test enable is held at 1, so in shift mode it left the lane FIFO
rows untimed. The ECO stage measures each input port's hold slack on the
routed and extracted database, one session a mode, with the scan_en case
analysis left out of the mode's constraints, and adds delay stages ahead
of the ports below 8 ps.

The first measurement read the fast corner about 10 ps worse than
sign-off, because the extracted parasitics were annotated on one corner
only; with the SPEF read into each corner it read -1.11 ps at
``lane_rx_data[49]`` in func (sign-off: -1.0 ps). In shift it read
-5.37 ps at the same port (sign-off: -8.4 ps), which the 8 ps margin
covers.

.. code-block:: text

   [INFO FLW-0987] Added 111 delay stages at 109 input ports.
   [INFO RSZ-0038] Inserted 59 buffers in 1 nets.
   [INFO FLW-0988] 171 new or resized cells after the repair.
   [INFO FLW-0989] Wires of 111 nets destroyed for routing.
   [INFO DRT-0199]   Number of violations = 2211.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 6, about 20 minutes)

The scan-enable net had one BUFx2 from the flow's port hold step (the port
read a hold slack of 0 under case analysis, a fault of ``port_hold.tcl``
listed in the review table as R28); the repair resized it and added 59
buffers.

Partition sign-off
------------------

``signoff run signoff/msl_section.toml --record -j 6`` on the final
database after the ECO:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS msl_section: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=2144.1 wire_length_um=59438 power_mw=3.9779
   setup_slack_ns=0.058877 hold_slack_ns=0.001692 ...

Setup fell from +79.9 ps to +58.9 ps, within the budget. The own checks on
the same database: ``check-targets-section`` PASS (hold buffers 6.62% of
cell area with the ECO's stages counted, SLVT 5.1%, starting utilization
58.0%, tx_clk skew 7.5 ps at 124.8 to 132.4 ps, rx_clk 11.2 ps at 234.6 to
245.7 ps), and the scan shift simulation PASS on all three chains.

Top channel
-----------

Run 07's global route overflowed at the mouth of each column channel,
where the partitions' north-edge buses turn from the 8 um pin channel into
the 12 um channel west of the SRAMs. The pin channel was widened to 12 um
(``flow/msl_top/plan.tcl``), the most any channel may have. On the trial
placement global routing then finished without overflow in 464 s:

.. code-block:: text

   M4   1271359   213780   16.82%   0 / 0 / 0
   M5   1485527   361351   24.32%   0 / 0 / 0
   Total 8110112  1573376  19.40%   0 / 0 / 0

Hold stages and hold repair
---------------------------

The lane inputs need 100 to 200 ps of hold delay at the top (review R25).
With HB4xp67 stages (about 32 ps at FF) in place of BUFx2, the tree step
added 4,164 stages at 1,068 ports (run 07: 7,700), and the hold repair
with the delay cells allowed after setup repair inserted 3,427 buffers
(run 07: 6,744).

Divider paths
-------------

After the tree the trial top missed setup at the divider's D pin by
228 ps. Two causes were found in the path reports. The reset
synchronizers and the stop request register stand beside the root, but
the tree builder hung them on a leaf of 27 loads that clocked them at
717 ps, 200 ps after the register mean; they now have a leaf of their own
on the nearby register tree buffer that clocks them closest to the mean
(505.6 ps against a mean of 520.6 ps). Then the repair had buffered the
synchronizer outputs into the reset distribution and left the divider's
stop request gate at the end of a chain of seven buffers:

.. code-block:: text

   671.4 ^ u_clock_reset.u_core_reset_sync.sync_rst_n$_DFF_PN0_/CLK
   ... rebuffer11482, rebuffer11481, rebuffer11490, place11369,
       place11363, rebuffer11494, rebuffer11492
  1125.7 v _42792_/B (NAND2x2_ASAP7_75t_SL)
  1199.5 ^ u_clock_reset.divider_q$_DFF_P_/D
  -341.9   slack (VIOLATED)      (placement parasitics, stock clock wire model)

The top's ECO stage moves such gate inputs back onto the synchronizer
outputs (``flow/msl_top/eco_root.tcl``); on the database after the tree it
moved ``_42792_/A`` (1 buffer skipped) and ``_42792_/B`` (7 buffers
skipped).

Clock layers at global route
----------------------------

On the trial placement the repair after global routing found 1,857 hold
endpoints down to -86 ps that the repair after the tree had met at 5 ps,
and the stock repair had not finished after 35 minutes. Routing clock nets
on M5 to M7 only (``set_routing_layers -clock``) was tried on the real
placement: the 6 um gap between the SRAM rows, where the trunk's centre
runs east and west, has only M6 among those layers for horizontal wires,
and 1,108 edges still overflowed there after 20 rounds. That attempt was
stopped. The route stage now runs the flow's repair itself
(``flow/msl_top/global_route.tcl``) with the delay cells allowed for hold.

Top global route and repair
---------------------------

With the stock settings and the 12 um channel, the real placement routed
globally without overflow after 735 s (3 edges were left after 20 rounds,
0 at the end). The repair that follows, run from
``flow/msl_top/global_route.tcl``:

.. code-block:: text

   Took 286 seconds: repair_design          (479 buffers in 239 nets)
   [INFO RSZ-0094] Found 524 endpoints with setup violations.
       final | ... | -341.040 | ... | -1363.5 | 21 | u_clock_reset.divider_q$_DFF_P_/D
   Took 362 seconds: repair_timing -setup
   [INFO RSZ-0046] Found 1391 endpoints with hold violations.
           0 | ... | -130.425 | -36072.379 | u_tx_buffer2.block_q[57]$_DFF_P_/SI
       final | ... |  -37.815 |  -1995.244 | u_clock_reset.divider_phase$_SDFF_PP1_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 999 seconds: repair_timing -hold

Setup is left with 21 endpoints, the divider's D pin worst (the reset
distribution path above, which the ECO edit addresses). Hold is left at
-37.8 ps, worst on the path from the divider to its phase copy, with
1.995 ns of total negative slack, on global-route parasitics.

Top detailed route
------------------

Detailed routing ran at 14 threads (restarted from the global route's
database, which the 6-thread run had written) and reached 0 markers in
its 7th iteration after 5,333 s:

.. code-block:: text

   iteration   0      1     2     3    4    5    6    7
   markers     19095  2925  1820  89   16   9    9    0

The antenna checks after routing found no net or pin over its ratio. The
top's ECO stage was not run in this run, for lack of time: its edits (the
divider's reset inputs, the scan-enable net and the port hold of shift
mode) are open, and the final stage ran on the routed database directly.
The scan-enable net of the top is driven by one HB4xp67 port hold stage
with 7,528 loads (review R28).

How this top was built
----------------------

The top of this run was synthesized, placed and taken through its tree
and routing with the partition's views of run 06, copied aside before the
partition's ECO, because the ECO and its final stage were still running.
Its ECO, final stage and sign-off read the views written after the
partition's ECO. The ECO changed only the partition's lane input hold
arcs (smaller) and its scan-enable pin, so the top's repair was made
against a partition that needed more hold delay than the final one. A
rebuild from a clean checkout builds the top with the final views from
the start.

Top final stage and first whole sign-off run
--------------------------------------------

The final stage (pin widths, fill, extraction, GDS merge) ran on the
routed database in about 5 minutes at 14 threads. ``signoff run
signoff/msl_top.toml --record -j 10`` was then run whole. It ended with

.. code-block:: text

   SIGNOFF FAIL msl_top (not signed off): 8 passed; failed: placement, macros,
   grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
   constrained, levels, record; open: gatesim, equiv, rtl, structure,
   crossings, slack, clocks, electrical

where every failed item but sdc and constrained failed only on its
pending row, which named the top as unrouted (those rows are removed).
The items in detail:

.. code-block:: text

   FAIL/OPEN slack       setup/func/SS -0.21047 ns, 163 of 20977 endpoints
                         hold/func/FF -0.12806 ns, 865 of 20961 endpoints
                         hold/shift/SS -0.28434 ns, 74 endpoints
   OPEN  electrical      slew/func/SS: 7599 pins over; worst .../SE 227.6 ns
   OPEN  clocks          port_skew/func/SS/core_clk 0.17085 ns (at most 0.042667)
                         slew/func/TT 249.68 ps (at most 60), 266 pins
   OPEN  gatesim         0 of 22: every test fails from the all-ones start,
                         "CR set with no switch requested" near cycle 2,100
   OPEN  rtl, equiv      24 partition scan_in pins; 252 demapper registers (rtl)
   OPEN  structure       6 constant outputs, 30 unread inputs not listed
   OPEN  crossings       8 core reset crossings into the partitions unlisted
   FAIL  constrained     shift: 16 lane clock inputs have no clock
   FAIL  sdc             func scan ports have no [[timing.port]] budget
   PASS  design, size, bench (31 of 31), coverage, mutants, exceptions
   grid, placement, parasitics, corners, macros, power, lvs, ir, routing,
   antenna, drc (205 of 1025 windows), levels and record pass apart from
   their pending rows.
   figures: synth_cells=28583 die_area_um2=98980 cell_area_um2=6580.6
   power_mw=134.77 setup_slack_ns=-0.21047 hold_slack_ns=-0.28434

The own checks on the same database: ``check-targets-top`` FAIL (hold
buffers 14.34% of cell area against 10%; scheduled pins up to 77.6 ps from
plan against 15 ps; channels 12.00 um and SLVT 2.5% pass). Its flat clock
step and ``check-flat`` stop before timing on 2,909 port drivers with no
SPEF net (unread inputs such as ``cfg_araddr[0]``), which the scripts
count as unannotated: a fault of the scripts, listed in signoff/pending.

The scan shift simulation on the routed top passed all 26 chains (1,183 s).
