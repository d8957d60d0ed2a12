.. ===========================================================================
.. 23-top-rtl-mends.rst : the top laid out again from its mended RTL
.. ===========================================================================

Run 23: the top laid out again from its mended RTL
==================================================

Four faults of the top's RTL were mended at commit ``341792f``, after
release 1.0 (specification section 1, freeze table). Each breaks a rule
of the specification, the interface description or the AMBA AXI reset
rule with legal input:

- ``msl_tx_calendar`` registered SWITCH_REJECT and ``msl_status``
  registered it again, so a read of EVENTS accepted with a refused SWITCH
  write missed it. The reject now comes from the strobe and the switch
  state in the cycle in which the strobe acts.
- ``msl_rx_demap`` held a beat's client, used and error bits in the first
  cycle of a core reset. They are now reset with ``rtr_rxd_valid``.
- ``msl_rx_align`` made no decision for a frame-start read that met an
  alignment restart in its read cycle or the cycle before, so the read's
  beats left with the old receive map. Every read whose entries 0 are all
  frame starts now decides C, and CR and CA are taken only while the group
  stays aligned, since the restart clears them.
- ``msl_clock_reset`` could power up with its stop registers and divider
  at 1 and hold ``cfg_clk`` high through the whole power-up reset, so the
  AXI outputs kept their power-up values. The divider now runs through
  every reset and takes its phase in the first cycle after a double reset.
  A held divider cannot be made safe by a reset of its own: any register
  without one can power up in the held state.

The partition does not change. This run rebuilds it from the committed
files and lays the top out again from synthesis.

Tests
-----

Each mend has a test that fails on the RTL before ``341792f`` and passes
on it:

=============================== ================================ =============================================
fault                           test                             on the RTL before the mend
=============================== ================================ =============================================
SWITCH_REJECT read late         top bench, ``cfg_events``        ``EVENTS read with a refused SWITCH write
                                                                 returns 00000000, expected 00000200``
client and used in a core reset top bench, ``reset_core`` and    ``between beats client 74ceb110 used fe
                                ``reset_cfg_and_all``            error 00 in a core reset``
decision skipped at a restart   top bench, ``rx_decide_restart`` six errors, e.g. ``SWITCH.RX_C register 010
                                (new run); unit bench of         reads 00000003, expected 00000004``; the
                                ``msl_rx_align``                 unit bench fails 13 checks
cfg outputs at power-up         unit benches of                  ``FAIL cfg outputs 0 in the power-up reset
                                ``msl_clock_reset`` and          from its second core edge (62 cycles
                                ``msl_top_smoke``, from the stop not)``; the clock unit fails 30 checks
                                registers and divider set to 1
=============================== ================================ =============================================

The top bench cannot set registers inside the design, so for the fourth
fault it judges the cfg outputs at 0 from the second core edge of every
double reset, power-up included; sign-off's gate-level simulation runs it
from all-ones and random starts. The bench now has twelve runs at both
levels. ``signoff run signoff/msl_top.toml --only
lock,design,bench,coverage,mutants`` at commit ``0886fd8`` passed: 12 of
12 runs, 100% of 923 lines and 378 branches, 30 of 30 and 20 of 20
mutants caught.

The four-state reset check cannot resolve a divider that runs from an
unknown state, so it judges ``cfg_clk_out`` and the cfg outputs from the
first known divider edge of the power-up reset and again in a
``rst_cfg_n`` reset alone (specification section 16.3). ``make
check-xprop`` passes at both levels and ``make check-xprop-bad`` fails
both of its bad inputs.

The hold-buffer count of the target check now counts every buffer and
delay cell added after placement off the clock nets, whichever step added
it (specification section 16.3). ``make check-targets-bad`` fails on its
new bad input, 2,641 BUFx2 stages under a name that no step uses:

.. code-block:: text

   FAIL hold buffers 4901 cells, 357.3 of 2406.0 um2, 14.85% of cell area (under 8%): over the limit
   note: hold buffers by name: late_stage_N 2641 (192.5 um2), holdN 1184 (86.3 um2), port_hold_N 858 (62.5 um2), eco_hold_N 136 (9.9 um2), eco_endpoint_N 82 (6.0 um2)
   check-targets-bad: 2 of 2 bad inputs failed the check

Partition
---------

``make route-section NUM_CORES=8`` and ``make views-section
NUM_CORES=14`` rebuilt the partition from an empty build folder, from
inputs that are those of run 10. Its routed database has run 10's checksum (``6_final.odb``,
md5 ``358e71d2cb0f``), and its layout picture is byte-identical to the
committed one; the GDS differs by its write dates. ``make
check-targets-section`` (run at commit ``9405f4b``) passes with run 10's
figures:

.. code-block:: text

   PASS hold buffers 2260 cells, 164.8 of 2213.5 um2, 7.44% of cell area (under 8%)
   note: not counted, added after placement: clock nets 458 (109.9 um2)
   PASS SLVT 1390 of 13577 cells, 10.2% (at most 28%)
   PASS tx_clk at 96 sinks: insertion 118.4 to 128.3 ps, skew 9.9 ps (skew at most 80.0, insertion at most 350)
   PASS rx_clk at 1073 sinks: insertion 241.7 to 253.5 ps, skew 11.8 ps (skew at most 80.0, insertion at most 350)

The partition's testbench is the top's, so its sign-off was run again
with the mended top RTL, on the rebuilt databases at commit ``9f565aa``
(``signoff run signoff/msl_section.toml -j 2``, 00:25 to 01:25):

.. code-block:: text

   SIGNOFF PASS msl_section: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=2213.5 ... setup_slack_ns=0.054762 hold_slack_ns=0.001721 timed_endpoints=14386

Its bench ran the twelve top runs and the partition's own four on RTL and,
from three random starts and all ones, on both netlists; coverage was
100% of 270 lines and 105 branches, and 30 of 30 and 20 of 20 mutants
were caught.

Top
---

``make place-top NUM_CORES=12`` and ``make route-top NUM_CORES=14`` at
commit ``9f565aa``, whose RTL is that of ``341792f``. The placed top has
33,281 cells (3.2% SLVT) and, with ideal clocks, +14.8 ps of setup on
core_clk at SS. The clock tree stage put the register mean at 508.9 ps
and the port registers from 495.5 to 528.2 ps, and added 557 hold stages
at input ports. The global route ended without overflow:

.. code-block:: text

   Total          8098096       1492499           18.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 927383 um
   [INFO RSZ-0032] Inserted 115 hold buffers.

After the global route's repair, on estimated parasitics, setup at SS has
+2.2 ps and hold +5.0 ps (the repair's margin). Run 13's global route,
on the earlier RTL, was 1,008,500 um long.

The first detailed route, begun at 01:43, was stopped when the session
ended. ``make route-top NUM_CORES=14`` took it up again from the global
route's database at 02:41, because the global route is now a stage of its
own (commit ``fef2340``); its record (``grt.done``) was written by hand
after the global route of this run had ended, with the hash that make
computes for it, since the run had started before that commit. The
router's markers by iteration (``5_2_route.tmp.log``):

============ ======= ======= ======= ===== ===== ===== ===== =====
iteration    0       1       2       3     4     5     6     7
============ ======= ======= ======= ===== ===== ===== ===== =====
markers      24,633  3,720   2,782   325   77    11    11    0
minutes      72      103     70      39    18    11    6     about 20
============ ======= ======= ======= ===== ===== ===== ===== =====

Run 13's route of the earlier RTL had 24,201, 3,782, 2,528 and 276
markers after its first four iterations and took 2 h 26 min in all, on a
machine on which the partition's route took half as long (see the stage
times below).

The router ended with 0 markers after iteration 7, at about 08:28, in
5 h 47 min (``Took 20956 seconds``, ``5_2_route.log``); no antenna
violation was found. The route was stopped at 08:29, in the step after
it that routes marker nets again (``route_markers.tcl``), so that the
session could end, and it wrote no database. On this machine, then, the
route in one call takes nearly six hours. The top's
detailed route is therefore now two stages of their own (``drt.done``,
then ``route.done``, ``flow/common/route_part.tcl``): iterations 0 to 2
from the global route's database, written as ``5_2_route_part.odb``, then
the rest from that database. On a 430-cell trial block routed so after
iteration 0 (63 markers), the second call kept the wires and their
markers (49) through its first three iterations and cleared them in the
fourth. This changes the top's route
inputs, so the top's next route starts from ``5_1_grt.odb``; the
partition's stage inputs do not change.

The detailed route in two stages (commits ``c7383b7`` and ``99c83f5``)
----------------------------------------------------------------------

``make route-top NUM_CORES=14`` ran the first part (``route_part.tcl``,
iterations 0 to 2) from ``5_1_grt.odb`` from 09:34 to 13:48 with nothing
else on the machine: 24,633 markers after iteration 0 (57 min), 3,720
after iteration 1 (123 min) and 2,782 after iteration 2 (71 min), the
same counts as the route in one call, in 4 h 11 min of routing
(``5_2_route_part.log``). It wrote ``5_2_route_part.odb`` and
``drt.done``.

While it ran, the second part was rewritten (commit ``99c83f5``). The
router's schedule (FlexDR strategy) turns iterations 0 to 2 into
incremental passes over the whole die when the database holds wires, so
the second call of commit ``c7383b7`` would have run three such passes
before its first marker iteration. ``route_rest.tcl`` runs the router in
its single-step mode: one incremental pass, which keeps the wires and
finds the markers, then the schedule's rows for iterations 3 to 12, one
by one, until no marker is left. On the 430-cell trial block (one
thread), a single-step run in marker mode alone found no marker and
changed nothing (0 markers after 0 s), which is why the incremental pass
comes first; with it, the pass found 49 markers and iteration 3 cleared
them, and the script's guard fails on a first iteration without a
schedule row (``No schedule rows for iterations 1 to 12``). The first
part's script keeps the same commands. Its stage record was kept, and
the new stage hashes were taken by ``make build/flow/msl_top/route.hash``
after it had ended, without routing again.

The second part began at 13:48. Its incremental pass had reached 80% of
the die with 5,879 markers after 60 minutes, so on this top it costs
about as much as a marker iteration. The session ended at about 15:30,
before the second part ended; ``drt.done`` and ``5_2_route_part.odb``
stand, so the next build starts from the second part.

The rebuild from an empty build folder
--------------------------------------

The build folder was lost before the next session, so the same commit
(``fe01ed2``) rebuilt both levels from an empty one, on a faster machine
than the one above (the partition's route took 22 minutes against 53, and
the top's iterations 0 to 2 took 73 minutes against 251). ``make route-section NUM_CORES=8`` and
``make views-section NUM_CORES=14`` gave the partition run 10's database
again (``6_final.odb``, md5 ``358e71d2cb0f``), and its sign-off
(``signoff run signoff/msl_section.toml -j 1``, 23:40 to 00:35) printed
``SIGNOFF PASS msl_section: 28 passed`` with the figures above (setup
+54.762 ps, hold +1.721 ps, 14,386 endpoints, cell area 2213.5 um2).
The top's placement (33,281 cells, no placement violation), clock tree
and global route (no overflow, 927,383 um, 115 hold buffers) equalled
the figures above.

The first part of the detailed route ran from 00:19 to 01:34 (router
4,504 s), with the same markers as before: 24,633, 3,720 and 2,782 after
iterations 0 to 2 (21, 26 and 26 minutes). The second part's markers
(``FLW-0972`` and ``FLW-0973`` lines of ``5_2_route.log``):

============== =========== ===== ==== ==== ==== ==== ==== ====
step           incremental 3     4    5    6    7    8    9
============== =========== ===== ==== ==== ==== ==== ==== ====
markers        6,696       478   80   22   20   19   19   --
seconds        1,493       1,557 391  735  446  426  446  --
============== =========== ===== ==== ==== ==== ==== ==== ====

The incremental pass more than doubled the markers that the first part
had left, and from iteration 6 on each iteration of about 7.5 minutes
left 19 or 20: the single-step mode has no stubborn-tile passes, which
the route in one call has. The session ended by a restart of the machine
at about 03:20, in iteration 9, and nothing of it was kept. Since the
route in one call went from the same 2,782 markers to none by its
iteration 7, the top's detailed route is one call again from commit
``dd63e7e`` (``do-5_2_route`` from the global route's stage); at that
commit the two-part stages stayed in the Makefile for a level that sets
``_ROUTE_PART``, and no level set it.

The detailed route in one call (commit ``dd63e7e``)
---------------------------------------------------

The next session began with the build folder of the rebuild above gone
again, so commit ``dd63e7e`` rebuilt both levels from an empty one, on a
machine somewhat slower than the rebuild's. The partition (``make
route-section NUM_CORES=8``, 03:33 to 04:05, and ``make views-section
NUM_CORES=14``, 04:05 to 05:00) again gave ``6_final.odb`` with md5
``358e71d2cb0f``, and its sign-off (``signoff run
signoff/msl_section.toml -j 1``, 05:01 to 06:27) printed ``SIGNOFF PASS
msl_section: 28 passed`` with the same setup, hold and endpoint figures.
The top's placement (05:00 to 05:10), clock tree (to 05:31) and global
route (to 05:52) again equalled the figures above. The detailed route in
one call (``do-5_2_route`` from ``5_1_grt.odb``, 14 threads) ran from
05:52:

============ ======= ======= ======= ===== ===== ===== ===== ========
iteration    0       1       2       3     4     5     6     7
============ ======= ======= ======= ===== ===== ===== ===== ========
markers      24,633  3,720   2,782   325   77    11    11    0
minutes      27      41      22      13    6     5     3     about 20
============ ======= ======= ======= ===== ===== ===== ===== ========

The router ended with 0 markers after iteration 7 (``Took 7782
seconds``, ``5_2_route.log``), the same markers as the route in one call
above, in 2 h 10 min. The session ended soon after; nothing of its build
folder survived, and what is left of its logs does not show whether the
steps after the router ended. The router's database is therefore now
written as soon as the router ends (next section).

The router as a stage of its own (commit ``ab5b140``)
-----------------------------------------------------

From commit ``ab5b140`` the top's detailed router is a make stage of its
own (``drt.done``, ``flow/common/route_router.tcl``): the flow's own call
of the router, with the arguments of its ``detail_route.tcl``, from the
global route's database, which writes ``5_2_route_drt.odb`` when the
router ends. The route stage (``route.done``,
``flow/common/route_after.tcl``) then takes the flow's later steps on that
database, in the flow's order: antenna repair, the marker-net reroute
(``route_markers.tcl``), the antenna report, the check for unrouted nets
and ``5_2_route.odb``, then fill cells. On the flow's ``gcd`` design
(asap7, 4 threads) the two scripts gave a ``5_2_route.odb`` with the same
md5 as ``do-5_2_route`` (``20b18a11a70f``), and the second failed, as it
must, with the router's database missing (``ORD-0007``). The two-part
route of ``route_part.tcl`` and ``route_rest.tcl`` was removed at that
commit.

The build folder was lost once more, so commit ``ab5b140`` rebuilt both
levels from an empty one. ``make route-section NUM_CORES=8`` (15:02 to
15:27) and ``make views-section NUM_CORES=14`` (15:27 to 16:19) gave
``6_final.odb`` with md5 ``358e71d2cb0f`` again. The top's placement
(16:19 to 16:26; 33,281 cells, 0 placement violations, 3.2% SLVT, +14.8
ps of setup on core_clk at SS with ideal clocks), clock tree (16:26 to
16:42) and global route (16:42 to 17:01; no overflow, 927,383 um, 115
hold buffers) equalled the figures above. The router stage (``make
final-top NUM_CORES=14``, ``5_2_route_drt.log``) ran from 17:01 to
19:21, with the same markers again:

============ ======= ======= ======= ===== ===== ===== ===== =====
iteration    0       1       2       3     4     5     6     7
============ ======= ======= ======= ===== ===== ===== ===== =====
markers      24,633  3,720   2,782   325   77    11    11    0
minutes      27      40      24      19    7     6     3     13
============ ======= ======= ======= ===== ===== ===== ===== =====

The router ended with 0 markers after iteration 7 (``Took 8403
seconds``) and wrote ``5_2_route_drt.odb`` at 19:20:50 (``drt.done``).
The route stage took under a minute on it (``5_2_route.log``): the
antenna check found 0 net and 0 pin violations, so no repair and no
further router call ran, the router's report named no marker net, and
it wrote ``5_2_route.odb``; with fill cells, ``route.done`` stood at
19:21:48. Design area 58,543 um2, 63% utilization.

The partition's sign-off on this rebuild (``nice -n 19 signoff run
signoff/msl_section.toml -j 1``, 16:33 to 17:40, beside the top's
stages) printed, as before:

.. code-block:: text

   figures: ... cell_area_um2=2213.5 ... setup_slack_ns=0.054762 hold_slack_ns=0.001721 timed_endpoints=14386 ...
   SIGNOFF PASS msl_section: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ECO (``make final-top``, from the route stage) began at 19:22. Its
schedule trim on the routed top (``5_4_eco_before.log``) read the worst
scheduled pin 20.4 ps from plan and wrote 19 edits for 17.5 ps; its shift
step put 5 stages (90.5 ps) at the cfg mux's scan input for the 92.6 ps
between the modes, and its edit step routed them with 0 markers. The
measurements of both modes and corners ran from 19:36 to 19:41. The
repair (``5_5_eco_repair.log``) made 437 new or resized cells, moved or
copied 2 cfg row gates over the clock slew limit, and routed 1,156 changed
nets, held, in 1,350 s with 46 markers left; its marker rounds took 79
nets to 6 markers (500 s), 10 nets and then 2 nets to 0 markers. The
step after it (``5_6_eco_after.log``, ``eco_shorts.tcl``) found, in the
router's rule check, 0 shorts between signal nets and 234 corner-spacing
errors, which the final stage's corner patches are there for. The ECO
ended at 20:22:31 (``eco.done``). The final stage began at once with its
measurements of the ECO's database, one session a mode and corner, which
ended by 20:26 (``FLW-0823``: 17,549, 19,851, 18,794 and 26,945 records
for func and shift at SS and FF; the resizer's sizing pass changed 1
cell), and was stopped at 20:27 so that the session could end; it wrote
no database, and the next build starts again from ``eco.done``.

Sign-off's gate-level simulation on the synthesized netlist of the mended
RTL (``signoff run signoff/msl_top.toml --only gatesim -j 1``, 02:44 to
02:51) passed all twelve runs of the top bench from three random starts
and from all ones, ``cfg_events``, ``reset_core``, ``reset_cfg_and_all``
and ``rx_decide_restart`` among them; its item for the final netlist
failed, as it must, since there was no routed database yet:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 400 s
           error final/build: files.odb: there is no file build/flow/msl_top/results/asap7/msl_top/base/6_final.odb

Stage times
-----------

The machine's cores ran the partition's detailed route and ECO about
twice as long as in the release run (route 53 against 25 minutes, ECO 131
against 59), the route while the testbench's mutant runs shared the
cores.

=========================== ====================== ==========================================
stage                       time                   note
=========================== ====================== ==========================================
partition, synthesis        21:03 to 21:04
partition, floorplan, place 21:04 to 21:11
partition, route            21:11 to 22:08         8 threads
partition, ECO              22:08 to 00:18         14 threads
partition, final and views  00:18 to 00:21
top, synthesis to placement 00:22 to 00:36         12 threads
top, clock tree             00:36 to 01:09         14 threads
top, global route           01:09 to 01:43         no overflow, 927,383 um
top, detailed route         from 01:43             stopped at the end of the session
top, detailed route         02:41 to 08:29         0 markers; stopped before writing
top, route, first part      09:34 to 13:48         iterations 0 to 2, 2,782 markers
top, route, second part     from 13:48             not ended when the session ended
=========================== ====================== ==========================================

The rebuild at commit ``ab5b140`` (the router as a stage of its own):

=========================== ====================== ==========================================
stage                       time                   note
=========================== ====================== ==========================================
partition, to route         15:02 to 15:27         8 threads
partition, ECO to views     15:27 to 16:19         14 threads; md5 ``358e71d2cb0f``
partition, sign-off         16:33 to 17:40         ``-j 1``, beside the top's stages
top, synthesis to placement 16:19 to 16:26         12 threads
top, clock tree             16:26 to 16:42         14 threads
top, global route           16:42 to 17:01         no overflow, 927,383 um
top, detailed router        17:01 to 19:21         0 markers after iteration 7, 8,403 s
top, route stage            19:21 to 19:22         no antenna violation, no marker
top, ECO                    19:22 to 20:22         0 markers; 234 corner-spacing errors, 0 shorts
top, final stage            20:22 to 20:27         stopped after its measurements
=========================== ====================== ==========================================

Not done in this run
--------------------

- The top's final stage, its sign-off in both modes,
  the gate-level simulation of its final netlist, and its own checks
  (targets, flat timing and the scan shift on the routed top), on the
  mended RTL. The hand-off views and the layout picture of the new top.
- The top's hold-buffer share by the new count, which needs the top's
  final stage.
- The README's top figures, which stay those of release 1.0's layout.
