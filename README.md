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

![Routed top of run 14 from its GDS, M1 to M3: the eight partitions along the south edge, the 16 SRAMs in two rows above them](doc/images/msl_top_layout.png)

*The routed top of run 14 after its ECO and corner patches, from its GDS, drawn on M1 to M3 by flow/common/layout_image.py: the eight partitions along the south edge, the 16 SRAMs (white) in two rows at their own 45.2 um pitch, and the top's cells in the channels and bands. The signed-off partition's GDS of run 10 is in [doc/images/msl_section_layout.png](doc/images/msl_section_layout.png).*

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
run 14's databases); and the partition.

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
arrival; the divider became an SDFHx4 in SLVT (review R55). Every crossing
between core and cfg then met setup, and func hold met at every corner.

Run 14 kept run 13's route and changed its ECO and final stage. The ECO
now reads its own figures on its extraction and edits from them (review
R57): 38 hold cells that cost setup at the router inputs into the first
transmit buffer came out within their hold slack at FF, the slow
measurement's resizer sized 59 cells, 36 hold stages went after the cfg
registers that start shift hold misses whose endpoints had no room, and
the drivers of five port-register leaves fed over long wires became
BUFx12f. The final stage first patches the corner-to-corner spacing errors
that the router leaves, by running one of the two wire ends past the
other (review R58): 170 such errors in the router's rule check fell to
33. Four forms of the ECO were stopped on the way, each for a fault that
review R57 lists, and the routed trim of the skew schedule, now split
into a measuring and an editing session (review R56), landed the cfg
registers 11.8 ps after the core mean but raised the shift hold misses
threefold, so it is not run.

Run 14's whole sign-off run ends `SIGNOFF OPEN msl_top`: 24 checks pass
and every failing item is on the pending list. Against run 13, setup at
SS went from -130.8 ps at 50 endpoints to -46.4 ps at 12, shift hold at
FF from -34.6 ps at 64 endpoints to -25.6 ps at 30, the core port skew
passes, lvs passes, and the routing check's corner-spacing errors went
from 50 to 4 (the deck's from 40 to 4). What remains: setup on the
partitions' `core_rst_n`, on three calendar registers behind spread cfg
row gates and on `ctl_spacing[7]`; hold at 30 endpoints in shift and 4
scan inputs in func, by up to 25.6 ps, which the ECO does not measure
again after its own edits; clock slew at 22 flops of spread cfg row
gates; 59 data pins over the slew limit; and 4 corner-spacing and 8
end-of-line errors. `signoff/pending` lists each open item with its
figure and cause, and `runs/14-top-eco.rst` gives the run's lines.

| check | run 13 (sign-off) | run 14 (sign-off) |
|---|---|---|
| verdict | SIGNOFF FAIL, 23 passed (lvs on a stale pending row) | SIGNOFF OPEN, 24 passed, every failure pending |
| slack, setup at SS | -130.8 ps at 50 endpoints (router inputs into `u_tx_buffer0.block_q`, cfg reads, `core_rst_n`) | -46.4 ps at 12 endpoints (`core_rst_n` into six partitions, three calendar registers, `ctl_spacing[7]`) |
| slack, hold | func passes; -34.6 ps shift FF at 64 endpoints | -1.6 ps func FF at 4 scan inputs; -25.6 ps shift FF at 30, -10.2 ps shift SS at 1, -3.9 ps shift TT at 2 |
| clocks | core port skew 45.3 ps (8 of 1,139 over 42.7 ps); 17 pins over 60 ps slew | core port skew 27.3 ps (passes); 22 pins over 60 ps slew (flops of spread cfg row gates) |
| electrical | 56 data pins over 0.32 ns at SS (0.39 ns) | 59 data pins over 0.32 ns at SS (0.39 ns) |
| routing | 50 corner-spacing errors, no shorts | 4 corner-spacing, 6 end-of-line keep-out and 2 end-of-line spacing errors, no shorts |
| lvs | pass alone | pass |
| drc | M2.S.6 11, M3.S.6 29 | M2.S.6 4 |
| sdc, gatesim, rtl, bench, equiv, power, ir, crossings, mutants | pass (power 136.36 mW) | pass (power 136.38 mW, IR 1.42% and 1.35%) |

The top's own targets on run 14's layout (`make check-targets-top`): core
insertion 521.7 ps (limit 595), cfg insertion 568.1 ps (limit 715) and
hold buffers 5.28% of cell area (limit 10%) are met; core skew across the
hierarchy is 109.9 ps (limit 100; run 13: 98.8 ps), the cfg registers land
35.6 ps after the core register mean (limit 15) and the scheduled pins
within 18.3 ps of plan (limit 15; run 13: 15.4 ps), all missed. Flat
timing (`make check-flat`) misses setup at SS by 183.1 ps at 188
endpoints, the worst from `ctl_spacing_q[7]` into partition 0's receive
framer through one BUFx6f that drives all eight partitions over 603 ps of
wire, hold at FF by 1.6 ps in func (4 scan inputs) and 81.5 ps in shift
(14 endpoints; run 13: 68), and meets shift setup (+172.4 ps). The scan
shift simulation through every chain of the routed top passes
(`scripts/scan_shift`, run 14).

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
`runs/14-top-eco.rst`, and the rewritten pending rows.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +54.8 ps (sign-off, run 10); top -46.4 ps in sign-off at 12 endpoints, `core_rst_n` into six partitions under their max delay, three calendar registers and `ctl_spacing[7]` (run 14; run 13: -130.8 ps at 50) | 10, 14 |
| hold at FF | >= 0 | partition +1.7 ps, func and shift (sign-off, run 10); top -1.6 ps func at 4 scan inputs, -25.6 ps shift at 30 endpoints in sign-off (run 14; run 13: func met, shift -34.6 ps) | 10, 14 |
| lane clocks, setup at SS | 1280 ps | partition met in sign-off | 10 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.3330 | 10 (sign-off bench) |
| placed cells | plan 10,356 partition, 32,887 top (corrected) | partition 10,103 synthesized; top 39,094 cells routed (run 14) | 10, 14 |
| partition outline | at most 3,434 um2 | 34.56 x 99.36 um, 3,433.9 um2, 58.0% starting utilization | 10 |
| top channels | at most 12 um | widest 12.00 um of 74 gaps (routed top) | 11 |
| SLVT | at most 28% of cells | partition 5.1% (run 08), top 3.2% (routed, run 14) | 08, 14 |
| hold buffers | under 8% partition, 10% top | partition 7.44% (run 10); top 5.28% routed (run 14; run 13: 5.35%) | 10, 14 |
| lane clock skew and insertion | 80 ps, 350 ps | tx 9.9 ps at 118 to 128 ps, rx 11.8 ps at 242 to 254 ps (extracted) | 10 |
| scheduled SRAM and partition clock pins | within 15 ps of plan | within 18.3 ps at SS on the routed top (run 14, missed; best 15.4 ps in run 13, run 12: 22.9 ps); a routed trim reached 13.4 ps on run 13's route but is not run (review R56) | 13, 14 |
| cfg registers against the core mean | within 15 ps (divider schedule row) | +35.6 ps on the routed top (run 14, missed; run 13: +39.4 ps, +3.0 ps at its tree stage); missed after six attempts, limited by the routed cfg tree's delay against its estimate; the routed trim landed it at +11.8 ps on run 13's route but took the cfg registers earlier in shift mode too, where the crossings then missed hold at 645 endpoints, so it waits for a shift-mode delay at the cfg mux (review R56) | 11, 13, 14 |
| core and cfg insertion | 595 ps, 715 ps | core 521.7 ps, cfg 568.1 ps (met; routed top, flat clock check, run 14) | 14 |
| core skew across the hierarchy | 100 ps | 109.9 ps among 23,306 unscheduled sinks (run 14, missed; met at 98.8 ps in run 13); each partition's registers within 53.4 ps | 13, 14 |
| top routing | no overflow, no markers | global route without overflow, detailed route 0 markers; after the ECO and the final stage's corner patches sign-off routing finds 4 corner-spacing and 8 end-of-line errors between nets, and no shorts (run 14; run 13: 50) | 14 |
| static IR drop | 3% (2% top, 1% partition) | top 1.42% VDD, 1.35% VSS (sign-off ir PASS, run 14); partition within its limit (run 10) | 10, 14 |
| workload power | reported | 136.38 mW for the top with its partitions, throughput workload at TT (sign-off power, run 14) | 14 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 10, CI |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | 10, CI |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition PASS (run 10, third ECO); top not signed off (run 14: SIGNOFF OPEN, 24 passed; open slack, clocks, electrical, routing, drc) | 10, 14 |
| flat timing across the hierarchy | setup at SS, hold at FF, both modes | run 14: setup -183.1 ps func at SS (188 endpoints, worst `ctl_spacing_q[7]` into partition 0 over one net to all eight partitions, 603 ps of wire); hold -1.6 ps func at FF (4 scan inputs), -81.5 ps shift at FF (14 endpoints), shift setup +172.4 ps (missed; run 13: setup -135.7 ps, hold +3.0 ps func, -85.6 ps shift, shift setup +177.3 ps) | 13, 14 |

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
