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

![Routed top of run 15 from its GDS, M1 to M3: the eight partitions along the south edge, the 16 SRAMs in two rows above them](doc/images/msl_top_layout.png)

*The routed top of run 15 after its ECO, second repair and corner patches, from its GDS, drawn on M1 to M3 by flow/common/layout_image.py: the eight partitions along the south edge, the 16 SRAMs (white) in two rows at their own 45.2 um pitch, and the top's cells in the channels and bands. The signed-off partition's GDS of run 10 is in [doc/images/msl_section_layout.png](doc/images/msl_section_layout.png).*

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
run 15's databases, with the final stages' make targets held as built);
and the partition.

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
partition's views and failed chiefly at the crossings between `core_clk`
and `cfg_clk`, whose tree landed late (review R54). Run 13 built the cfg
tree with the flow's own script from run 12's placement (review R55), and
every crossing then met setup. Runs 14 to 16 keep run 13's route and work
on its ECO and final stage only: run 14 gave the ECO readings and edits of
its own (review R57) and the final stage its corner patches (review R58).

Run 15 ran the routed trim of the skew schedule again, now with delay
stages on the cfg mux's scan clock input for the gap between the two modes
(review R59), buffered long data nets in the ECO (review R60), and
measured and repaired the ECO's own database once more in the final stage
(review R61), whose corner patches now start from the ECO's database each
round and move on to another wire end where a patch made an error
(review R62). Its sign-off met hold at every corner in both modes for the
first time (run 14: -25.6 ps in shift), took the data pins over the slew
limit from 59 to 18 and the end-of-line errors from 8 to none, and the
cfg registers landed 13.5 ps after the core register mean (limit 15, met).
It missed setup at the partitions' `core_rst_n` (-46.4 ps), the core port
skew (port leaf 4's registers 48.7 ps early, limit 42.7) and the clock
slew at the spread cfg row gates (256.2 ps, limit 60).

Run 16 added to that ECO buffer chains from the spread row gates to their
far flops (review R63), and to the final stage's repair the resizer's
sizes for setup, buffers beside weak drivers of nets over the slew limit,
stages after early port-register leaves and an inverter of its own for
the partitions' reset branch (review R64). The chains' buffers crowded the
rows under an SRAM's edge, the held routes left a short there that the
shorts step could not remove, and the moved flops were clocked later, so
the run was stopped in its final stage and the flow put back in run 15's
form; the figures below are run 15's.

Run 15's whole sign-off run ends `SIGNOFF OPEN msl_top`: 24 checks pass
and every failing item is on the pending list. What remains: setup on the
partitions' `core_rst_n` (its branch runs north to the reset inverter and
back, review R64) and on calendar registers captured by port leaf 4; that
leaf's port skew; clock slew at 17 flops of spread cfg row gates, which
is for the tree stage; 18 data pins over the slew limit; and 6
corner-spacing errors (the deck: 1). `signoff/pending` lists each open
item with its figure and cause, and `runs/15-top-eco-again.rst` and
`runs/16-top-row-gates-stopped.rst` give the runs' lines.

| check | run 14 (sign-off) | run 15 (sign-off) |
|---|---|---|
| verdict | SIGNOFF OPEN, 24 passed, every failure pending | SIGNOFF OPEN, 24 passed, every failure pending |
| slack, setup at SS | -46.4 ps at 12 endpoints (`core_rst_n` into six partitions, three calendar registers, `ctl_spacing[7]`) | -46.4 ps at 10 endpoints (`core_rst_n` into seven partitions, `next_client_q[9]` -34.7 ps, `next_used_q[2]` -11.6 ps, two under 1 ps) |
| slack, hold | -1.6 ps func FF at 4 scan inputs; -25.6 ps shift FF at 30, -10.2 ps shift SS at 1, -3.9 ps shift TT at 2 | met at every corner in both modes (worst +1.8 ps, shift FF) |
| clocks | core port skew 27.3 ps (passes); 22 pins over 60 ps slew (flops of spread cfg row gates) | core port skew 48.7 ps at SS (8 of 1,139 over 42.7 ps, port leaf 4); 17 pins over 60 ps slew (spread cfg row gates, 256.2 ps) |
| electrical | 59 data pins over 0.32 ns at SS (0.39 ns), 21 at TT, 29 at FF | 18 data pins over 0.32 ns at SS (0.342 ns), none at TT and FF |
| routing | 4 corner-spacing, 6 end-of-line keep-out and 2 end-of-line spacing errors, no shorts | 6 corner-spacing errors (M2 1, M3 2, M4 2, M7 1), no end-of-line errors, no shorts |
| lvs | pass | pass |
| drc | M2.S.6 4 | M2.S.6 1 |
| sdc, gatesim, rtl, bench, equiv, power, ir, crossings, mutants | pass (power 136.38 mW, IR 1.42% and 1.35%) | pass (power 136.35 mW, IR 1.41% and 1.35%) |

The top's own targets on run 15's layout (`make check-targets-top`): the
cfg registers land 13.5 ps after the core register mean (limit 15, met for
the first time on a routed top), core insertion 523.5 ps (limit 595), cfg
insertion 546.1 ps (limit 715) and hold buffers 4.91% of cell area (limit
10%) are met; the scheduled pins land within 17.0 ps of plan (limit 15)
and core skew across the hierarchy is 114.1 ps (limit 100), from port leaf
4's early registers to `u_status.rx_mgmt[1]`, both missed. Flat timing
(`make check-flat`) misses setup at SS by 79.5 ps at 166 endpoints (run
14: 183.1 ps at 188), the worst behind `core_rst_n` inside partition 7,
meets hold at FF in func (+3.0 ps), misses it in shift by 63.3 ps at 6
endpoints inside partitions 6 and 7, and meets shift setup (+178.6 ps).
The scan shift simulation through every chain of the routed top passes
(`scripts/scan_shift`, run 15).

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
`runs/13-top-route.rst`, and the rewritten pending rows. Run 14's top is
run 13's route; its ECO and final stages ran from commit `a038420`, and
its sign-off (with `--record`) and own checks on those files with run
13's pending rows; the commit that records the run holds its record,
`runs/14-top-eco.rst`, and the rewritten pending rows. Run 15's top is
run 13's route; its ECO and final stages ran from the work tree of commit
`46bf2a3` less the parts that run 16 added (commit `a819369` puts the
flow back in exactly that form), and its sign-off (with `--record`) and
own checks ran on those databases with run 14's pending rows; the commit
that records the run holds its record, `runs/15-top-eco-again.rst`, and
the rewritten pending rows. Run 16 ran from `46bf2a3` (ECO) and `ff4cd6b`
(final stage) and was stopped (`runs/16-top-row-gates-stopped.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +54.8 ps (sign-off, run 10); top -46.4 ps in sign-off at 10 endpoints, `core_rst_n` into seven partitions and calendar registers captured by port leaf 4 (run 15; run 14: -46.4 ps at 12, run 13: -130.8 ps at 50) | 10, 15 |
| hold at FF | >= 0 | partition +1.7 ps, func and shift (sign-off, run 10); top met in sign-off at every corner in both modes, +1.8 ps shift FF, +6.0 ps func FF (run 15; run 14: -1.6 ps func, -25.6 ps shift) | 10, 15 |
| lane clocks, setup at SS | 1280 ps | partition met in sign-off | 10 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.3330 | 10 (sign-off bench) |
| placed cells | plan 10,356 partition, 32,887 top (corrected) | partition 10,103 synthesized; top 38,970 placed cells routed (sign-off, run 15) | 10, 15 |
| partition outline | at most 3,434 um2 | 34.56 x 99.36 um, 3,433.9 um2, 58.0% starting utilization | 10 |
| top channels | at most 12 um | widest 12.00 um of 74 gaps (routed top) | 11 |
| SLVT | at most 28% of cells | partition 5.1% (run 08), top 3.2% (routed, run 15) | 08, 15 |
| hold buffers | under 8% partition, 10% top | partition 7.44% (run 10); top 4.91% routed (run 15; run 14: 5.28%) | 10, 15 |
| lane clock skew and insertion | 80 ps, 350 ps | tx 9.9 ps at 118 to 128 ps, rx 11.8 ps at 242 to 254 ps (extracted) | 10 |
| scheduled SRAM and partition clock pins | within 15 ps of plan | within 17.0 ps at SS on the routed top after the routed trim (run 15, missed: two transmit SRAM pins 13.4 ps early on the trim's reading, under its stage delay; run 14: 18.3 ps, best 15.4 ps in run 13) | 13, 15 |
| cfg registers against the core mean | within 15 ps (divider schedule row) | +13.5 ps on the routed top (run 15, met: the routed trim with delay stages at the cfg mux's scan input for the gap between the modes, reviews R56 and R59; run 14: +35.6 ps) | 15 |
| core and cfg insertion | 595 ps, 715 ps | core 523.5 ps, cfg 546.1 ps (met; routed top, flat clock check, run 15) | 15 |
| core skew across the hierarchy | 100 ps | 114.1 ps among 23,306 unscheduled sinks (run 15, missed: port leaf 4's registers 48.7 ps early; run 14: 109.9 ps, met at 98.8 ps in run 13); each partition's registers within 53.4 ps | 13, 15 |
| top routing | no overflow, no markers | global route without overflow, detailed route 0 markers; after the ECO, the final stage's second repair and its corner patches sign-off routing finds 6 corner-spacing errors between nets, no end-of-line errors and no shorts (run 15; run 14: 4 and 8) | 15 |
| static IR drop | 3% (2% top, 1% partition) | top 1.41% VDD, 1.35% VSS (sign-off ir PASS, run 15); partition within its limit (run 10) | 10, 15 |
| workload power | reported | 136.35 mW for the top with its partitions, throughput workload at TT (sign-off power, run 15) | 15 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 10, CI |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | 10, CI |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition PASS (run 10, third ECO); top not signed off (run 15: SIGNOFF OPEN, 24 passed; open slack, clocks, electrical, routing, drc) | 10, 15 |
| flat timing across the hierarchy | setup at SS, hold at FF, both modes | run 15: setup -79.5 ps func at SS (166 endpoints, worst behind `core_rst_n` in partition 7; the control nets to the partitions are buffered now, review R60); hold +3.0 ps func at FF, -63.3 ps shift at FF (6 endpoints inside partitions 6 and 7), shift setup +178.6 ps (missed; run 14: setup -183.1 ps, hold -1.6 ps func, -81.5 ps shift) | 14, 15 |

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
