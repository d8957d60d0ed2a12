.. ===========================================================================
.. 20-top-signed-off.rst : the top signed off
.. ===========================================================================

Run 20: the top signed off
==========================

This run is run 19's ECO database taken through the final stage of commit
9fe0d03 (reviews R67, R68, R69): the stages behind the final stage's
slew buffers count their hold readings 40 ps lower, a net that a router's
report names with a macro is routed within the box of its cells, and the
corner patches take wire ends up to 45 nm from an error where none lies
within 30 nm. Only the final stage's inputs changed, so ``make final-top
NUM_CORES=14`` ran that stage alone on the build folder of run 19; the
ECO's database (``5_route_eco.odb``) is run 19's. Sign-off with
``--record`` (``signoff run signoff/msl_top.toml --record -j 12``), with
the pending rows for slack and routing taken out before it.

Lines of the run
----------------

Final stage (18:33 to 19:34, 61 minutes):

.. code-block:: text

   [INFO FLW-0833] Final-stage readings: 11976 endpoints below 50 ps of hold at SS or FF, 82 of them below 6 ps, 26 nets over 300 ps of slew at SS, 137 port-register leaves.
   [INFO FLW-0846] 26 nets over 300 ps of slew buffered beside their driver, 0 left.
   [INFO FLW-0847] 26 endpoints behind the slew buffers, 3 of them below 50 ps of hold in the readings.
   [INFO FLW-0838] 88 stages: 84 endpoints staged, 1 path starts staged, 0 endpoints short of the margin.
   [INFO FLW-0849] 4 stages at port-register leaves.
   [INFO FLW-0873] 7 partition reset pins below 10 ps of setup, 1 branch buffers moved.
   [INFO FLW-0878] 8 nets of the ECO's markers routed again, 0 cells moved clear of a macro.
   [INFO FLW-0881] Net eco_gate_enable_1_out routed within its box (47.31 110.58) to (95.76 115.14) um, M2 to M6.
   [INFO FLW-0940] Held route of 634 changed nets: 250 wires copied back after 1092.9 s, 18 markers (11 on changed nets)
   [INFO FLW-0940] Held route of 25 changed nets: 25 wires copied back after 637.6 s, 8 markers (0 on changed nets)
   [INFO FLW-0940] Held route of 10 changed nets: 10 wires copied back after 617.9 s, 7 markers (2 on changed nets)
   [INFO FLW-0881] Net net15360 routed within its box (71.25 104.31) to (100.32 119.13) um, M2 to M4.
   [INFO FLW-0940] Held route of 6 changed nets: 6 wires copied back after 279.5 s, 3 markers (0 on changed nets)
   [INFO FLW-0894] Rule check 0: 0 shorts between signal nets, on 0 nets; 307 corner spacing errors between signal nets; 94 s.
   [INFO FLW-0934] 5_route.odb from corner round 3: 31 corner spacing and 17 other errors between two nets (the ECO's database: 307 and 17).

``eco_gate_enable_1_out``, the net that shorted the SRAM ``u_tx_buffer1``
in run 19, left no marker in the first held route; ``net15360``, named
with a macro in the second marker round's report, was routed within its
box in the third. The corner patches found an end for every error (307
of 307); the M4 error of runs 17 and 19 is not among the 31 left in the
router's rule check.

Sign-off
--------

``SIGNOFF PASS msl_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record`` (13 minutes, 19:34 to 19:46; the partition's
signed-off run of run 10 in the build folder).

============== ================================================== ==================================================
check          run 19                                             run 20
============== ================================================== ==================================================
setup, SS      met, +13.2 ps (``core_rst_n`` into partition 7)    met, +13.2 ps (the same)
hold           -8.1 ps shift FF and -2.8 ps func FF at            met, +1.3 ps at FF in both modes
               ``ctl_phy_q[39]`` and ``ctl_group_q[0]``           (``g_map[1].g_row[73].row_q[4]/SI``); +14.2 ps
                                                                  at SS
clocks         met: clock-pin slew 55.3 ps at TT, core port       met: the same figures
               skew 26.3 ps at SS
electrical     met (worst 0.309 ns)                               met (worst 0.309 ns)
routing        1 short (``eco_gate_enable_1_out`` and the         met: 0 shorts, 0 rule errors, 0 opens
               SRAM ``u_tx_buffer1``), 1 corner spacing (M4)
drc            met                                                met
lvs, IR, power pass, 1.41% / 1.35%, 136.38 mW                     pass, 1.41% / 1.35%, 136.38 mW
============== ================================================== ==================================================

Own checks on the same databases
--------------------------------

``make check-targets-top`` (the chain's run): hold buffers 2,870 cells,
4.90% of cell area, SLVT 3.2%, channels 12.00 um: met; scheduled pins
within 16.1 ps of plan (missed, limit 15), as in run 19.

``make check-flat``, clocks (func at SS): core insertion 519.9 ps and cfg
insertion 518.2 ps met; core skew across the hierarchy 108.1 ps (missed,
limit 100), from 411.8 ps (``u_tx_buffer1.g_entry[2].entry_q[11]``) to
519.9 ps (``u_status.rx_mgmt[1]``); the cfg registers 15.6 ps after the
core register mean (missed, limit 15); lane clocks met. The final stage
adds no clock cell on these paths other than the four port-leaf stages
of run 19, so these figures equal run 19's to 0.1 ps (cfg insertion
518.3 ps there).

``make check-flat``, timing: setup at SS in func -19.7 ps at 3 endpoints
(``u_section7/u_tx_prefetch.fill_slot_q/D``, ``u_section7/u_tx_prefetch.held_q[0]/D``
at -16.0 ps and ``u_section6/u_tx_prefetch.fill_slot_q/D`` at -1.1 ps);
hold at FF in func +1.3 ps (met; run 19: -2.8 ps); setup in shift
+179.5 ps (met); hold at FF in shift -11.1 ps at 2 endpoints
(``u_section6/u_rx_fifo.write_index_q[0]/SI`` the worst). These shift
readings precede the check of review R71. With every endpoint timed
(section "Flat timing with every endpoint timed" below), setup in shift
reads +155.6 ps and hold at FF in shift -0.8 ps at 1 endpoint.

The worst flat setup path, reported in a session of its own on the same
extraction: ``u_clock_reset.stop_seen_q`` (clocked at 475.9 ps by the
root registers' leaf) through the top's reset branch (``_32336_``, two
rebuffers of 36.3 and 85.9 ps, ``_32338_`` OR3x4 81.6 ps,
``again_reset_0``, three buffers) reaches ``u_section7/core_rst_n`` at
948.6 ps; inside the partition its input buffer ``input53`` (BUFx2, 17
loads, 140 ps of slew) takes 132.1 ps, and an AND2 and an OA21 bring the
data to ``fill_slot_q`` at 1216.4 ps against 1196.7 ps required. Sign-off
times the same pin through the partition's view at +13.2 ps; the 33 ps
between the two is the partition's path from its pin as the view models
it.

Scan shift simulation of the top (``scripts/scan_shift/scan_shift.sh``,
991 s in Icarus): ``scan_shift: PASS (top)``.

Hand-off views
--------------

``make handoff NUM_CORES=8`` (19:50 to 20:01) built the views of both
levels from this run's top and run 10's partition at commit f5c1a00, with
the runs table's row for this run edited in the work tree while it ran
(the manifest says ``-dirty``), and read each back: ``handoff check
msl_section: PASS``, ``handoff check msl_top: PASS``. The top's
stand-alone SDC reads worst slack +13.2 ps (max) and +14.2 ps (min) in
func at SS, and +412.0 ps and +6.1 ps in shift at FF, with the hand-off
SPEF.

Release bars
------------

On the same build folder (run 10's partition, this run's top), at commit
59d27a2 with edits to the documents and to the own checks' rows of
``signoff/pending`` in the work tree, the release bars were run at each
level, the partition first (its run folder is the one that the top's
levels check reads):

.. code-block:: text

   $ signoff run signoff/msl_section.toml --release -j 12     (20:06 to 20:11)
   SIGNOFF PASS msl_section: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   $ signoff run signoff/msl_top.toml --release -j 12         (20:11 to 20:23)
   SIGNOFF PASS msl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks compared the run's figures with ``runs/signoff.csv``
and passed. These runs are not the release run of release 1.0, which is
``make signoff`` and ``make handoff`` from a fresh clone with an empty
build folder; that has not been run.

The scheduled pins at FF (the target check's schedule part in a session
of the fast corner on sign-off's FF extraction, with the partition's
offset from its fast view; core register mean 299.3 ps): partition pins
-93.1 to -84.8 ps for -104.2, transmit SRAMs -55.8 to -42.8 ps and
receive SRAMs -29.1 to -16.5 ps (their offsets are planned at SS).

Flat timing with every endpoint timed
-------------------------------------

A comparison of flat and view-based timing at every input pin of the
eight copies (review R70) found that the flat check had read the flow's
sequential libraries, whose clock gates pass no edge in shift mode, and so
left 32,176 endpoints untimed there (review R71). ``make check-flat
NUM_CORES=3`` on the same databases, with the check of review R71, reads:

========================= ===================== =========================
session                   before review R71     every endpoint timed
========================= ===================== =========================
setup, func, SS           -19.7 ps (3)          -19.7 ps (3)
hold, func, FF            +1.3 ps               +1.3 ps
setup, shift, SS          +179.5 ps             +155.6 ps
hold, shift, FF           -11.1 ps (2)          -0.8 ps (1)
========================= ===================== =========================

The shift sessions disable the D checks of 34,371 scan flops whose SE is
held at 1. ``make check-flat-bad-coverage`` (the shift session at FF with
the flow's own libraries) fails as it must, on 30,976 unconstrained
endpoints.

Open after this run
-------------------

- Flat timing: setup -19.7 ps inside partitions 7 and 6 through
  ``core_rst_n`` (the partition's view times that pin 33 ps more
  leniently than the flat path). Hold in shift -0.8 ps at 1 endpoint with
  every endpoint timed (review R71, -11.1 ps before), the first scan
  input of partition 6's receive lane domain, whose scan clock arrives
  through the top's scan-clock wiring about 300 ps after the core
  register mean.
- Targets: core skew 108.1 ps, scheduled pins 16.1 ps, cfg landing
  +15.6 ps.
