.. ===========================================================================
.. 15-top-eco-again.rst : the top's trim, long nets and second repair
.. ===========================================================================

Run 15: the trim with a scan-input delay, long nets, a second repair
=====================================================================

This run took run 13's routed top again (``5_4_routed.odb`` unchanged;
the stages through the route did not rerun) and changed the ECO and the
final stage. The routed trim of the skew schedule ran ahead of the ECO
again, now with delay stages at the cfg mux's scan clock input for the
gap between the modes (review R59); the ECO's edits buffer long data nets
(review R60); the final stage measures the ECO's database again and
repairs hold on it (review R61) before it patches corner spacing, each
round from the ECO's database with a candidate end per error (review
R62). The partition is the one signed off in run 10 (database and views
unchanged). The ECO and final stages ran from the work tree that commit
46bf2a3 records, less its run-16 parts (the row-gate chains of ECO edit
5, the final stage's resizer sizes, slew buffers and port-leaf stages,
new corner errors as a reason to move a patch, and M6 and M7 among the
patched layers), at 14 threads; the flow was put back in exactly that form after run 16
(commit a819369). The sign-off ran with ``--record`` on those databases;
it was run once more with ``--record`` on the same databases after run
16 stopped, and that row is the one in runs/signoff.csv.

Lines of the run
----------------

ECO (07:33 to 08:17, 44 minutes), trim and its shift session:

.. code-block:: text

   [INFO FLW-0858] Schedule trim: worst miss 39.7 ps before, 13.4 ps on the edits; 14 edits written.
   [INFO FLW-0853] cfg mux less core mux at SS: 88.1 ps in func, -4.6 ps in shift; 92.7 ps to add at the cfg mux's scan input.
   [INFO FLW-0851] 5 stages at the cfg mux's scan input (BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R): 93.2 ps added for 92.7 ps, on the extraction with the new nets unannotated.
   [INFO FLW-0866] 12 new or resized cells, 21 nets routed again.

ECO readings and edits:

.. code-block:: text

   [INFO FLW-0987] Added 4 delay stages at 4 input ports.
   [INFO FLW-0977] Added 36 endpoint stages at 25 endpoints; 0 endpoints short of the margin.
   [INFO FLW-0953] Top ECO readings: 331 endpoints short of setup, 25 below the hold margin, 248 nets over the slew limits.
   [INFO FLW-0955] 38 hold cells taken out at 331 endpoints short of setup; 295 stay short.
   [INFO FLW-0944] 59 cells take the resizer's sizes from the measurement.
   [INFO FLW-0958] Added 0 stages after 0 path starts; 0 short of the margin.
   [INFO FLW-0962] 5 port-leaf drivers made stronger.
   [INFO FLW-0963] 227 long data nets over 250 ps of slew: 154 buffers added, 1 cells sized, 0 cells with M2 shapes kept at their size.
   [INFO FLW-0940] Held route of 900 changed nets: 516 wires copied back after 1040.3 s, 40 markers (39 on changed nets) ...
   [INFO FLW-0940] Held route of 60 changed nets: 60 wires copied back after 483.8 s, 0 markers (0 on changed nets) ...
   [INFO FLW-0894] Rule check 0: 0 shorts between signal nets, on 0 nets; 261 corner spacing errors between signal nets; 91 s.

Final stage (08:17 to 08:40, 23 minutes):

.. code-block:: text

   [INFO FLW-0833] Final-stage readings: 49 endpoints below 6 ps of hold at SS or FF.
   [INFO FLW-0838] 51 stages: 48 endpoints staged, 1 path starts staged, 0 endpoints short of the margin.
   [INFO FLW-0940] Held route of 484 changed nets: 100 wires copied back after 244.5 s, 8 markers (7 on changed nets) ...
   [INFO FLW-0894] Rule check 0: 0 shorts between signal nets, on 0 nets; 267 corner spacing errors between signal nets; 92 s.
   [INFO FLW-0932] Corner round 0: 267 corner spacing, 0 shorts, 0 metal spacing and 18 other errors between two nets.
   [INFO FLW-0932] Corner round 1: 37 corner spacing, 0 shorts, 3 metal spacing and 37 other errors between two nets.
   [INFO FLW-0932] Corner round 2: 37 corner spacing, 0 shorts, 1 metal spacing and 37 other errors between two nets.
   [INFO FLW-0932] Corner round 3: 38 corner spacing, 0 shorts, 0 metal spacing and 17 other errors between two nets.
   [INFO FLW-0934] 5_route.odb from corner round 3: 38 corner spacing and 17 other errors between two nets (the ECO's database: 267 and 18).

The final stage's readings on the ECO's database, before its stages, had
setup at SS at ``core_rst_n`` into the partitions (-46.5 ps at partition
7), ``next_client_q[9]`` (-34.7 ps), ``next_used_q[2]`` (-11.6 ps),
``rtr_txq_client[16]`` (-1.0 ps) and ``mgmt_changed_q[5]`` (-0.4 ps), and
hold at FF down to -16.3 ps in shift and -11.1 ps in func, at cfg to core
crossings into ``rtr_rxd_client`` and ``ctl_phy_q``; ``ctl_spacing`` no
longer appears.

Sign-off
--------

``signoff run signoff/msl_top.toml --record -j 12`` (13 minutes):
``SIGNOFF OPEN msl_top (not signed off): 24 passed; open: routing, drc,
slack, clocks, electrical``.

============== ============================================ ==================================================
check          run 14                                       run 15
============== ============================================ ==================================================
setup, SS      -46.4 ps at 12 endpoints                     -46.4 ps at 10 endpoints: seven partitions'
                                                            ``core_rst_n`` from ``u_clock_reset.stop_seen_q``,
                                                            ``next_client_q[9]`` from ``tx_running`` (-34.7
                                                            ps), ``next_used_q[2]`` (-11.6 ps) and two under 1
                                                            ps
hold           -1.6 ps func FF, -25.6 ps shift FF at 30     met at every corner in both modes (worst +1.8 ps,
               endpoints, -10.2 ps shift SS, -3.9 ps TT     shift FF; +6.0 ps func FF)
clocks         core port skew 27.3 ps; 22 pins over 60 ps   core port skew 48.7 ps at SS (8 of 1,139 port
               slew                                         registers over 42.7 ps, leaf 4's, early); 17 pins
                                                            over 60 ps slew (row gates, worst 256.2 ps)
electrical     59 pins over 0.32 ns at SS, 21 at TT, 29 at  18 pins at SS (worst 0.342 ns), none at TT and FF
               FF
routing        4 corner spacing, 6 end-of-line keep-out, 2  6 corner spacing (M2 1, M3 2, M4 2, M7 1), no end-
               end-of-line spacing                          of-line error, no shorts
drc            M2.S.6 4                                     M2.S.6 1
lvs, power, IR pass, 136.38 mW, 1.42% / 1.35%               pass, 136.35 mW, 1.41% / 1.35%
============== ============================================ ==================================================

Four of the six corner errors were made by patches of the kept round (a
corner against a third wire), one lies on M7, which the patches did not
cover, and one (M4) had no wire end in reach.

Own checks on the same databases
--------------------------------

``make check-targets-top`` (sign-off's extraction): the cfg registers
land 13.5 ps after the core register mean at SS (471.8 against 458.2 ps;
limit 15, met for the first time since run 10's tree stage); hold buffers
4.91% of cell area (2,870 cells), SLVT 3.2%, core insertion 523.5 ps,
cfg insertion 546.1 ps, channels 12.00 um, lane clocks: met. Missed: the
scheduled pins, within 17.0 ps of plan (transmit SRAMs 4 and 7 at -116.5
and -117.0 ps for -100.0 ps, which the trim's measure read 13.4 ps early,
under its 15 ps step for a stage; partition pins -174.8 to -164.3 ps for
-168.7, receive SRAMs -68.6 to -56.9 ps for -60.0), and core skew across
the hierarchy, 114.1 ps, from 409.3 ps (port leaf 4's registers) to 523.5
ps (``u_status.rx_mgmt[1]``).

``make check-flat``: setup at SS in func -79.5 ps at 166 endpoints (run
14: -183.1 ps at 188), the worst at ``u_section7/u_tx_prefetch.fill_slot_q``
behind ``core_rst_n``; hold at FF in func +3.0 ps, in shift -63.3 ps at 6
endpoints (run 14: -81.5 ps at 14), the worst the removal check of
partition 7's receive core reset synchronizer and a scan input in
partition 6's receive FIFO; shift setup +178.6 ps. The scan shift
simulation through every chain passes.

The scheduled pins at FF (the target check's schedule part in a session
of the fast corner on sign-off's FF extraction, partition offset from its
fast view): partition pins -94.0 to -85.6 ps for -104.2, transmit SRAMs
-56.7 to -43.6 ps and receive SRAMs -29.8 to -17.3 ps against a register
mean of 300.0 ps (specification section 13).

``make handoff NUM_CORES=6`` on this run's databases, with the two levels'
final-stage targets held as built (``-o``: the stage hashes in the build
folder were run 16's by then, and the flow files run 15's), built the
views of both levels at commit c707e19 with the work tree's record edits
(the manifest says ``-dirty``) and read each back: ``handoff check
msl_section: PASS``, ``handoff check msl_top: PASS``.

``cfg_clk_out`` at SS on sign-off's extraction (a timing session of its
own): its rising edge leaves the output buffer 343.8 to 398.7 ps after
the ``core_clk`` edge at the pin, early and late.

Open after this run
-------------------

- Port leaf 4 landed early after the ECO's held route laid its stronger
  driver's net again (port skew 48.7 ps); stages after such a leaf, on
  its short net only, were tried in run 16 and not judged.
- 18 data pins over the slew limit on nets of 40 to 90 um from weak
  drivers, which the resizer's estimate did not flag.
- Patches that make new corner errors, and M7 (6 corner errors).
- The spread row gates (clock slew), for the tree stage (review R63).
- ``core_rst_n`` into the partitions (review R64) and
  ``next_client_q[9]``, captured by leaf 4's early registers.
