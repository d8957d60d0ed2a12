.. ===========================================================================
.. 10-partition-rebuild-top-tree.rst : partition rebuilt, top tree and GRT
.. ===========================================================================

Run 10: the partition rebuilt, the top's tree and global route reworked
=======================================================================

This run rebuilt the partition at its frozen outline with the scan enable
buffered at placement, signed it off, and took the top through three tree
stages and two global-route trials to find the causes of its clock, hold
and setup misses before the next full build. The top has not been routed
in this run and has no new sign-off run.

Partition
---------

The outline is now fixed at 34.56 x 99.36 um in the floorplan script
instead of following each synthesis:

.. code-block:: text

   [INFO FLW-0921] Cells 1826.3 um2 after scan, core 32.400 x 97.200 um (58.0% utilization), die 34.560 x 99.360 um
   [INFO FLW-0941] Scan enable repair added 321 cells.

The placement's repair, run again with the scan enable's case analysis
released (review R37), built its buffer tree of 321 cells before the clock
tree. Detailed routing ended with 0 markers in 30 minutes at 8 threads.
The routed-database ECO added 136 port delay stages. Its detailed route
stopped once with DRT-1231 on an SI pin that it had not touched, and the
retry that destroys that net's wires went through. It then stayed at 218
markers through 12 iterations and three marker rounds. All of them are the
double spacing of the tree builder's root nets against the M2 rails,
wider than the deck's own rule, and sign-off's DRC passes.

The partition's first whole sign-off run of the rebuild (``signoff run
signoff/msl_section.toml --record``) ended ``SIGNOFF FAIL msl_section`` on one item:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
        fail output_hold/shift/FF: -0.0049 ns (at least 0), u_tx_fifo.read_data[21]$_SDFF_PP0_/QN to lane_tx_data[21]; 12 of 335 endpoints miss
   figures: setup_slack_ns=0.076503 hold_slack_ns=-0.0049 die_area_um2=3433.9 cell_area_um2=2207.5

In shift mode the transmit lane outputs count from the mean of every
scan_clk register, which the receive tree sets, and the transmit read
registers lead it (review R42). The ECO now stages every endpoint below
3 ps of hold, output ports among them, as the top's does. Its second pass
added 82 endpoint stages, and the second whole sign-off run passed slack
(36 of 36, setup +53.2 ps, hold +1.7 ps), DRC and LVS, but failed on the
netlist:

.. code-block:: text

   FAIL  structure    fail loop: 28 combinational loops ... (eco_endpoint_29), (eco_endpoint_30) ...
                      fail drivers: 28 nets with drivers that can fight ...: lane_tx_data[0], lane_tx_data[13] ...
   FAIL  equiv        fail outputs: 28 of 363 outputs differ from the synthesised netlist: lane_tx_data[0] ...
   FAIL  gatesim      11 of 22 items passed
                      fail final/test=workload: ... ERROR 45000 ps cycle 53: lane 0: block 01c78f5fbd7bfbe7c where the error block ... was due
   SIGNOFF FAIL msl_section (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, power, ir

Power and IR drop stopped with an error, because their workload run on the
final netlist failed in the same way. The endpoint stages at output ports
had moved each port onto a new net and
left its old net, named after the port, on the driver, so the written
netlist joined both under one name (review R43). The stages at a port now
go between its driver, moved onto a new net, and the port's own net. On
the same database and measurements the 82 stages leave every port on its
own net with one driver. On the third ECO, with the fix (commit
``9787571``), the whole sign-off run passes once the two pending rows that
it left empty are removed:

.. code-block:: text

   PASS  slack, equiv, rtl, structure, gatesim (22 of 22), drc, lvs, power, ir, mutants, ...
   figures: setup_slack_ns=0.054762 hold_slack_ns=0.001721 cell_area_um2=2213.5 die_area_um2=3433.9
   SIGNOFF PASS msl_section: 27 passed

On the same database ``make check-targets-section`` passes (hold buffers
7.44% of cell area, tx_clk skew 9.9 ps and rx_clk skew 11.8 ps at 128 and
254 ps of insertion) and the scan shift simulation passes its three chains. The router of each ECO
pass stopped once with DRT-1231 on ``u_tx_fifo.g_row[3].row_q[62]/SI`` and
went through on the retry, and stays at 214 to 220 markers of the tree
builder's root-net spacing.

Top: tree stage
---------------

The top was synthesized from the RTL with the core read register (review
R34) and taken through its tree stage three times. The first two passes
share one placement; the third is a fresh build of the current flow from
synthesis, on the partition's views of its first ECO.

========================================= =========== ============ =========== ===========
figure (tree stage, slow, placement RC)   run 09      first pass   second pass third pass
========================================= =========== ============ =========== ===========
port and crossing registers over 42.7 ps  17 of 1,221 0 of 1,672   0 of 1,672  0 of 1,672
hold buffers (hold*)                      3,701       1,999        1,922       1,908
  of them on scan inputs                  1,651       319          233         n/r
  of them on the transmit SRAM writes     about 1,950 1,650        1,652       n/r
cfg registers after the core mean         n/r         +86.9 ps     +56.7 ps    +56.7 ps
root registers against the mean           n/r         -24.3 ps     -24.3 ps    -38.1 ps
worst hold after the repair (FF)          n/r         -138.9 ps    +5.0 ps     +5.0 ps
worst setup after the repair (SS)         -123.0 ps   -3.5 ps      -3.5 ps     +0.3 ps
========================================= =========== ============ =========== ===========

The first pass had the chains stitched again leaf by leaf after the tree
(review R39), the transmit SRAMs scheduled 100 ps early (review R40), the
core registers at the cfg_clk crossings on leaves of their own at the
register mean, and the cfg readings corrected by a probe of the slow
corner alone (review R41):

.. code-block:: text

   [INFO FLW-0917] Slow corner alone: core registers 505.5 ps, cfg registers 592.4 ps; cfg readings here corrected by +32.3 ps.
   [INFO FLW-0915] 1220 port registers and 452 core registers at the cfg_clk crossings.
   [INFO FLW-0907] Port registers at 493.3 to 533.1 ps, 0 more than 42.7 ps from the register mean 510.6 ps.
   [INFO FLW-0910] Scan chain 0: 5351 flops on 534 leaves, 535 leaf changes along the chain.

Its one remaining hold miss was the divider register's chain successor,
clocked about 450 ps after it (-138.9 ps at FF after four hold buffers).
The second pass puts a lockup latch there, and hangs the flops of the
register map's 320 row gates on the gates themselves, without the tree
builder's two buffer levels (1,280 buffers), which took the cfg registers
30 ps closer to the core mean:

.. code-block:: text

   [INFO FLW-0920] 320 cfg clock gates drive their flops directly; 1280 tree buffers removed.
   [INFO FLW-0918] Lockup latch between u_clock_reset.divider_q$_DFF_P_ and u_clock_reset.stop_seen_q$_DFF_P_.
   [INFO FLW-0917] Slow corner alone: core registers 505.5 ps, cfg registers 562.2 ps; cfg readings here corrected by +32.3 ps.

The cfg registers still land 56.7 ps after the core register mean with the
divider clocked at the root, so the cfg tree itself is deeper than the core
register mean (review R41, open). The scheduled pins landed within 7 ps of
plan on placement parasitics:

=================== ========= =====================
pins                planned   landed (first pass)
=================== ========= =====================
partition core_clk  -168.7    -166.6 to -168.9
transmit SRAM clk   -100.0    -104.6 to -106.9
receive SRAM clk    -60.0     -57.9 to -60.2
=================== ========= =====================

At FF the transmit SRAMs land only 23 ps before the register mean, and the
entry registers on their gated branches 48 ps before it, so the write
buses still take about one hold buffer a bit (1,652 of them). This is the
known cost of hold on the 256-bit buses (review R40). By class, the hold
buffers of the second pass were (scripts/analysis/hold_classes.tcl):

========================================== ======= ==========
class                                      buffers um2
========================================== ======= ==========
transmit buffer registers to SRAM writes   1,652   168.6
scan inputs (all sources)                  233     23.5
receive buffer and demapper paths          25      2.5
other                                      12      1.5
========================================== ======= ==========

Top: global route
----------------

With the clock nets held to M5 to M7, the first global-route trial ran into
overflow over the register map (capacity 20, usage 204 on some tiles),
where the map's 960 gated clock nets had to turn on M6 alone. It was
stopped. The second and third trials, with the clock nets on M4 to M7 and
double spacing on the branch nets, routed without overflow after 21 and
15 extra iterations. After the repair that follows global routing:

============================ ========================== ==========================
figure (global route)        second trial               third trial
============================ ========================== ==========================
overflow                     0                          0
wire length                  974,778 um                 969,719 um
setup WNS, SS                -39.9 ps, 8 endpoints      -7.9 ps, 3 endpoints
hold WNS, FF                 met                        -5.7 ps, 2 endpoints
hold buffers, share          320.0 um2, 5.46%           313.7 um2, 5.37%
============================ ========================== ==========================

In the second trial the core reset into the far partitions started at root
registers that this reading put 44 ps after the register mean, and ran
about 560 ps of gates and wire to ``u_section7/core_rst_n`` (-46.7 ps in a
session of the slow corner). With the root registers tapped 40 ps before
the mean (third pass) the miss fell to 7.9 ps, still on the partitions'
``core_rst_n``. The two hold misses of the third trial are at transmit
buffer block registers (``u_tx_buffer0.block_q[45]``), which the ECO
stage's endpoint stages are for. At -7.9 ps of setup and no overflow, the
third trial is within the bar for detailed routing (about -30 ps at
global route).

Not run
-------

No detailed route, ECO or sign-off run of the top was made in this run.
The build of the top on the partition's final views (run 11) was started
at its end. Flat timing and the own target checks were not run on a new
top.
