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

![Routed top of run 12 from its GDS, M1 to M3: the eight partitions along the south edge, the 16 SRAMs in two rows above them](doc/images/msl_top_layout.png)

*The routed top of run 12 after its ECO, from its GDS, drawn on M1 to M3 by flow/common/layout_image.py: the eight partitions along the south edge, the 16 SRAMs (white) in two rows at their own 45.2 um pitch, and the top's cells in the channels and bands. The signed-off partition's GDS of run 10 is in [doc/images/msl_section_layout.png](doc/images/msl_section_layout.png).*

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
run 12's databases); and the partition.

The partition was rebuilt in run 10 at its frozen outline (34.56 x 99.36
um, 58.0% starting utilization), with its scan-enable net buffered at
placement. Its first whole sign-off run of the rebuild missed output hold
in shift mode by 4.9 ps at 12 transmit lane outputs (review R42); the ECO
that stages those endpoints broke the output ports' nets in its first form
(review R43, mended). On the third ECO the whole sign-off run gives
`SIGNOFF PASS msl_section` with 27 checks passing (setup +54.8 ps, hold
+1.7 ps), and its own targets (`make check-targets-section`) and the scan
shift simulation pass on the same database.

Open: the top. Run 11 rebuilt it once from synthesis on the signed-off
partition's views and routed it; its whole sign-off run failed on slack,
clocks, electrical, routing, drc and sdc (`runs/11-top-route.rst`). Run 12
rebuilt it again with the fixes read from those reports: a two-cycle
setup window from the cfg word select `read_word_q` to the core read
register (review R47), the scan ports' func window of 5% of their period,
`scan_mode` with an input buffer and a buffer tree (review R48),
`scan_in` keeping its input buffer, the partitions' scan inputs timed on
`scan_clk` in shift mode (review R49), the divider register listed as
clocked apart from the mean (review R52), a corner spacing step after the
ECO (review R51) and one copy of each cell that the partition's GDS
shares (review R50). Tried on run 11's database, the new constraints move
sign-off's worst setup from -394.9 ps to -44.1 ps, make sdc pass and the
flat shift hold at the partitions' scan inputs disappear (-323.6 ps).

Run 12's own routed top is worse: its cfg clock tree lands late. At the
tree stage the cfg registers come 94 ps after the core register mean
(run 11: 18.6 ps), with the divider already at the root, because the tree
builder's balancing put 100 delay buffers into the cfg tree (run 11: 38)
against the 320 cfg row gates, whose own subtree is 86 ps slower than in
run 11. On the routed top the cfg register tree's branch and leaf nets are
slower still (`cfg_rdata[15]` clocked 442 ps after `core_read_q[15]` at
SS), so the crossings between core and cfg miss by about 300 ps in both
directions, and the ECO cannot stage hold where setup has no room. The
port registers' drivers sit at their taps up to 236 um from their groups,
which cost 87 ps of setup at global route on the router outputs (5.5 ps
left after routing). Run 12's whole sign-off run is listed in the table
below; `signoff/pending` lists each open item with its figure and cause,
and `runs/12-top-route.rst` gives the run's lines.

| check | run 11 (sign-off) | run 12 (sign-off) |
|---|---|---|
| slack, setup at SS | -394.9 ps, `read_word_q` into `core_read_q` in one core period | -313.5 ps at 94 endpoints, cfg into core (`events_clear` into `irq_request`); output `rtr_txq_client[18]` -5.5 ps |
| slack, hold | -24.4 ps func FF, -67.3 ps shift FF | -330.5 ps func SS, -318.1 ps func FF, -252.0 ps shift FF, core into cfg (`core_read_q` into `cfg_rdata`) |
| clocks | port skew 416.3 ps (divider read as a port register); 29 pins over 60 ps slew | core port skew 72.9 ps (20 over 42.7 ps), cfg port skew 370.8 ps, 46 pins over 60 ps slew on the cfg tree's leaves |
| electrical | 6.3 ns slew on `scan_mode`; `scan_in[0]` unbuffered | both mended; 0.79 ns slew on the inputs of the ECO's cloned clock leaves |
| routing | 93 corner-spacing errors | 69 corner-spacing errors, 2 shorts left by the ECO's held marker rounds |
| lvs | pass | the same 2 shorts |
| sdc | scan-port func windows of 0 | pass |
| gatesim, rtl, bench, equiv, power, ir, crossings, mutants | pass | pass |

The top's own targets on run 12's layout (`make check-targets-top`,
`make check-flat`): hold buffers 5.83% of cell area (limit 10%) and core
insertion 533.3 ps (limit 595) are met; core skew across the hierarchy is
115.4 ps (limit 100; run 11: 118.6), the scheduled pins land within
22.9 ps (limit 15; run 11: 15.6), and the cfg registers 137.6 ps after the
core register mean (limit 15; run 11: 34.5), with a cfg insertion of
980.9 ps (limit 715). Flat timing now equals sign-off's figures (setup
-313.5 ps, hold -318.1 ps func and -252.0 ps shift): the partitions' scan
inputs no longer miss in shift. The scan shift simulation through every
chain of the routed top passes (`scripts/scan_shift`, run 12).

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
`runs/12-top-route.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +54.8 ps (sign-off, run 10); top -313.5 ps in sign-off, cfg into core (run 12; run 11: -394.9 ps) | 10, 12 |
| hold at FF | >= 0 | partition +1.7 ps, func and shift (sign-off, run 10); top -318.1 ps func, -252.0 ps shift in sign-off, core into cfg (run 12; run 11: -24.4 and -67.3 ps) | 10, 12 |
| lane clocks, setup at SS | 1280 ps | partition met in sign-off | 10 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.3330 | 10 (sign-off bench) |
| placed cells | plan 10,356 partition, 32,887 top (corrected) | partition 10,103 synthesized; top 39,539 cells routed (run 12) | 10, 12 |
| partition outline | at most 3,434 um2 | 34.56 x 99.36 um, 3,433.9 um2, 58.0% starting utilization | 10 |
| top channels | at most 12 um | widest 12.00 um of 74 gaps (routed top) | 11 |
| SLVT | at most 28% of cells | partition 5.1% (run 08), top 2.9% (routed, run 12) | 08, 12 |
| hold buffers | under 8% partition, 10% top | partition 7.44% (run 10); top 5.83% routed (run 12; run 11: 6.63%) | 10, 12 |
| lane clock skew and insertion | 80 ps, 350 ps | tx 9.9 ps at 118 to 128 ps, rx 11.8 ps at 242 to 254 ps (extracted) | 10 |
| scheduled SRAM and partition clock pins | within 15 ps of plan | within 22.9 ps at SS on the routed top (a receive SRAM at -37.1 against -60 ps; missed; run 11: 15.6 ps) | 12 |
| cfg registers against the core mean | within 15 ps (divider schedule row) | +137.6 ps on the routed top (run 12, missed; +94 ps at its tree stage); best +34.5 ps (run 11); missed after three attempts and a fourth trial, limited by the cfg row gates' subtree and the tree builder's balancing | 11, 12 |
| core and cfg insertion | 595 ps, 715 ps | core 533.3 ps, cfg 980.9 ps (missed; routed top, flat clock check, run 12; run 11: 540.0 and 588.2 ps) | 12 |
| core skew across the hierarchy | 100 ps | 115.4 ps among 23,306 unscheduled sinks (missed; run 11: 118.6 ps); each partition's registers within 53.4 ps | 12 |
| top routing | no overflow, no markers | global route without overflow, detailed route 0 markers; sign-off routing finds 69 corner-spacing errors, which the router does not keep, and 2 shorts left by the ECO's held marker rounds | 12 |
| static IR drop | 3% (2% top, 1% partition) | top 1.43% VDD, 1.36% VSS (sign-off ir PASS, run 12); partition within its limit (run 10) | 10, 12 |
| workload power | reported | 136.97 mW for the top with its partitions, throughput workload at TT (sign-off power, run 12) | 12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 10, CI |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | 10, CI |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition PASS (run 10, third ECO); top not signed off (run 12: 23 passed, fails lvs, open slack, clocks, electrical, routing, drc) | 10, 12 |
| flat timing across the hierarchy | setup at SS, hold at FF, both modes | setup -313.5 ps func; hold -318.1 ps func, -252.0 ps shift, all at the core and cfg crossings; setup in shift +164.8 ps (missed; run 12) | 12 |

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
