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

![Routed top of run 08 from its GDS, M1 to M3: the eight partitions along the south edge, the 16 SRAMs in two rows above them](doc/images/msl_top_layout.png)

*The routed top of run 08 from its GDS, drawn on M1 to M3 by flow/common/layout_image.py: the eight partitions along the south edge, the 16 SRAMs (white) in two rows at their own 45.2 um pitch, and the top's cells in the channels and bands. The signed-off partition's GDS of run 10 is in [doc/images/msl_section_layout.png](doc/images/msl_section_layout.png).*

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
in specification section 16.1); the four-state reset check; CI; and the
partition.

The partition was rebuilt in run 10 at its frozen outline (34.56 x 99.36
um, 58.0% starting utilization), with its scan-enable net buffered at
placement. Its first whole sign-off run of the rebuild missed output hold
in shift mode by 4.9 ps at 12 transmit lane outputs (review R42); the ECO
that stages those endpoints broke the output ports' nets in its first form
(review R43, mended). On the third ECO the whole sign-off run gives
`SIGNOFF PASS msl_section` with 27 checks passing (setup +54.8 ps, hold
+1.7 ps), and its own targets (`make check-targets-section`) and the scan
shift simulation pass on the same database.

Open: the top. Its only whole sign-off run is still that of run 08
(`SIGNOFF FAIL msl_top`). Run 10 reworked its tree and took it through
three tree stages and three global-route trials (the first stopped on
overflow), but did not route it.
`signoff/pending` lists each open item with its figure or reason, and
`runs/runs.rst` holds the run records. The table below gives each open
check of the top with its last sign-off figure and what run 10 found.

| check | run 08 (sign-off) | run 10 (tree stage and global-route trial) |
|---|---|---|
| slack, setup at SS | -210 ps (status reads into `cfg_rdata`); `scan_out` -162 ps | RTL change `6a70eb6` registers the core words beside the slave; scan ports timed in func with the whole period (specification 15). At global route -7.9 ps at 3 endpoints, the core reset into the partitions, with the root registers tapped 40 ps before the mean (-39.9 ps before that change). |
| slack, hold at FF | -128 ps func (cfg into core copies), -284 ps shift | Core registers at the cfg crossings on leaves at the register mean; every hold endpoint met after the tree's repair (+5.0 ps), with a lockup latch after the divider register; at global route -5.7 ps at 2 transmit buffer registers. |
| clocks | port registers over 171 ps; 266 clock pins over 60 ps of slew | 0 of 1,672 port and crossing registers beyond 42.7 ps at the tree stage; leaves of 20 within 40 um and double spacing on 733 branch nets; not yet routed. |
| electrical | scan-enable net unbuffered (7,599 pins) | Buffered at placement (733 cells). |
| gatesim, rtl | failed | Mended for the next build (reviews R30, R34 and the synthesis setting). |

On run 10's tree, hold buffers fell from 3,701 to about 1,900 and take
5.37% of the top's cell area at global route (third trial; run 08: 14.34%,
limit 10%). About 1,650 of them sit on the transmit SRAMs' write buses, about one a bit, which is
the known cost of the SRAM's 50 ps hold at FF. The cfg registers land
56.7 ps after the core register mean with the divider at the root (review
R41), which misses the 15 ps of the divider's schedule row. The next
build of the top (run 11, on the signed-off partition's views) has reached
the end of its tree stage: cfg registers 18.6 ps after the core mean, 0 of
1,672 port and crossing registers beyond 42.7 ps, 1,878 hold buffers; it
is not routed. Flat timing
and the top's own targets were last measured on run 08.

The table below compares each target of the specification with the latest
measured figure, and names the run that produced it. Run 08's figures come
from commits `910b3e9` and `4a3829f`. Run 10's come from commit `958ef9a`
(the partition's rebuild and its first sign-off run), `9787571` (its
signed-off third ECO) and `7705231` (the top's third tree stage and global-route
trial); `runs/10-partition-rebuild-top-tree.rst` gives the run's lines.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +54.8 ps (sign-off, run 10); top -210 ps in sign-off (run 08), -7.9 ps at global route (run 10, third trial) | 08, 10 |
| hold at FF | >= 0 | partition +1.7 ps, func and shift (sign-off, run 10); top -128 ps func in sign-off (run 08), -5.7 ps at global route (run 10, third trial) | 08, 10 |
| lane clocks, setup at SS | 1280 ps | partition met in sign-off | 10 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.3330 | 10 (sign-off bench) |
| placed cells | plan 10,356 partition, 32,887 top (corrected) | partition 10,103 synthesized; top 38,487 at global route (run 10, third trial) | 10 |
| partition outline | at most 3,434 um2 | 34.56 x 99.36 um, 3,433.9 um2, 58.0% starting utilization | 10 |
| top channels | at most 12 um | widest 12.00 um of 74 gaps (routed top) | 08 |
| SLVT | at most 28% of cells | partition 5.1%, top 2.5% (routed) | 08 |
| hold buffers | under 8% partition, 10% top | partition 7.44% (run 10); top 5.37% at global route (run 10, third trial), 14.34% routed (run 08, missed) | 08, 10 |
| lane clock skew and insertion | 80 ps, 350 ps | tx 9.9 ps at 118 to 128 ps, rx 11.8 ps at 242 to 254 ps (extracted) | 10 |
| scheduled SRAM and partition clock pins | within 15 ps of plan | up to 6.9 ps on placement parasitics (run 10); up to 77.6 ps on the routed top (run 08, missed) | 08, 10 |
| cfg registers against the core mean | within 15 ps (divider schedule row) | +56.7 ps at the tree stage (missed) | 10 |
| core and cfg insertion | 595 ps, 715 ps | core 655.8 ps (missed), cfg 670.6 ps (routed top, flat clock check) | 08, measured in 09 |
| core skew across the hierarchy | 100 ps | 602.9 ps among 23,297 unscheduled sinks, 231.2 ps without the root registers (missed); the divider register is now scheduled | 08, measured in 09 |
| top routing | no overflow, no markers | global route without overflow (run 10 trial); detailed route 0 markers (run 08) | 08, 10 |
| static IR drop | 3% (2% top, 1% partition) | partition within its limit (sign-off ir PASS) | 10 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 10, CI |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | 10, CI |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition PASS (run 10, third ECO); top not signed off (last whole run: run 08) | 08, 10 |
| flat timing across the hierarchy | setup at SS, hold at FF, both modes | setup -255.0 ps func; hold -128.1 ps func, -195.3 ps shift (missed) | 08, measured in 09 |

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
