.. ===========================================================================
.. 11-top-route.rst : top rebuilt on the signed-off partition and routed
.. ===========================================================================

Run 11: the top rebuilt on the signed-off partition and routed
==============================================================

This run built the top once from synthesis on the views of the partition
signed off in run 10, with every fix of run 10 in it: the core read
register of the RTL change 6a70eb6, the scan enable buffered at placement,
the chains restitched leaf by leaf with a lockup latch after the divider,
leaves of 20 within 40 um, double spacing on the clock branches, the cfg
row gates driving their flops directly and the cfg readings corrected by
a slow-corner probe. All stages ran at 12 threads from commit 1c1d9ad.

Tree stage
----------

The schedule printed by the tree stage, on placement parasitics at SS:

.. code-block:: text

   [INFO FLW-0943] Registers at 413.5 ps, latest partition tap 308.3 ps, partition insertion 168.7 ps: registers go to 487.0 ps.
   [INFO FLW-0917] Slow corner alone: core registers 504.9 ps, cfg registers 523.5 ps; cfg readings here corrected by +32.3 ps.
   [INFO FLW-0946] Divider clocked at 53.5 ps on clock_root_out, cfg registers at 523.5 ps before their delay stages.
   [INFO FLW-0965] 5 root registers on their own leaf from clkbuf_2_1_0_clock_root_out_regs: clocked at 465.8 ps, register mean 507.1 ps.
   [INFO FLW-0907] Port registers at 494.9 to 529.8 ps, 0 more than 42.7 ps from the register mean 509.9 ps.
   [INFO FLW-0952] Added 935 hold stages at input ports.

The divider is clocked at the root, the earliest point of the tree, and
the cfg registers still land 18.6 ps after the core register mean
(56.7 ps in run 10), against the 15 ps of their schedule row. The cfg tree
from the divider is deeper than the core tree from the root. Closing the
rest needs a faster cfg tree or a later core register mean, and both
change the tree stage, so that the route of this run was not held back
for it.

Global route
------------

Global routing needed 15 extra iterations and ended without overflow
(960,242 um, 11 minutes). The repair that follows gave:

.. code-block:: text

   [INFO RSZ-0094] Found 301 endpoints with setup violations.
       0* | ... | -237.077 | ... | u_status.irq_request$_SDFFE_PN0N_/D
    final | ... |  -34.959 | ... |      5 | u_section6/core_rst_n
   [INFO RSZ-0046] Found 560 endpoints with hold violations.
    final |       3 |     261 |            0 |    +0.1% |   5.077 |   0.000 | ...
   [INFO RSZ-0032] Inserted 261 hold buffers.

Setup ended at -35.0 ps at 5 endpoints, all the core reset into the
partitions (TNS -96.2 ps), and hold was met with its 5 ps margin. That is
at the bar of about -30 ps for detailed routing, which on run 08 gained
setup, so the top went on to detailed routing.

Detailed route
--------------

The router's markers by iteration:

================ ======= ======= ======= ===== ==== ==== ==== ====
iteration        0       1       2       3     4    5    6    7
================ ======= ======= ======= ===== ==== ==== ==== ====
markers          23,339  3,197   2,215   182   39   21   21   0
================ ======= ======= ======= ===== ==== ==== ==== ====

The route took 2 h 57 min at 12 threads, with the machine shared: 45 to
60 minutes for each of the first iterations and about 17 for each
stubborn one. The 21 markers that stayed for two iterations were ten M2
spacing markers between a cfg row gate's clock net and one of its flops,
and a short with end-of-line markers on four signal nets at
(263.5, 114.3) um. The eighth iteration cleared them, so the marker rounds
had nothing to do. Had they stayed, each round would have routed the whole
die again for up to 12 iterations, so the router's block is now written
before the rounds, and the top's rounds route the named nets alone with
every other wire held (review R45).

ECO stage
---------

The ECO stage measured the routed top on its own extraction, one mode
and one corner a session, the four sessions side by side (2 minutes), and
its clock pins' slew at TT before them (2 minutes). The hold endpoints
below the 3 ps margin:

============ ======== ================== =========================================
mode, corner count    worst              endpoint
============ ======== ================== =========================================
func, FF     324      -89.8 ps           ``u_cfg_regs.cfg_rdata[24]``
func, SS     9        -107.7 ps          ``u_cfg_regs.cfg_rdata[24]``
shift, FF    223      -110.0 ps          ``u_rx_demap.rtr_rxd_client[11]``
shift, SS    124      -116.8 ps          ``u_rx_demap.rtr_rxd_client[11]``
============ ======== ================== =========================================

The tree stage and global route had met hold everywhere, so these misses
come from the routed clock. Two leaves were read path by path at FF in
func. The cfg leaf ``clkbuf_leaf_9_cfg_clock_root_out_regs`` (20 flops over
48 um) reaches ``cfg_rdata[24]`` with 77.1 ps of wire, against the core
launch from ``core_read_q[24]`` on a port-register leaf. The port-register
leaf ``clock_port_leaf_76`` drives four flops within 7 um, yet its stage
from ``clock_port_driver_76`` takes 133.1 ps, so that the wire from the
driver to the leaf is far slower than the tree stage estimated. The
crossings from cfg into core (``oh_tx_mgmt_q``, ``rtr_rxd_client``,
``next_client_q``) and back (``cfg_rdata``) are the ones that miss.

The repair added 31 delay stages at input ports and 989 endpoint stages
at 513 endpoints. 60 endpoints were left short of the margin, because their
setup slack at SS left no room for a stage (``rtr_rxd_client`` among them,
down to -116.8 ps). The changed nets were routed alone with every other
wire held (review R44):

.. code-block:: text

   scratch: [INFO FLW-0926] 45557 routed nets held as 828603 special shapes in a window of 40337 um2, 13587 cells and 59125 supply shapes outside it removed, 1983 changed nets to route.
   [INFO FLW-0940] Held route of 1983 changed nets: 1599 wires copied back after 1353.8 s, 35 markers (28 on changed nets) ...
   [INFO FLW-0940] Held route of 66 changed nets: 66 wires copied back after 535.7 s, 2 markers (2 on changed nets) ...
   [INFO FLW-0940] Held route of 4 changed nets: 4 wires copied back after 212.8 s, 2 markers (2 on changed nets) ...
   [INFO FLW-0940] Held route of 3 changed nets: 3 wires copied back after 178.9 s, 0 markers (0 on changed nets) ...

The 384 changed nets without a wire are nets of one pin, which had none
before the ECO either. The first repair session stopped in its first
marker round on a net name with brackets (review R46). Mended, the repair
was run again by hand with the stage's own arguments on the same
measurements, and took 40 minutes: 22.6 for the held route and 15 for the
three marker rounds. The whole stage takes about 45 minutes, where each
whole-die iteration of run 09's ECO took 35 to 39. Run 09's DRT-1231 on an
untouched scan-enable pin did not recur, and its cause was not looked for.

Sign-off and own checks
-----------------------

The whole sign-off run of the top (``signoff run signoff/msl_top.toml
--record``) took 18 minutes and ended:

.. code-block:: text

   FAIL  routing      fail rules/Corner_Spacing/M2: 35 ... M3: 56 ... M4: 2
   FAIL  drc          fail rule/M2.S.6: 27 ... rule/M3.S.6: 37 of 'Min. corner-to-corner spacing ...'
   FAIL  sdc          fail input_delay/func: scan_in[0] ... [0, 0] ns against the mean clock arrival at SS (max above 0)
   OPEN  slack        fail setup/func/SS: -0.39495 ns, u_cfg_regs.read_word_q[0]$_DFFE_PP_/QN to u_cfg_regs.core_read_q[15]$_SDFFCE_PN0N_/D; 38 of 21018 endpoints miss
                      fail hold/shift/FF: -0.067337 ns, ... to u_rx_demap.rtr_rxd_client[9]$_SDFF_PN0_/D; 64 of 21002 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.4163 ns (at most 0.042667), u_clock_reset.divider_q$_DFF_P_/CLK at 0.0534, mean 0.4697
   OPEN  electrical   fail slew/func/SS: 71 pins over; worst u_clock_reset.u_core_clock_mux.u_mux/B2 6.309 ns
   FAIL  gatesim      fail pending/*: nothing fails under the pending row msl_top:gatesim: remove the row
   FAIL  rtl          fail pending/*: nothing fails under the pending row msl_top:rtl: remove the row
   SIGNOFF FAIL msl_top (not signed off): 21 passed; failed: gatesim, rtl, routing, drc, sdc; open: slack, clocks, electrical

Gate-level simulation (22 tests) and the rtl check now pass, and their
pending rows are removed. Bench, equiv, structure, crossings, LVS, power
(136.5 mW on the workload at TT) and IR (1.29% on VDD, 1.27% on VSS) pass.
The causes of the rest, as read from the reports:

- setup: the cfg word select ``read_word_q`` goes through about 1.07 ns
  of read mux into the core read register ``core_read_q`` within one core
  period. The RTL change of review R34 left the select on the crossing.
- hold: the endpoints where setup left the ECO no room for a stage.
- clocks: the divider register, scheduled 416 ps ahead of the register
  mean, is read as a port register; 29 pins over 60 ps of slew at TT sit
  on a leaf that the ECO cloned for slew.
- electrical: the tree stage's port hold stages on ``scan_mode`` end in
  one HB4xp67 that drives both clock muxes and the eight partitions'
  ``scan_mode`` pins (6.3 ns of slew). ``scan_in[0]`` drives the
  divider's SI without the port's input buffer.
- routing and drc: corner spacing of the held ECO route's new wires
  against the nets it held.
- sdc: the scan ports' func windows of ``[0, 0]`` are read against the
  propagated clock, where the early sign-off on ideal clocks passed them.

The own checks on the same layout:

============================== ============ ============ ===========
figure                         limit        run 08       run 11
============================== ============ ============ ===========
core skew across the hierarchy 100 ps       602.9 ps     118.6 ps
core insertion                 595 ps       655.8 ps     540.0 ps
cfg mean after core mean       15 ps        n/r          34.5 ps
scheduled pins from plan (SS)  15 ps        77.6 ps      15.6 ps
hold buffers of cell area      10%          14.34%       6.63%
flat setup, func, SS           0            -255.0 ps    -394.9 ps
flat hold, func, FF            0            -128.1 ps    -24.4 ps
flat hold, shift, FF           0            -195.3 ps    -323.6 ps
============================== ============ ============ ===========

The first target run stopped in the scheduled-pin table on a variable
that its SRAM offset parse had turned into an array, and the flat clock
check counted the transmit SRAMs' clock pins among the unscheduled sinks
(185.8 ps). Both are mended in scripts/targets, and the figures above are
from the runs after the fix. Flat hold in shift misses at the partitions'
first scan flops (``u_section4/u_rx_fifo.write_index_q[0]/SI``, -323.6 ps):
the partition's views are written in func with ideal lane clocks, so the
top does not see the partition's receive tree behind its scan inputs.

Not run in this run
-------------------

The scan shift simulation through every chain of the routed top passed
(``scan_shift: PASS (top)``, 1,309 s in Icarus). ``make handoff-views``
built the partition's views and stopped at the top's GDS, whose
``msl_section`` cell holds 6,342,505 shapes against 3,396,367 in the
partition's own GDS. Read cell by cell, each of the 125 cells that both
GDS hold (standard cells and vias) has its shapes twice in the top's GDS,
so the merge joins same-named cells instead of keeping one. The top's
other views were not built. The partition was not signed off
again, since its database and views are those of run 10.
