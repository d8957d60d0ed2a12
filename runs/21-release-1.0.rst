.. ===========================================================================
.. 21-release-1.0.rst : the release run of release 1.0
.. ===========================================================================

Run 21: release 1.0 from a fresh clone
======================================

This run is the release run of release 1.0: both levels built from a
fresh clone with an empty build folder and an empty HOME, as a new user
would, then signed off, checked by the own scripts, handed off, and put
through the release bars at each level. It changes no flow input: its
figures are compared below with runs 10 and 20, whose databases it
rebuilds.

Commands
--------

The clone was made at commit ``69c383d`` and fast-forwarded to commit
``73eb7e9`` at 04:23, during the partition's ECO. That commit changes
documents, the partition testbench, ``signoff/msl_section.toml`` and
``signoff/pending`` only, and no stage input. Run from the clone's root,
with ``HOME`` an empty folder:

.. code-block:: text

   make signoff NUM_CORES=12
   make handoff NUM_CORES=8
   signoff run signoff/msl_section.toml --release -j 12 --out build/release/msl_section
   signoff run signoff/msl_top.toml --release -j 12 --out build/release/msl_top

``make signoff`` runs each layout stage at the thread count that it pins
(the partition 8 threads through its route and 14 after, the top 12
through placement and 14 after); ``NUM_CORES`` sets the sign-off
command's jobs. The machine stopped once, at 08:57 during the top's ECO,
which had just begun; the same commands were started again at 09:10 in the
same clone, and make took up the build at the top's ECO, every earlier
stage's inputs having the same content.

Stage times
-----------

=========================== ====================== ==========================================================
stage                       time                   note
=========================== ====================== ==========================================================
partition, synthesis        03:10 to 03:11
partition, floorplan, place 03:11 to 03:14
partition, clock tree       03:14 to 03:15
partition, route            03:15 to 03:40         8 threads
partition, ECO              03:40 to 04:39         14 threads
partition, final and views  04:39 to 04:41
top, synthesis to placement 04:41 to 04:50         12 threads
top, clock tree             04:50 to 05:10         14 threads
top, global route           05:10 to 05:51         1,008,500 um, as run 13
top, detailed route         05:51 to 08:57         0 markers after nine iterations, each equal to run 13's
top, ECO                    09:10 to 10:58         14 threads, beside another layout run
top, final stage            10:58 to 12:50         14 threads, the same
sign-off, partition         12:50 to 13:05
sign-off, top               13:05 to 13:20
own checks                  13:20 to 14:18
hand-off views              13:40 to 13:57         beside the own checks
release bars                13:57 to 14:23         beside the own checks
=========================== ====================== ==========================================================

The ECO and the final stage ran beside a trial layout run of the top
(run 22) on the same 15 cores until 12:20 (it was stopped from then to
13:20, ran at the lowest priority to 13:40, and was stopped again): their
held routes took up to twice as long as in runs 19 and 20
(the final stage's first, 634 nets, 1,769.5 s against 1,092.9 s), with
the same results.

Lines of the run
----------------

Every stage line below equals the line of the run named beside it.

.. code-block:: text

   top ECO, trim (run 19):
   [INFO FLW-0858] Schedule trim: worst miss 39.7 ps before, 13.4 ps on the edits; 14 edits written.
   [INFO FLW-0851] 5 stages at the cfg mux's scan input (BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R): 93.2 ps added for 92.7 ps, ...
   top ECO, repair (run 19):
   [INFO FLW-0988] 272 new or resized cells after the repair.
   [INFO FLW-0940] Held route of 950 changed nets: 566 wires copied back after 2232.6 s, 50 markers (38 on changed nets) ...
   top final stage (run 20):
   [INFO FLW-0833] Final-stage readings: 11976 endpoints below 50 ps of hold at SS or FF, 82 of them below 6 ps, 26 nets over 300 ps of slew at SS, 137 port-register leaves.
   [INFO FLW-0838] 88 stages: 84 endpoints staged, 1 path starts staged, 0 endpoints short of the margin.
   [INFO FLW-0940] Held route of 634 changed nets: 250 wires copied back after 1769.5 s, 18 markers (11 on changed nets) ...
   [INFO FLW-0894] Rule check 0: 0 shorts between signal nets, on 0 nets; 307 corner spacing errors between signal nets; 133 s.
   [INFO FLW-0934] 5_route.odb from corner round 3: 31 corner spacing and 17 other errors between two nets (the ECO's database: 307 and 17).

Checksums (md5, first 12 digits): partition ``6_final.odb`` 358e71d2cb0f,
``6_final.gds`` e5c1fe2e8129; top ``6_final.odb`` 4aa19313584e,
``6_final.gds`` 08c4dcd94c15. The databases of runs 10 and 20 are no
longer on hand, so these have nothing to be compared with; the layout
pictures that ``flow/common/layout_image.py`` drew from the two GDS files
are byte for byte those of runs 10 and 20 in ``doc/images``.

Sign-off
--------

As printed by ``make signoff``:

.. code-block:: text

   SIGNOFF PASS msl_section: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` has nothing to judge in a clone that stands outside the
project's working folder; ``record`` compared each level's figures with
``runs/signoff.csv`` and passed.

============================== =========================== ===========================
figure                         partition, against run 10   top, against run 20
============================== =========================== ===========================
setup at SS                    +54.8 ps (equal)            +13.2 ps (equal)
hold                           +1.7 ps shift FF (equal)    +1.3 ps FF, +14.2 ps SS (equal)
clock-pin slew at TT           49.9 ps                     55.3 ps (equal)
core port skew at SS           42.2 ps (limit 42.7)        26.3 ps (equal)
routing, drc, lvs              pass                        pass: 0 shorts, 0 rule errors, 0 opens
IR drop, VDD and VSS           0.29% and 0.32% (equal)     1.41% and 1.35% (equal)
workload power at TT           4.08 mW                     136.38 mW (equal)
wire length                    63,545 um (equal)           898,494 um (equal)
cells, synthesized             10,103 (equal)              28,613 (equal)
============================== =========================== ===========================

The top's drc check ran its deck on 205 of the die's 1,025 windows, as
its note says.

Own checks
----------

Run by ``make signoff`` on the same databases, as printed:

- ``make check-scan``: ``scan_shift: PASS (section)``, ``scan_shift:
  PASS (top)`` (26 chains of the top, each measured at its length).
- ``make check-xprop``: ``xcheck: PASS (section)``, ``xcheck: PASS
  (top)``.
- ``make check-targets-section``: ``targets msl_section: PASS`` (hold
  buffers 7.44% of cell area, SLVT 10.2%, starting utilization 58.1%,
  tx_clk skew 9.9 ps at up to 128.3 ps, rx_clk skew 11.8 ps at up to
  253.5 ps), as in run 10.
- ``make check-targets-top``: FAIL, as in run 20. Met: hold buffers
  4.90% of cell area, SLVT 3.2%, channels 12.00 um, core insertion
  519.9 ps, cfg insertion 518.2 ps, the lane clocks of every copy (skew
  9.9 and 11.8 ps). Missed: scheduled pins within 16.1 ps of plan (limit
  15); core skew across the hierarchy 108.1 ps at 23,306 unscheduled
  sinks, from 411.8 ps (``u_tx_buffer1.g_entry[2].entry_q[11]``) to
  519.9 ps (``u_status.rx_mgmt[1]``) (limit 100); the cfg register mean
  473.1 ps, 15.6 ps after the top's core register mean of 457.5 ps
  (limit 15). The partitions' registers span 413.9 to 477.7 ps (53.4 ps
  within each copy), inside the top's span.
- ``make check-flat``: FAIL, as in run 20, every endpoint timed (review
  R71): setup at SS in func -19.7 ps at 3 endpoints (total -36.9 ps),
  hold at FF in func +1.3 ps, setup at SS in shift +155.6 ps, hold at FF
  in shift -0.8 ps at 1 endpoint.

``make signoff`` ended ``signoff: 5 passed, 2 failed`` (``failed:
targets msl_top``, ``failed: flat timing``), both items of
``signoff/pending``.

Hand-off views
--------------

``make handoff NUM_CORES=8`` (13:40 to 13:57, beside the flat check)
built the views of both levels and read each back: ``handoff check
msl_section: PASS``, ``handoff check msl_top: PASS``. The manifests name
the commit ``73eb7e9`` and the databases handed over, with their sha256:
``build/flow/msl_section/results/asap7/msl_section/base/6_final.odb``
(``44499174de16...``) and
``build/flow/msl_top/results/asap7/msl_top/base/6_final.odb``
(``248a8c9b5629...``). The top's stand-alone SDC reads worst slack
+13.2 ps (max) and +14.2 ps (min) in func, and +412.0 ps and +6.1 ps in
shift, as in run 20. The partition's stand-alone SDC, read with its SS
SPEF and the SS libraries, reads +54.8 ps (max) and -81.4 ps (min) in
func and +781.1 ps and -45.5 ps in shift; the read-back check does not
judge slack, and run 20's record did not give these two. A session of
sta on the same files, after the run, read the worst func hold paths
from the partition's input ports into its first registers:
``ctl_spacing[9]`` into ``u_rx_framer.last_round_q[9]`` -47.7 ps and
``txb_data[40]`` into ``u_tx_prefetch.g_word[0].word_q[40]`` -46.3 ps,
each launched at the SDC's minimum input delay of 110.9 ps after
``core_clk``'s source latency of 293.9 ps and captured by the
partition's own tree at 518.8 and 524.7 ps, and a ``lane_rx_data`` path
on ``rx_clk``. Which corner the written minimum input delays come from,
against the SS session that reads them, has not been checked; flat
timing of the top, which times these pins from the top's registers,
meets hold in func (+1.3 ps at FF). The item is listed as open.

Release bars
------------

.. code-block:: text

   $ signoff run signoff/msl_section.toml --release -j 12 --out build/release/msl_section     (13:57 to 14:05)
   SIGNOFF PASS msl_section: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   $ signoff run signoff/msl_top.toml --release -j 12 --out build/release/msl_top             (14:05 to 14:23)
   SIGNOFF PASS msl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` had nothing to judge in the clone, which stands outside the
project's working folder; in the working folder ``signoff lock`` finds
the project's copy of the locked limits unchanged. The own checks that
miss (targets and flat timing) are the project's; they stay open in
``signoff/pending``, which the release bars do not judge.

Open after this run
-------------------

- The top's own targets: core skew 108.1 ps, scheduled pins 16.1 ps, cfg
  landing +15.6 ps (trial run 22 works on all three).
- Flat timing: setup -19.7 ps in func at SS, hold -0.8 ps in shift at FF.
- The partition's stand-alone SDC reads negative hold in both modes in the
  hand-off check's session (above), not yet read path by path.
