.. ===========================================================================
.. 25-top-rebuild.rst : the top's layout from the mended RTL, taken up again
.. ===========================================================================

Run 25: the top's layout from the mended RTL, taken up again
============================================================

The aim of this run is the top's layout of the mended RTL (commit
``341792f``) through its final stage with the shorts step of commit
``734dee5``, then the top's sign-off in func and shift and the own checks.
It runs the committed flow of commit ``e6d950a`` from the build folder
that run 24 left (the partition's stages to its detailed route,
``route.done``), at the pinned thread counts, on a 15-core 2.00 GHz Xeon
with nothing else running but the partition's sign-off. No file of the
flow changed for this run. Every stage took its inputs by content: the
stage hashes of the partition's synthesis to route equalled the stored
ones, so none of those stages ran again.

Partition
---------

``make views-section NUM_CORES=14`` (18:43 to 20:43) ran the partition's
ECO, final stage and views. Its routed database has run 10's checksum
again (``6_final.odb``, md5 ``358e71d2cb0f``). The ECO took most of the
two hours; on the machine of run 23's rebuild at commit ``ab5b140`` the
same stages took 52 minutes.

Its sign-off (``nice -n 19 signoff run signoff/msl_section.toml -j 1``,
20:43 to 22:25, beside the top's stages):

.. code-block:: text

   figures: bench_tx_blocks_per_cycle=5.3326 bench_rx_blocks_per_cycle=5.333 synth_cells=10103 die_area_um2=3433.9 core_area_um2=3149.3 cell_area_um2=2213.5 wire_length_um=63545 power_mw=4.0787 period_ns=0.85333 setup_slack_ns=0.054762 hold_slack_ns=0.001721 timed_endpoints=14386 exceptions=24 excepted_endpoints=640 max_delays_ns=5.8533
   SIGNOFF PASS msl_section: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make check-targets-section NUM_CORES=1`` on it (33 s):

.. code-block:: text

   PASS hold buffers 2260 cells, 164.8 of 2213.5 um2, 7.44% of cell area (under 8%)
   PASS SLVT 1390 of 13577 cells, 10.2% (at most 28%)
   PASS starting utilization 58.1% (1828 of 3149 um2, 58% +/- 2)
   PASS tx_clk at 96 sinks: insertion 118.4 to 128.3 ps, skew 9.9 ps (skew at most 80.0, insertion at most 350)
   PASS rx_clk at 1073 sinks: insertion 241.7 to 253.5 ps, skew 11.8 ps (skew at most 80.0, insertion at most 350)
   targets msl_section: PASS

These are run 23's figures.

Top
---

``make place-top NUM_CORES=12`` (20:43 to 20:55) placed 33,281 cells
(3.2% SLVT, 0 placement violations, +14.8 ps of setup on core_clk at SS
with ideal clocks). ``make final-top NUM_CORES=14`` then built the clock
tree (20:55 to 21:23; 557 hold stages at input ports, scan chains of
5,350 and 1,812 flops) and the global route (21:23 to 21:48; no
overflow, 927,383 um, 115 hold buffers). These equal run 23's figures.
The detailed router (``5_2_route_drt.log``) began at 21:49.

The detailed router
-------------------

The router's iteration 0 ended with 24,633 markers, as in run 23,
after 68 minutes (``5_2_route_drt.log``: ``elapsed time = 01:08:22``);
run 23's rebuild at commit ``ab5b140`` took 27 minutes for it, and run
23's first machine 72. On that first machine the whole router took 5 h
47 min, so at this pace it would end after this session. The router
writes its database only when it ends (``drt.done``), so a router that
the session's end stops leaves nothing, and the next build starts the
router again from the global route's database (``grt.done``).

Stage times
-----------

=========================== ====================== ==========================================
stage                       time                   note
=========================== ====================== ==========================================
partition, ECO to views     18:43 to 20:43         14 threads; md5 ``358e71d2cb0f``
partition, sign-off         20:43 to 22:25         ``-j 1``, beside the top's stages
partition, target check     22:29                  33 s, one thread
top, synthesis to placement 20:43 to 20:55         12 threads
top, clock tree             20:55 to 21:23         14 threads
top, global route           21:23 to 21:48         no overflow, 927,383 um
top, detailed router        from 21:49             24,633 markers after iteration 0 (68 min)
=========================== ====================== ==========================================

Not reached
-----------

The router's end, the route stage, the ECO, the final stage with the
shorts step of commit ``734dee5``, the top's sign-off in func and shift,
its own checks (targets, flat timing, scan shift), the gate-level
simulation of its final netlist, the hand-off views and the layout
picture. The top's global-route timing was not read in this run. The
shorts step's wider rounds have still not run on the top.
