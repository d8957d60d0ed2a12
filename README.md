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

![Routed top from its GDS: the eight partitions along the south edge, the 16 SRAMs in two rows above them](doc/images/msl_top_layout.png)

*The routed top of run 08 from its GDS (drawn by flow/common/layout_image.py, where the boundary layer 235/0 covers the whole die and hides the cells): the eight partitions along the south edge and the 16 SRAMs in two rows at their own 45.2 um pitch. The signed-off partition's GDS of run 08 is in [doc/images/msl_section_layout.png](doc/images/msl_section_layout.png).*

## Status

The design is **not signed off** as a whole. The partition is signed off;
the top is not. The RTL was frozen at commit `f42979f`; one change has
been made since, at commit `59878bf`, because the top's gate-level tests
failed from the all-ones start (review R30 in
[doc/design_review.rst](doc/design_review.rst)).

Closed: the specification, interface description and review table; the
model check of the calendar switchover; the RTL of both levels; the
top-level testbench (eleven runs, all passing at both levels, 100% line
and branch coverage, mutants within their bars, coverage in CI); the
four-state reset check; and the partition. After a routed-database ECO
that mends hold at its lane inputs in both modes and buffers its
scan-enable net, the partition's whole sign-off run gives `SIGNOFF PASS
msl_section` with 26 checks passing (run 08, commits `910b3e9` and
`4a3829f`), and its own targets and scan shift simulation pass on the
same database.

Open: the top. It routes without overflow and to 0 markers and has a GDS
(run 08). Its first whole sign-off run (run 08, `signoff run
signoff/msl_top.toml`) ends `SIGNOFF FAIL msl_top`. Run 09 read the
causes on that layout and mended what the configuration and the flow can
mend. None of it has been routed yet.

The table below gives each open sign-off check of the top with its run 08
figure and the state of its fix.

| check | run 08 | cause and state |
|---|---|---|
| slack, setup | -210 ps at SS, 163 endpoints | Status reads into `cfg_rdata` cross from the core registers to a cfg tree that leads them by about 150 ps, and the same crossing holds short copies that miss hold, so the read path must shorten. Open. |
| slack, hold | -128 ps at FF in func, -284 ps in shift | In shift the scan clock reached the cfg clock mux 400 ps late. The flow now mends it after global routing. |
| clocks | port registers spread over 171 ps (limit 42.7 ps), 266 clock pins over 60 ps of slew | The tree stage now gives port registers leaves of their own, which puts all of them within 42.7 ps on run 08's placement. The router's detour of one branch and the slew of routed leaves remain open. |
| electrical | scan-enable net unbuffered | The top's ECO stage buffers it. Its trial on the routed top stopped in detailed routing. |
| gatesim, rtl | every test fails from the all-ones start; 252 registers paired wrongly | Mended in the RTL (review R30) and in the top's synthesis settings, for the next build. |

The configuration entries that run 08 found missing (structure,
crossings, equiv, sdc and constrained) now pass on its build with
`--only`.

On run 08's top, flat timing across the hierarchy misses setup at SS by
255 ps (7,842 endpoints). Most of them are receive lane inputs behind
about 700 ps of hold stages that the partition's timing views asked for
(review R32), and the views are now written with ideal lane clocks. Flat
hold misses by 128 ps at FF in func and by 195 ps in shift. Core skew
across the hierarchy is 602.9 ps against 100 ps (231.2 ps without the
root registers), and hold buffers take 14.34% of the top's cell area
against 10%. The top's 26 scan chains pass the shift simulation on its
routed netlist. `signoff/pending` lists each open item with its figure or
reason, and `runs/runs.rst` holds the run records.

The next build of the top, with all of the above, was started after run 09
and reached the end of its tree stage: 17 of 1,221 port registers lie
more than 42.7 ps from the register mean (91 in run 08), and the input
ports take 777 hold stages (4,164 in run 08). It has not been routed.
The partition's ECO, rerun by that build, gave run 08's routed database
bit for bit, so the partition's sign-off stands.

The table below compares each target of the specification with the latest
measured figure, and names the run that produced it.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 853.333 ps, WNS >= 0 | partition +58.9 ps; top -210 ps, 163 endpoints (sign-off, extracted) | 08 |
| hold at FF | >= 0 | partition +1.7 ps, func and shift; top -128 ps func, 865 endpoints (sign-off) | 08 |
| lane clocks, setup at SS | 1280 ps | partition met in sign-off | 08 |
| throughput, workload | >= 5.33 blocks per cycle | tx 5.3326, rx 5.3330 | 08 (sign-off bench) |
| placed cells | plan 10,356 partition, 32,887 top (corrected) | partition 13,011 routed (10,093 synthesized) | 08 |
| partition starting utilization | 58% | 58.0% | 08 |
| top channels | at most 12 um | widest 12.00 um of 74 gaps (routed top) | 08 |
| SLVT | at most 28% of cells | partition 5.1%, top 2.5% (routed) | 08 |
| hold buffers | under 8% partition, 10% top | partition 6.62%, top 14.34% of cell area (missed) | 08 |
| lane clock skew and insertion | 80 ps, 350 ps | tx 7.5 ps at 125 to 132 ps, rx 11.2 ps at 235 to 246 ps (extracted) | 08 |
| scheduled SRAM and partition clock pins | within 15 ps of plan | up to 3.3 ps on placement parasitics, up to 77.6 ps on the routed top (missed) | 08 |
| core and cfg insertion | 595 ps, 715 ps | core 655.8 ps (missed), cfg 670.6 ps (routed top, flat clock check) | 08, measured in 09 |
| core skew across the hierarchy | 100 ps | 602.9 ps among 23,297 unscheduled sinks, 231.2 ps without the root registers (missed) | 08, measured in 09 |
| top routing | no overflow, no markers | global route without overflow, detailed route 0 markers after 7 iterations | 08 |
| static IR drop | 3% (2% top, 1% partition) | partition within its limit (sign-off ir PASS) | 08 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 06, CI |
| mutants | 26 of 30 and 14 of 20 | partition passes its bars (sign-off), top 30 and 20 | 08, commit `55341b1` |
| sign-off, both levels, func and shift | SIGNOFF PASS | partition PASS; top not signed off (first whole run, run 08; causes read in run 09) | 08, 09 |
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
