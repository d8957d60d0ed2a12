.. ===========================================================================
.. 16-top-row-gates-stopped.rst : buffer chains at spread row gates, stopped
.. ===========================================================================

Run 16: buffer chains at the spread row gates, stopped in the final stage
=========================================================================

This run took run 13's route again with run 15's trim, and added to the
ECO buffer chains from the spread cfg row gates to their far flops (review
R63), and to the final stage's second repair the resizer's sizes for
setup, buffers beside weak drivers of nets over the slew limit, stages
after early port-register leaves (review R61), an inverter of its own for
the partitions' reset branch (review R64) and, after the ECO had left a
short, a second route of the ECO's marker nets with their cells moved
clear of the SRAM that a marker named. The ECO ran from commit 46bf2a3,
the final stage from ff4cd6b, at 14 threads. The final stage was stopped
in its shorts step; nothing of the run reached sign-off, and the flow was
put back in run 15's form (commit a819369).

ECO (09:00 to 10:09, 69 minutes):

.. code-block:: text

   [INFO FLW-0968] 8 row gates: 34 far flops behind 20 buffers.
   [INFO FLW-0988] 282 new or resized cells after the repair.
   [INFO FLW-0926] 46011 routed nets held as 866677 special shapes in a window of 45813 um2, ... 928 changed nets to route.
   [INFO FLW-0940] Held route of 928 changed nets: 544 wires copied back after 1198.1 s, 45 markers (43 on changed nets) ...
   [INFO FLW-0940] Held route of 77 changed nets: 77 wires copied back after 686.2 s, 5 markers (4 on changed nets) ...
   [INFO FLW-0940] Held route of 5 changed nets: 5 wires copied back after 471.2 s, 11 markers (3 on changed nets) ...
   [INFO FLW-0940] Held route of 11 changed nets: 11 wires copied back after 678.8 s, 4 markers (2 on changed nets) ...

The four markers left were a short between ``eco_gate_0_out`` and the SRAM
``u_tx_buffer1.u_sram.u_ram`` (the chain's second buffer stood in the row
under the SRAM's edge) and metal spacing errors on row gates' clock nets
that the marker rounds had laid again; the ECO's shorts step counts only
shorts between two nets, and passed.

Final stage, second attempt (10:14 to 11:26, stopped):

.. code-block:: text

   [INFO FLW-0833] Final-stage readings: 106 endpoints below 6 ps of hold at SS or FF, 27 nets over 300 ps of slew at SS, 137 port-register leaves.
   [INFO FLW-0841] 7 cells take the resizer's sizes from the final-stage measure.
   [INFO FLW-0838] 115 stages: 105 endpoints staged, 1 path starts staged, 0 endpoints short of the margin.
   [INFO FLW-0846] 27 nets over 300 ps of slew buffered beside their driver, 0 left.
   [INFO FLW-0848] Port leaf clock_port_leaf_4: registers at 410.6 to 411.6 ps against a mean of 458.3 ps, 2 stages.
   [INFO FLW-0872] Reset branch buffer rebuffer12214 moves from _32339_ to again_reset_0 beside _32338_.
   [INFO FLW-0878] 5 nets of the ECO's markers routed again, 1 cells moved clear of a macro.
   [INFO FLW-0940] Held route of 693 changed nets: 309 wires copied back after 821.6 s, 26 markers (21 on changed nets) ...
   [INFO FLW-0940] Held route of 10 changed nets: 10 wires copied back after 953.3 s, 5 markers (1 on changed nets) ...
   [INFO FLW-0894] Rule check 0: 1 shorts between signal nets, on 2 nets; 335 corner spacing errors between signal nets; 94 s.
   [INFO FLW-0894] Rule check 1: 1 shorts between signal nets, on 2 nets; 335 corner spacing errors between signal nets; 91 s.

The short lay between the clock nets of ``g_map[0].g_row[41]`` and
``g_map[1].g_row[41]`` on M2 under the SRAM's corner, where the chain's
buffers and the moved one crowded the rows. The final stage's readings
before its edits showed what the chains did to timing: the moved flops'
scan inputs down to -60.7 ps of hold at FF in shift, and ``next_used_q[2]``
at -54.2 ps of setup at SS (run 15: -11.6 ps), its launching flop clocked
later behind three buffers. A first start of the final stage (10:09) was
stopped by hand after the ECO's short was found, before its repair ran.

What stays: the row gates are for the tree stage (review R63); the final
stage's other additions (resizer sizes, slew buffers, port-leaf stages,
the reset inverter) made their edits but were never routed to the end and
judged, and are in the history only.
