.. ===========================================================================
.. 13-top-route.rst : top with the flow's own cfg tree and a routed trim
.. ===========================================================================

Run 13: the top with the flow's own cfg tree and a routed trim
==============================================================

This run took the top of run 12 again from its placement (synthesis,
floorplan and placement unchanged, so their stages did not rerun) with
the cfg clock tree built by the tree stage's own script (review R54,
specification section 13), the divider as an SDFHx4 in SLVT (review R55),
a trim of the skew schedule on the routed top ahead of the ECO's
measurements, and a last ECO step that routes shorts between nets again
and stops the stage on one left (review R53). The partition is the one
signed off in run 10 (database and views unchanged). The stages through
the route ran at 14 threads from commit f3f4e26; the ECO and later
stages from commit dd9b2b3.

Finding the cause
-----------------

Run 12's routed database before its ECO, read at SS with its own
extraction and again with the tree stage's wire estimate (M5 for clock
nets), gave these means (``CAL`` lines of a script on
``5_4_routed.odb``):

================ ============== ============== ========
group            extraction     estimate       routed
================ ============== ============== ========
core registers   520.4 ps       575.6 ps       -55.2
port registers   495.8 ps       547.8 ps       -52.0
gated cfg flops  584.5 ps       619.8 ps       -35.3
cfg tree flops   808.9 ps       672.9 ps       +136.0
================ ============== ============== ========

Every group but the cfg register tree was clocked earlier on the routed
extraction than on the estimate. The routed wire of each clock net, read
from the database against its pins' half-perimeter, shows why: the cfg
register tree's 16 nets held 2,886 um of wire for 1,170 um of
half-perimeter (2.47 times; the core register tree 1.51, the port
registers' drivers 1.14), its first branch 400 um for 83 um. The cfg
logic stands in the band above the partitions and in the channels
between them; the tree builder's leaves joined flops of up to three
channels (leaf 10: flops at x = 11, 71 and 116 um) and its branches ran
across the partitions, whose layouts block the layers below M6, and the
router took them around. The tree builder had also balanced the 320 row
gates, which it takes for macros, against the registers with 100 delay
buffers.

Tree-stage trials on run 12's placement
---------------------------------------

Four trials of the tree stage on run 12's placement (``3_place.odb``
copied into a scratch folder; the cfg means below are read in a session
of the slow corner alone, with the divider connected):

- taking out the delay buffers and the repair's wire buffer, with a
  trunk of SLVT repeaters to the old tree and the register tree's leaves
  split: cfg registers 60 ps after the core mean (563.3 against 502.8 ps);
- the whole cfg tree built by script by channel and kind: 52 ps after
  (555.1 ps); the first delay-stage pass (the ``pad`` procedure) overshot
  on the shared band nets by up to 70 ps, since a first stage sped the
  other groups up and read as a 5 ps step, so the groups are now settled
  by rounds of whole stages that can also be taken out (within 4 ps);
- with 4 row gates a leaf (8 took 54 ps at 31 fF), a far driver for the
  groups over 120 um out and the SDFHx4 divider: 16.6 ps before the core
  mean with the divider at the root (486.3 against 502.9 ps).

Tree stage
----------

.. code-block:: text

   [INFO FLW-0884] cfg tree: 218 tree buffers (100 delay buffers, 4 wire buffers) and 9 dummy loads taken out; 4 trunk repeaters over 230 um; 22 groups, 112 leaves for 320 row gates, 214 flops and 1 port buffer; latest group at 352.6 ps.
   [INFO FLW-0880] cfg tree: register flops at 352.5 ps, gated flops at 359.5 ps, target 352.6 ps.
   [INFO FLW-0943] Registers at 407.1 ps, latest partition tap 306.2 ps, partition insertion 168.7 ps: registers go to 484.9 ps.
   [INFO FLW-0917] Slow corner alone: core registers 502.9 ps, cfg registers 486.3 ps; cfg readings here corrected by +24.0 ps.
   [INFO FLW-0946] Divider clocked at 51.2 ps on clock_root_out, cfg registers at 486.3 ps before their delay stages.
   [INFO FLW-0907] Port registers at 492.7 to 531.7 ps, 0 more than 42.7 ps from the register mean 508.0 ps.
   [INFO FLW-0952] Added 619 hold stages at input ports.
   == clock schedule (slow, placement parasitics): register mean 508.0 ps, cfg register mean 511.0 ps (corrected)

The cfg registers land 3.0 ps after the core register mean at the tree
stage (run 12: 94 ps after), through one delay stage after the cfg mux.
The scheduled pins land within 6.2 ps of plan on the tree's estimate.
The repair after the tree left setup at -25.7 ps (``u_section7/core_rst_n``,
the core reset from the root registers into the far partition) and put
1,915 hold buffers in.

Global route
------------

Global routing ended without overflow (1,008,500 um, 15 minutes). The
repair after it left setup at -85.0 ps at 8 endpoints (endpoint TNS
-510.5 ps; worst ``u_section6/core_rst_n``) and hold met with 236
buffers; run 12 stood at -86.9 ps at 4 endpoints there and came out at
-5.5 ps after routing. Read on the global route's parasitics in a
session of the slow corner alone, the cfg registers were clocked 20.0 ps
after the core register mean (560.7 against 540.7 ps), and the worst
core setup paths were ``u_tx_calendar.next_used_q[2]`` (-120.3 ps), the
partitions' ``core_rst_n`` (-56.8 to -75.7 ps) and the transmit buffer
block registers of the first column (-57.3 to -71.8 ps). The route went
on, as in run 12, which came out 80 ps better after routing than at
global route.

Detailed route
--------------

============ ======= ======= ======= ===== ==== ==== ==== ==== ====
iteration    0       1       2       3     4    5    6    7    8
============ ======= ======= ======= ===== ==== ==== ==== ==== ====
markers      24,201  3,782   2,528   276   84   15   11   11   0
============ ======= ======= ======= ===== ==== ==== ==== ==== ====

The route took 2 h 26 min at 14 threads (run 12: 2 h 41 min at 12) and
ended with 0 markers after nine iterations (peak memory 28 GB).

Schedule trim
-------------

The ECO's first step (flow/msl_top/eco_trim.tcl) measured the routed top
on its own extraction at SS, in a session of the slow corner alone, with
the core register mean at 454.2 ps: the receive SRAM pins within -8.9 to
+11.0 ps of plan, the transmit SRAM pins within -15.9 to +2.7 ps, the
partition pins within -3.1 to +7.9 ps, and the cfg registers 39.7 ps
after the core register mean (3.0 ps after it at the tree stage). It
then took out the one delay stage after the cfg mux, added a stage ahead
of one transmit SRAM pin, changed the masters of five stages next to
receive SRAM pins, routed the 15 changed nets held, and read the landing
again on a new extraction: pins within -13.9 to +7.5 ps, cfg registers
17.1 ps after the core register mean.

The database it wrote was broken. The ECO that followed (hold stages at
602 endpoints and 3,849 nets held-routed, 0 markers after two marker
rounds) ended in the new shorts step, whose rule check found 9,436 shorts
between signal nets on 1,075 nets and 10,000 errors of each other kind
(the check stops counting there). The same check, run apart, found the
same on the trimmed database before the ECO, and 59 corner spacing
errors, 354 end-of-line keep-out, 74 metal spacing, 16 minimum width and
3 shorts on the route's own database. The trim had routed its changes in
the session it had extracted, which the ECO's repair avoids for the
reason of run 09 (review R56). The shorts step's session was then killed
by the machine's memory, beside two rule checks of 17 and 23 GB run by
hand. The trim is taken out of the ECO, and the ECO runs again on the
route's own database.

ECO stage on the route's own database
-------------------------------------

With the trim taken out, the ECO ran again at 14 threads on the route's
database (``make final-top``, 01:17 to 01:45 with the final stage). The
slew measurement at TT found 49 clock pins over 50 ps, 34 of them flops
of cfg row gates, which the repair leaves as they are (a clock gate has
no input ``A`` to clone). The four hold and setup measurements:

============ ====================== =========================================
mode, corner endpoints below 3 ps   worst
============ ====================== =========================================
func, SS     0                      (none)
func, FF     10                     -2.6 ps ``oh_tx_mgmt_q[14]``
shift, SS    91                     -65.3 ps ``oh_tx_mgmt_q[14]``
shift, FF    214                    -63.0 ps ``oh_tx_mgmt_q[14]``
============ ====================== =========================================

Setup at SS in func had 50 endpoints below zero, the worst
``u_tx_buffer0.block_q[23]`` at -118.2 ps (run 12: 3,289 below the 300 ps
window, the worst -307.5 ps at a crossing). The repair added 18 stages at
input ports and 319 endpoint stages at 169 endpoints, with 71 endpoints
left short of the margin for want of setup room; the held route of its
917 nets took 8.5 minutes and one marker round (29 nets) ended with 0
markers. The shorts step then found 0 shorts between signal nets and 107
corner spacing errors (94 s). The repair session took 13 minutes, the
whole stage with its measurements 17 minutes (run 12: 43 minutes and a
23-minute spacing step).

Sign-off
--------

The whole sign-off run of the top (``signoff run signoff/msl_top.toml
--record -j 12``) took 13 minutes and ended:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 56 pins over; worst place8804/Y 0.3904 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.13083 ns, rtr_txd_data[23] to u_tx_buffer0.block_q[23]$_DFF_P_/D; 50 of 21018 endpoints miss
                      fail hold/shift/FF: -0.034589 ns, u_cfg_regs.crc_clear[7]$_SDFF_PN0_/QN to u_status.crc_count[113]$_SDFFE_PP0P_/D; 64 of 21002 endpoints miss
   FAIL  lvs          fail pending/*: nothing fails under the pending row msl_top:lvs: remove the row
   OPEN  routing      fail rules/Corner_Spacing/M2: 15 ... M3: 35
   OPEN  clocks       fail slew/func/TT: 255.74 ps (at most 60), u_cfg_regs.g_map[0].g_row[20].row_q[4]$_DFF_P_/CLK; 17 of 7170 pins over
                      fail port_skew/func/TT/core_clk: 0.045318 ns (at most 0.042667), u_tx_buffer0.block_q[45]$_DFF_P_/CLK; 8 of 1139 port registers over
   OPEN  drc          fail rule/M2.S.6: 11 ... rule/M3.S.6: 29
   SIGNOFF FAIL msl_top (not signed off): 23 passed; failed: lvs; open: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

lvs passes: its failure is the pending row of run 12's two shorts, which
the shorts step kept out, and the row is removed. Against run 12:

- slack: every crossing between core_clk and cfg_clk now meets setup,
  and func hold meets at every corner (run 12: -313.5 ps setup and
  -330.5 ps hold there). Setup misses by 130.8 ps at 50 router inputs
  into the first transmit buffer, whose three HB4xp67 hold cells from the
  tree stage's repair take 433 ps at SS, and shift hold by 34.6 ps at 64
  endpoints of cfg into core, where the cfg registers land earlier than
  in func.
- clocks: the cfg port skew and shift port skew pass; clock slew misses
  at 17 flops of spread cfg row gates, and the core port skew by 2.6 ps
  at 8 port registers behind one port leaf.
- electrical: the cloned clock leaves' 0.79 ns is gone; 56 data pins
  over 0.32 ns at SS remain.
- routing and drc: 50 corner spacing errors, no shorts.
- power 136.36 mW on the workload at TT; ir passes.

Own checks
----------

On the same databases, after the sign-off run (whose extraction they
read):

============================== ============ ============ ============
figure                         limit        run 12       run 13
============================== ============ ============ ============
core skew across the hierarchy 100 ps       115.4 ps     98.8 ps
core insertion                 595 ps       533.3 ps     510.7 ps
cfg insertion                  715 ps       980.9 ps     568.0 ps
cfg mean after core mean       15 ps        137.6 ps     39.4 ps
scheduled pins from plan (SS)  15 ps        22.9 ps      15.4 ps
hold buffers of cell area      10%          5.83%        5.35%
flat setup, func, SS           0            -313.5 ps    -135.7 ps
flat hold, func, FF            0            -318.1 ps    +3.0 ps
flat hold, shift, FF           0            -252.0 ps    -85.6 ps
flat setup, shift, SS          0            +164.8 ps    +177.3 ps
============================== ============ ============ ============

(``make check-targets-top`` and ``make check-flat`` at 4 threads each.)
Core skew, core and cfg insertion and the hold buffers pass; the top's
own registers spread over 98.8 ps (411.8 to 510.7 ps) and each
partition's over 53.4 ps, 0.8 to 11.8 ps after the top's mean. The cfg
registers land 39.4 ps after the core mean, and the scheduled pins
within 15.4 ps of plan. Flat timing differs from sign-off in two places:
setup in the cfg group at ``cfg_rdata[2]`` (-60.5 ps) and shift hold at
the scan input of a partition's receive chain
(``u_section5/u_rx_fifo.write_index_q[0]/SI``, -85.6 ps against
sign-off's -34.6 ps elsewhere); neither has been read path by path. The
scan shift simulation through all 26 chains of the routed top passes
(``scan_shift: PASS (top)``). A sign-off run of lvs alone
(``signoff run signoff/msl_top.toml --only lvs`` into a folder of its
own) after the stale pending row was removed passes (7 of 7 items).

Next
----

- Port registers: the first transmit buffer's port leaf lands 45 ps late
  at TT and FF, and the tree stage's hold repair put 433 ps of HB4xp67 on
  its router inputs; choose the port taps with the repeated wire's delay,
  or give the port registers a tree of their own trimmed to the mean, and
  keep the hold repair off cells larger than the shortfall.
- cfg landing on the routed top: split the trim into a measure session
  and an edit session (review R56), and let it move the divider's tap as
  well as the stages after the cfg mux.
- cfg row gates: 17 flops see 256 ps of clock slew at TT, where the
  placement spread a gate's five flops; give a gate whose flops spread
  beyond a leaf's reach a buffer per cluster, or keep the flops of a row
  together at placement.
- Shift mode: delay the cfg mux's scan input by the measured difference
  of the modes, which now sets the shift hold misses (cfg into core).
- Data slew: read the 56 pins over 0.32 ns at SS net by net.
- Corner spacing: the router does not keep the rule (review R51).

Hand-off views
--------------

``make handoff NUM_CORES=6`` on this run's databases built the views of
both levels and read them back: ``handoff check msl_section: PASS`` and
``handoff check msl_top: PASS`` (the partition placed 8 times in the top's
GDS, its cell holding its own 3,396,367 shapes).
