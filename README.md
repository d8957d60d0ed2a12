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

![Placed top: standard cells blue, SRAMs orange, partitions green](doc/images/msl_top_placed.png)

*The placed top of run 05 (commit `9178d97`): the eight partitions along the south edge, the 16 SRAMs in two rows at their own 45.2 um pitch, and the top's logic in the channels and the north band. The placed partition is in [doc/images/msl_section_placed.png](doc/images/msl_section_placed.png).*

## Status

The design is **not signed off**. No whole `signoff` run has been made at
either level, because neither level has a routed database yet.

Closed: the specification, interface description and review table; the
model check of the calendar switchover; the RTL of both levels; the
top-level testbench (eleven runs, all passing at both levels, 100% line
and branch coverage, mutants within their bars); placement of both levels
with positive setup slack at SS (ideal clocks); the early sign-off checks
of both levels (constraints, exceptions, taps); the floorplan and scan
check, the scan shift simulation of all 29 chains on the placed layouts,
and the four-state reset check.

Open: the partition's detailed routing stopped with two spacing markers at
its `core_clk` pin (run 04), so its GDS and views are not written; the
top's clock tree with the skew schedule, its routing and GDS have not run;
every whole sign-off run, flat timing, IR drop and the clock targets that
need a built top tree. `signoff/pending` lists each open item with its
reason. The figures below come from commits `55341b1` and `9178d97` (RTL) and
the runs named in the table; `runs/runs.rst` holds the run records.

The table below compares each target of the specification with the latest
measured figure, and names the commit and run that produced it.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +137.7 ps (run 03), top +9.0 ps with the depth-16 partition's placed views (placed, ideal clocks) | 03, 05 |
| lane clocks, setup at SS | 1280 ps | partition +313 ps (tx and rx) | 03 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.3330 | bench, commit `55341b1` |
| placed cells | plan 21,000 partition, 20,000 top (corrected) | 10,356 partition (LANE_FIFO_DEPTH 16), 32,859 top | 03, 05 |
| partition starting utilization | 58% | 58.0% at floorplan | 03, 04 |
| top channels | at most 12 um | widest 11.97 um | 03 |
| SLVT | at most 28% of cells | partition 5.4%, top 3.3% | 03, 05 |
| hold buffers | under 8% partition, 10% top | partition 6.5% after global route; top not built | 04 |
| lane clock skew and insertion | 80 ps, 350 ps | tx 5 ps at 152 ps, rx 8 ps at 265 ps (partition tree, estimated) | 04 |
| core and cfg insertion | 595 ps, 715 ps | not measured: no top tree | open |
| core skew across the hierarchy | 100 ps | not measured: no top tree | open |
| scheduled SRAM and partition clock pins | within 15 ps of plan | not measured: no top tree | open |
| static IR drop | 3% (2% top, 1% partition) | not measured: no routed level | open |
| coverage | 90% of lines and branches | 100% and 100% at both levels | bench, commit `55341b1` |
| mutants | 26 of 30 and 14 of 20 | top 30 and 20, partition 27 and 18 | bench, commit `55341b1` |
| sign-off, both levels, func and shift | SIGNOFF PASS | not run whole; early checks pass | open |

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
| `make final-section` | the partition through clock tree, routing and GDS |
| `make check-scan check-xprop` | the scan shift simulation and the four-state reset check |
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
