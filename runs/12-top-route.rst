.. ===========================================================================
.. 12-top-route.rst : top rebuilt with the fixes read from run 11
.. ===========================================================================

Run 12: the top rebuilt with the fixes read from run 11
=======================================================

This run built the top again from synthesis on the partition signed off in
run 10 (its database and views unchanged), with the fixes read from the
sign-off of run 11 in it: the two-cycle setup window from ``read_word_q``
to the core read register (review R47), the scan ports' func window of 5%
of their period, ``scan_mode`` with an input buffer and a buffer tree at
placement and without port hold stages, and the tree stage's chain order
keeping ``scan_in``'s input buffer (review R48). The stages through the
route ran at 12 threads from commit 48fde56. Its ECO and final stages
add the shift-mode scan inputs on ``scan_clk`` (review R49), the corner
spacing step after the held route (review R51) and the GDS pass (review
R50), from commit 00baf9a.

Trials on run 11's database
---------------------------

Before this run's ECO, the new constraints and sign-off settings were
tried on the routed top of run 11 (a checkout of this run's changes with
run 11's databases; ``signoff run --only sdc,slack,clocks`` into a folder
of its own, and ``scripts/flat_timing/flat.sh timing``):

- setup at SS in func: the worst path moved from -394.9 ps
  (``read_word_q`` into ``core_read_q``, now under its two-cycle window)
  to -44.1 ps (``u_rx_align.frame_calendar`` into
  ``u_rx_demap.rtr_rxd_client[28]``, 13 endpoints);
- sdc: passes but for its pending row, which is removed;
- clocks: port skew 54.6 ps at SS (7 of 1,139 port registers over
  42.7 ps), with the divider register listed as clocked apart; shift port
  skew passes;
- flat timing: hold in shift -24.4 ps at FF (run 11: -323.6 ps; the
  partitions' scan inputs no longer miss), the one left being
  ``u_cfg_regs.phy[9]/SI``; setup in func -47.9 ps at SS, from
  ``ctl_spacing_q[6]`` at the top into ``u_section7/u_rx_framer`` through an
  INVx6 that drives eight partitions (133.8 fF), with the root mux's
  output slew at 272.7 ps on the launch side from ``scan_mode``'s 6.3 ns
  slew on its select;
- the scan outputs of the lane chains, when tried on ``scan_clk`` too,
  missed output hold by up to 299 ps at SS, so they stay on the lane
  clocks.

The router's rule check (``drt::check_drc``, 324 s at 3 threads) found on
run 11's final database 147 corner spacing errors between two signal
nets, sign-off's 93 among them. The held route of their 256 nets took 34
minutes at 3 threads and ended with 14 markers; the trial was then stopped
by the machine's memory (the route stage of this run was in detailed
routing beside it) before its second check.

Tree stage
----------

.. code-block:: text

   [INFO FLW-0897] scan_mode: input buffer for 12 pins, and 4 cells from the repair.
   [INFO FLW-0943] Registers at 407.1 ps, latest partition tap 306.2 ps, partition insertion 168.7 ps: registers go to 484.9 ps.
   [INFO FLW-0917] Slow corner alone: core registers 502.8 ps, cfg registers 602.1 ps; cfg readings here corrected by +32.4 ps.
   [INFO FLW-0946] Divider clocked at 51.2 ps on clock_root_out, cfg registers at 602.1 ps before their delay stages.
   [INFO FLW-0907] Port registers at 492.6 to 531.6 ps, 0 more than 42.7 ps from the register mean 507.9 ps.
   [INFO FLW-0952] Added 662 hold stages at input ports.

The cfg registers land 94 ps after the core register mean at the tree
stage (run 11: 18.6 ps), with the divider already at the root, so no
delay stage can mend it. Read on the tree stage's databases of both runs
(placement parasitics, both corners loaded), the clock pins of the 320
cfg row gates sit 514 ps after the cfg clock root in this run against
428 ps in run 11, and the tree builder's latency balancing of cfg_clk
inserted 100 delay buffers against 38. A trial on this run's placement
that took delay buffers out of the chain ahead of the cfg register tree
while its registers arrived after the gated flops took out two, and left
the cfg mean at 598.3 ps: the gate tree itself is what is slow.

Global route
------------

Global routing ended without overflow (1,034,388 um, 15 minutes). The
repair that follows gave setup -86.9 ps at 4 endpoints, all router
outputs ``rtr_txq_client`` (TNS -194.5 ps), and hold met with its 5 ps
margin (123 buffers). That is past the bar of about -30 ps. The route was
left to run, so that the run's other fixes are judged on a routed top, and
the cause was read instead. The launch clock of
``u_tx_calendar.rtr_txq_client[18]`` comes through ``clock_port_leaf_76``,
which on placement parasitics takes 223.7 ps behind its driver: the port
registers' drivers sit at their taps, up to 236 um from their groups
(71 of 137 groups over 60 um), each driving its long wire with one BUFx4.
Two trials of the tree stage on this run's placement put a BUFx4 every
50 um between driver and leaf. Laid once after the taps were chosen, the
port registers then arrived from 493.5 to 590.7 ps (140 over 42.7 ps
from the mean); laid again whenever a group moved to an earlier tap, from
492.8 to 650.9 ps (162 over): earlier taps lie further away, so a group
that moves gains wire again. The taps need to be chosen with the repeated
wire's delay, or the port registers fed from a tree of their own.

Detailed route
--------------

============ ======= ======= ======= ===== ==== ==== ==== ==== ====
iteration    0       1       2       3     4    5    6    7    9
============ ======= ======= ======= ===== ==== ==== ==== ==== ====
markers      25,191  3,653   2,721   282   45   20   16   16   0
============ ======= ======= ======= ===== ==== ==== ==== ==== ====

The route took 2 h 41 min at 12 threads (run 11: 2 h 57 min) and ended
with 0 markers after ten iterations, so the marker rounds had nothing to
do.

ECO stage
---------

The stage ran at 14 threads from 18:33 to 19:47, final stage included.
The slew measurement at TT found 133 clock pins over 50 ps, and the four
hold and setup measurements (4 minutes, side by side):

============ ====================== =========================================
mode, corner endpoints below 3 ps   worst
============ ====================== =========================================
func, FF     24                     -276.0 ps ``u_cfg_regs.cfg_rdata[15]``
func, SS     24                     -332.3 ps ``u_cfg_regs.cfg_rdata[15]``
shift, FF    93                     -209.9 ps ``u_cfg_regs.cfg_rdata[15]``
shift, SS    18                     -210.6 ps ``u_cfg_regs.cfg_rdata[15]``
============ ====================== =========================================

Setup at SS in func had 3,289 endpoints below the 300 ps window, the worst
``u_status.irq_request`` at -307.5 ps. Both come from the cfg tree. Read
path by path on the ECO's own extraction at SS, the core read register
``core_read_q[15]`` is clocked at 414.4 ps and ``cfg_rdata[15]`` at
856.6 ps: the cfg clock passes the 13 latency-balancing buffers of the
tree builder (``delaybuf_87`` to ``delaybuf_99``, 508.0 ps at the cfg
register tree's root), then ``clkbuf_1_0_0_cfg_clock_root_out_regs``
164.6 ps behind the tree's first buffer, whose net carries 52.2 fF, and
leaf 10's net, 50.1 fF for 20 flops, reaches ``cfg_rdata[15]`` with
297.9 ps of slew and 97.2 ps of wire. The crossings in both directions
then miss by about 300 ps: hold from core into cfg, setup from cfg into
core (``events_clear[12]`` into ``irq_request``, launched at 806.4 ps).

The repair cloned 12 leaf buffers for clock slew, added 113 delay stages
at input ports and 194 endpoint stages at 88 endpoints, with 29 endpoints
left short of the margin (the ``cfg_rdata`` bits among them, each given
the six stages that its setup allowed of up to 23 wanted). The held route
of the 926 changed nets took 13 minutes and three held marker rounds
about 25 (31, 7 and 9 nets). The repair session took 43 minutes.

The corner spacing step (review R51) then found 96 corner spacing errors
between signal nets on 182 nets (95 s), routed those nets again with
every other wire held (9 minutes, 2 markers), and found the same 96
errors on its second and third checks: routing both nets of each error
again left every error in place, so the router does not see these errors
at all, held or not. The step took 23 minutes and changed nothing that
its check reads. The GDS pass kept one copy of the 125 cells that the
partition's GDS shares.

Sign-off
--------

The whole sign-off run of the top (``signoff run signoff/msl_top.toml
--record -j 12``) took 15 minutes and ended:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 61 pins over; worst eco_clock_8/A 0.7911 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.31354 ns, u_cfg_regs.events_clear[12]$_SDFF_PN0_/QN to u_status.irq_request$_SDFFE_PN0N_/D; 94 of 21018 endpoints miss
                      fail output_setup/func/SS: -0.005454 ns, u_tx_calendar.rtr_txq_client[18]$_DFF_P_/QN to rtr_txq_client[18]
                      fail hold/func/SS: -0.3305 ns, u_cfg_regs.core_read_q[1]$_DFFE_PN_/QN to u_cfg_regs.cfg_rdata[1]$_SDFFE_PN0P_/D; 27 of 21002 endpoints miss
                      fail hold/shift/FF: -0.25199 ns, u_cfg_regs.core_read_q[1]$_DFFE_PN_/QN to u_cfg_regs.cfg_rdata[1]$_SDFFE_PN0P_/D; 79 of 21002 endpoints miss
   FAIL  lvs          fail shorts: 2 shorts: _20777_ to u_cfg_regs.g_map[1].g_row[48].u_row_gate.gated_clk, _21081_ to u_cfg_regs.g_map[2].g_row[75].u_row_gate.gated_clk
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.072915 ns (at most 0.042667), u_tx_calendar.rtr_txq_client[18]$_DFF_P_/CLK at 0.5325, mean 0.4596; 20 of 1139 port registers over
                      fail port_skew/func/SS/cfg_clk: 0.37082 ns (at most 0.085334), u_cfg_regs.write_strobe_q[0]$_DFFE_PP_/CLK at 0.9682, mean 0.5974; 71 of 73 port registers over
                      fail slew/func/TT: 259.27 ps (at most 60), u_cfg_regs.read_wait_q$_SDFF_PN0_/CLK; 46 of 7170 pins over
   PASS  sdc          37 of 37 items passed
   OPEN  routing      fail rules/Corner_Spacing/M2: 16 ... M3: 52 ... M4: 1; fail rules/Short/M2: 2
   OPEN  drc          fail rule/M2.S.6: 10 ... rule/M3.S.6: 45 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   SIGNOFF FAIL msl_top (not signed off): 23 passed; failed: lvs; open: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, placement, design, structure, grid, equiv, parasitics,
corners, crossings, coverage, macros, bench, gatesim, power (136.97 mW on
the workload at TT), ir (1.43% on VDD, 1.36% on VSS, against the top's
2%), rtl, exceptions, constrained, sdc, mutants, levels and goals. The
failures against run 11:

- sdc passes with the scan ports' 5% window, and ``scan_mode`` and
  ``scan_in[0]`` are gone from electrical (reviews R48).
- slack and clocks are worse: the cfg tree (above) costs about 300 ps at
  every crossing, and the port skew of cfg_clk (370.8 ps) and the clock
  slew (259.3 ps at TT on the cfg register tree's leaves) follow it. The
  core port skew (72.9 ps, 20 of 1,139 port registers over 42.7 ps) comes
  from the port-register leaves behind long unrepeated wires.
- electrical: the inputs of the leaf buffers that the ECO cloned for clock
  slew see up to 0.79 ns of slew at SS.
- lvs fails on two M2 shorts that the ECO's third held marker round left
  between cfg row gate clock nets and signal nets (8 markers at its end);
  the stage went on. Its pending row was written after this run.
- routing and drc: the router's rule check found 47 corner spacing errors
  between signal nets on the detailed route's own database, before the
  ECO and with 0 router markers, and 96 after the ECO; routing both nets
  of each again left all 96. The router does not keep this rule, so the
  held route is not its cause, as run 11's record supposed.

The layout picture of the README is this run's GDS after the GDS pass.

Own checks
----------

On the same databases, after the sign-off run (whose extraction they
read):

============================== ============ ============ ============
figure                         limit        run 11       run 12
============================== ============ ============ ============
core skew across the hierarchy 100 ps       118.6 ps     115.4 ps
core insertion                 595 ps       540.0 ps     533.3 ps
cfg insertion                  715 ps       588.2 ps     980.9 ps
cfg mean after core mean       15 ps        34.5 ps      137.6 ps
scheduled pins from plan (SS)  15 ps        15.6 ps      22.9 ps
hold buffers of cell area      10%          6.63%        5.83%
flat setup, func, SS           0            -394.9 ps    -313.5 ps
flat hold, func, FF            0            -24.4 ps     -318.1 ps
flat hold, shift, FF           0            -323.6 ps    -252.0 ps
flat setup, shift, SS          0            +147.6 ps    +164.8 ps
============================== ============ ============ ============

(``make check-targets-top`` and ``make check-flat`` at 4 threads each.)
The flat figures now equal sign-off's: the partitions' scan inputs no
longer miss in shift, and every miss is at the core and cfg crossings.
Each partition's registers spread over 53.4 ps and lie 2.2 to 8.8 ps
after the top's register mean; the top's own registers spread over 115.4
ps (417.9 to 533.3 ps), the latest a port register (``ctl_phy_q[23]``).
The receive SRAM of the eighth column lands 22.9 ps late and the transmit
SRAMs of the seventh and eighth 7.4 and 13.2 ps late, the other 21 pins
within 15.8 ps. The scan shift simulation through all 26 chains of the
routed top passes (``scan_shift: PASS (top)``, 1,138 s).

Hand-off views
--------------

``make handoff NUM_CORES=4`` on this run's databases built the views of
both levels and read them back: ``handoff check msl_section: PASS`` and
``handoff check msl_top: PASS`` (the top in 346 s). The top's GDS check
now finds the partition's cell in the top holding its own 3,396,367
shapes (run 11: 6,342,505), so the hand-off stops no longer. The top's
stand-alone shift SDC read with the FF extraction gives a worst hold of
-252.0 ps, sign-off's figure.

Next
----

- cfg tree: the 320 row gates' subtree and the tree builder's balancing
  buffers decide the cfg landing; build the gate subtree to a latency
  (bigger buffers, or the gates on taps of their own) and balance the
  register tree to it by measurement after the gate subtrees are taken
  out, then land the whole cfg tree on the core mean with the divider at
  the root.
- port registers: choose each group's tap with the repeated wire's delay,
  or give the port registers a tree of their own, trimmed to the mean.
- shift mode: delay the cfg clock mux's scan input by the measured
  difference of cfg against core between the modes (83.6 ps at FF, 150.8
  ps at SS on run 11).
- ECO: stop the stage when the held marker rounds end with markers (two
  shorts passed into the GDS); clone slow clock leaves before the hold
  measurement, with the clone's input net sized for slew.
- corner spacing: the router does not keep the rule; find whether a
  setting of the router or of the technology view makes it do so.
