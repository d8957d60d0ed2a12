.. ===========================================================================
.. spec.rst : Lahn-MSL block specification
.. ===========================================================================

=====================================
Lahn-MSL section-layer block
=====================================

1 Design
========

Lahn-MSL is the 400G MTN section-layer adaptation block of a metro edge
router chip. It bonds eight 50GBASE-R PHY lanes into one group of 80
calendar slots of 5G and maps up to 16 path clients onto those slots, in
both directions. The chip carries four copies, one per bonded group. The
block is built in ASAP7 with a core clock of 1.171875 GHz and is signed off
at the SS corner (0.63 V, 100 C) with 5% OCV, and for hold also at FF.

The block is hardened in two levels, listed in the table below with the
placed cell counts of run 03 (section 11.8).

========== ================= ========= ============== =====================================
level      module            instances placed cells   contents
========== ================= ========= ============== =====================================
top        ``msl_top``       1         32,887         calendar, credit, 16 SRAMs and their
                                                      controllers, receive alignment and
                                                      demapping, registers, clocks, resets
partition  ``msl_section``   8         10,356         framing of one section, overhead,
                                                      padding, lane FIFOs
========== ================= ========= ============== =====================================

The partitions are named ``u_section0`` to ``u_section7``. Section ``s``
carries PHY lane ``s`` and the group slots ``10*s`` to ``10*s + 9``. The
lane FIFO depth (parameter ``LANE_FIFO_DEPTH``, 16, accepted 6 to 16) is the
sizing parameter, and every partition uses the same value.

The RTL is frozen at commit ``f42979f``. A later change must give its
reason from a report, a review or a failing test, and is listed here.
The changes made since are listed below.

=========== ================ ===================================================
commit      module           reason
=========== ================ ===================================================
59878bf     msl_clock_reset  every gate-level test of the top failed from the
                             all-ones start (review R30); the core reset is held
                             through the first cfg_clk edge after a divider stop
                             (section 2.3)
6a70eb6     msl_cfg_regs,    run 08's report: setup -210.5 ps at SS func on
            msl_top          status reads into cfg_rdata, where the same
                             crossing's short copies miss hold, so no clock
                             offset mends both. The core-domain words are
                             registered on core_clk beside the slave (review
                             R34, section 9.1).
341792f     msl_clock_reset  from a power-up with the stop registers and the
                             divider at 1, cfg_clk stayed high through the
                             power-up reset and the AXI outputs kept their
                             power-up values, against the AMBA AXI reset rule
                             (power-up tests of the unit and block
                             testbenches). The divider runs through every
                             reset (section 2.3).
341792f     msl_tx_calendar  a refused SWITCH write read with EVENTS in one
                             handshake cycle returned no SWITCH_REJECT, which
                             was registered twice (cfg_events run of the top
                             testbench). The reject is set in the strobe's
                             cycle (interface 5.3).
341792f     msl_rx_demap     client and used bits of a beat stayed on the port
                             in the first cycle of a core reset (reset_core
                             run). They are reset with rtr_rxd_valid
                             (interface 2.2).
341792f     msl_rx_align     a frame-start read that met an alignment restart
                             made no decision, so its beats used the old map.
                             Every read whose entries 0 are all frame starts
                             decides C, and a restart clears CR and CA
                             (rx_decide_restart run, section 7.7).
=========== ================ ===================================================

1.1 Rates
---------

A lane carries one 66-bit block per lane clock (781.25 M blocks/s). The
core clock is 1.5 times the nominal lane rate, and the transmit lanes run
from the same reference. Each section therefore moves one block on two core
cycles in three, and the group moves 16/3 blocks per core cycle in each
direction. A frame is one overhead block followed by ``10 * spacing`` data
blocks, where ``spacing`` is the SPACING register (1023 by default). At the
default spacing the router side carries 16/3 x 10,230/10,231 = 5.3328
blocks per core cycle in each direction, against a goal of at least 5.33.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has the clocks listed below. SDC clock names equal the source
port names.

============= ================================= ============== ================================
clock         source                            period         relation
============= ================================= ============== ================================
``core_clk``  port, northwest corner of the top 853.333 ps     chip PLL
``cfg_clk``   divide-by-2 at the top, forwarded 1706.667 ps    synchronous to ``core_clk``,
              on ``cfg_clk_out``                               timed both ways
``tx_clk<s>`` port, south edge under section s  1280 ps        asynchronous, one frequency
                                                               across the group from the
                                                               SerDes reference, any phase
``rx_clk<s>`` port, south edge under section s  1280 ps,       asynchronous, one frequency
                                                +/-100 ppm     across the group (the far
                                                               end's) within +/-100 ppm, any
                                                               phase, timed at 1279.872 ps
``scan_clk``  port, west edge                   5 ns           scan shift only
============= ================================= ============== ================================

The receive lanes must share one frequency because a difference between
them drifts through the deskew buffers. Two receive lanes 200 ppm apart
would use up the 51-block deskew margin (section 11.1) in 0.33 ms.

Every ``cfg_clk`` rising edge coincides with a ``core_clk`` rising edge. A
register beside the divider holds its complement, which core logic reads
as the divider phase. Phase 1 is the core cycle that ends on a ``cfg_clk``
rising edge.

``cfg_clk`` is forwarded on ``cfg_clk_out``. Every ``cfg_`` port is timed
against ``cfg_clk`` at the block boundary, and the AXI master must run on
``cfg_clk_out``.

2.2 Modes
---------

Two modes are signed off. In ``func`` all functional clocks run. In
``shift`` the ports ``scan_mode`` and ``scan_en`` are held at 1, and every
register is clocked from ``scan_clk`` through a clock mux at its domain's
root (core and cfg at the top's root, tx and rx inside each partition).
``scan_mode`` must be 0 in functional operation. ``scan_en`` also drives
the test enable of every clock gate.

2.3 Resets
----------

Each clock domain has its own reset, asserted asynchronously and released
synchronously through a two-stage reset synchronizer. Functional registers
use a synchronous reset from that synchronizer, because no kit scan flop
has an asynchronous reset. The resets are listed below with their minimum
asserted length, which covers every clock, pipeline and handshake that the
reset must clear (section 11.6).

============= =========== ============ ===================================================
top port      partition   domain       minimum asserted length
============= =========== ============ ===================================================
rst_core_n    core_rst_n  core         48 core cycles and 16 cycles of every lane clock
rst_cfg_n     none        cfg          16 core cycles
rst_tx_n<s>   tx_rst_n    tx lane s    16 tx_clk<s> cycles and 16 core cycles
rst_rx_n<s>   rx_rst_n    rx lane s    16 rx_clk<s> cycles and 16 core cycles
============= =========== ============ ===================================================

The partition's ``core_rst_n`` is already synchronous to ``core_clk``. The
lane resets reach the partition unsynchronized and are synchronized there
into the lane domain and into the core domain. A reset ends at the second
rising edge of its clock after the port is released (the core reset after
a reset of both ``rst_core_n`` and ``rst_cfg_n`` is the one exception,
given below). The cycle that begins on that edge is the first cycle after
the reset. It is an ordinary cycle,
and a transfer offered in it is accepted. No port accepts a transfer while
the logic behind it is in reset. The lane clocks must run during a core
reset.

In the core domain of the partition, each lane's reset is combined with
``core_rst_n`` in one more register, which resets the core side of that
lane's FIFO, the ``sts_tx_ready`` and ``sts_tx_underflow`` outputs, and the
receive framer and packer. These enter and leave a core reset one core
cycle after the rest of the core domain, and leave a lane reset at the
third ``core_clk`` rising edge after the port is released.

Every reset may be asserted at any time, alone or with others. What each
reset does alone is stated below, and the outcomes add up when several are
asserted together.

``rst_core_n`` alone
  Every core-domain register of the top and of all partitions is reset,
  including every register that section 9.2 lists as reset by
  ``rst_core_n``. Each lane FIFO is emptied at both ends, because the core
  reset is also synchronized into each lane domain and resets the FIFO's
  read or write side there. While the FIFO is empty the transmit lane sends
  the error block. Router data beats that arrive while the core is in reset
  are discarded, and no request is issued. After release the transmit side
  waits for every lane to be ready and starts at a frame start (section
  6.8). The receive side searches for overhead afresh. The configuration
  registers and maps keep their values, and AXI transfers continue.

``rst_cfg_n`` alone
  The AXI slave and every configuration register and map return to their
  reset values, which disables both directions (CONTROL is 0). Receive
  beats on the router port carry used 0 and client 0 from the first
  ``core_clk`` rising edge after the first ``cfg_clk`` rising edge of the
  reset. The slave's ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,
  ``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` fall at the first
  ``cfg_clk`` rising edge after ``rst_cfg_n`` is asserted and stay low
  until the reset ends. A transfer in progress is abandoned, and a write
  or read whose address handshake falls on that edge gets no response.
  Core-domain status is kept.

``rst_tx_n<s>`` alone
  The transmit lane side of section ``s`` is reset and its lane FIFO is
  emptied at both ends (the lane reset is synchronized into the core
  domain and resets the FIFO's write side there). The lane sends the error
  block while its FIFO is empty. ``sts_tx_ready`` falls, so the top stops
  and flushes the transmit direction of all eight sections and restarts
  them together at a frame start once every lane is ready again (section
  6.8).

``rst_rx_n<s>`` alone
  The receive lane side of section ``s`` is reset, its lane FIFO is
  emptied at both ends, and the section's framer returns to overhead
  search, so ``sts_rx_lock`` falls. The top clears the section's frame-start
  record, and if the group was aligned it realigns (section 7.6). Data on
  ``lane<s>_rx_data`` is not taken while the reset is asserted. The
  received overhead fields are kept.

The divider that makes ``cfg_clk`` has no reset and runs at half the core
rate through every reset, from any power-up state. The cfg domain
therefore takes its reset at the first or second ``core_clk`` rising edge
after ``rst_cfg_n`` is asserted, alone or with ``rst_core_n``, and its
ready and valid outputs and ``cfg_irq`` are 0 from then until the reset
ends. This holds for the power-up reset as for any other.

Both ``rst_core_n`` and ``rst_cfg_n`` must be asserted together once at
power-up, each for at least its minimum length, so that the divider takes
a known phase. While both are asserted nothing uses the phase. After the
first of the two is released, ``cfg_clk`` rises exactly once on the first
two ``core_clk`` rising edges, the divider is set low with phase 1 at the
third, and ``cfg_clk`` rises again at the fourth. The cfg reset ends at
the second ``cfg_clk`` rising edge after ``rst_cfg_n`` is released, as
every reset does, which is the fourth ``core_clk`` rising edge when
``rst_cfg_n`` is released first or with ``rst_core_n``. The core domain
stays in reset through the core cycle in which the divider takes its
phase and the cycle after it. After a reset in which both ports were
asserted, the core reset therefore ends at the later of the second
``core_clk`` rising edge after ``rst_core_n`` is released and the fourth
after the first of the two ports is released.

3 Formats
=========

3.1 Blocks
----------

A block has 66 bits. Bits [65:64] are the sync header (2'b01 for a data
block, 2'b10 for a control block) and bits [63:0] the payload, whose
bits [7:0] hold the block type of a control block. On the line the sync
header is sent first, bit 65 then bit 64, followed by payload bits 0 to
63, so the data header 2'b01 is sent as 0 then 1. Lahn-MSL sends the fixed
blocks listed below.

============ ======== =============================================== ====================
block        sync     payload                                         use
============ ======== =============================================== ====================
pad          2'b10    56'h0, type 8'h1E                               unused transmit slot
error        2'b10    eight 7-bit codes 7'h1E, type 8'h1E             transmit lane FIFO
                                                                      empty or in reset
overhead     2'b10    see section 4.2                                 one per frame
============ ======== =============================================== ====================

The error block is ``{2'b10, {8{7'h1E}}, 8'h1E}``.

3.2 Buffer entries and words
----------------------------

A buffer entry holds one block with its sync header folded to one control
bit. An entry has 85 bits, with the payload in bits [63:0], the control bit
in bit 64 (1 for sync 2'b10, 0 for sync 2'b01) and a 20-bit tag in bits
[84:65]. The control bit is bit 65 of the block. On transmit this is bit 65
of the router's block, whose sync header is not checked, and on receive it
is bit 65 of the received block, also when its sync header is bad.

A 256-bit buffer word holds three entries, entry ``j`` in bits
``[85*j+84 : 85*j]``, with bit 255 written as zero. The tag fields are
listed below. Tag bits not listed are written as zero, and the fields
marked "frame start only" are zero in entries that are not a frame start.

======= ============== ============================ ==================================
bits    name           transmit meaning             receive meaning
======= ============== ============================ ==================================
[3:0]   slot           round position k (0 to 9)    round position k (0 to 9)
4       frame start    first data block of a frame  first data block of a frame
5       calendar       C of the frame               C received (frame start only)
6       used / good    slot used                    overhead CRC good (frame start
                                                    only)
7       request        CR of the frame              CR received (frame start only)
8       acknowledge    CA of the frame              CA received (frame start only)
9       bad sync       zero                         sync header was 2'b00 or 2'b11
======= ============== ============================ ==================================

3.3 Data blocks on the router ports
-----------------------------------

A router beat carries eight blocks, one per section, in slot order. Block
``s`` occupies bits ``[66*s+65 : 66*s]`` and belongs to group slot
``10*s + k`` of the round position ``k`` that the beat carries. Client
numbers are four bits each, in the same order (``[4*s+3 : 4*s]``), and the
used and error flags have one bit per section (bit ``s``).

4 Frame and overhead
====================

4.1 Frame
---------

On each lane a frame is one overhead block followed by ``10 * spacing``
data blocks. Data block ``i`` of a frame (counted from 0) belongs to round
``i / 10`` at round position ``k = i mod 10``, so it carries group slot
``10*s + k`` of section ``s``. Because ``10 * spacing`` is a multiple of
three, every frame starts on a buffer word boundary.

4.2 Overhead block
------------------

The overhead block is a control block (sync 2'b10) with the payload fields
listed below.

========= ============ ================================================
bits      field        content
========= ============ ================================================
[7:0]     type         8'h4B
[11:8]    O code       4'h5
12        C            calendar in use for this frame (0 map A, 1 map B)
13        CR           calendar switch request
14        CA           calendar switch acknowledge
15        reserved     zero
[23:16]   group        group number (GROUP register)
[31:24]   PHY          PHY number of this section (PHY register)
[47:32]   management   management channel (TX_MGMT register)
[63:48]   CRC-16       over payload bits [47:0]
========= ============ ================================================

The CRC-16 has the polynomial x^16 + x^12 + x^5 + 1 (16'h1021) and the
initial value 16'hFFFF, with no reflection and no final inversion. The
payload bits are taken in ascending order, bit 0 first. For each bit
``d`` the register is updated as ``feedback = crc[15] ^ d``, then
``crc = {crc[14:0], 1'b0}``, then ``crc ^= 16'h1021`` when ``feedback``
is 1. The function ``oh_crc`` of the package ``msl_pkg`` is this
definition.

A block is an overhead candidate when its sync header is 2'b10, its type
is 8'h4B and its O code is 4'h5. A candidate is good when its CRC field
equals the CRC of its bits [47:0].

4.3 Spacing register
--------------------

SPACING accepts multiples of 3 from 36 to 1023. The check applies to the
value after the byte strobes are merged. A write of any other value is
ignored, the register keeps its value and EVENTS.SPACING_REJECT is set. A
new value takes effect on transmit at the calendar's next frame start, and
on receive for the frame after the next overhead that the framer expects,
which in practice loses lock until the far end uses the same spacing. A
framer applies the SPACING that stands at the second or third ``core_clk``
rising edge after the ``rx_clk<s>`` edge that takes an expected overhead or
a good candidate in SEARCH.

The lower limit keeps a frame (at least 361 blocks) longer than the skew
limit plus the record life (141 + 149 blocks), so that within the skew
limit only frame starts of one frame can pair. A skew above one frame less
the record life (271 ns at spacing 36) can pair neighbouring frames
without an alarm. This is a stated limit (section 11.2).

5 Ports
=======

Every port is listed with its timing in section 1 of the interface
description (Lahn-MSL interface). The groups and their prefixes are listed
below.

=========== ================== ==================== ============================================
prefix      edge               clock                content
=========== ================== ==================== ============================================
rtr_txq\_   north, centre      core_clk             request valid, 8 client numbers, 8 used bits
rtr_txd\_   north, column s    core_clk             data valid, 8 blocks
rtr_rxd\_   north, column s    core_clk             valid, 8 client numbers, 8 used bits,
                                                    8 blocks, 8 bad-sync flags
cfg\_       west               cfg_clk (forwarded   AXI4-Lite slave, interrupt, forwarded clock
                               on cfg_clk_out)
lane<s>\_   south, section s   tx_clk<s>,           ``lane<s>_tx_data[65:0]``,
                               rx_clk<s>            ``lane<s>_rx_data[65:0]``
clocks      west, lane clocks  (clock)              core_clk, scan_clk, tx_clk<s>, rx_clk<s>
            south
rst\_       west, lane resets  asynchronous         rst_core_n, rst_cfg_n, rst_tx_n<s>,
            south                                   rst_rx_n<s>
scan\_      west               scan_clk, static     scan_mode, scan_en, scan_in[25:0],
                                                    scan_out[25:0]
=========== ================== ==================== ============================================

Every ``rtr_`` output is driven by a ``core_clk`` register, and every
``cfg_`` output by a ``cfg_clk`` register. The partition has its lane
ports, lane clocks and lane resets on its south side and every other port
on its north side. Its groups are ``txb_`` (read request, read valid,
256-bit read data), ``rxb_`` (write strobe and 256-bit word), ``oh_``
(management channel to send, received overhead fields), ``ctl_``
(settings), ``sts_`` (status and events), ``core_clk``, ``core_rst_n`` and
the scan ports. Every partition output other than ``scan_out`` is driven
by a register on ``core_clk`` or the lane clock. The scan chains are
stitched in the layout (section 15), so in the RTL every ``scan_out`` of
both levels is tied low and ``scan_in`` is left unread.

6 Transmit path
===============

6.1 Calendar and requests
-------------------------

The transmit calendar (``msl_tx_calendar``) steps through the round
positions k = 0 to 9 and the rounds 0 to ``spacing - 1`` of a frame. Each
request asks the router for the eight blocks of one round position, one
for each section, in slot order. Its client numbers and used bits are read
from the active transmit map (A or B) at the group slots ``10*s + k``.
Round 0, position 0 is the frame start. A request is one cycle of
``rtr_txq_valid``, and ``rtr_txq_client`` and ``rtr_txq_used`` are
meaningful only in that cycle. The calendar in use, CR and CA are decided
at each frame start and hold for the whole frame (section 8). A request's
contents are prepared two core cycles before its cycle on
``rtr_txq_valid``, so they follow the maps, the switch state, the receive
decisions and, at a frame start, SPACING as they stand in that cycle.

6.2 Credit
----------

A request is issued in a cycle only when every one of the eight path
buffers has room for one more block after all requests in flight, and the
tag queue has a free entry. The occupancy of column ``s`` in blocks is the
number of requests issued since the last flush less three times the number
of words that the column has read for section ``s``. A word counts as read
in the cycle of its ``txb_valid``. The decision is registered at the end of
each cycle, counts the request issued in that cycle and applies to the next
cycle. A request may therefore issue in a cycle when, at the end of the
previous cycle, every occupancy was at most 191 and the tag queue held at
most 31 requests. Requests are issued in every cycle that credit
allows, so the buffers stay close to full and the lanes set the rate.

6.3 Router protocol
-------------------

The router answers every request with exactly one data beat
(``rtr_txd_valid`` with ``rtr_txd_data``), in request order, at least 2
and at most 24 core cycles after the request's cycle on the port. The
block never stalls a beat. A beat that arrives with no request in flight,
or while the core is in reset or the transmit direction is stopping or
flushing, is discarded. The contents of a block in an unused slot are
ignored.

6.4 Tag queue
-------------

A tag queue of 32 entries holds, for each request in flight, its round
position, frame start, calendar, CR, CA and eight used bits. A request
stays in the queue until the end of the cycle after its beat arrives. The column packers
take each block's tag from the queue's oldest entry when the beat arrives,
so a map that is rewritten while requests are in flight does not change
them.

6.5 Path buffer
---------------

Each column (``msl_tx_buffer``) packs three blocks into one word, entry 0
first, and writes it into its path buffer SRAM (64 words, 192 blocks). The
first block after a flush is a frame start and goes into entry 0.

The section reads words through ``txb_``. It raises ``txb_req`` for one
cycle for each word it wants, and it never has more than two words
requested and held together. A word stops counting in the cycle in which
its last entry is taken, and the request for the next word is on
``txb_req`` in the following cycle. The column queues up to two requests.
It reads the SRAM for the oldest queued request in the first cycle in
which the start fill is in, the buffer holds an unread word and no write
takes the single port. A write always wins the port, so a read that meets
a write comes one cycle later. The column asserts ``txb_valid`` with
``txb_data`` in exactly the cycle in which the section's input register
must capture the word. A request waits while the buffer is empty.

After a reset and after every flush, the column holds all reads until its
buffer has received a start fill of 8 words (24 blocks). Requests wait
meanwhile as for an empty buffer. The first read can be made in the cycle
after the eighth word is written, and from then on reads are served as
above until the next flush, also when the buffer runs empty again. Every
column receives the same beats in the same cycles, so all eight complete
their start fill in the same cycle and the sections start together. The
start fill is derived in section 11.4.

The read takes four cycles from the request to the data in hand when no
write intervenes, and five when one does. With a request on ``txb_req`` in
cycle 1, the column registers it in cycle 2 and reads the SRAM, the SRAM
drives ``txb_data`` with ``txb_valid`` in cycle 3, and the section uses
the word in cycle 4. With the two-word prefetch a section receives at least
6 blocks in every 8 core cycles, even when every read meets a write, which
is 12.5% above the lane rate (section 11.4).

6.6 Section transmit path
-------------------------

The section holds up to two prefetched words and unpacks them one entry
per cycle. The transmit framer (``msl_tx_framer``) writes one block per
cycle into the lane FIFO while the FIFO has room, as follows:

- Before an entry that carries a frame start, it first writes the overhead
  block, built from the entry's calendar, CR and CA.
- An entry whose slot is unused is replaced by the pad block.
- Every other entry is written with its sync header restored, 2'b10 when
  the control bit is 1 and 2'b01 when it is 0.

The overhead's group, PHY and management fields are taken from the
settings at the section's pins (``ctl_group``, ``ctl_phy`` and
``oh_tx_mgmt``), and its CRC is computed over exactly the values sent.

6.7 Transmit lane FIFO
----------------------

The lane FIFO (``msl_lane_fifo``) holds ``LANE_FIFO_DEPTH`` blocks and
crosses from ``core_clk`` to ``tx_clk``. Its pointers count over the middle
``2 * LANE_FIFO_DEPTH`` codes of a reflected Gray code and cross through
two-stage synchronizers, so any depth from 6 to 16 serves. The lane side
reads one block in every ``tx_clk`` cycle onto ``lane_tx_data``. When the
FIFO is empty, or the lane side is in reset, the lane sends the error
block.

The event ``sts_tx_underflow`` fires in the core domain on each change from
sending FIFO blocks to sending error blocks, which includes the drain after
every stop or flush. Entering a reset raises none.

6.8 Start, flush and restart
----------------------------

The transmit direction runs only while CONTROL.TX_ENABLE is 1 and every
section reports ``sts_tx_ready``. ``sts_tx_ready`` rises once the lane is
out of reset and its FIFO has drained outside a flush, and holds until the
next flush or lane reset. The all-ready condition acts one cycle after it
changes and TX_ENABLE two cycles after the write handshake, so requests can
still appear on ``rtr_txq_valid`` for two core cycles after the handshake of
a write that clears it.

When TX_ENABLE falls or any section is not ready, the top stops issuing
requests, discards every beat still in flight until the tag queue is
empty, then asserts ``ctl_tx_flush`` to all eight sections for 8 core
cycles and empties every path buffer and read queue. ``ctl_tx_flush``
clears the section's prefetch and framer, and the lane FIFOs drain onto
their lanes. The calendar restarts when the flush has ended, TX_ENABLE is 1
and all sections are ready. It starts at a frame start with the current
calendar, so all sections restart together and no section keeps a lag
from the event. The sections then receive no word until the start fill of
section 6.5 is in.

The prefetch and framer are reset by the core reset and the flush, not by
a lane reset. Entries that they still hold when a lane reset ends therefore
go out on the lane until the flush clears them.

7 Receive path
==============

7.1 Receive lane FIFO
---------------------

Each section takes one block per ``rx_clk`` into its receive lane FIFO,
which crosses to ``core_clk``. The core side reads a block in every cycle
in which the FIFO is not empty. Because the core side is never stalled,
the FIFO cannot overflow.

7.2 Overhead lock
-----------------

The receive framer (``msl_rx_framer``) searches the block stream for the
overhead. The frame length is ``10 * spacing + 1`` blocks. Its states and
rules are listed below.

=========== ================================ ==========================================
state       block checked                    outcome
=========== ================================ ==========================================
SEARCH      every block                      a good candidate moves to VERIFY, and the
                                             next overhead is expected one frame later
VERIFY      the expected overhead position   a good candidate moves to LOCKED (the
                                             second good overhead in a row), and
                                             anything else returns to SEARCH
LOCKED      the expected overhead position   a candidate clears the miss count, a
                                             non-candidate adds one, and the third
                                             miss in a row returns to SEARCH
=========== ================================ ==========================================

While LOCKED, the block at each expected overhead position is removed from
the data stream whether or not it is a candidate. A candidate whose CRC
fails raises ``sts_rx_crc_error`` and marks the frame's overhead as not
good. A non-candidate raises ``sts_rx_oh_missing``. These two events fire
only in LOCKED, and a failed VERIFY raises nothing. ``sts_rx_lock`` is 1 in
LOCKED.

A good overhead at an expected position, in VERIFY or in LOCKED, updates
``oh_rx_group``, ``oh_rx_phy`` and ``oh_rx_mgmt`` and pulses
``oh_rx_update``. The candidate that ends SEARCH does not. The overhead
that completes VERIFY starts the first frame whose data are taken. The
received fields reset to 0 on a core reset and are kept through a receive
lane reset.

7.3 Data, sync fold and tags
----------------------------

In LOCKED, every data block is folded into an entry and tagged with its
round position. The first data block after each expected overhead is the
frame start, and its tag carries the frame's received C, CR and CA and
whether the overhead was good. When the overhead was not good, the tag's
C, CR and CA are 0. A data block whose sync header is 2'b00 or 2'b11 is
tagged with bad sync and raises ``sts_rx_sync_error``, which fires only
for data blocks in LOCKED.

7.4 Packing and the receive port
--------------------------------

The receive packer (``msl_rx_pack``) packs three entries into a word,
entry 0 first, starting at the first frame start after lock. When a word
is complete it drives the word on ``rxb_data`` and pulses ``rxb_wr`` for
one cycle, with the port timing of section 3.2 of the interface
description (Lahn-MSL interface). Because every frame holds a multiple of
three entries and lock is lost only at a frame boundary, a partly filled
word cannot occur on lock loss.

7.5 Deskew buffer and frame starts
----------------------------------

Each column (``msl_rx_buffer``) writes the word straight from ``rxb_data``
into its deskew buffer SRAM at the write pointer, in the cycle of
``rxb_wr`` or, when a lockstep read takes the single port in that cycle,
in the next cycle. The lockstep read always wins. Because lockstep reads
are at least three cycles apart and the section holds ``rxb_data`` for at
least three cycles, a word is written at most one cycle late.

When a word whose entry 0 is a frame start is written, the column records
the address at which it was written and starts the record's age at 0. The
age counts core cycles and saturates. A record is valid while its age is
below 224 core cycles (191 ns, the skew limit of 180 ns plus pipeline
margin) and expires when its age reaches 224. A newer frame start replaces
an older record.

A record is cleared while the section's ``sts_rx_lock`` is 0, which
includes every reset of its receive lane, while RX_ENABLE is 0, and
whenever alignment restarts. A clear wins over a frame-start write in the
same cycle.

7.6 Alignment
-------------

The alignment unit (``msl_rx_align``) runs while CONTROL.RX_ENABLE is 1.
In ACQUIRE it waits until all eight sections are locked and all eight
columns hold a valid record. It then sets each column's read pointer to
its recorded address, stores the skew in the SKEW register, and enters
ALIGNED. The skew is the largest record age at acquisition, in core
cycles. The smallest age is 0 by construction, because acquisition happens
in the cycle after the last record is written.

In ALIGNED it reads all eight buffers in lockstep when every buffer holds
an unread word and no lockstep read was made in the two previous cycles.
The words of a read leave the SRAMs in one cycle (the read cycle). Each
read yields three beats, which leave in consecutive cycles 2 to 4 cycles
after the read cycle.

Alignment restarts when any of these happens in ALIGNED:

- the eight entries 0 of a lockstep read disagree on frame start
- a column's write would overwrite a word that has not been read
- any section's ``sts_rx_lock`` falls, or RX_ENABLE falls

On a restart the group leaves ALIGNED for ACQUIRE, every record is cleared
in the cycle in which ALIGNED falls, and EVENTS.ALIGN_LOST is set. A read
whose frame starts disagree still sends its three beats and makes no
decision, and ALIGNED falls two cycles after its read cycle. Beats of reads
already in flight still leave after ALIGNED falls, up to five beats in all.
Before the alignment a column's
write pointer runs freely over unread words, and overflow counts only from
the alignment until the next clear.

EVENTS.SKEW_ALARM is set when, in ACQUIRE with all eight sections locked, a
record expires that is not the first record of its column to expire under
these conditions since all records were last cleared together (a restart,
or RX_ENABLE at 0). The first expiry raises no alarm, because a
restart between the frame starts of one frame leaves only the later
sections' records, and these expire without any skew fault. With a skew
within 180 ns the group aligns at the first frame in which all sections
hold a record. With a skew beyond the record life the group never aligns,
and the alarm is raised again in every frame.

7.7 Receive calendar and demapping
----------------------------------

The receive calendar is decided once for each aligned frame, when the
lockstep read takes the frame-start words. A decision is made only for a
read whose eight entries 0 are all frame starts. C, CR and CA are taken
from the lowest-numbered section whose overhead was good. When no
section's overhead was good, the previous values are kept. CR and CA are
cleared when alignment restarts and on a core reset. A read that meets a
restart in its read cycle or the cycle before still decides C, because its
beats leave, and leaves CR and CA cleared. C is kept across a
restart and resets to map A. The frame is demapped with the decided C, so
all eight sections use one calendar.

The demapper (``msl_rx_demap``) drives one beat per entry position of the
lockstep read, with ``rtr_rxd_valid``, the eight blocks with their sync
headers restored, the client number and used bit of each slot from the
decided receive map at ``10*s + k``, and ``rtr_rxd_error[s]`` for a bad
sync header. A bad sync header is restored as received, with both bits
equal to the stored control bit. A block in an unused slot is still driven,
with its used bit 0 and client 0, and a slot tag above 9 also gives used 0
and client 0. Between beats the client, used and error outputs read 0 and
the data outputs hold the last block. The router accepts every beat.

8 Calendar switchover
=====================

8.1 Handshake
-------------

Software prepares the inactive transmit map and requests a switch through
SWITCH. The transmit side then sets CR in the overhead of every following
frame. The far end's receive side sees CR and its transmit side answers
with CA. When the local receive side has decided CA = 1, the local
transmit side changes C at its next frame start and clears CR. That frame
and every later one carries the new C in its overhead and is mapped with
the new map, on all eight sections at the same block. The far end demaps
each frame with the C of that frame's overhead.

The transmit switch states are listed below. The CR column gives the CR
sent in the frames that start in each state.

============ ==== ========= ============================================ ==============
state        CR   pending   leaves when                                  next
============ ==== ========= ============================================ ==============
IDLE         0    0         a SWITCH write with bit 0 at 1 (and          REQUEST
                            ``cfg_wstrb[0]``) is taken
REQUEST      1    1         a frame starts with the decided CA at 1,     WAIT_CA_LOW
                            and C changes at that frame, which carries
                            the new C and CR 0
WAIT_CA_LOW  0    1         the decided CA is 0, which a restart of      IDLE
                            alignment also gives (section 7.7)
============ ==== ========= ============================================ ==============

The CA sent in every frame equals the CR that the local receive side
decided last (0 while it is not aligned). A SWITCH request while the switch
is pending is ignored and sets EVENTS.SWITCH_REJECT. The change of C sets
EVENTS.TX_SWITCHED. A core reset returns the transmit side to IDLE with
calendar A.

A write to the inactive map in the cycle in which C changes can apply from
any request of the switch frame, so software must not write that map while
a switch is pending. After a reset of either end or a restart of the local
alignment, a pending switch can complete on an acknowledge left from an
earlier request. This is harmless, because each frame is demapped with the
C of its own overhead.

8.2 Lost overhead
-----------------

Because every section's overhead of a frame carries the same C, a frame
is demapped correctly when at least one section's overhead is good. When
every overhead of the switch frame fails, that frame is demapped with the
previous calendar. This is a stated limit.

8.3 Model check of the switchover
---------------------------------

The calendar switchover handshake is checked with an explicit-state model
in Murphi (``model/switchover/switchover.m``), which Rumur turns into a
verifier. The model holds two link ends, A and B. Each end has a
transmitter with the states IDLE, REQUEST and WAIT_CA_LOW, and a receiver
that decides C, CR and CA once per frame. A's transmitter feeds B's
receiver over sections 0 and 1, and B feeds A in the same way.

8.3.1 Model
~~~~~~~~~~~

Frames are atomic messages on a link of one frame per direction. A
transmitter can be part way through its next frame while the link is full,
so two frames can be in flight in each direction. The transmitter fixes C,
CR and CA at the frame start and the data is mapped at the frame end. An
acknowledge decided while a frame is being sent therefore falls between
the two.

Every section of a frame carries the same C, CR and CA, so the receiver
only needs to know the lowest section whose overhead passed its CRC. A
frame therefore arrives with one of three outcomes: section 0 passed,
section 0 failed and section 1 passed, or both failed. Overhead errors and
resets of either end can occur at any step until a single step ends them
for good. Software can request a switch at either end at any time.

The model is built from the following rules.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Step
   * - switch request
     - Software request, accepted in IDLE
   * - frame start
     - Switch on a decided CA in REQUEST, then C, CR and CA fixed for the frame
   * - frame end
     - Data mapped with the calendar in use, frame placed on the link
   * - frame received
     - Receive decision, demapping and the exit from WAIT_CA_LOW
   * - reset
     - Reset of one end
   * - faults end
     - Overhead errors and resets stop

8.3.2 Decisions
~~~~~~~~~~~~~~~

The handshake leaves the points below open. The model decides them as
shown, and the calendar RTL must make the same choices.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Point
     - Decision
   * - Exit from REQUEST
     - The transmitter samples the decided CA at its frame start. A CA that
       rises and falls again between two frame starts is not acted on.
   * - Exit from WAIT_CA_LOW
     - Taken at the receive decision that gives CA=0, without waiting for a
       frame start.
   * - Realignment
     - The receiver aligns on the first frame with a passing overhead. The
       lock count is not modelled. A good frame discarded before lock looks
       the same as a frame whose overhead failed on every section.
   * - Frames before alignment
     - Discarded. They are neither decided nor demapped.
   * - Own frame at a reset
     - The frame that the reset end was sending is never delivered.
   * - Far frame at a reset
     - The frame that the far end started before the reset reaches the
       reset end with its overhead lost.
   * - Rejected request
     - Not modelled, because it changes no state.

8.3.3 Properties
~~~~~~~~~~~~~~~~

Each property is an assertion at the step where it applies, so a
violation names the step. The properties are listed below with the message
that the verifier prints.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - Each transmitter holds exactly one calendar, and at the frame end it
       must equal the C fixed at the frame start ("calendar changed within
       a frame").
   * - Data
     - A frame that reaches an aligned receiver with at least one passing
       overhead must be demapped with the calendar that its data was mapped
       with ("frame demapped with the wrong calendar").
   * - Acknowledge
     - A switch must be taken on an acknowledge of the end's current
       request ("switch taken on the acknowledge of an earlier request").
       Every CR and CA in flight carries a mark that is cleared when a new
       request is accepted. After a reset the check is suspended until
       neither end has a switch pending and no CR or CA is left on the link
       (see 8.3.4).
   * - Order
     - Frames carry a sequence number that the receiver checks ("frame
       received out of order"). Decisions are made in the receive step, so
       they follow the frames.
   * - Deadlock
     - Rumur reports any reachable state without an enabled rule.
   * - Progress
     - From every reachable state, a state must be reachable in which
       faults have ended and neither end has a switch pending.

Rumur's liveness property means that a matching state is reachable from
every reachable state. It is not a check under fairness, and it bounds no
number of frames, because the model has no time. Faults cannot return once
they have ended, so a switch pending at that point must complete through
the handshake and not through a reset. On a finite model the result also
means that a run which picks among enabled steps at random reaches such a
state with probability one.

Four cover statements must each be hit, or the run fails. They show that
the model reaches requests at both ends at once, a switch completed in both
directions, a frame demapped with the old calendar, and a switch taken on a
stale acknowledge.

8.3.4 Counterexamples
~~~~~~~~~~~~~~~~~~~~~

The model passes with two exemptions, which are limits of the handshake as
specified. A variant of the model without the exemption fails for each of
them, and its log keeps the counterexample. The traces are written out as
testbench cases SW1 to SW5 in ``tests/cases/switchover_counterexamples.txt``.
The limits found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Case
     - Variant
     - Result
   * - SW1
     - lost_switch_frame
     - When the overhead of the switch frame fails on every section, the
       receiver keeps the old C and demaps that frame with the old
       calendar. The next frame with a passing overhead is demapped
       correctly.
   * - SW2
     - lost_frame_after_reset
     - A reset returns the end's transmitter to map A without a handshake.
       The far receiver follows at the next frame with a passing overhead.
       If the overhead of that frame fails on every section, it is
       demapped with the old calendar, as in SW1.
   * - SW3
     - stale_ack
     - A CR sent before a reset can still be on the link, or held by the
       far receiver, when the reset end makes a new request. The far end's
       CA for the old request then completes the new one.
   * - SW4
     - stale_ack_far_end
     - The reset end sends CA=0 while its receiver is not aligned. A far
       end in WAIT_CA_LOW takes this as the end of its handshake. The reset
       end can then align on an old CR=1 and acknowledge it, which
       completes the far end's next request early.
   * - SW5
     - stale_ack_gated
     - Accepting a request only while the local receiver is aligned with
       CA=0 does not remove SW3.

SW1 and SW2 are accepted as a known limit. They corrupt one frame of each
client whose slots moved, and only when the overhead of that one frame
fails on all eight sections. The data property therefore covers frames with at least
one passing overhead. Software at a reset end must expect map A in use
after the reset.

SW3 to SW5 are accepted as a known limit because every frame carries C and
the receiver follows it, so the data is not affected. For a while after a
reset, CA no longer means that the far end has seen this request. That
window lasts until every CR and CA level sent before the reset has been
replaced, which the model cannot express in frames. If CA must keep that
meaning, the overhead needs a request number.

Five broken variants show that each property can fail. The testbench cases
SW6 to SW10 follow their traces. The variants and the properties they
violate are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 20 42 30

   * - Case
     - Variant
     - Change
     - Violation
   * - SW6
     - rx_section0
     - Receiver decides from section 0 only
     - Data
   * - SW7
     - flip_on_ack
     - Calendar switched when CA is decided, not at the frame start
     - Ownership
   * - SW8
     - no_flush
     - Frames in flight are kept across a reset of the receiving end
     - Order
   * - SW9
     - defer_to_far
     - An end in REQUEST waits while it sees the far end's CR
     - Progress, when requests collide
   * - SW10
     - rx_needs_align
     - Receiver takes frames only while aligned
     - Deadlock

8.3.5 Omissions
~~~~~~~~~~~~~~~

The model leaves out the following.

* Time. The frame period, lane delay, section skew and receive lock count
  are absent, so no result is given in frames or nanoseconds.
* Overhead fields other than C, CR and CA, and the CRC itself. A failed
  CRC is one of the receive outcomes.
* Section pairing. Frames are atomic, so sections from different frames
  are never paired. The skew alarm covers that case.
* Map contents. A calendar is only named A or B, and rewriting the
  inactive map is not modelled.
* Status bits and the rejected-request flag.
* Restarts of alignment without a reset. The RTL leaves WAIT_CA_LOW at such
  a restart.
* More than two sections. The receive rule depends only on the lowest
  passing section, so two sections give every case of it.
* A link of two frames per direction. With a depth of two the safety
  properties held (see 8.3.6), but the liveness proof had not finished
  after 30 minutes. The run therefore uses a depth of one.

8.3.6 Run figures
~~~~~~~~~~~~~~~~~

The model runs outside CI with the command below. It generates the
verifier with Rumur 2025.02.02 for 4 threads with stuck-state detection,
compiles it with ``gcc -O2 -mcx16`` and fails on any violation, unhit cover
or time-out of 300 s.

.. code-block:: sh

   make -C model/switchover run mutants limits

The results of the runs are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 18 10 14

   * - Run
     - Depth
     - States
     - Rules fired
     - Time
     - Result
   * - run, all properties
     - 1
     - 1,608,810
     - 9,685,215
     - 37 s
     - No error
   * - safety only, without liveness
     - 2
     - 82,244,862
     - 565,653,039
     - 436 s
     - No error
   * - mutants, five variants
     - 1
     -
     -
     -
     - Each fails as listed
   * - limits, five variants
     - 1
     -
     -
     -
     - Each fails as listed

The three targets together take 105 s on 4 threads. The depth-two run is
not part of any target. It was run once by hand on a copy of the model with
``DEPTH`` set to 2 and the liveness property removed.

9 Registers
===========

9.1 AXI4-Lite slave
-------------------

The configuration port is an AXI4-Lite slave on ``cfg_clk`` with 12-bit
byte addresses and 32-bit data. Registers are 32 bits wide at word
addresses, and address bits [1:0] are ignored.

A write is accepted when ``cfg_awvalid`` and ``cfg_wvalid`` are both high
and no write response is waiting. ``cfg_awready`` and ``cfg_wready`` rise
together one cycle after both valids are seen. The write honours
``cfg_wstrb`` per byte and is answered with ``cfg_bvalid``, which holds
until ``cfg_bready``. A read is accepted with ``cfg_arready`` one cycle
after ``cfg_arvalid`` is seen, when no earlier read is in progress. It
samples the register two cycles after its handshake and is answered with
``cfg_rvalid``, which rises three ``cfg_clk`` cycles after the handshake
cycle and holds until ``cfg_rready``.

A read accepted in the same cycle as a write therefore returns the new
value. A write waits while a read accepted in the two cycles before is
still to be sampled, so results follow the order of acceptance. An address
that is not in the map answers SLVERR (2'b10), reads as 0 and ignores
writes. Every other access answers OKAY, and a write to a read-only
register has no effect.

The registers held in the core domain (SWITCH, STATUS, EVENTS, SKEW, RX_OH,
RX_MGMT and CRC_COUNT) are read through a ``core_clk`` register beside the
slave. It takes the word that ``read_word_q`` addresses at the core edge in
the middle of the sampling cycle, and ``cfg_rdata`` takes either this
register or the multiplexer of the cfg registers and maps at the end of
that cycle. A read of a core register therefore returns its value in the
first core cycle of the sampling cycle (divider phase 0). The paths of a
read run from ``read_word_q`` to the core read register, from the status
registers to the core read register, and from the core read register to
``cfg_rdata``. ``read_word_q`` loads only while no read is in progress, so
it holds from the handshake through the sampling cycle, and an assertion in
msl_cfg_regs checks this on every read of its unit bench, which runs with
assertions on. The load that ``cfg_rdata`` takes is therefore the fifth
core edge after ``read_word_q`` changed, and a load on an earlier edge is
never read. The path from ``read_word_q`` to the core read register, about
1.07 ns of read multiplexer at SS (run 11), has a multicycle exception of
two core periods for setup, with hold at the launch edge as without it
(the functional constraints of the top). The other two paths fit one core
period.

9.2 Register map
----------------

The registers are listed below. RW registers read back what was written
(within their fields), unused bits read as 0, and reset values are 0
unless stated. The column "reset by" gives the reset that returns each
register to its reset value.

========== ============== ====== ========== ================================================
address    name           access reset by   fields
========== ============== ====== ========== ================================================
12'h000    ID             RO     constant   32'h4D53_4C01
12'h004    CONTROL        RW     rst_cfg_n  [0] TX_ENABLE, [1] RX_ENABLE
12'h008    GROUP          RW     rst_cfg_n  [7:0] group number sent in every overhead
12'h00C    SPACING        RW     rst_cfg_n  [9:0] overhead spacing in rounds, reset 1023
                                            (section 4.3)
12'h010    SWITCH         W, RO  rst_core_n write [0] = 1 requests a transmit switch, read
                                            [0] pending, [1] transmit C, [2] receive C
12'h014    STATUS         RO     rst_core_n [7:0] receive lock per section, [8] aligned,
                                            [23:16] transmit ready per section,
                                            [24] transmit running
12'h018    EVENTS         W1C    rst_core_n [12:0] events of section 9.3
12'h01C    IRQ_ENABLE     RW     rst_cfg_n  one enable per EVENTS bit
12'h020    SKEW           RO     rst_core_n [8:0] skew at the last alignment, core cycles
12'h024    TX_MGMT        RW     rst_cfg_n  [15:0] management channel sent in every overhead
12'h040+4s PHY[s]         RW     rst_cfg_n  [7:0] PHY number sent by section s
12'h060+4s RX_OH[s]       RO     rst_core_n [7:0] group and [15:8] PHY of section s's last
                                            good overhead
12'h080+4s RX_MGMT[s]     RO     rst_core_n [15:0] management channel of section s's last
                                            good overhead
12'h0A0+4s CRC_COUNT[s]   RO, W  rst_core_n [15:0] CRC errors of section s, saturating at
                                            16'hFFFF, and any write clears it
12'h400+4n TX_MAP_A[n]    RW     rst_cfg_n  n = 0 to 79, [3:0] client, [4] used
12'h600+4n TX_MAP_B[n]    RW     rst_cfg_n  as TX_MAP_A
12'h800+4n RX_MAP_A[n]    RW     rst_cfg_n  as TX_MAP_A
12'hA00+4n RX_MAP_B[n]    RW     rst_cfg_n  as TX_MAP_A
========== ============== ====== ========== ================================================

A SWITCH request is taken only when ``cfg_wstrb[0]`` is 1, and map entries
are written only when ``cfg_wstrb[0]`` is 1. A write to the transmit map in
use while TX_ENABLE is 1, or to the receive map in use while RX_ENABLE is
1, is ignored and sets EVENTS.MAP_REJECT.

9.3 Events, counters and strobes
--------------------------------

The EVENTS bits are set by the events listed below and stay set until a
write of 1 clears them.

==== ================ ===================================================================
bit  name             set when
==== ================ ===================================================================
0    SKEW_ALARM       a record expires as section 7.6 states
1    ALIGN_LOST       alignment restarts from ALIGNED
2    CRC_ERROR        any section raises ``sts_rx_crc_error``
3    OH_MISSING       any section raises ``sts_rx_oh_missing``
4    LOCK_LOSS        any section's ``sts_rx_lock`` falls
5    SYNC_ERROR       any section raises ``sts_rx_sync_error``
6    TX_UNDERFLOW     any section raises ``sts_tx_underflow``
7    SPACING_REJECT   a SPACING write is ignored
8    MAP_REJECT       a write to the map in use while its direction is enabled, whatever
                      its strobes
9    SWITCH_REJECT    a SWITCH request is ignored
10   TX_SWITCHED      the transmit C changes
11   RX_SWITCHED      the decided receive C changes
12   MGMT_RECEIVED    a good overhead of section s carries a management value that
                      differs from RX_MGMT[s]
==== ================ ===================================================================

The events, the counters and the received overhead fields are kept on
``core_clk`` in the core-domain status block, which the register file
reads, so a one-cycle core event is never lost. An EVENTS bit that is set
by an event in the same cycle as a write of 1 clears it stays set. A CRC
error in the same cycle as a CRC_COUNT clear leaves the count at 1.

``cfg_irq`` is a ``cfg_clk`` register that follows the enabled EVENTS bits
as they stand in divider phase 1, so it lags EVENTS by one or two core
cycles. The cycles are given in section 5.3 of the interface description
(Lahn-MSL interface).

The register file's strobes into the core (the SWITCH request, the EVENTS
clear, the CRC_COUNT clear and the SPACING and map reject events) last one
cfg cycle and act only in divider phase 1, so each acts exactly once. While
the core is in reset, SWITCH and clear writes have no effect. Settings that
cross into the sections are held on ``core_clk``.

10 Units and pipeline
=====================

The units are listed below, hardest first. Every module has its own file,
and SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers.

=================== ========= ===============================================
unit                level     function
=================== ========= ===============================================
msl_rx_framer       partition overhead search, lock and loss, CRC-16 check,
                              field capture, strip, sync fold, slot tags
msl_rx_align        top       lockstep read, skew, alarm, realignment,
                              receive calendar decision
msl_tx_calendar     top       round and frame counters, switchover, requests
msl_tx_credit       top       one-cycle credit decision, tag queue
msl_tx_buffer (8)   top       packing, path buffer SRAM, pointers, arbitration
msl_rx_buffer (8)   top       deskew buffer SRAM, pointers, frame-start records
msl_rx_demap        top       unpack, slot-to-client lookup with maps A and B
msl_tx_framer       partition overhead build and insertion, pad, sync restore
msl_tx_prefetch     partition read requests, two-word prefetch, unpack
msl_rx_pack         partition three blocks per word, buffer port
msl_lane_fifo (2)   partition asynchronous FIFO of LANE_FIFO_DEPTH blocks
msl_cfg_regs        top       AXI4-Lite slave, register file, maps
msl_status          top       core-domain events, counters, status
msl_clock_reset     top       divider, reset synchronizers, scan clock muxes
msl_lane_clocks     partition lane clock muxes, lane reset synchronizers
wrappers            both      msl_sram_64x256, msl_clock_gate, msl_clock_mux,
                              msl_sync, msl_reset_sync
=================== ========= ===============================================

Clock gates are placed on wide registers that load once per word (pack,
prefetch, unpack) and on map and FIFO storage rows.

Two latencies are fixed by the architecture and are closed with placement
and scheduled clock skew, not with pipeline stages. They are the one-cycle
credit decision (eight read pointers to the decision register) and the
section's read (request register in the section, request register in the
column, SRAM read, section input register).

11 Derived sizes, margins and budgets
=====================================

11.1 Buffers and queues
-----------------------

The sizes fixed by the architecture are set against their needs in the
table below. The derivations follow it.

===================== ============ ======================= ====================
item                  size         need                    margin
===================== ============ ======================= ====================
transmit path buffer  192 blocks   about 52 blocks         about 140 blocks
receive deskew buffer 192 blocks   141 blocks (180 ns)     51 blocks (17 words)
frame-start record    224 cycles   211 cycles (180 ns)     13 cycles
tag queue             32 requests  27 requests             5 requests
lane FIFO             16 blocks    6 blocks                10 blocks
===================== ============ ======================= ====================

A request can be in flight for 27 core cycles: the credit decision, the
request register, 24 cycles of router latency and the beat register. A word
read from the path buffer returns as credit, a request, a beat and a
written word in about 31 cycles, during which a section drains at most
0.75 blocks per cycle (section 11.4). The path buffer therefore needs the 27
blocks in flight, 2 blocks of a partial word and about 23 blocks drained in
the loop. The buffer is one macro, so the rest is margin, and it also
covers the difference in prefetch state and lane phase between sections.

The skew limit of 180 ns is 140.6 lane blocks (46.9 words), which leaves 51
blocks of the deskew buffer for pipelines, FIFO fill and word rounding. A
record lives 224 core cycles (191 ns), which is the 211 cycles of the skew
limit plus 13 cycles for the spread in the write time of a frame-start word
(FIFO synchronizer phase, packing and a deferred write). At the largest
accepted skew the earliest section holds about 50 words when the group
aligns, which leaves 14 words for the lockstep read cadence. A word is
written every 4.5 core cycles, so a recorded word is overwritten after 288
cycles at the earliest, and every record expires before its word is lost.

The tag queue needs one entry per request in flight, 27 at most, and has
32.

11.2 Spacing and frame pairing
------------------------------

At the minimum spacing of 36 rounds a frame has 361 blocks. A record lives
149 blocks, so with a skew within the limit (141 blocks) the frame start of
the next frame is at least 220 blocks away and has always expired. The
group therefore pairs only frame starts of one frame. The stated limit of
section 4.3 lies at one frame less the record life, which is 212 blocks
(271 ns) at spacing 36 and 12.9 us at the default spacing. At spacing 36,
every skew between 191 ns and 271 ns raises SKEW_ALARM.

11.3 Lane FIFO depth
--------------------

``LANE_FIFO_DEPTH`` is 16, and any value from 6 to 16 is accepted. The
reflected Gray code of section 6.7 is symmetric about its middle, so the
wrap also changes one bit and the depth need not be a power of two. On
transmit the lane reads a block in every ``tx_clk`` cycle, and a freed entry
is written again only after the read pointer crosses to the core side (up to
3 core cycles), the framer writes it (1 cycle) and the write pointer crosses
back (up to 3 lane cycles). That loop lasts about 7.3 ns, or 5.7 lane
blocks, so 6 entries are the least that keep the lane fed. The receive FIFO
is read in every core cycle in which it is not empty and needs only about 2
entries. Above 6 the depth moves only the size (about 264 cells per entry in
a partition) and the transmit latency, which is equal on every lane. The
first placement of the partition at a depth of 8 came out far below the
planned size, so the depth is set to 16, the accepted value nearest the plan
(section 11.8).

11.4 Transmit read margin and start fill
----------------------------------------

A section keeps at most two words requested or held. A word arrives at
most 5 cycles after its request and is unpacked in 3, so each of the two
places turns over in 8 cycles, and a section receives at least 6 blocks in
every 8 core cycles. The lane takes 2 blocks in 3 core cycles, so the read
side has a margin of 12.5%. This covers a transmit lane that runs up to
100 ppm fast.

After a start the path buffers are empty, while the router latency can
differ by 22 cycles from one request to the next (2 to 24 cycles, section
6.3). A request answered after 2 cycles can be followed by one answered
after 24, so the beats can pause for 22 cycles while the lane keeps
draining. The start fill of 8 words (24 blocks) lasts 36 core cycles of
lane drain, which covers the pause with 14 cycles to spare, before the
two prefetched words and the lane FIFO are counted. After the start fill,
requests issue in every cycle that credit allows, and the buffer fills
towards its 192 blocks. The start fill delays the first overhead after a
start by the 24 requests and one router latency, about 30 to 50 core
cycles.

11.5 Throughput
---------------

The figure of section 1.1 (5.3328 blocks per core cycle) lies only 0.05%
above the goal of 5.33. The workload therefore measures whole frames after
alignment, at the default spacing, with the core and lane clocks in exactly
2:3. A window that includes the start, a restart or a frame with a lost
overhead reads lower.

11.6 Minimum reset lengths
--------------------------

The minimum lengths of section 2.3 cover the paths listed below. Every
synchronizer has two stages.

============= ================================ ===============================================
reset         minimum                          what it must clear
============= ================================ ===============================================
rst_core_n    48 core cycles, 16 cycles of     beats in flight (24 cycles of latency, 2
              every lane clock                 register stages and 2 synchronizer stages,
                                               28 cycles), and the lane sides of both FIFOs
                                               with their pointer crossings (about 6 lane
                                               cycles)
rst_cfg_n     16 core cycles                   the synchronizer and one ``cfg_clk`` edge
                                               in reset, which clears every cfg register
                                               and comes by the second ``core_clk`` edge
                                               of the reset
rst_tx_n<s>   16 tx_clk<s> and 16 core cycles  the synchronizers into both domains, the
                                               registered core side and the pointer
                                               crossings (about 7 core and 6 lane cycles)
rst_rx_n<s>   16 rx_clk<s> and 16 core cycles  as for the transmit lane
============= ================================ ===============================================

The core reset clears the lane sides through their own synchronizers, which
is why the lane clocks must run during it. The transmit flush that a lane
reset starts (section 6.8) runs on its own after ``sts_tx_ready`` falls and
does not lengthen the reset.

11.7 Partition port budgets
---------------------------

The partition's ``core_clk`` pin is scheduled early by the partition's own
insertion delay (section 13), so the partition's registers and the top's
core registers share one mean arrival. Each budget splits one core or lane
period between the top and the partition from that reference. The budgets
are listed below with the path outside the partition that each must hold.
The delays outside are estimates, and the SRAM figures rest on its
typical-only view.

==================== =========== ==============================================================
ports                budget      path outside the partition (estimate)
==================== =========== ==============================================================
txb_data             60%, 512 ps SRAM clock 100 ps early, clock-to-output 240 ps with the 10%
                                 derate, bus with repeaters and hold buffers about 120 ps,
                                 OCV on the SRAM clock branch about 30 ps, about 290 ps in all
rxb_wr, rxb_data     50%, 427 ps bus to the deskew buffer about 120 ps, SRAM setup 50 ps, SRAM
                                 clock 60 ps early, about 230 ps in all
other core inputs    45%, 384 ps top register clock-to-output about 50 ps and up to 450 um of
                                 repeated wire about 250 ps, about 300 ps in all
other core outputs   45%, 384 ps the same path towards the top, about 300 ps
lane ports           38%, 486 ps the top's budget of 448 ps and about 38 ps for the top's port
                                 buffer and the wire from the south edge
==================== =========== ==============================================================

``txb_data`` comes straight from the SRAM output, which is why it gets the
largest share. The partition then keeps 315 ps (853.3 ps less 512 ps and
26 ps of uncertainty) for a path of one buffer and a short wire to its
input register. The other core ports leave the partition between 400 and
443 ps for a register next to the pin. The lane ports leave it 756 ps.
The lane resets are asynchronous and reach only synchronizers, within one
core period (853.3 ps).

11.8 Cell counts
----------------

The block was first sized at 21,000 placed cells per partition and
20,000 for the top, about 188,000 in all. The first placement (commit
``58e5655``, run 01 of the run records) gave 6,976 cells for a partition
and 32,609 for the top. ``LANE_FIFO_DEPTH`` was then set to 16, the
accepted value nearest that size, because one FIFO entry costs only about
264 cells. The placed counts with that setting (commit ``55341b1``, run
03) are the design's size from then on, as listed below.

============= ======= ============ ================ =====================
level         copies  first size   placed (run 03)  total placed
============= ======= ============ ================ =====================
msl_section   8       21,000       10,356           82,848
msl_top       1       20,000       32,887           32,887
block                 188,000                       115,735 and 16 SRAMs
============= ======= ============ ================ =====================

The partition stays below that size because its function needs about
3,400 flops (two lane FIFOs of 16 blocks, the prefetch and packing words
and the framers) and little logic between them. The top is above that
size because the four calendar maps, the tag queue and the demapper stage
are held in flops. Nothing was added or removed to approach that size.
The size limits of the sign-off configuration are a ceiling and not a
target.

12 Floorplan
============

The top's core is 393.8 um wide and 237.3 um high (run 08 of the run
records). The partitions stand in one row along the south edge, the two
SRAM rows above them and the north band at the top. The bands are listed
below from south to north.

================= ============== ==================================================
band              height         contents
================= ============== ==================================================
partition row     99.4 um        eight partitions of 34.6 x 99.4 um, 10.7 um apart
pin channel       12 um          the partitions' north-edge buses, sideways to
                                 the column channels
path buffer row   46.8 um        eight transmit path buffers
gap               at most 12 um
deskew buffer row 46.8 um        eight receive deskew buffers
gap               at most 12 um
north band        about 35 um    router registers, calendar, credit, alignment
                                 and demapping
================= ============== ==================================================

A partition of 10,356 placed cells (about 1,830 um2 after the scan swap)
at 58% utilization and 1:3 gives a core of 32.4 x 97.2 um. Inside it, the lane
logic and FIFOs sit at the south end, the framers in the middle and the
512 bits of buffer ports at the north end, on M3 and M5.

The path buffers sit next to the partitions because ``txb_data`` runs from
the SRAM output to the partition without a register. The deskew buffers sit
next to the north band, where the demapper takes their read data. Each
SRAM (``fakeram7_64x256``, 33.25 x 46.8 um) has all its pins on its west
edge on M4, and every SRAM has the same orientation.

The SRAMs have their own pitch of at most 45.25 um, the macro width plus
one 12 um channel, so every channel holds the pins of exactly one SRAM and no
gap exceeds 12 um. The SRAM rows (45.22 um pitch, 349.8 um) are centred
over the partition row (45.22 um pitch, 351.1 um), so the SRAMs of column
``s`` sit within about 1 um of partition ``s``, and the spare width of
about 21 um at each end of the core holds top logic. Bus lengths and clock
taps are derived from the placed positions.

Each partition's 608 north-edge pins span its whole width, while the SRAM
pins face the 12 um column channel west of the SRAMs, so the buses run
sideways along the pin channel between the partition row and the path
buffer row before they turn north. With that channel 8 um high, global
routing overflowed at the mouth of every column channel (493 edges after
30 rounds, run 07); at 12 um, the most that any channel may have, it
finished without overflow (run 08).

The pin escape of the 256 ``rd_out`` pins needs 256 vertical tracks, and a
12 um channel has 333 on M3 and 250 on M5. The SRAMs block M1 to M4, so the
256-bit buses between the partitions and the SRAM pins run over the macros
on M5 to M7, which offer 693 M5 and 520 M7 tracks across a macro's width.
Partitions route on M1 to M6, and the top on M1 to M7.

The router pins are on the north edge, each column's ``rtr_txd_`` and
``rtr_rxd_`` blocks above that column and ``rtr_txq_`` at the centre. The
configuration port, ``core_clk``, the core and cfg resets and the scan ports
are on the west edge, with the AXI slave and the clock root at the west end
of the north band. The lane ports, lane clocks and lane resets are on the
south edge under their partition.

13 Clock tree and skew schedule
===============================

The core clock enters at the northwest corner. The root mux and a root
buffer sit next to the pin. From there two trees leave the root. The
register tree is built by the tree builder over the top's own registers
and clock gates, with delay stages between the root and its first buffer.
The macro trunk is placed by script. One repeater in the north band feeds
a centre buffer in the middle channel at the gap row between the two SRAM
rows. The centre drives one buffer for each half of the row, each half
buffer drives one buffer for each pair of columns above the partitions,
and each pair buffer drives one tap for each column. A tap drives the
partition's ``core_clk`` pin and, through a driver in the pin channel,
each of the column's two SRAM clock pins. Every path from the root to a
tap is about 490 um long, so the taps are balanced by construction. The
trunk cells are SLVT, because the trunk's delay sets how early the far
partition can be clocked. Each lane clock enters under its partition and
has a tree inside it.

The divider and the cfg clock mux sit next to the root, and the cfg tree
of the AXI slave and register file starts at the mux. The divider cannot
be clocked at the end of the register tree, because the core insertion
would then add to the cfg insertion. It is clocked from the root or from
one of the delay stages ahead of the register tree, whichever lets the cfg
registers land closest to the core registers without passing them, and
delay stages after the cfg mux close the rest. The crossings between the
core and cfg domains so see little skew. The one cost is the hold path
from the divider to its phase copy, which is clocked with the core
registers, and which the hold repair delays. Where the cfg registers land
after the core registers even with the divider at the root, the divider is
clocked from the root mux's output, ahead of the root buffer. The divider
is an SDFHx4 in SLVT, which takes about 30 ps less from clock to output at
SS than the synthesized SDFHx1.

The cfg tree below the cfg root buffer is built by the tree stage's own
script, not by the tree builder. The AXI slave and the register file stand
in the band between the partitions and the transmit SRAMs and in the
channels between the partitions, whose layouts block the layers below M6,
so that a clock net across a partition is routed around it. A trunk of
SLVT repeaters about 60 um apart runs from the cfg root to the band over
the middle of the cfg sinks. There a driver for each side feeds the
groups within 120 um, and a second driver 100 um out feeds the groups
beyond. Each group is one kind of sink (row gates, flops, or the
``cfg_clk_out`` port buffer) in one channel, or in 40 um of the band, and
has one buffer in the band that drives leaves of up to 4 row gates or 10
flops down its channel. No cfg clock net crosses a partition. Each group
gets delay stages at its buffer until its flops meet the latest group
within 12 ps, and the whole tree then meets the core registers through
the divider's tap and the delay stages after the cfg mux. The row gates
drive their five flops directly.

The two reset synchronizers and the stop request register feed the
divider's next state, and so have only the core period less the divider's
lead to reach it. They stand beside the root and hang on a leaf buffer of
their own, tapped on the nearby register tree buffer that clocks them
closest to 40 ps before the register mean, which leaves room for the
core reset to reach the far partitions. On the tree builder's own leaf
they were clocked about 200 ps after the mean and the divider's inputs
missed setup by up to 228 ps (trial placement of run 08).

The reference for the schedule is the mean arrival of the top's core
registers. The scheduled sinks are listed below. Each must land within
15 ps of its planned offset.

================== ===== =========================== ======================================
sink               count offset                      reason
================== ===== =========================== ======================================
receive SRAM       8     early by about 60 ps        the read side starts with a 218 ps
clock pins               (estimate)                  clock-to-output (240 ps with the 10%
                                                     derate), while the write side has
                                                     slack and with an early capture needs
                                                     no hold repair
transmit SRAM      8     early by about 100 ps       the SRAM wants 50 ps of hold, and at
clock pins                                           60 ps early at SS the SLVT trunk
                                                     clocked them on the register mean at
                                                     FF, so their write buses needed about
                                                     1,950 hold buffers, while their reads
                                                     had 495 ps of setup slack
partition          8     early by the partition's    the partition's registers then land
``core_clk`` pins        own insertion delay         with the top's, and the port budgets
                                                     of section 11.7 share one reference
divider register   1     early by the cfg tree's     the cfg registers then land on the
                         delay from the divider to   core register mean, so the crossings
                         the cfg register mean       between the two domains see little
                                                     skew; checked as the cfg register
                                                     mean within 15 ps of the core
                                                     register mean
================== ===== =========================== ======================================

The offsets are set in one place each. The SRAM offsets are the
``sram_offset`` lines of flow/msl_top/clock_schedule.tcl, which the
target check reads back. The tree stage puts pad stages ahead of each
SRAM and partition clock pin (``clock_sram_tx_pad_<s>``, ``clock_sram_rx_pad_<s>`` and
``clock_partition_pad_<s>``) and trims them to the planned arrival on
placement parasitics. The partition's offset is its own insertion, read
from the insertion file written beside its slow timing view. The divider's offset follows from the cfg tree and is set by the
tree stage, which taps the divider at the root or at one of the delay
stages ahead of the register tree.

The routed top is trimmed ahead of its ECO's measurements
(flow/msl_top/eco_trim.tcl, review R56). In a session of the slow corner
alone, on the routed database's extraction, each scheduled pin is measured
against the core register mean less its planned offset, and the cfg
register mean against the core register mean. A job more than 10 ps early
gains a stage of its chain for every stage delay it is early, one more
than 10 ps late loses its last stages, and the stage next to its loads
then takes the buffer master that lands it closest. The session writes
its edits to a file, and a later session, not extracted, makes them
again, legalizes the changed cells with every other cell locked and
routes their nets with every other wire held. Routed in the session that
had extracted, its database on run 13 was broken (review R56).

In shift mode ``scan_clk`` reaches both root muxes directly, so the cfg
registers lose the divider's delay against the core registers: on run
13's route the cfg mux output stood 88.1 ps after the core mux output at
SS in func and 4.6 ps before it in shift. The trees after the two muxes
are the same in both modes, so a session of the trim in shift mode reads
that gap at the mux outputs and puts delay stages
(``cfg_scan_delay_<k>``) between the scan clock's input buffer and the
cfg mux's scan input for the difference, 92.7 ps at SS (5 stages in run
15), so that the cfg registers stand against the core registers in shift
as they do in func (review R59). Without them the trim, which takes cfg
earlier, raised the endpoints below the hold margin at FF in shift from
214 to 645 (run 14's second ECO, stopped); with them, run 15's ECO read
25 such endpoints and its sign-off found no hold miss. In run 15 the
trim took the cfg registers to 13.5 ps after the core register mean at
SS on sign-off's extraction.

The top's ECO also moves clock arrivals of its own (flow/msl_top/eco_edits.tcl,
review R57). A port-register leaf whose input slew is over 200 ps at SS
gets a BUFx12f as its driver: leaves 3, 4 and 76 of run 13 were fed over
270 to 310 um of wire from a BUFx4 (234 to 337 ps of slew), and leaves 3
and 4 clocked their registers 39 and 46 ps after the port-register mean
at TT. The held route lays those nets again, and in run 15 it landed leaf
4's registers 48.7 ps before the core register mean at SS, against a port
skew limit of 42.7 ps. The final stage therefore puts BUFx4 stages after
a port-register leaf whose registers stand more than 30 ps before the
core register mean, on its short net only (review R61): two each after
leaves 4 and 127 in run 17, whose sign-off read the core port skew at
29.2 ps. The cfg row gates whose flops the placement spread up to 117.8
um from the gate are moved or copied in the ECO (edit 5, review R65): a
gate whose flops all lie 30 um or more away moves beside them, a gate
with near flops as well gets a copy beside its far ones, and either
takes its clock from the nearest leaf of the cfg tree that drives clock
gates, so that those flops are clocked as the other gated cfg registers
are. A clock buffer beside the far flops (run 14) and a chain of buffers
from the gate (run 16) had clocked them later and were dropped (review
R63).

The partition's insertion is read from its slow timing view, 168.7 ps
from the signed-off partition of run 10 (171.2 ps in run 06, which the
tree of run 07 used). The SRAM offset rests on the typical-only SRAM view
and stays an estimate. The landing measured on the top's tree of run 07
at SS with placement parasitics is listed below, against a core register
mean of 506.6 ps.

================== =========== =====================
sink               planned     measured
================== =========== =====================
partition pins     -171.2 ps   -163.8 to -166.2 ps
SRAM clock pins    -60.0 ps    -56.1 to -63.1 ps
================== =========== =====================

On the routed top of run 11, with sign-off's extraction at SS and a core
register mean of 469.8 ps, the scheduled pins landed as listed below. The
fast corner's landing was not tabulated in that run.

================== =========== =====================
sink               planned     measured (run 11, SS)
================== =========== =====================
partition pins     -168.7 ps   -171.6 to -163.9 ps
transmit SRAM      -100.0 ps   -115.6 to -103.7 ps
receive SRAM       -60.0 ps    -69.6 to -55.3 ps
divider register   cfg mean    -416.5 ps, and the cfg
                   on the core register mean +34.5 ps
                   mean        after the core mean
================== =========== =====================

On the routed top of run 12, with sign-off's extraction at SS and a core
register mean of 459.7 ps (the target check of that run), they landed as
listed below; the fast corner's landing was not tabulated there either.

================== =========== =====================
sink               planned     measured (run 12, SS)
================== =========== =====================
partition pins     -168.7 ps   -170.5 to -163.9 ps
transmit SRAM      -100.0 ps   -115.8 to -86.8 ps
receive SRAM       -60.0 ps    -69.2 to -37.1 ps
================== =========== =====================

On the routed top of run 13, with sign-off's extraction at SS and a core
register mean of 454.3 ps (the target check of that run), they landed as
listed below, without the routed trim (review R56); the fast corner's
landing was not tabulated.

================== =========== =====================
sink               planned     measured (run 13, SS)
================== =========== =====================
partition pins     -168.7 ps   -171.9 to -160.9 ps
transmit SRAM      -100.0 ps   -115.4 to -97.7 ps
receive SRAM       -60.0 ps    -67.7 to -49.7 ps
divider register   cfg mean    -407.1 ps, and the cfg
                   on the core mean +39.4 ps
                   mean        after the core mean
================== =========== =====================

On the routed top of run 14 (run 13's route, with the ECO's own edits of
review R57), with sign-off's extraction at SS and a core register mean of
458.3 ps (the target check of that run), they landed as listed below.

================== =========== =====================
sink               planned     measured (run 14, SS)
================== =========== =====================
partition pins     -168.7 ps   -174.6 to -163.7 ps
transmit SRAM      -100.0 ps   -118.3 to -101.3 ps
receive SRAM       -60.0 ps    -70.5 to -53.8 ps
divider register   cfg mean    -411.0 ps, and the cfg
                   on the core mean +35.6 ps
                   mean        after the core mean
================== =========== =====================

At FF, on sign-off's FF extraction of the same top and a core register
mean of 300.0 ps (the target check's schedule read in a session of the
fast corner), they landed as listed below. The SRAM offsets are set at
SS and the pad stages that make them scale with the corner, so at FF the
SRAM pins stand about half as far ahead of the mean; the partition's
offset at FF is its insertion in its fast timing view, 104.2 ps.

================== =========== =====================
sink               planned     measured (run 14, FF)
================== =========== =====================
partition pins     -104.2 ps   -93.8 to -85.3 ps
transmit SRAM      -100.0 ps   -57.7 to -43.9 ps
                   at SS
receive SRAM       -60.0 ps    -32.5 to -19.1 ps
                   at SS
================== =========== =====================

On the routed top of run 15 (run 13's route, trimmed with the
scan-input delay and taken through the ECO and the final stage's second
repair), with sign-off's extraction at SS and a core register mean of
458.2 ps (the target check of that run), they landed as listed below. The
two transmit SRAM pins that stand furthest ahead (4 and 7) were 13.4 ps
early on the trim's own reading, under the stage delay that it trims by.

================== =========== =====================
sink               planned     measured (run 15, SS)
================== =========== =====================
partition pins     -168.7 ps   -174.8 to -164.3 ps
transmit SRAM      -100.0 ps   -117.0 to -100.7 ps
receive SRAM       -60.0 ps    -68.6 to -56.9 ps
divider register   cfg mean    -410.9 ps, and the cfg
                   on the core mean +13.5 ps
                   mean        after the core mean
================== =========== =====================

At FF, on sign-off's FF extraction of the same top and a core register
mean of 300.0 ps (the target check's schedule read in a session of the
fast corner, with the partition's offset from its fast timing view), they
landed as listed below.

================== =========== =====================
sink               planned     measured (run 15, FF)
================== =========== =====================
partition pins     -104.2 ps   -94.0 to -85.6 ps
transmit SRAM      -100.0 ps   -56.7 to -43.6 ps
                   at SS
receive SRAM       -60.0 ps    -29.8 to -17.3 ps
                   at SS
================== =========== =====================

On the signed-off top of run 20 (run 19's ECO database, with ECO edit 5's
moved and copied row gates, through the final stage of commit 9fe0d03),
with sign-off's extraction at SS and a core register mean of 457.5 ps
(``make check-targets-top`` and the flat clock check), they landed as
listed below. The release run 21, which rebuilt the top from a fresh
clone, read the same figures.

================== =========== ===========================
sink               planned     measured (runs 20, 21, SS)
================== =========== ===========================
partition pins     -168.7 ps   -173.9 to -163.5 ps
transmit SRAM      -100.0 ps   -116.1 to -100.0 ps
receive SRAM       -60.0 ps    -67.8 to -56.2 ps
divider register   cfg mean    -410.2 ps, and the cfg
                   on the core mean +15.6 ps
                   mean        after the core mean
================== =========== ===========================

At FF, on sign-off's FF extraction of run 20 and a core register mean of
299.3 ps (the target check's schedule part read in a session of the fast
corner, with the partition's offset from its fast timing view), they
landed as listed below.

================== =========== =====================
sink               planned     measured (run 20, FF)
================== =========== =====================
partition pins     -104.2 ps   -93.1 to -84.8 ps
transmit SRAM      -100.0 ps   -55.8 to -42.8 ps
                   at SS
receive SRAM       -60.0 ps    -29.1 to -16.5 ps
                   at SS
================== =========== =====================

The insertion and skew targets are listed below. Core skew is counted
across the hierarchy among the unscheduled sinks, which include the reset
synchronizers and the stop registers beside the root. Core insertion is
the latest arrival of any register or SRAM clock pin.

============== ============================= ==============
clock          insertion                     skew
============== ============================= ==============
core_clk       595 ps from the corner pin    100 ps
cfg_clk        715 ps                        not set
tx_clk<s>      350 ps                        80 ps
rx_clk<s>      350 ps                        80 ps
============== ============================= ==============

14 Power
========

The grid is listed below by layer.

=========== ============================================================
layers      use
=========== ============================================================
M1, M2      standard-cell rails at both levels
M5, M6      partition straps, with the partition's supply pins on M6
M5 to M7    top straps over the top's own logic
M8, M9      straps over the whole die
=========== ============================================================

The SRAM supply pins are M4 stripes across each macro, which the top's
grid connects from above. The static drop limit of 3% per rail is
shared between the levels, because their drops add, with 2% for the top and
1% for the partition. Each SRAM is counted at 2 mW, an estimate, or 32 mW
for the 16. The standard-cell power comes from the activity of the workload
run.

15 Scan
=======

Every functional register is a scan flop. The flops are swapped for their
scan twins by a database script after the floorplan and are stitched by
location after global placement. Each chain stays within one clock domain.
The divider register is clocked at the root, about 450 ps before the
registers around it, so its scan output reaches the next flop of the core
chain through a lockup latch (``scan_lockup_divider``, DLLx1), which is open
while the root clock is low. The top's chains are stitched again after the
clock tree, leaf by leaf, so that most neighbours in a chain share a leaf. The flops of the reset synchronizers keep
their asynchronous clear and stay off the chains. In shift mode
``scan_mode`` and ``scan_en`` are 1, and every register is clocked from
``scan_clk`` at 200 MHz through the clock mux at its domain's root.

The 26 chains are listed below.

=================== ================= ==================================
top port bit        partition port    chain
=================== ================= ==================================
0                                     top core
1                                     top cfg
2 + 3*s             scan_in[0]        core of section s
3 + 3*s             scan_in[1]        transmit lane of section s
4 + 3*s             scan_in[2]        receive lane of section s
=================== ================= ==================================

A partition's chains run south through the west half of its flops and back
north through the east half, so both ends lie near its scan ports on the
north side. The top joins them to ``scan_in`` and ``scan_out`` on the west
edge. The top's own two chains run east through the north half of their
flops and back west through the south half, so that they start and end
near the west edge.

In functional mode the scan ports carry no data, because ``scan_en`` holds
every flop on its D input and no receiver samples ``scan_out``. Each scan
port is then timed on its chain's clock with 5% of its period outside the
block (input and output delays of 0 at least and 5% at most), which keeps
a setup and a hold check on the wire from the far partitions to the west
edge without the interface shares of section 11.7. A budget of 0 against
the mean clock arrival, as run 11 had, leaves the outside no time, which
sign-off does not accept. In shift mode they have 40% of the scan period,
as every other port. Every scan input counts from ``scan_clk``, because
in shift mode every chain is clocked from it, the partitions' lane chains
too. The lane chains' scan outputs count from their lane clocks, because
the top's timing reads the partition's view, which launches them from the
lane clock pin. In shift mode the lane clock ports carry the scan clock's
waveform.

The top's chains are stitched again after the clock tree from the net that
fed their first flop at placement, so that ``scan_in`` keeps its input
buffer; in run 11 the chain started on the port's own net and
``scan_in[0]`` drove its first flop without one. ``scan_mode`` gets an
input buffer and a buffer tree after the placement's repair, since the
port buffering skips an input under case analysis, and no hold stages:
it is static in both modes.

16 Verification
===============

16.1 Testbenches
----------------

The reference model (``msl_model_pkg``) is written from this specification
before the RTL. The top-level testbench (``msl_tb``) is written from the
specification alone, not from the RTL, and tests the partitions where they
stand. It drives the router, loops each lane back with
its own delay to create skew, and checks every block, beat and register
against the model. Its runs are selected with ``+test=NAME`` and are listed
below.

================== ======================================================================
run                covers
================== ======================================================================
workload           sustained traffic at the default spacing with the clocks in exactly
                   2:3, measured over whole frames after alignment, printing
                   ``FIGURE tx_blocks_per_cycle`` and ``FIGURE rx_blocks_per_cycle``
                   (router-side blocks per core cycle, at least 5.33), and giving
                   the activity for power
skew               spacing 36 with lane skews up to 180 ns, a skew from 191 to 271 ns
                   that raises SKEW_ALARM, and lanes brought up in an order that
                   differs from their skew order
reset_core         a core reset in mid-traffic at its minimum length with the router at
                   24 cycles, asserted while a beat with used slots is on the port,
                   the first requests after release, and a transfer in the first
                   cycle after the reset
reset_lanes        a transmit lane reset in mid-traffic (all sections stop, flush and
                   restart together with no lasting skew) and a receive lane reset
                   (records cleared, realignment)
reset_cfg_and_all  a configuration reset in mid-transfer, and every reset together at
                   its minimum length from a random state and in each cycle of a
                   transfer between clocks
errors             CRC errors, missing overhead, bad sync headers and lock loss,
                   including a CRC error on each section in turn in a switch frame
switch             switchover in both directions, a rewrite of the inactive map just
                   after a switch at 24 cycles of router latency, and SWITCH and map
                   writes that are rejected
rx_phases          the eight receive lanes at the worst phase arrangement and at random
                   phases, with no word lost and bounded occupancy
tx_collide         path buffer reads that meet writes on every section, and a start from
                   an empty buffer after reset
cfg_events         events, clears and SWITCH writes in both divider phases, counted,
                   with an event and its clear in one cycle, a write and a read in one
                   cycle, a refused SWITCH write read with EVENTS in its handshake
                   cycle, rejected SPACING values, and lane resets that meet an
                   overhead update or a drain's underflow in its crossing to the core
tx_fast            transmit lanes 100 ppm fast, with no underflow
rx_decide_restart  a receive lane reset around the first frame-start read of an
                   alignment, with the far end's C changed while the group was not
                   aligned: the read decides C, and the restart clears CR and CA
================== ======================================================================

While ``rst_core_n`` or ``rst_tx_n<s>`` is asserted, the testbench requires
the error block on ``lane<s>_tx_data`` from the first ``tx_clk<s>`` rising
edge after the assertion, because both resets reach the lane side
asynchronously.

The lane reset trials of ``cfg_events`` count ``core_clk`` rising edges
from a lane clock edge, with the lanes locked 2:3 to the core. A good
overhead taken at an ``rx_clk`` rising edge is read from the receive lane
FIFO at the third ``core_clk`` rising edge after it, enters the framer's
check stage at the fourth and pulses ``oh_rx_update`` at the fifth. A
receive lane reset asserted between the third and fourth edges reaches the
framer together with the update and drops it, so RX_MGMT keeps its old
value. One asserted between the fourth and fifth edges lets the update
through. At the end of a drain the lane side toggles its underflow at the
``tx_clk`` rising edge that follows the first error block, and
``sts_tx_underflow`` rises at the third ``core_clk`` rising edge after that
edge. A transmit lane reset asserted between the first and second of these
edges drops the event, and one asserted between the second and third lets
it through. Both trials run both cases.

The partition also has a testbench of its own (``msl_partition_tb``),
written from this specification. It drives one ``msl_section`` through its
ports alone. A model of the path buffer column answers ``txb_req`` as
section 6.5 gives, and the lane is looped back through a delay of two to six
blocks onto a receive clock of its own phase, in exactly 2:3 with the core.
Its runs are listed below.

========== =================================================================
run        covers
========== =================================================================
loopback   steady traffic at spacing 36 with a change of the management
           channel, a path buffer that runs dry (one underflow event), a
           flush and a restart
resets     spacing 39 with a transmit lane reset and a receive lane reset in
           mid-traffic, a core reset with a request in the first cycle after
           it, and every reset together, the lane resets at random phases
           (two seeds)
faults     spacing 45 with CRC errors, missing overheads and bad sync headers
           in lock, each counted as its event and seen in the tags, then
           three missing overheads in a row, which lose the lock
========== =================================================================

The checks below are made in every run.

- Each time the receive side locks, its first word must start with a frame
  start that was supplied, and every later word must hold the next three
  supplied entries with the receive tags of sections 3.2 and 7.3. Words
  between a disturbance of the transmit side and the loss of lock that
  follows it are held to the tag rules alone.
- Every word on ``rxb_data`` has the tag bits of section 3.2: a frame start
  only in entry 0 and at slot 0, consecutive slots, calendar, good, request
  and acknowledge at 0 in every entry that is not a frame start, C, CR and CA
  at 0 after an overhead that was not good, and bits 19 to 10 and bit 255 at
  0. ``rxb_data`` changes only with ``rxb_wr`` outside a reset, and words
  are at least three cycles apart.
- ``oh_rx_group``, ``oh_rx_phy`` and ``oh_rx_mgmt`` read 0 from the second
  ``core_clk`` rising edge of a core reset until the first ``oh_rx_update``.
  After that they change only with ``oh_rx_update``, which must come
  within 8 core cycles of a good overhead on ``lane_rx_data``, no earlier
  than the second good overhead since the search began, and carry that
  overhead's fields.
- Between resets every block on ``lane_tx_data`` other than the error block
  is the next block of the supplied stream, with the overhead before each
  frame start and the pad block in unused slots. From the first ``tx_clk``
  rising edge after a core or transmit lane reset is asserted, the lane
  sends the error block.
- From the second ``core_clk`` rising edge of a core reset ``txb_req``,
  ``rxb_wr``, ``oh_rx_update`` and every ``sts_`` output are 0.

The sign-off command counts this testbench for coverage and mutants, but not
at a release, and its gate-level runs use the top-level testbench alone.

Two mutants of the partition's sign-off draw change a partition output only
where the top does not read it, so no port of ``msl_top`` shows them. The
partition testbench catches both in its first run. They are listed below by
their number in the draw, with the check that catches each.

======= =====================================================================
mutant  change, the reason no port of the top shows it, and the check
======= =====================================================================
13      ``start_tag_q`` in ``msl_rx_framer`` loads 5'b01000 instead of zero
        for a block that is not an expected overhead, so every entry that is
        not a frame start carries the request bit (tag bit 7). The top reads
        calendar, request and acknowledge only from entries 0 of a lockstep
        read that are all frame starts (section 7.7), and a frame-start
        entry takes its tag from the overhead. The demapper reads only the
        payload, control bit, bad sync and slot of an entry. The partition
        testbench's tag check fails at the first word after lock, whose
        entries 1 and 2 carry the request bit, and its word comparison fails
        there too.
29      ``oh_group`` in ``msl_rx_framer`` resets to 8'h02 instead of zero, so
        the partition shows 8'h02 on ``oh_rx_group`` from a core reset until
        its first good overhead. The top takes ``oh_rx_group`` into RX_OH
        only in a cycle of ``oh_rx_update``, which follows a core edge at
        which the framer loaded its fields. The fields take the reset value
        only at a core edge with ``core_rst_n`` low, and ``core_rst_n``
        comes from a two-stage synchronizer that holds it low through the
        next edge as well, where the top's status registers are in reset
        and drop the update. The partition testbench's received-field check
        fails at the second ``core_clk`` rising edge of the power-up reset,
        where ``oh_rx_group`` reads 8'h02.
======= =====================================================================

16.2 Switchover model
---------------------

The calendar switchover handshake is model-checked in Murphi, with Rumur
outside CI, before the calendar RTL. The model has the two ends of one
link, two frames in flight in each direction, two sections at each end
reduced to the receive decision (the lowest good section, or none), lost
overhead and a reset of either end. It checks that the calendar never
changes within a frame, that frames arrive in order, that a frame whose
decision passed is demapped with its own calendar, that outside the
settling time after a reset a switch is never taken on the acknowledge of an
earlier request, and that a pending switch completes once faults end.

Its two findings, a switch completed on an old acknowledge after a reset and
a switch frame demapped with the old calendar when all its overhead is lost,
are stated in sections 8.1 and 8.2. The model leaves out the cycle timing,
the spacing, the skew between sections and the tag queue.

16.3 Checks of the project's own
--------------------------------

Short scripts of the project cover what the sign-off command does not:

- a scan shift simulation through every chain of the final netlist.
- a four-state simulation in Icarus in which no control output is unknown
  after reset, with both ``rst_core_n`` and ``rst_cfg_n`` asserted together
  at the start so that the divider takes a known phase. The divider is
  unknown until then, so the cfg outputs are judged at 0 in the power-up
  reset only from its first known ``cfg_clk`` edge, and again in a later
  ``rst_cfg_n`` reset alone.
- flat timing of the top with every partition's netlist and parasitics.
- the scheduled clock offsets, insertion delays and skew across the
  hierarchy of section 13.
- hold buffers under 8% of cell area in the partition and 10% at the top,
  and SLVT cells at most 28% of cells. A hold buffer is every buffer or
  delay cell that is not in the placed database, where no step has yet
  repaired hold, and every delay cell, whichever step added it. Cells
  driven from a clock net and the resizer's design and setup repair
  buffers are left out.
- the floorplan targets of section 12 (utilization, channels, pin sides,
  macro orientation, routing layers and chains), checked on the placed
  design in CI.

Figures that rest on the typical-only SRAM view are estimates: the SRAM
clock-to-output and its offset, the ``txb_data`` and ``rxb_`` budgets, the
SRAM power and the static drop.
