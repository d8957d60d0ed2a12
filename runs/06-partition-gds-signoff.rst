.. ===========================================================================
.. 06-partition-gds-signoff.rst : partition to GDS and its whole sign-off
.. ===========================================================================

Run 06: partition to GDS and its first whole sign-off
=====================================================

The partition was placed again with the ``core_clk`` pin of commit
``c72c1cd`` (fixed on M5, data pins kept 0.5 um clear) and taken through
the tree, routing, extraction and GDS at 8 threads, with the flow of
commits ``1604a49`` to ``ef19af3``. Its views were written one corner a
session, and ``signoff run signoff/msl_section.toml`` was run whole three
times as the faults below were mended.

Routing
-------

The two markers of run 04 at the clock pin did not come back. Detailed
routing went from 5,563 markers to 622, 423, 8 and 3, stayed at 3 through
two iterations and reached 0 in its sixth iteration, in 63 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3.
   Metal Spacing ... net:VSS net:port_hold_155_out ... on Layer M3
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The route stage now stops after 12 iterations and reroutes the nets that
markers name (``flow/common/route_markers.tcl``). It had nothing to do
here.

Faults found by the first whole run
-----------------------------------

The first whole run failed on four faults of the project, each mended
before the third run.

============================== ============================================ ==========================================
item                           cause                                        fix
============================== ============================================ ==========================================
gatesim, every run             RTL assertions fired while the reset         each assertion block starts once its
                               synchronizers held random power-up values,   reset has been seen, the bench skips the
                               and the bench judged ``cfg_clk_out`` before  first two edges of the power-up reset
                               the stop had acted                           (commit ``f42979f``)
drc ``M5.W.3``                 ``core_clk`` pin drawn 48 nm wide, an even   pin 24 nm wide in ``pins.tcl``; the
                               multiple of M5's minimum width; the top's    routed database narrowed by the new
                               router also found no access point on it      first step of the final stage
recovery, shift, all corners   reset ports carry the 2 ns shift budget but  bound of one shift period in shift mode
(-1.53 ns at SS)               were bound to one core period                (commit ``82da1b1``)
pending rows                   rows written before any routed database      rows removed, real misses listed
============================== ============================================ ==========================================

The assertion guards change no synthesized logic. The partition's layout
was built before them, and the third run's equiv and rtl checks passed
against the guarded RTL.

Third whole run
---------------

The verdict was ``SIGNOFF OPEN``: 24 checks pass, and slack and
electrical stay open under their pending rows. Its figures are recorded in
``runs/signoff.csv``. The main figures are listed below.

======================== =================================== =====================
figure                   value                               limit or target
======================== =================================== =====================
setup, func, SS          +79.9 ps                            >= 0
setup, shift, SS         +532 ps                             >= 0
hold, func, SS / TT      +5.6 ps / +3.5 ps                   >= 0
hold, func, FF           -1.0 ps, 3 endpoints                >= 0
hold, shift, FF          -8.4 ps, 106 endpoints              >= 0
clock slew at TT         39.9 ps                             60 ps
port skew, core/tx/rx    10.5 / 4.0 / 6.0 ps at SS           42.7 / 64 / 64 ps
static IR drop           0.27% VDD, 0.25% VSS                1%
power, workload at TT    3.97 mW                             n/a
routing, DRC, LVS        0 markers, 0 violations, clean      0
placed cells, area       12,841 cells, 2,110 um2, 67.8%      n/a
data pin slew            3,440 scan-enable pins at 55 ns     320 ps
======================== =================================== =====================

The hold misses are on the lane inputs into the receive FIFO rows, where
the flow repaired to 5 ps of margin on placement parasitics. The slew
misses are all on the scan-enable net, which the flow's constraints hold
at 0 by case analysis, so no repair step buffers it. Both need the
partition to be rebuilt from its tree: scan-enable free in the flow's
constraints, and a hold margin that covers the extracted parasitics.

Own targets
-----------

``make check-targets-section`` on the routed database with the flow's
extracted parasitics passed:

.. code-block:: text

   PASS hold buffers 1834 cells, 133.7 of 2110.1 um2, 6.34% of cell area (under 8%)
   PASS SLVT 662 of 12841 cells, 5.2% (at most 28%)
   PASS starting utilization 58.0% (1827 of 3149 um2, 58% +/- 2)
   PASS tx_clk at 96 sinks: insertion 124.6 to 131.9 ps, skew 7.3 ps
   PASS rx_clk at 1073 sinks: insertion 234.1 to 245.4 ps, skew 11.2 ps

The timing views give the top a mean core insertion of 171.2 ps at SS,
105.5 ps at FF and 129.2 ps at TT, which sets the partition pins' offset
in the top's schedule.

The scan shift simulation passed through all three chains of the routed
partition's netlist (``scripts/scan_shift/scan_shift.sh section`` on
``6_final.odb``), and the four-state reset check (``make check-xprop``)
passed at both levels on the guarded RTL.
