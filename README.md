# Lahn-MSL

Lahn-MSL is the 400G MTN section-layer adaptation block of a metro edge
router chip. It bonds eight 50GBASE-R PHY lanes into one group of 80
calendar slots of 5G and maps up to 16 path clients onto those slots in both
directions. It is built in ASAP7 at a core clock of 1.171875 GHz
(853.333 ps) and hardened in two levels: a top (`msl_top`) with 16
single-port 64x256 SRAMs, holding eight section partitions (`msl_section`).
The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and chip integration notes
are in [doc/integration.rst](doc/integration.rst).

![Routed top of run 13 from its GDS, M1 to M3: the eight partitions along the south edge, the 16 SRAMs in two rows above them](doc/images/msl_top_layout.png)

*The routed top of run 13 after its ECO, from its GDS, drawn on M1 to M3 by flow/common/layout_image.py: the eight partitions along the south edge, the 16 SRAMs (white) in two rows at their own 45.2 um pitch, and the top's cells in the channels and bands. The signed-off partition's GDS of run 10 is in [doc/images/msl_section_layout.png](doc/images/msl_section_layout.png).*

## Status

The design is **not signed off** as a whole. The partition is signed off
(`SIGNOFF PASS msl_section`, run 10, built at commit `9787571`); the top
is not. The RTL was frozen at commit `f42979f`; two changes have been
made since, at `59878bf` (review R30) and `6a70eb6` (review R34, the status reads into `cfg_rdata`), both listed in
the specification's freeze table.

Closed: the specification, interface description and review table; the
model check of the calendar switchover; the RTL of both levels; the
top-level testbench (eleven runs, all passing at both levels, 100% line
and branch coverage, 30 of 30 and 20 of 20 mutants caught at the top, 28
of 30 and 20 of 20 at the partition, where the two left are written down
in specification section 16.1); the four-state reset check; CI; the
hand-off views of both levels (`make handoff`, built and read back on
run 13's databases); and the partition.

The partition was rebuilt in run 10 at its frozen outline (34.56 x 99.36
um, 58.0% starting utilization), with its scan-enable net buffered at
placement. Its first whole sign-off run of the rebuild missed output hold
in shift mode by 4.9 ps at 12 transmit lane outputs (review R42); the ECO
that stages those endpoints broke the output ports' nets in its first form
(review R43, mended). On the third ECO the whole sign-off run gives
`SIGNOFF PASS msl_section` with 27 checks passing (setup +54.8 ps, hold
+1.7 ps), and its own targets (`make check-targets-section`) and the scan
shift simulation pass on the same database.

Open: the top. Runs 11 and 12 rebuilt it from synthesis on the signed-off
partition's views; their sign-off runs failed chiefly at the crossings
between `core_clk` and `cfg_clk` (run 12: setup -313.5 ps, hold -330.5
ps), because the cfg clock tree landed late: the tree builder balanced the
320 cfg row gates against the cfg registers with 100 delay buffers, and
its register tree's nets ran across the partitions, which the router
took them around (2.5 times their half-perimeter of wire; review R54).

Run 13 took run 12's placement and built the cfg tree with the flow's own
script: a trunk of SLVT repeaters to the band above the partitions, band
drivers, one buffer per channel and kind of sink, leaves of 4 row gates or
10 flops, no net across a partition, and the groups settled to one
arrival; the divider became an SDFHx4 in SLVT (review R55), and the ECO
ends with a step that routes shorts between nets again and stops on one
left (review R53). The cfg registers landed 3.0 ps after the core register
mean at the tree stage (run 12: 94 ps) and 39.7 ps after it on the routed
extraction. A trim of the schedule on the routed top, written for this run,
broke the routed database by routing in a session it had extracted, and
is not run (review R56); the ECO ran on the route's own database.

Run 13's whole sign-off run is listed below against run 12's. Every
crossing between core and cfg now meets setup, func hold meets at every
corner, lvs passes, and the cfg and shift port skews pass. What remains:
setup -130.8 ps at 50 router inputs into the first transmit buffer, whose
hold cells from the tree stage's repair cost 433 ps at SS because their
capturing port registers land about 45 ps late behind one long port
leaf; shift hold -34.6 ps at 64 endpoints of cfg into core, where the cfg
registers land earlier than in func; clock slew at 17 flops of cfg row
gates whose flops the placement spread; 56 data pins over the slew limit;
and 50 corner-spacing errors, which the router does not keep (review
R51). `signoff/pending` lists each open item with its figure and cause,
and `runs/13-top-route.rst` gives the run's lines.

| check | run 12 (sign-off) | run 13 (sign-off) |
|---|---|---|
| slack, setup at SS | -313.5 ps at 94 endpoints, cfg into core; output `rtr_txq_client[18]` -5.5 ps | -130.8 ps at 50 endpoints, `rtr_txd_data` into `u_tx_buffer0.block_q` (hold cells behind a late port leaf); no crossing misses |
| slack, hold | -330.5 ps func SS, -318.1 ps func FF, -252.0 ps shift FF, core into cfg | func passes; -34.6 ps shift FF at 64 endpoints, cfg into core |
| clocks | core port skew 72.9 ps, cfg port skew 370.8 ps, 46 pins over 60 ps slew | core port skew 45.3 ps (8 of 1,139 over 42.7 ps); cfg and shift port skew pass; 17 pins over 60 ps slew (flops of spread cfg row gates) |
| electrical | 0.79 ns slew on the ECO's cloned clock leaves | 0.39 ns on data pins at SS (56 over 0.32 ns) |
| routing | 69 corner-spacing errors, 2 shorts | 50 corner-spacing errors, no shorts |
| lvs | 2 shorts | pass |
| drc | M2.S.6 10, M3.S.6 45 | M2.S.6 11, M3.S.6 29 |
| sdc, gatesim, rtl, bench, equiv, power, ir, crossings, mutants | pass | pass (power 136.36 mW) |

The top's own targets on run 13's layout (`make check-targets-top`,
`make check-flat`): core skew across the hierarchy 98.8 ps (limit 100),
core insertion 510.7 ps (limit 595), cfg insertion 568.0 ps (limit 715)
and hold buffers 5.35% of cell area (limit 10%) are met, core skew and
cfg insertion for the first time; the cfg registers land
39.4 ps after the core register mean (limit 15) and the scheduled pins
within 15.4 ps of plan (limit 15). Flat timing meets func hold (+3.0 ps)
and shift setup, and misses setup by 135.7 ps in func and hold by 85.6 ps
in shift. The scan shift simulation through every chain of the routed top
passes (`scripts/scan_shift`, run 13).

The table below compares each target of the specification with the latest
measured figure, and names the run that produced it. Run 08's figures come
from commits `910b3e9` and `4a3829f`. Run 10's come from commit `958ef9a`
(the partition's rebuild and its first sign-off run), `9787571` (its
signed-off third ECO) and `7705231` (the top's third tree stage and global-route
trial); `runs/10-partition-rebuild-top-tree.rst` gives the run's lines.
Run 11's top was built from commit `1c1d9ad` through its tree stage and
routed with the flow of `1c1d9ad`; its ECO ran with the held route of
`5d04941` and the marker-name fix of the commit that records the run, on
whose checks (`scripts/targets`) its own target figures rest. Run 12's top was built from commit `48fde56` through its
route, and its ECO and final stages ran from `00baf9a`; its sign-off ran on
those files with the pending rows then in the work tree (the lvs row was
added after it), and the commit that records the run holds its record,
`runs/12-top-route.rst`. Run 13's top was built from commit `f3f4e26`
through its route; its ECO and final stages ran from `c28be60` (the
trim taken out), and its sign-off on those files with run 12's pending
rows; the commit that records the run holds its record,
`runs/13-top-route.rst`, and the rewritten pending rows.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +54.8 ps (sign-off, run 10); top -130.8 ps in sign-off at 50 router inputs into the first transmit buffer, no crossing missing (run 13; run 12: -313.5 ps, cfg into core) | 10, 13 |
| hold at FF | >= 0 | partition +1.7 ps, func and shift (sign-off, run 10); top func met, -34.6 ps shift in sign-off, cfg into core (run 13; run 12: -318.1 and -252.0 ps) | 10, 13 |
| lane clocks, setup at SS | 1280 ps | partition met in sign-off | 10 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.3330 | 10 (sign-off bench) |
| placed cells | plan 10,356 partition, 32,887 top (corrected) | partition 10,103 synthesized; top 39,096 cells routed (run 13) | 10, 13 |
| partition outline | at most 3,434 um2 | 34.56 x 99.36 um, 3,433.9 um2, 58.0% starting utilization | 10 |
| top channels | at most 12 um | widest 12.00 um of 74 gaps (routed top) | 11 |
| SLVT | at most 28% of cells | partition 5.1% (run 08), top 3.1% (routed, run 13) | 08, 13 |
| hold buffers | under 8% partition, 10% top | partition 7.44% (run 10); top 5.35% routed (run 13; run 12: 5.83%) | 10, 13 |
| lane clock skew and insertion | 80 ps, 350 ps | tx 9.9 ps at 118 to 128 ps, rx 11.8 ps at 242 to 254 ps (extracted) | 10 |
| scheduled SRAM and partition clock pins | within 15 ps of plan | within 15.4 ps at SS on the routed top (missed by 0.4 ps; run 12: 22.9 ps) | 13 |
| cfg registers against the core mean | within 15 ps (divider schedule row) | +39.4 ps on the routed top (run 13, missed; +3.0 ps at its tree stage, with the flow's own cfg tree); best +34.5 ps (run 11); missed after five attempts, limited by the routed cfg tree's delay against its estimate, which a routed trim (not yet run, review R56) is to close | 11, 13 |
| core and cfg insertion | 595 ps, 715 ps | core 510.7 ps, cfg 568.0 ps (met; routed top, flat clock check, run 13; run 12: 533.3 and 980.9 ps) | 13 |
| core skew across the hierarchy | 100 ps | 98.8 ps among 23,306 unscheduled sinks (met; run 12: 115.4 ps); each partition's registers within 53.4 ps | 13 |
| top routing | no overflow, no markers | global route without overflow, detailed route 0 markers; sign-off routing finds 50 corner-spacing errors, which the router does not keep, and no shorts | 13 |
| static IR drop | 3% (2% top, 1% partition) | top 1.43% VDD, 1.34% VSS (sign-off ir PASS, run 13); partition within its limit (run 10) | 10, 13 |
| workload power | reported | 136.36 mW for the top with its partitions, throughput workload at TT (sign-off power, run 13) | 13 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 10, CI |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | 10, CI |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition PASS (run 10, third ECO); top not signed off (run 13: 23 passed; lvs passes once its stale pending row goes; open slack, clocks, electrical, routing, drc) | 10, 13 |
| flat timing across the hierarchy | setup at SS, hold at FF, both modes | setup -135.7 ps func (185 endpoints); hold +3.0 ps func (met), -85.6 ps shift; setup in shift +177.3 ps (missed; run 13; run 12: -313.5, -318.1, -252.0 ps) | 13 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
every check it makes is its own, and the project neither copies nor wraps
them. The flow uses OpenROAD-flow-scripts ($FLOW_HOME) with OpenROAD and
Yosys (with `read_slang`), the asap7 platform, Verilator and Icarus Verilog
for simulation, and Rumur for the switchover model. `.ci/run` installs what
CI needs from Debian's packages.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the bench, its coverage and mutants at both levels (`signoff run --only lock,design,bench,coverage,mutants`), the partition through global placement with its flow, floorplan and early sign-off checks, the top's early sign-off on its synthesized netlist, and the four-state reset check |
| `make place-section place-top` | both levels through placement |
| `make final-section views-section` | the partition through clock tree, routing, the routed-database ECO and GDS, and its views for the top |
| `make final-top` | the top through clock tree, routing, the routed-database ECO and GDS |
| `make signoff` | both levels from RTL to GDS, `signoff run` at each, then the own scripts (hours, outside CI) |
| `make check-targets-section check-targets-top check-flat` | the own target checks and flat timing across the hierarchy |
| `make check-scan check-xprop` | the scan shift simulation and the four-state reset check |
| `make handoff` | after `make signoff`, the hand-off views of both levels under build/handoff (GDS, LEF, Liberty at three corners, netlists, SPEF, stand-alone SDC, manifest), each read back by the tool that uses it; `make handoff-bad` shows the read-back failing on a misspelled port |
| `make pictures` | the layout pictures of both levels, drawn again from their GDS |
| `make model` | the switchover model check (outside CI) |
| `make -C tests/unit` | the unit benches |

Build products go to `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM's behavioural model |
| `tb/`, `model/` | the top-level testbench, its reference model, and the Murphi switchover model |
| `flow/` | the Tcl flow and the constraints of each level, by mode |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state reset, targets, flat timing |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of decisive runs and a record of each |
| `tests/` | unit benches and test inputs |
