.. ===========================================================================
.. runs.rst : table of decisive runs
.. ===========================================================================

Runs
====

Every run that decided something is listed below, with the stage it
reached and its main figures (setup WNS and TNS at SS, hold at FF,
global-route overflow, DRC markers and standard-cell area). A record of
each run stands beside this table.

==== ================== ============ ========== ========= ======== ========== ===== ============= ===================
run  level              stage        WNS (ps)   TNS (ns)  hold     overflow   DRC   area (um2)    record
==== ================== ============ ========== ========= ======== ========== ===== ============= ===================
01   msl_section        placed       +93.1      0         ideal    n/a        n/a   1,252         01-first-placement
01   msl_top            placed       -221.3     n/r       ideal    n/a        n/a   4,834         01-first-placement
02   msl_top bench      RTL sim      n/a        n/a       n/a      n/a        n/a   n/a           02-first-bench
03   msl_section        placed       +137.7     0         ideal    n/a        n/a   n/r           03-timing-rtl-depth16
03   msl_top            placed       +35.2      0         ideal    n/a        n/a   n/r           03-timing-rtl-depth16
04   msl_section        detail route +79.6      0         +5.0     0          2     2,113         04-partition-tree-route
05   msl_top            placed       +9.0       0         ideal    n/a        n/a   n/r           05-top-depth16-views
06   msl_section        signoff      +79.9      0         -8.4     0          0     2,110         06-partition-gds-signoff
07   msl_top            tree, GRT    +3.8       0         +5.0     639        n/a   n/r           07-top-tree-route
08   msl_section        ECO, signoff +58.9      0         +1.7     0          0     2,144         08-eco-top-route
08   msl_top            detail route -341.0     -1.4      -37.8    0          0     n/r           08-eco-top-route
09   msl_top            ECO trial    n/r        n/r       n/r      n/a        1,447 n/r           09-top-diagnosis-eco-trial
10   msl_section        ECO, signoff +54.8      0         +1.7     0          0     2,214         10-partition-rebuild-top-tree
10   msl_top            tree, GRT    -7.9       n/r       -5.7     0          n/a   5,843         10-partition-rebuild-top-tree
11   msl_top            ECO, signoff -394.9     -7.6      -67.3    0          0     5,908         11-top-route
12   msl_top            ECO, signoff -313.5     -6.9      -330.5   0          0     6,016         12-top-route
13   msl_top            ECO, signoff -130.8     -3.3      -34.6    0          0     5,941         13-top-route
14   msl_top            ECO, signoff -46.4      -0.4      -25.6    0          0     5,941         14-top-eco
15   msl_top            ECO, signoff -46.4      -0.3      +1.8     0          0     5,950         15-top-eco-again
16   msl_top            ECO, stopped n/r        n/r       n/r      0          1     n/r           16-top-row-gates-stopped
17   msl_top            ECO, signoff -11.8      -0.01     +0.2     0          0     5,954         17-top-final-repairs
18   msl_top            ECO, stopped n/r        n/r       n/r      0          1     n/r           18-top-row-gates-moved
19   msl_top            ECO, signoff +13.2      0         -8.1     0          2     5,958         19-top-row-gates-copied
20   msl_top            ECO, signoff +13.2      0         +1.3     0          0     5,958         20-top-signed-off
21   msl_section        release      +54.8      0         +1.7     0          0     2,213         21-release-1.0
21   msl_top            release      +13.2      0         +1.3     0          0     5,958         21-release-1.0
23   msl_section        signoff      +54.8      0         +1.7     0          0     2,213         23-top-rtl-mends
23   msl_top            GRT          +2.2       n/r       +5.0     0          n/a   n/r           23-top-rtl-mends
23   msl_top            ECO          n/r        n/r       n/r      0          0     n/r           23-top-rtl-mends
24   flow scripts       tests        n/a        n/a       n/a      n/a        n/a   n/a           24-shorts-rounds
25   msl_section        signoff      +54.8      0         +1.7     0          0     2,213         25-top-rebuild
25   msl_top            GRT          n/r        n/r       n/r      0          n/a   n/r           25-top-rebuild
==== ================== ============ ========== ========= ======== ========== ===== ============= ===================

Placed figures are with ideal clocks, so hold is not judged there. "n/r"
marks a figure the run did not report. The top's row of run 08 gives
setup (endpoint TNS) and hold after the repair on global-route parasitics;
DRC is the detailed router's marker count; run 09's is after the second
iteration of the ECO trial's route, which stopped in its third. The
partition's row of run 10 is its signed-off third ECO; the first sign-off
run of the rebuild missed output hold in shift and the second failed on
the ECO's port stages (review R43). The top's row of run 10 is the third global-route trial. The top's row of run 11 is its whole sign-off run after the ECO (setup endpoint TNS from flat timing; DRC is the router's markers, while sign-off's routing and drc checks fail on the ECO's corner spacing). The top's row of run 12 is its whole sign-off run (setup TNS as sign-off sums its misses at SS; DRC is the router's markers after the main route, while sign-off finds 69 corner-spacing errors and 2 shorts). The top's row of run 13 is its whole sign-off run after the ECO on the route's own database (setup TNS as sign-off sums its misses at SS; hold is shift at FF, func hold passes; DRC is the router's markers, while sign-off finds 50 corner-spacing errors and no shorts). The top's row of run 14 is its whole sign-off run after its second ECO on run 13's route (setup TNS as sign-off sums its misses at SS; hold is shift at FF, func misses by 1.6 ps at 4 scan inputs; DRC is the router's markers, while sign-off finds 4 corner-spacing and 8 end-of-line errors after the final stage's corner patches, and no shorts). The top's row of run 15 is its whole sign-off run after the trim with the cfg mux's scan-input delay, the ECO with long-net buffers and the final stage's second repair on run 13's route (hold is the worst of both modes, shift at FF; sign-off finds 6 corner-spacing errors and no end-of-line errors or shorts). Run 16 added buffer chains at spread row gates and stopped in its final stage's shorts step (DRC is the one short between two nets that stood), before sign-off. The top's row of run 17 is its whole sign-off run after run 15's ECO and the final stage's repairs (hold is shift at FF; sign-off finds 1 corner-spacing error and no other routing error). Run 18 moved six spread row gates in the ECO and stopped in its final stage's shorts step on a short that only that step's later checks in one session still saw (DRC is that short). The top's row of run 19 is its whole sign-off run with the row gates moved and copied (hold is shift at FF; DRC counts sign-off's routing errors, a short against an SRAM and a corner-spacing error; the deck finds none). The top's row of run 20 is its whole sign-off run after the final stage of commit 9fe0d03 on run 19's ECO database, the first that ends SIGNOFF PASS msl_top (hold is the worst of both modes at FF; sign-off's routing and drc checks find no error). The rows of run 21 are the release run of release 1.0: both levels built from a fresh clone with an empty build folder by ``make signoff`` and signed off (area is sign-off's cell area, 2,213.5 um2 for the partition as in run 10's sign-off, whose row gives 2,214; DRC counts sign-off's routing errors); every sign-off figure equals run 10's and run 20's. The partition's row of run 23 is its sign-off again on the rebuilt databases, equal to run 10's, with the mended top RTL in its testbench. The top's row of run 23 is after the global route's repair on the mended RTL, on estimated parasitics; its second row is its detailed route at commit ab5b140, the router as a stage of its own (0 markers after iteration 7, 8,403 s) the route stage after it (no antenna violation, no marker) and its ECO (DRC is the markers after the ECO's held routes; the router's rule check finds 234 corner-spacing errors, for the final stage), whose timing was not read. Run 24 tests the shorts step's wider rounds on the flow's gcd design and the sign-off script's steps on stand-in tools; it lays out neither level to its end. Run 25 takes the top's layout up again at commit e6d950a: the partition's row is its sign-off on the rebuilt databases, equal to run 10's; the top's row is its global route (no overflow, 927,383 um, as in run 23), whose timing was not read; its detailed router had not ended when the record was written.
