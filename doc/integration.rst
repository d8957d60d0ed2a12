.. ===========================================================================
.. integration.rst : notes for chip integration of Lahn-MSL
.. ===========================================================================

=============================
Lahn-MSL integration notes
=============================

1 Block
=======

Lahn-MSL (``msl_top``) bonds eight 50GBASE-R PHY lanes into one 400G MTN
group and maps up to 16 path clients onto the group's 80 slots of 5G, in
both directions. The chip carries four copies, one for each bonded group.
Each copy is a hard block with its own clocks, resets, configuration port,
router buses and supply pins, and the copies share no signal. Ports,
registers and protocols are specified in the interface description
(Lahn-MSL interface), and sections of the specification (Lahn-MSL
section-layer block) are cited below by number.

The outline is 402.408 x 245.97 um (98,980 um2), with the core 4.32 um
inside it on every side. The floorplan script derives it from the SRAM and
partition sizes, and it has not changed since run 08, so the figures of
this section are read from the abstract of the routed top of run 08. Pins
sit on three edges and the supply pins on the top face, as listed below by
port prefix. Positions are in um from the origin of the block, and ``s``
runs from 0 to 7. Within each range the pin placer chooses the places, so
exact positions are read from the delivered abstract.

====== ============================== ===== ========= ==========================================
edge   range along the edge (um)      layer pins      ports
====== ============================== ===== ========= ==========================================
west   237.97 to 243.97               M4    1         ``core_clk``, 2 to 8 um below the
                                                      northwest corner
west   whole edge                     M4    165       ``cfg_`` (with ``cfg_clk_out`` and
                                                      ``cfg_irq``), ``rst_core_n``,
                                                      ``rst_cfg_n``, ``scan_clk``,
                                                      ``scan_mode``, ``scan_en``, ``scan_in``,
                                                      ``scan_out``
north  186.20 to 216.20               M5    43        ``rtr_txq_``, ``rtr_txd_valid``,
                                                      ``rtr_rxd_valid``, at the centre
north  29.19 + 45.216 s to            M5    138 each  section s of ``rtr_txd_data`` and
       73.44 + 45.216 s                               ``rtr_rxd_data`` (bits 66s to 66s+65),
                                                      ``rtr_rxd_client`` (bits 4s to 4s+3),
                                                      ``rtr_rxd_used[s]``, ``rtr_rxd_error[s]``,
                                                      above column s
south  33.55 + 45.216 s to            M5    136 each  ``lane<s>_tx_data``, ``lane<s>_rx_data``,
       68.11 + 45.216 s                               ``tx_clk<s>``, ``rx_clk<s>``,
                                                      ``rst_tx_n<s>``, ``rst_rx_n<s>``, under
                                                      partition s
east   none
top    19 straps each                 M9    38        ``VDD``, ``VSS`` (section 2.2)
====== ============================== ===== ========= ==========================================

2 Layers and power
==================

2.1 Layers
----------

The block uses M1 to M7 for its cells and signals and keeps M8 and M9 for
its supply. The use of each layer is listed below. The abstract blocks
every layer from M1 to M9 over the whole outline (section 8), so chip
signals route around the block, and only the chip's supply straps meet it,
on the M9 pins.

====== ===================================================== ======================
layer  use in the block                                      free for the chip
====== ===================================================== ======================
M1, M2 cell rails at both levels, and M2 also signals        no
M3     signals                                               no
M4     signals, top clock nets, west pins, the SRAMs' pins   no
       and their blockage of M1 to M4
M5, M6 signals, top clock nets, straps of both levels (the   no
       partitions' supply pins on M6), north and south pins
M7     top signals and clock nets, top straps                no
M8     horizontal straps over the core                       no
M9     vertical straps over the core, the supply pins        straps on the pins
====== ===================================================== ======================

Signals route on M2 to M6 in the partitions and on M2 to M7 in the top.
The top's clock nets route on M4 to M7, and every clock net above the
leaves keeps one free track on each side (double spacing), so that the
router neither packs nor detours the trunk and branches. Leaf nets use the
default rule.

2.2 Power grid
--------------

The supply pins are the 19 VSS and 19 VDD straps on M9, which run from
north to south over the core. M8 carries straps of the same size and pitch
from east to west, joined to M9 inside the block, and they are not pins.
The positions in the orientation of the abstract are listed below, with
``k`` counting the straps from the west or from the south.

===== ===== ===================================== ====== ===============================
net   layer position (um)                         width  extent (um)
===== ===== ===================================== ====== ===============================
VSS   M9    x from 5.52 + 21.6 k, k = 0 to 18     1.6    y from 4.31 to 241.66
VDD   M9    x from 7.92 + 21.6 k, k = 0 to 18     1.6    y from 4.31 to 241.66
VSS   M8    y from 5.52 + 21.6 k, k = 0 to 10     1.6    x from 5.05 to 395.92
VDD   M8    y from 7.92 + 21.6 k, k = 0 to 10     1.6    x from 5.82 to 398.09
===== ===== ===================================== ====== ===============================

The chip's M9 straps continue over each copy on the block's M9 positions
and so meet its pins along their whole length. Copies placed side by side
keep one M9 grid when their origins differ by a multiple of 21.6 um, for
example 410.4 um, which leaves 8.0 um between copies. The chip's own M8
straps stop at the outline, because the block's M8 straps are not pins,
and the chip's M9 straps take the supply to the block from the chip's M8
north and south of it. The block spreads its M8 to M9 cuts to a pitch of
0.114 um, because the default via arrays break the deck's cut spacing, and
the chip's M8 to M9 vias meet the same rule.

2.3 Static IR drop
------------------

The specification allows a static drop of 3% on each rail, counted from
the block's M9 pins. The drops of the two levels add, so the top (from the
M9 pins to the partitions' M6 pins and the top's cells) has 2% and each
partition 1%. The chip's grid up to the M9 pins is outside this budget.
The latest figures are listed below, in percent of 0.7 V.

=========== ====== ================== ================== ==================================
level       share  VDD                VSS                run
=========== ====== ================== ================== ==================================
top         2%     1.41% (9.90 mV)    1.35% (9.46 mV)    runs 20 and 21, top sign-off
partition   1%     0.29% (2.04 mV)    0.32% (2.25 mV)    runs 10 and 21, partition sign-off
block       3%     1.70%              1.67%              sum of the two rows
=========== ====== ================== ================== ==================================

Both are static analyses with ideal supplies at the pins and with the
currents of the workload run at TT. The workload gave 136.38 mW for one
copy (runs 20 and 21, top sign-off), so the four copies draw about 546 mW. The
SRAMs' part of both figures rests on an estimate (section 9.1).

3 Clocks
========

The clocks that the chip must provide or take are listed below.

============= ==================== ==================================================
clock         source               requirement
============= ==================== ==================================================
core_clk      chip PLL             1.171875 GHz (853.333 ps), from the reference of
                                   the SerDes, at the northwest corner
cfg_clk_out   block output         core_clk divided by 2 (1706.667 ps), the clock of
                                   the AXI master's interface logic
tx_clk<s>     SerDes transmit      781.25 MHz, all eight of one group from one
                                   reference, any phase
rx_clk<s>     SerDes receive       781.25 MHz +/-100 ppm, all eight of one group at
                                   the far end's frequency, any phase
scan_clk      tester               200 MHz, shift only
============= ==================== ==================================================

The throughput of 5.3328 blocks per core cycle holds with the core and
lane clocks in exactly 2:3 (section 1.1 of the specification), so
``core_clk`` and the transmit lanes must come from one reference. A
transmit lane up to 100 ppm fast is still served (section 11.4). The eight
receive lanes of a group must share one frequency, because a difference
between them drifts through the deskew buffers, and two lanes 200 ppm
apart use up the deskew margin in 0.33 ms (section 2.1). Lane skew up to
180 ns is absorbed.

3.1 Core clock
--------------

``core_clk`` enters on the west edge at y = 238.0 um (run 08), 8 um below
the northwest corner, and drives only the root clock mux beside the pin.
From there the block builds a tree to the top's registers, the 16 SRAMs
and the eight partitions, with the SRAM and partition clock pins
scheduled early (section 13 of the specification). The router ports are
timed from the mean arrival at the top's core registers, so the chip's
tree should reach the ``core_clk`` pin of each copy early by that mean,
which then lands with the router's registers. A clock tree tool can take
the mean as the insertion delay of the pin. The figures are listed below
as times after the ``core_clk`` edge at the pin. The core register mean is
the point that the chip's tree balances to, and the latest core sink gives
the insertion.

============================= ======== ===================== ==============================
figure                        target   measured at SS        run
============================= ======== ===================== ==============================
core register mean            none     457.5 ps              runs 20, 21 top
latest core sink              595 ps   519.9 ps              runs 20, 21 top
cfg sinks                     715 ps   430.7 to 518.2 ps     runs 20, 21 top
``cfg_clk_out`` rising edge   none     343.8 to 398.7 ps     run 15 top
============================= ======== ===================== ==============================

The first three were read on the signed-off top of run 20 with sign-off's
extraction by the flat clock check of ``make check-flat``, and read the
same on the release run 21. The
``cfg_clk_out`` edge was read on run 15's routed top, in a timing session
of the slow corner alone with the functional mode's constraints, as the
early and late arrival of the forwarded clock's rising edge at the output
buffer that drives the pin. It has not been read on run 20. At FF the
target check of run 20 reads the core register mean as 299.3 ps, and the
other fast-corner figures have not been measured.

3.2 Configuration clock
-----------------------

The block divides ``core_clk`` by 2 at its root and forwards ``cfg_clk`` on
``cfg_clk_out``, which a leaf of the cfg tree drives through an output
buffer (run 08). Every ``cfg_`` port is timed against ``cfg_clk`` at the block
boundary (section 6), so the AXI master must run on ``cfg_clk_out`` and
not on a divided clock of its own, whose phase could differ by one core
period. The chip's tree from ``cfg_clk_out`` to the master's registers
counts against the 683 ps of the master's outputs and against the hold of
its inputs. ``cfg_clk_out`` runs through every reset. After a reset in
which ``rst_core_n`` and ``rst_cfg_n`` were both asserted, it is low at
the third ``core_clk`` rising edge after the first of them is released and
rises at the fourth, so one low phase there can last two core periods. No
high or low phase is shorter than one core period. In shift mode it
carries ``scan_clk``.

3.3 Lane clocks and resets
--------------------------

Partition ``u_section<s>`` has its own lane clocks and resets, which enter
on the south edge directly under it (section 1). Each lane clock runs on a
wire from its port to the partition's pin, with no cell of the top, and
each lane reset passes one input buffer. The partition builds its lane
trees and synchronizes each lane reset into its lane domain and into the
core domain. The ports of each partition are listed below.

=============== ================== ======================================= ==============================
top port        partition pin      use                                     timing
=============== ================== ======================================= ==============================
tx_clk<s>       tx_clk             transmit lane FIFO read side,           insertion 128 ps, skew 9.9 ps
                                   ``lane<s>_tx_data``
rx_clk<s>       rx_clk             receive lane FIFO write side,           insertion 254 ps, skew 11.8 ps
                                   ``lane<s>_rx_data``
rst_tx_n<s>     tx_rst_n           transmit lane reset                     asynchronous
rst_rx_n<s>     rx_rst_n           receive lane reset                      asynchronous
=============== ================== ======================================= ==============================

The insertions and skews were measured at SS on the signed-off partition
of run 10 by the project's target check, against targets of 350 ps and
80 ps, and the top adds only the wire from its south edge. The flat clock
check of run 20 found the lane clocks met on the routed top. The lane
budgets (section 6) count from the mean of the lane registers, so the
SerDes side of the chip must allow for this insertion behind the lane
clock pin.

4 Resets
========

Every reset port is active low, asserted asynchronously and released
inside the block through a two-stage synchronizer. A reset ends at the
second rising edge of its clock after the port is released. The minimum
asserted lengths are listed below (section 2.3 of the specification, with
the paths they clear in section 11.6), with their length at the nominal
clocks.

============= =========================== ======================================== =========
top port      domain                      minimum asserted length                  at least
============= =========================== ======================================== =========
rst_core_n    core, top and all           48 core cycles and 16 cycles of every    41.0 ns
              partitions                  lane clock
rst_cfg_n     cfg                         16 core cycles                           13.7 ns
rst_tx_n<s>   transmit lane s             16 tx_clk<s> cycles and 16 core cycles   20.5 ns
rst_rx_n<s>   receive lane s              16 rx_clk<s> cycles and 16 core cycles   20.5 ns
============= =========================== ======================================== =========

A core reset also clears the lane sides of all partitions through their
synchronizers, so the lane clocks must run during it. The divider that
makes ``cfg_clk`` runs through every reset, so the AXI outputs are 0 from
the second ``core_clk`` rising edge of a cfg reset, at power-up too. Both
``rst_core_n`` and ``rst_cfg_n`` must be asserted together once at
power-up so that the divider takes a known phase. The power-up order is
as follows.

1. Start ``core_clk`` and the lane clocks, assert all resets, and hold
   ``rst_core_n`` and ``rst_cfg_n`` together for at least their minimum
   lengths.
2. Release ``rst_cfg_n``. The cfg reset ends at the fourth ``core_clk``
   rising edge after the release, and a transfer offered earlier waits
   until then. Program the maps, GROUP, PHY, SPACING and TX_MGMT. The
   configuration port works while the core is in reset.
3. Release each lane reset once its SerDes clock is stable, and release
   ``rst_core_n`` once every lane clock runs.
4. Set CONTROL.TX_ENABLE and CONTROL.RX_ENABLE.

After power-up any reset can be asserted alone at any time, and
``cfg_clk_out`` runs through either the core or the cfg reset alone.
Section 2.3 of the specification gives what each reset does alone. A
transmit lane reset of one partition stops and flushes the transmit
direction of all eight, which restart together at a frame start once every
lane is ready.

5 Interfaces
============

5.1 Router
----------

The router connects to ``rtr_txq_``, ``rtr_txd_`` and ``rtr_rxd_`` on the
north edge. The router must keep the rules below.

- It answers every request with exactly one beat, in request order.
- Each beat comes at least 2 and at most 24 core cycles after its request.
- It never delays a beat for flow control, because the block has no ready
  signal.
- It takes every receive beat in the cycle in which it is offered.
- It keeps answering requests issued before a core reset or a stop of the
  transmit direction, and the block discards those beats.

5.2 Configuration
-----------------

The configuration port is an AXI4-Lite slave with 12-bit byte addresses and
32-bit data, and ``cfg_irq`` is a level interrupt. Each copy needs its own
GROUP value, and PHY[s] carries the number of the PHY on lane ``s``.
Software prepares the inactive map before it writes SWITCH, and it writes a
map in use only while that direction is disabled. SPACING stays at its
default in service.

5.3 Lanes
---------

``lane<s>_tx_data`` and ``lane<s>_rx_data`` connect to lane ``s`` of the
group's SerDes, with one 66-bit block in each cycle of that lane's clock.
Lane ``s`` carries group slots ``10*s`` to ``10*s + 9``, so the lanes must
be wired in the same order at both ends of the link. Bits [65:64] hold the
sync header and bits [63:0] the payload. The sync header is sent first,
bit 65 then bit 64, followed by payload bits 0 to 63 (section 3.1 of the
specification), and the SerDes interface must keep that order.

6 Port budgets
==============

A budget is the delay outside the block, as a share of the period of the
port's clock, counted from the mean clock arrival at the block's
registers of that clock. It is the maximum input or output delay, and the
minimum is 0 ps, so the chip's share of each path must be at most the
budget for setup and at least zero for hold. Every port is checked with a
BUFx2_ASAP7_75t_R driver and a load of 4 fF. The budgets of the functional
mode are listed below.

========================== ============ ====== ============= ==============
ports                      clock        share  input delay   output delay
========================== ============ ====== ============= ==============
``rtr_txd_``               core_clk     45%    384.0 ps
``rtr_txq_``, ``rtr_rxd_`` core_clk     45%                  384.0 ps
``cfg_`` inputs            cfg_clk      40%    683 ps
``cfg_`` outputs           cfg_clk      40%                  683 ps
``lane<s>_rx_data``        rx_clk<s>    35%    448 ps
``lane<s>_tx_data``        tx_clk<s>    35%                  448 ps
``scan_in``, ``scan_out``  chain clock  5%     5% of period  5% of period
========================== ============ ====== ============= ==============

The ``cfg_`` outputs include ``cfg_irq`` and ``cfg_clk_out``. No data path
ends on the forwarded clock, so its delay only marks it as constrained.
Setup uncertainty is 26 ps on ``core_clk``, 52 ps on ``cfg_clk`` and 38 ps
on the lane clocks, and hold uncertainty is 8 ps on all clocks. The scan
ports carry no data in the functional mode, because ``scan_en`` holds each
flop on its D input, so the block keeps 95% of the period and the chip need
not time them. ``scan_mode`` and ``scan_en`` are held at 0. The reset ports
are asynchronous and reach only synchronizers, within one core period
(853.3 ps) of the port and with no hold check.

In shift mode each port has 2000 ps (40% of the 5 ns scan period) in each
direction, counted from ``scan_clk`` at the registers behind it; the
partitions' lane chain outputs and the lane ports count from the lane
clocks, which carry the scan clock's waveform in shift mode. Setup
uncertainty is 150 ps and hold uncertainty 8 ps, and the reset ports keep
the bound of the functional mode.

7 Scan
======

The block has 26 scan chains on ``scan_in[25:0]`` and ``scan_out[25:0]``,
listed below. In shift mode ``scan_mode`` and ``scan_en`` are 1 and each
register shifts on ``scan_clk`` at 200 MHz through the clock mux at its
domain's root, so the functional clocks need not run. In functional
operation ``scan_mode`` and ``scan_en`` must be 0.

=============== ===================== =========== ========== ===================================
scan bit        chain                 func clock  flops      run
=============== ===================== =========== ========== ===================================
0               top core              core_clk    5,351      run 10, top tree stage
1               top cfg               cfg_clk     1,812      run 10, top tree stage
2 + 3*s         core of section s     core_clk    2,240      run 10, partition sign-off
3 + 3*s         transmit lane of s    tx_clk<s>   92         run 10, partition sign-off
4 + 3*s         receive lane of s     rx_clk<s>   1,069      run 10, partition sign-off
=============== ===================== =========== ========== ===================================

The longest chain sets a load at 5,351 shift cycles, 26.8 us at 200 MHz.
The divider register is clocked at the root, about 450 ps before the flops
around it, so a lockup latch follows it in the top core chain (section 15
of the specification). The chains are stitched by location in the layout,
and the top's chains again after the clock tree, so the order of each
chain and any inversion along it come from the final netlist. The flops of the
reset synchronizers are not on any chain.

8 Views
=======

The Makefile builds the hand-off views of ``msl_top`` and of
``msl_section`` with ``make handoff``, from the routed databases and the
installed tools, once ``make signoff`` has run. Each level gets the set
listed below. No view is committed, and the README states whether the
build is signed off.

=============== ==================================================================
view            content
=============== ==================================================================
GDS             the layout of the level, for the top with its eight partitions,
                each compared with the partition's own GDS, and 16 SRAMs, which
                the kit gives no layout
LEF             the abstract with pins and with blockages over every layer that the
                level uses, its supply pins on M9 (top) or M6 (partition)
Liberty         the timing model at the slow, fast and typical corners, one
                corner a session, written without a port driver
netlist         the final Verilog netlist, with and without supply pins, in
                which the top instantiates ``msl_section`` as a cell
SPEF            the parasitics that sign-off extracted from the same database, at
                SS and FF (equal files, because the kit has one set of RC rules)
SDC             the constraints of the functional and shift modes as plain SDC
                commands, without variables or Tcl
MANIFEST        the sha256 of every file, the commit, the run name and the
                routed databases of both levels that are handed over
=============== ==================================================================

The partition's SDC places it in the routed top. Its clock latencies are
the arrivals at the clock pins of the copy whose pins lie farthest apart,
at SS, and its comments list every copy at SS and FF. Its port delays are
the budgets of section 11.7 plus the clock's arrival at the partition's
registers, at SS for the maximum and at FF for the minimum, so that setup
at SS and hold at FF time as at sign-off.

The Liberty models are written by OpenSTA's model writer, which gives
each input pin one setup and one hold value, computed with no input or
clock transition and without the 5% derate of the block's constraints.
The partition's models, written the same way, time the partition's inputs
inside the top 12 to 67 ps more leniently at SS setup than flat timing
on the core side and 37 to 81 ps on the lane side, growing with the
input's slew (review R70, run 20). The chip should time the block's
inputs with a margin of that size, or read the block's netlist and SPEF
flat. In shift mode the models check the lane scan inputs against the
lane clocks, while ``scan_clk`` captures them.

``make handoff`` ends by reading every view back. OpenROAD reads the LEF
with the kit's and links each netlist, and OpenSTA reads the Liberty
models, links the netlist and reads the functional SDC with the SS
parasitics and the shift SDC with the FF ones. An error, an object that a
file names and the design lacks, or a session that stops early fails the
build. ``make handoff-bad`` shows that a misspelled port in an SDC fails
it.

The four copies use the same views. Each copy draws its own supply through
its M8 and M9 straps, with 16 SRAMs at 2 mW each (an estimate) and its
standard cells. The block keeps its static drop within 3% of the supply
from its pins, so the chip grid's drop up to those pins is the chip's own
budget.

9 Estimates and open items
==========================

9.1 SRAM timing view
--------------------

The SRAM (``fakeram7_64x256``) has one timing view, typical at 0.7 V and
25 C, with a clock-to-output of 218 ps and a setup and hold of 50 ps on
each input. The flow reads that view at the slow, fast and typical corners
alike. Its cell delays are derated by 1.10 late and 0.90 early in both
modes, against 1.05 and 0.95 for the other cells, so its read is timed at
240 ps for setup at SS and at 196 ps for hold at FF. Its setup and hold are
used as listed. The figures that rest on this view are estimates and are
listed below.

=================================== ============================ ===============================
figure                              value                        where it is used
=================================== ============================ ===============================
SRAM clock offsets                  receive -60 ps, transmit     skew schedule (section 13 of
                                    -100 ps                      the specification)
``txb_data`` and ``rxb_`` budgets   512 ps and 427 ps            partition budgets (section
                                                                 11.7 of the specification)
SRAM power                          2 mW each, 32 mW a copy      power and IR drop (section 2.3)
transmit write bus hold buffers     about 1,650 (run 10, top     the top's hold buffer share
                                    tree stage)
=================================== ============================ ===============================

No port of the block reaches an SRAM pin without a register between them,
so the estimate enters the block's timing, power and drop, and not its
port budgets.

9.2 Open items
--------------

Both levels are signed off: the partition in run 10 and the top in run
20. The open items of ``signoff/pending`` that bear on integration are
listed below, each with what it means for the chip.

================== ==============================================================================
item               effect on integration
================== ==============================================================================
targets-top        The core registers of the top spread over 108.1 ps across the hierarchy
                   against 100 ps, two transmit SRAM clock pins land 16.1 ps from their planned
                   offset against 15 ps, and the cfg registers land 15.6 ps after the core
                   register mean against 15 ps (runs 20 and 21). Sign-off's slack, which times every
                   path with these arrivals, passes; the router's port budgets rest on the core
                   port registers, whose skew meets its 42.7 ps (26.3 ps at SS, run 20
                   sign-off).
flat-timing        Timed flat across the hierarchy, setup at SS misses by 19.7 ps inside
                   partitions 7 and 6 on paths from the top's ``core_rst_n`` branch, and hold at
                   FF in shift by 0.8 ps at the first scan input of partition 6's receive lane
                   domain. The partition's views time both more leniently (review R70). The
                   first lies inside the block; the second starts at the block's
                   ``scan_in[22]`` port in shift mode, so a tester that drives that port at the
                   shift SDC's minimum input delay sees it.
lane-stages        The hold stages ahead of the input ports are sized with the fast corner's
                   stage delay, and hold at the minimum input delay of 0 ps has not been read
                   port by port.
================== ==============================================================================
