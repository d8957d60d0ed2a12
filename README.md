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

![Routed top of runs 20 and 21 from its GDS, M1 to M3: the eight partitions along the south edge, the 16 SRAMs in two rows above them](doc/images/msl_top_layout.png)

*The signed-off top of run 20 from its GDS, drawn on M1 to M3 by flow/common/layout_image.py (the release run 21's GDS draws the same picture, byte for byte): the eight partitions along the south edge, the 16 SRAMs (white) in two rows at their own 45.2 um pitch, and the top's cells in the channels and bands. The signed-off partition's GDS of run 10 is in [doc/images/msl_section_layout.png](doc/images/msl_section_layout.png).*

## Status

**The top is not signed off on its current RTL.** Its RTL changed after
release 1.0, at commit `341792f`: four faults of the top were mended
(SWITCH_REJECT set in the cycle of its strobe, a beat's client, used and
error bits cleared with `rtr_rxd_valid` in a core reset, a receive
decision of C for a read that meets an alignment restart, and a cfg clock
divider that runs through every reset so that the AXI outputs are 0 in the
power-up reset). Each has a test that fails on the earlier RTL
(`runs/23-top-rtl-mends.rst`). Every layout, sign-off and own-check figure
of the top in this README is of release 1.0's layout, built from the RTL
before these mends: the delivered top does not have them, and its last
finished layout is release 1.0's (runs 20 and 21, built at commit
`73eb7e9`). Run 23 lays the top out again from the mended RTL, at
commit `ab5b140`: placed (33,281 cells, 3.2% SLVT), clock tree, global
route without overflow (927,383 um), and detailed route. The detailed
router is a make stage of its own that writes its database as soon as
the router ends (`drt.done`, `flow/common/route_router.tcl`); it ended
with 0 markers after its iteration 7 in 8,403 s, and the route stage
after it (`flow/common/route_after.tcl`) found no antenna violation and
no marker (`route.done`). Its ECO ended (`eco.done`) with 0 markers
after its held routes, and with 234 corner-spacing errors and no short in
the router's rule check, which the final stage's corner patches are for.
The final stage has not run to its end, and the top's sign-off in func
and shift, the gate-level simulation of its final netlist and its own
checks have not run on the new layout. Sign-off's gate-level simulation of the synthesized netlist of the mended RTL passes all
twelve bench runs from three random starts and from all ones. `make signoff` from a clean checkout of commit `6812fa8` stops in the
top's final stage: its shorts step ends its rounds with one short between
signal nets (FLW-0893). The shorts step now frees more of the wiring
around a short in each round after its first (review R72), and `make
signoff` signs off and checks the partition whatever becomes of the top
(review R73). Both are tested (run 24: `make test-shorts` on the flow's
small gcd design, a wide round on the partition's routed database, and
the sign-off script's steps in `make ci`); the new
rounds have not run on the top, whose final stage was not reached again.
Run 25 took the layout up again at commit `e6d950a` from the partition's
detailed route: the partition's ECO and views, the top's placement
(33,281 cells), clock tree and global route (no overflow, 927,383 um)
ended with run 23's figures; the top's detailed router, whose iteration 0
took 68 minutes against 27 in run 23's rebuild at commit `ab5b140`, had
not ended when its record was written (`runs/25-top-rebuild.rst`).
The
partition does not change: runs 23 and 25 rebuilt it to run 10's database (the
same checksum), and its sign-off, whose testbench is the top's, passed
again with the mended top RTL: `SIGNOFF PASS msl_section: 28 passed` at
commits `9f565aa`, `ab5b140` and `e6d950a` (run 25).

**Release 1.0** is the commit that records run 21, the release run: both
levels built from a fresh clone with an empty build folder and an empty
HOME (`make signoff`, then `make handoff`), at commit `73eb7e9`. Both
levels are **signed off** by the `signoff` command in that run,
`SIGNOFF PASS msl_section: 27 passed` and `SIGNOFF PASS msl_top: 29
passed`, and the release bars (`signoff run signoff/NAME.toml --release`)
printed `SIGNOFF PASS msl_section: 27 passed` and `SIGNOFF PASS msl_top:
29 passed` (`lock` has nothing to judge in a clone outside the project's
working folder; `signoff lock` there passes). The release run
rebuilt run 10's partition and run 20's top to the same figures: every
layout, sign-off and own-check figure of runs 10 and 20 that this README
gives was measured again there, with the same value
(`runs/21-release-1.0.rst`). The own targets and flat
timing below stay missed, as in run 20. The RTL was frozen at commit
`f42979f`; the changes made since are listed in the specification's
freeze table.

Closed:

- The specification, the interface description and the review table.
- The model check of the calendar switchover (specification section 8.3).
- The RTL of both levels, frozen at commit `f42979f` with the changes of
  the freeze table.
- The top-level testbench: twelve runs pass on the top's RTL, with 100%
  line and branch coverage and 30 of 30 and 20 of 20 mutants caught
  (`signoff run signoff/msl_top.toml --only
  lock,design,bench,coverage,mutants` at commit `0886fd8`).
- The partition testbench (`tb/msl_partition_tb.sv`, specification
  section 16.1): with it the partition's mutants are caught 30 of 30 and
  20 of 20 (`signoff run signoff/msl_section.toml --only
  design,bench,coverage,mutants` at commit `e7cac76`, every run passing
  with no mutant). Mutants 13 and 29, which no port of the top shows, fail
  its tag check and its received-field check. The sign-off command does not
  count it at a release, where the top's bench alone catches 28 of 30
  against the target of 26.
- The four-state reset check: `make check-xprop` passes at both levels on
  the mended RTL and `make check-xprop-bad` fails both bad inputs (run 23).
- The scan shift simulation of release 1.0's routed top (runs 20 and 21).
- CI: `.ci/run` (`make ci`) in a fresh clone with an empty HOME passed 6
  of 6 steps at commit `22b9d69`, the sign-off script's steps included
  (27 minutes on seven cores beside a layout run; 8 minutes on the whole
  machine at `37e6f91`).
- Sign-off of both levels on the RTL before commit `341792f` (runs 10 and
  20, and again in the release run 21 from a fresh clone), and of the
  partition again with the mended top RTL in its testbench (run 23).
- The hand-off views of both levels, which `make handoff` built in the
  release run and read back, both `PASS` (run 21). They are written under
  `build/handoff/LEVEL/` with a manifest that names the routed databases
  handed over (`build/flow/LEVEL/results/asap7/LEVEL/base/6_final.odb`).
- Release 1.0 (run 21), above.

Open:

- The top on its current RTL (commit `341792f`): run 23's new layout
  was routed and went through its ECO (`eco.done`) but never through its
  final stage; run 25 reached its detailed router again. On a machine
  of run 25's pace the router alone took 5 h 47 min in run 23, and `make
  final-top` then still needs the ECO and the final stage. The top's sign-off, the gate-level simulation of
  its final netlist and its own checks have not been run on it, and every
  top figure below is of release 1.0's layout, of the earlier RTL.
- The shorts step's wider rounds have run only on injected shorts, in the
  flow's gcd design and in the partition's routed database (run 24), not
  on the top's final-stage database, where the short of the clean
  checkout of commit `6812fa8` lay; whether they remove it, and what they
  cost there in time and corner-spacing errors (15 to 50 on the
  partition in a 2 um round of 53 minutes at 2 threads), is not known.
- The top's hold-buffer share by the target check's count, not measured:
  it needs run 23's top after its final stage (4.90% on run 20 by instance name, without the
  final stage's 88 `again_hold` stages and the ECO's `eco_start` stages).
- On runs 20 and 21 the top's own targets miss (`make check-targets-top` and the
  clock part of `make check-flat`): core skew across the hierarchy
  108.1 ps (limit 100), the scheduled clock pins within 16.1 ps of plan
  (limit 15) and the cfg registers 15.6 ps after the core register mean
  (limit 15).
- On runs 20 and 21 flat timing across the hierarchy misses (`make check-flat`):
  setup at SS in func -19.7 ps at 3 endpoints inside partitions 7 and 6,
  reached through their `core_rst_n` pin, and hold at FF in shift -0.8 ps
  at the first scan input of partition 6's receive lane domain. The
  partition's timing views, which sign-off reads at the top, carry no
  derate, were computed with no input transition, and check the lane scan
  inputs against the lane clock rather than `scan_clk`, so they pass both
  pins (review R70).
- In the release run's hand-off check, the partition's stand-alone SDC,
  read with its SS extraction and libraries, gives worst hold -81.4 ps in
  func and -45.5 ps in shift (setup +54.8 and +781.1 ps); the check does
  not judge slack. The worst paths run from the partition's input ports
  at the SDC's minimum input delay into its first registers; which corner
  those delays come from has not been checked, and flat timing of the top
  meets func hold at these pins (run 21 record). The top's stand-alone SDC
  reads +14.2 ps and +6.1 ps there.
`signoff/pending` lists each open item with its figure and cause.
`runs/21-release-1.0.rst` gives the release run's commands, verdicts, own
checks, hand-off, release bars and times, and `runs/20-top-signed-off.rst`
the final stage that closed the top's sign-off.

| check | run 20 (sign-off, run 19's ECO database) | run 21 (release run, fresh clone) |
|---|---|---|
| verdict | **SIGNOFF PASS msl_top**, 29 passed | **SIGNOFF PASS msl_top**, 29 passed; partition **SIGNOFF PASS msl_section**, 27 passed |
| slack, setup at SS | met, +13.2 ps (`core_rst_n` into partition 7) | met, +13.2 ps; partition +54.8 ps |
| slack, hold | met, +1.3 ps at FF in both modes, +14.2 ps at SS | the same; partition +1.7 ps (shift FF) |
| clocks | met: clock-pin slew 55.3 ps at TT, core port skew 26.3 ps at SS | the same |
| electrical | met (worst 0.309 ns at SS) | met |
| routing | met: no short, no rule error, no open | the same |
| lvs, drc | pass | pass (the top's deck on 205 of 1,025 windows, as sign-off draws them) |
| sdc, gatesim, rtl, bench, equiv, power, ir, crossings, mutants | pass (power 136.38 mW, IR 1.41% and 1.35%) | pass (the same figures) |

The table below compares each target of the specification with the latest
measured figure, and names the run that produced it. The top's figures
are of release 1.0's layout, built from the RTL before commit `341792f`. Where a row names
run 21, the release run measured its figure of run 10 or run 20 again,
with the same value; figures of earlier runs are given for their history. Run 08's figures come
from commits `910b3e9` and `4a3829f`, run 10's from `958ef9a`, `9787571`
and `7705231`; each later run's record in `runs/` names the commits that
its stages ran from. Run 20's final stage ran from commit `9fe0d03` on run
19's ECO database (ECO from commit `aba8a88`), at 14 threads; its sign-off
(with `--record`), own checks and hand-off ran on those databases at
commit `f5c1a00`. Run 21, the release run, built both levels and ran
their sign-off, own checks, hand-off and release bars at commit `73eb7e9`
from a fresh clone (`runs/21-release-1.0.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +54.8 ps (sign-off, run 10); top +13.2 ps in sign-off (met, run 20) | 10, 20, 21 |
| hold at FF | >= 0 | partition +1.7 ps, func and shift (sign-off, run 10); top +1.3 ps at FF in both modes (sign-off, run 20) | 10, 20, 21 |
| lane clocks, setup at SS | 1280 ps | partition met in sign-off | 10, 21 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.333 | 10, 20, 21 (sign-off bench) |
| placed cells | 10,356 partition and 32,887 top, placed in run 03 (specification section 11.8) | partition 10,103 synthesized (run 10); top 28,613 synthesized (run 20 sign-off record) | 10, 20, 21 |
| partition outline | at most 3,434 um2 | 34.56 x 99.36 um, 3,433.9 um2, 58.0% starting utilization | 10, 21 |
| top channels | at most 12 um | widest 12.00 um (run 20 target check) | 20, 21 |
| SLVT | at most 28% of cells | partition 10.2% (routed, run 21 target check), top 3.2% (routed, runs 20 and 21) | 20, 21 |
| hold buffers | under 8% partition, 10% top | partition 7.44%, 2,260 cells, 164.8 of 2,213.5 um2, counted as every buffer and delay cell added after placement off the clock nets (run 23 target check on the rebuilt partition, whose database equals run 10's); top not yet measured by this count (4.90% on run 20 by instance name, which left out the final stage's 88 `again_hold` stages and the ECO's `eco_start` stages) | 10, 23 |
| lane clock skew and insertion | 80 ps, 350 ps | partition tx skew 9.9 ps at 128 ps of insertion, rx skew 11.8 ps at 254 ps (run 10 target check); met on the routed top (run 20 flat clock check) | 10, 20, 21 |
| scheduled SRAM and partition clock pins | within 15 ps of plan | within 16.1 ps at SS on the routed top after the routed trim (runs 19 and 20, missed: two transmit SRAM pins early on sign-off's extraction, 13.4 ps on the trim's own reading in run 15, under its stage delay; run 17: 17.0 ps, best 15.4 ps in run 13) | 13, 20, 21 |
| cfg registers against the core mean | within 15 ps (divider schedule row) | +15.6 ps on the routed top (runs 19 and 20, missed, after the row gates were moved and copied; run 17: +13.4 ps, met) | 17, 20, 21 |
| core and cfg insertion | 595 ps, 715 ps | core 519.9 ps, cfg 518.2 ps (met; routed top, flat clock check, run 20) | 20, 21 |
| core skew across the hierarchy | 100 ps | 108.1 ps among 23,306 unscheduled sinks, from 411.8 ps (`u_tx_buffer1.g_entry[2].entry_q[11]`) to 519.9 ps (`u_status.rx_mgmt[1]`) (runs 19 and 20, missed; run 17: 111.1 ps, met at 98.8 ps in run 13) | 13, 20, 21 |
| top routing | no overflow, no markers | global route without overflow (run 13, whose route runs 17 to 20 build on). After run 20's final stage the router's rule check still counts 31 corner-spacing and 17 other errors, and sign-off's routing and drc checks find none (run 20) | 13, 20, 21 |
| static IR drop | 3% (2% top, 1% partition) | top 1.41% VDD, 1.35% VSS (sign-off ir PASS, run 20); partition within its limit (run 10) | 10, 20, 21 |
| workload power | reported | 136.38 mW for the top with its partitions, throughput workload at TT (sign-off power, run 20) | 20, 21 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 10, 21, CI |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 20 of 20 with its own testbench (`signoff run --only design,bench,coverage,mutants` at commit `e7cac76`; 28 of 30 by the top's bench alone, which is what counts at a release), top 30 of 30 and 20 of 20 | CI, `e7cac76` |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition PASS (run 10, third ECO); top PASS (run 20) | 10, 20, 21 |
| flat timing across the hierarchy | setup at SS, hold at FF, both modes | Missed on run 20, every endpoint timed: setup -19.7 ps in func at SS (3 endpoints inside partitions 7 and 6, through `core_rst_n`) and hold -0.8 ps in shift at FF (1 endpoint, the first scan input of partition 6's receive lane domain). Func hold (+1.3 ps) and shift setup (+155.6 ps) are met. | 20, 21 |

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
| `make ci` | the test command that CI runs: the bench, its coverage and mutants at both levels (`signoff run --only lock,design,bench,coverage,mutants`), the partition through global placement with its flow, floorplan and early sign-off checks, the top's early sign-off on its synthesized netlist, the four-state reset check, and the sign-off script's steps on stand-in tools |
| `make place-section place-top` | both levels through placement |
| `make final-section views-section` | the partition through clock tree, routing, the routed-database ECO and GDS, and its views for the top |
| `make final-top` | the top through clock tree, routing, the routed-database ECO and GDS |
| `make signoff` | both levels from RTL to GDS, `signoff run` at each, then the own scripts (hours, outside CI); the partition's layout, sign-off and target check run before the top's, and a step whose inputs a failed step should have made counts as failed, not run; each layout stage runs at the thread count that built the signed-off databases (8 and 14 for the partition, 12 and 14 for the top), since the placer and router repeat exactly only at the same count, and `NUM_CORES` sets the sign-off command's jobs |
| `make check-targets-section check-targets-top check-flat` | the own target checks and flat timing across the hierarchy; `make check-flat-bad check-flat-bad-coverage` show the flat check failing on a missing net's parasitics and on untimed endpoints |
| `make check-scan check-xprop` | the scan shift simulation and the four-state reset check |
| `make handoff` | after `make signoff`, the hand-off views of both levels under build/handoff (GDS, LEF, Liberty at three corners, netlists, SPEF, stand-alone SDC, manifest), each read back by the tool that uses it; `make handoff-bad` shows the read-back failing on a misspelled port |
| `make test-shorts` | the top's shorts step on the flow's gcd design: a short that its first round removes, its wider rounds, and a short that no round removes, on which it must stop (about 25 minutes, outside CI) |
| `make pictures` | the layout pictures of both levels, drawn again from their GDS |
| `make model` | the switchover model check (outside CI) |
| `make -C tests/unit` | the unit benches |

Build products go to `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM's behavioural model |
| `tb/`, `model/` | the top-level and partition testbenches, the reference model, and the Murphi switchover model |
| `flow/` | the Tcl flow and the constraints of each level, by mode |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state reset, targets, flat timing |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of decisive runs and a record of each |
| `tests/` | unit benches, test inputs, and tests of the flow's scripts (`tests/flow/`) |
