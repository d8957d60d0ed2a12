.. ===========================================================================
.. 14-top-eco.rst : the top's ECO with readings and edits of its own
.. ===========================================================================

Run 14: the top's ECO with readings and edits of its own
========================================================

This run took run 13's routed top again from its detailed route (the
stages through the route did not rerun: their inputs are unchanged, and
``5_4_routed.odb`` is run 13's route) and changed only the ECO and the
final stage. The ECO gained readings of its own on its extraction and
edits made from them (review R57); the final stage first patches the
corner-to-corner spacing errors that the router leaves (review R58); the
routed trim of the skew schedule was split into a measuring and an
editing session and tried (review R56). The partition is the one signed
off in run 10 (database and views unchanged). The ECO and final stages
that this record's figures come from ran from commit a038420 at 14
threads; the sign-off ran with ``--record`` on those databases.

ECO trials
----------

Five ECO runs were made on run 13's route, each from the route's own
database; the first four were stopped and their forms changed.

==== ============================================== =======================================================
ECO  what it made                                   outcome
==== ============================================== =======================================================
1    hold cells out, start stages, data-net drivers stopped in its shorts step: 4 shorts between signal
     made stronger, port-leaf drivers BUFx12f, row  nets stood through three rounds, on the nets of moved
     gates moved to (6) or copied beside (2) their  row gates and their leaves; the gate cell has M2
     far flops                                      shapes of its own, over which held wires ran
2    as 1 with the row gates given a BUFx8 beside   stopped in its repair: the resizer, run on the
     their far flops, the resizer in the repair     extraction read back after the ECO's stages, resized
     session, and the routed trim ahead             2,512 cells; the trim had taken the cfg registers to
                                                    11.8 ps after the core mean, but raised the shift
                                                    hold misses at FF from 214 to 645
3    as 2, the resizer moved to the slow func       stopped: the resizer's first size change crashed in
     measurement, no trim                           the global router's callback (signal 11)
4    as 3 with an incremental global route opened   stopped in its shorts step: one row gate's net shorted
     in that session                                to a VSS strap on M5 in every round; read on its
                                                    extraction: ``ctl_spacing_q[4]`` -265.5 ps at SS
                                                    (its 317 um net laid again by the held route with 682
                                                    ps of wire delay), row flops behind the new buffers
                                                    -45.6 ps of hold at FF on their scan inputs
5    hold cells out, the resizer's sizes from the   finished in 36 minutes, 0 shorts
     measurement, start stages, port-leaf drivers
     BUFx12f
==== ============================================== =======================================================

The fifth ECO's own lines:

.. code-block:: text

   [INFO FLW-0987] Added 18 delay stages at 18 input ports.
   [INFO FLW-0977] Added 319 endpoint stages at 169 endpoints; 71 endpoints short of the margin.
   [INFO FLW-0953] Top ECO readings: 332 endpoints short of setup, 214 below the hold margin, 128 nets over the slew limits.
   [INFO FLW-0955] 38 hold cells taken out at 332 endpoints short of setup; 296 stay short.
   [INFO FLW-0944] 59 cells take the resizer's sizes from the measurement.
   [INFO FLW-0958] Added 36 stages after 11 path starts; 0 short of the margin.
   [INFO FLW-0962] 5 port-leaf drivers made stronger.
   [INFO FLW-0988] 441 new or resized cells after the repair.
   [INFO FLW-0989] Wires of 386 nets destroyed for routing.
   [INFO FLW-0940] Held route of 1147 changed nets: 763 wires copied back after 955.6 s, 31 markers (28 on changed nets) ...
   [INFO FLW-0940] Held route of 48 changed nets: 48 wires copied back after 649.6 s, 2 markers (0 on changed nets) ...
   [INFO FLW-0940] Held route of 4 changed nets: 4 wires copied back after 87.0 s, 0 markers (0 on changed nets) ...
   [INFO FLW-0894] Rule check 0: 0 shorts between signal nets, on 0 nets; 170 corner spacing errors between signal nets; 92 s.

The 296 endpoints that stay short of the 60 ps aim have no hold cell on
their worst path; 31 of them under 15 ps went to the resizer. The five
port-leaf drivers were those of leaves 0, 3, 4, 8 and 76 (210 to 335 ps of
slew on their nets at SS). Read on the fourth ECO's extraction at SS, the
port leaves 0, 3, 4 and 8 clocked their registers 6 to 27 ps before the
port-register mean, against 34 to 41 ps after it in run 13.

Final stage: corner patches
---------------------------

.. code-block:: text

   [INFO FLW-0932] Corner round 0: 170 corner spacing, 0 shorts, 0 metal spacing and 18 other errors between two nets.
   [INFO FLW-0932] Corner round 1: 34 corner spacing, 0 shorts, 0 metal spacing and 26 other errors between two nets.
   [INFO FLW-0932] Corner round 2: 33 corner spacing, 0 shorts, 0 metal spacing and 26 other errors between two nets.
   [INFO FLW-0932] Corner round 3: 33 corner spacing, 0 shorts, 0 metal spacing and 26 other errors between two nets.
   [INFO FLW-0934] 5_route.odb from corner round 2: 33 corner spacing errors between two nets (the ECO's database: 170).

The first round patched 166 of the 170 errors; the two rounds after it
patched 30 and 29 and changed nothing, so what stays is not a wire end
that the patch can find. The other errors between two nets are
end-of-line keep-out and end-of-line spacing errors.

Sign-off
--------

``signoff run signoff/msl_top.toml --record -j 12`` on the final
databases (13 minutes): ``SIGNOFF OPEN msl_top (not signed off): 24
passed; open: routing, drc, slack, clocks, electrical``. Every check that
failed is on the pending list; lvs passes without a pending row.

============== =========================================== ==================================================
check          run 13                                      run 14
============== =========================================== ==================================================
setup, SS      -130.8 ps at 50 endpoints                   -46.4 ps at 12 endpoints: six partitions'
                                                           ``core_rst_n`` under their max delay, 3 tx calendar
                                                           registers from cfg row registers, ``ctl_spacing[7]``
                                                           into two partitions
hold, FF func  passes                                      -1.6 ps at 4 scan inputs
hold, shift    -34.6 ps at FF, 64 endpoints                -25.6 ps at FF, 30 endpoints (``events_clear`` into
                                                           ``irq_request``, row registers into ``rtr_rxd_client``,
                                                           15 router inputs by up to 5.5 ps); -10.2 ps at SS,
                                                           -3.9 ps at TT
clocks         core port skew 45.3 ps (8 over); 17 pins    core port skew 27.0 ps at SS, 23.6 ps at TT, 27.3 ps
               over 60 ps slew                             at FF (passes); 22 pins over 60 ps slew, worst 255.9
                                                           ps on ``g_map[0].g_row[20]``
electrical     56 pins over 0.32 ns at SS                  59 pins over 0.32 ns at SS (worst 0.39 ns)
routing        50 corner spacing (M2 15, M3 35)            4 corner spacing (M2), 6 end-of-line keep-out and
                                                           2 end-of-line spacing between two nets
drc            M2.S.6 11, M3.S.6 29                        M2.S.6 4
lvs            passes alone                                passes
power, IR      136.36 mW, 1.43% / 1.34%                    136.38 mW, 1.42% / 1.35%
============== =========================================== ==================================================

Own checks on the same databases
--------------------------------

``make check-flat``: setup at SS in func -183.1 ps at 188 endpoints, the
worst from ``ctl_spacing_q[7]`` into ``u_section0/u_rx_framer.last_round_q[9]``,
through ``place8993`` (BUFx6f, fanout 8 to the partitions, 155.9 fF, 603.5
ps of wire to partition 0); hold at FF -1.6 ps in func (4 scan inputs) and
-81.5 ps in shift (14 endpoints); shift setup +172.4 ps. The scan shift
simulation through every chain of the routed top passes.

``make check-targets-top`` (sign-off's extraction): hold buffers 5.28% of
cell area (3,167 cells), SLVT 3.2%, channels 12.00 um pass; the scheduled
pins land within 18.3 ps of plan at SS (transmit SRAM 5 at -118.3 ps
against -100.0 ps; run 13: 15.4 ps), and fail. The register mean is
458.3 ps at SS. The same script's schedule part, run once more in a
session of the fast corner on sign-off's FF extraction (a scratch copy
with its slow-corner condition taken out), read a register mean of 300.0
ps and the partition pins 85.3 to 93.8 ps ahead of it (104.2 ps planned
from the partition's fast view), the transmit SRAM pins 43.9 to 57.7 ps
and the receive SRAM pins 19.1 to 32.5 ps ahead (specification section
13).

Hand-off
--------

``make handoff NUM_CORES=8`` on this run's databases (no flow stage
reran) built the views of both levels and read each back: ``handoff
check msl_section: PASS``, ``handoff check msl_top: PASS``.

Open
----

- Setup at SS on ``core_rst_n`` into six partitions (set_max_delay from
  ``u_clock_reset.stop_seen_q``), on three tx calendar registers behind
  spread row gates, and on ``ctl_spacing[7]``: the resizer had them and did
  not close them.
- Hold in shift at FF (30 endpoints) and at 4 scan inputs in func: not
  read path by path; the ECO does not measure again after its own edits.
- Clock slew at the spread cfg row gates: for the tree stage.
- Data-pin slew (59 pins at SS): nets to buffer on the extraction, with
  the buffers made again in the repair session.
- Corner spacing at 4 places on M2 and the end-of-line errors at two
  patches; the scheduled pins (18.3 ps) and the cfg landing, whose trim
  waits for a shift-mode delay at the cfg mux's scan input.
