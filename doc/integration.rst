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
both directions. The chip carries four copies, one per bonded group. Each
copy is a hard macro of about 430 x 290 um with its own clocks, resets,
configuration port and router buses, and the copies share no signal. The
router buses are on the north edge, the clock, configuration and scan ports
on the west edge and the PHY lanes on the south edge. Ports, registers and
protocols are specified in the interface description, and section numbers
below refer to the specification (Lahn-MSL section-layer block).

2 Clocks
========

The clocks that the chip must provide or take are listed below.

============= ==================== ==================================================
clock         source               requirement
============= ==================== ==================================================
core_clk      chip PLL             1.171875 GHz, at the northwest corner, from the
                                   reference of the SerDes
cfg_clk_out   block output         core_clk divided by 2, the clock of the AXI
                                   master's interface logic
tx_clk<s>     SerDes transmit      781.25 MHz, all eight of one group from one
                                   reference, any phase
rx_clk<s>     SerDes receive       781.25 MHz +/-100 ppm, all eight of one group at
                                   the far end's frequency, any phase
scan_clk      tester               200 MHz, shift only
============= ==================== ==================================================

The throughput figure holds with the core and lane clocks in exactly 2:3,
so ``core_clk`` should come from the SerDes reference. A transmit lane up to
100 ppm fast is still served (section 11.4). The eight receive lanes must
share one frequency, because a difference between them drifts through the
deskew buffers and overflows them within a millisecond. Lane skew up to
180 ns is absorbed.

The router ports are timed from the mean clock arrival at the block's
registers, which is about 595 ps after the ``core_clk`` pin. The Liberty view
carries this insertion, and the chip's clock tree balances the block's
``core_clk`` pin against the router's registers with it.

The AXI ports are timed against ``cfg_clk`` at the block's boundary, with
40% of the cfg period (683 ps) outside the block in each direction. The
AXI master's interface must therefore run on ``cfg_clk_out`` and not on a
divided clock of its own, whose phase could differ by one core period.

3 Resets
========

Every reset port is active low, asserted asynchronously and released
inside the block through a synchronizer. The minimum lengths and the effect
of each reset alone are given in section 2.3. A core reset also clears the
lane sides of every partition, so the lane clocks must run during it.

The divider that makes ``cfg_clk`` stops, with ``cfg_clk`` high, only while
``rst_core_n`` and ``rst_cfg_n`` are both asserted (section 2.3 of the
specification). Both must therefore be asserted together at
power-up, after which the configuration clock runs through either reset
alone. The power-up order is as follows:

1. Assert every reset with ``core_clk`` running, and hold ``rst_core_n`` and
   ``rst_cfg_n`` together for at least their minimum lengths.
2. Release ``rst_cfg_n`` and program the maps, GROUP, PHY, SPACING and
   TX_MGMT. The configuration port works while the core is in reset.
3. Release each lane reset once its SerDes clock is stable, and release
   ``rst_core_n`` once every lane clock runs.
4. Set CONTROL.TX_ENABLE and CONTROL.RX_ENABLE.

4 Router
========

The router connects to ``rtr_txq_``, ``rtr_txd_`` and ``rtr_rxd_`` on the
north edge. The blocks of column ``s`` are above that column, and the
request port is at the centre. The router must keep these rules:

- It answers every request with exactly one beat, in request order.
- Each beat comes at least 2 and at most 24 core cycles after its request.
- It never delays a beat for flow control, because the block has no ready
  signal.
- It takes every receive beat in the cycle in which it is offered.
- It keeps answering requests issued before a core reset or a stop of the
  transmit direction, and the block discards those beats.

5 Configuration
===============

The configuration port is an AXI4-Lite slave with 12-bit byte addresses and
32-bit data, and ``cfg_irq`` is a level interrupt. Each copy needs its own
GROUP value, and PHY[s] carries the number of the PHY on lane ``s``.
Software prepares the inactive map before it writes SWITCH, and it writes a
map in use only while that direction is disabled. SPACING stays at its
default in service.

6 Lanes
=======

``lane<s>_tx_data`` and ``lane<s>_rx_data`` connect to lane ``s`` of the
group's SerDes, with one 66-bit block in each cycle of that lane's clock.
Lane ``s`` carries group slots ``10*s`` to ``10*s + 9``, so the lanes must be
wired in the same order at both ends of the link. Bits [65:64] hold the sync
header and bits [63:0] the payload. The sync header is sent first, bit 65
then bit 64, followed by payload bits 0 to 63 (section 3.1), and the
SerDes interface must keep that order. The lane ports, lane clocks and lane resets of section ``s`` are on
the south edge under partition ``s``, and their timing is on the lane's own
clock.

7 Scan
======

The block has 26 scan chains on ``scan_in[25:0]`` and ``scan_out[25:0]``,
mapped as section 15 lists. In shift mode ``scan_mode`` and ``scan_en`` are
1 and every register shifts on ``scan_clk``. In functional operation
``scan_mode`` must be 0. The chains are stitched by location in the layout,
so the chain order is taken from the delivered netlist. The flops of the
reset synchronizers are not on any chain.

8 Views
=======

The Makefile builds the hand-off views of ``msl_top`` from a clean checkout
with the installed tools. They are listed below. No view is committed, and
the README states whether the build is signed off.

=============== ==================================================================
view            content
=============== ==================================================================
GDS             the layout of the top with its eight partitions and 16 SRAMs
LEF             the abstract with pins, blockages on M1 to M7 and supply straps
                on M8 and M9
Liberty         the timing model of the top at the slow and fast corners, written
                without a port driver
netlist         the final Verilog netlist, with each partition as its own module
SPEF            the parasitics of the top and of each partition
SDC             the constraints of the top in the functional and shift modes
=============== ==================================================================

The four copies use the same views. Each copy draws its own supply through
its M8 and M9 straps, with 16 SRAMs at 2 mW each (an estimate) and its
standard cells. The block keeps its static drop within 3% of the supply
from its pins, so the chip grid's drop up to those pins is the chip's own
budget.
