.. ===========================================================================
.. interface.rst : Lahn-MSL ports, registers and protocols
.. ===========================================================================

=============================
Lahn-MSL interface
=============================

1 Ports
=======

The block ``msl_top`` connects to the router on its north edge, to the
configuration master and the clock and reset sources on its west edge, and
to eight PHY lanes on its south edge. Inside it, eight copies of the
partition ``msl_section`` connect to the top through the ports listed in
section 1.6. In every table ``s`` runs from 0 to 7.

1.1 Timing budgets
------------------

A budget is the delay outside the block, as a share of the period of the
port's clock, and it is counted from the mean clock arrival at the block's
own registers. For an input it is the input delay and for an output the
output delay, and the minimum delay is 0 in both cases. The top's budgets are
the specification's limits. Every port of both levels is driven by a
BUFx2_ASAP7_75t_R and loaded with 4 fF. In shift mode every port is timed
on ``scan_clk`` (5 ns), where the specification sets no budget. In the
functional mode the partition times each scan port on the clock of its
chain.

1.2 Top clocks, resets and scan
-------------------------------

The clock, reset and scan ports of ``msl_top`` are listed below. Lane clocks
and lane resets are on the south edge under their section, and the others
are on the west edge.

=============== === ===== ============ ==============================================
port            dir width clock        description
=============== === ===== ============ ==============================================
core_clk        in  1     (clock)      core clock, 1.171875 GHz, northwest corner
rst_core_n      in  1     asynchronous core reset, active low
rst_cfg_n       in  1     asynchronous configuration reset, active low
cfg_clk_out     out 1     (clock)      ``cfg_clk`` forwarded, the clock on which the
                                       AXI master runs
tx_clk<s>       in  1     (clock)      transmit lane clock of section s, 781.25 MHz
rx_clk<s>       in  1     (clock)      receive lane clock of section s, 781.25 MHz
                                       +/-100 ppm
rst_tx_n<s>     in  1     asynchronous transmit lane reset of section s, active low
rst_rx_n<s>     in  1     asynchronous receive lane reset of section s, active low
scan_clk        in  1     (clock)      shift clock, 200 MHz
scan_mode       in  1     static       1 selects ``scan_clk`` at every clock root,
                                       0 in functional operation
scan_en         in  1     static       shift enable and clock-gate test enable
scan_in         in  26    scan_clk     chain inputs, one per chain
scan_out        out 26    scan_clk     chain outputs, one per chain
=============== === ===== ============ ==============================================

1.3 Router ports
----------------

The router ports are listed below. They are on ``core_clk`` with a budget of
45% of the core period (384 ps) in both directions, and every output is
driven by a register. Block ``s`` of a beat is in bits ``[66*s+65 : 66*s]``,
its client number in ``[4*s+3 : 4*s]`` and its used bit in bit ``s``.
``rtr_txq_client`` and ``rtr_txq_used`` are meaningful only in a cycle with
``rtr_txq_valid``.

=============== === ===== ===================================================
port            dir width description
=============== === ===== ===================================================
rtr_txq_valid   out 1     transmit request
rtr_txq_client  out 32    client number of each section's slot
rtr_txq_used    out 8     slot used, one bit per section
rtr_txd_valid   in  1     transmit data beat
rtr_txd_data    in  528   eight 66-bit blocks
rtr_rxd_valid   out 1     receive data beat
rtr_rxd_client  out 32    client number of each section's slot
rtr_rxd_used    out 8     slot used, one bit per section
rtr_rxd_data    out 528   eight 66-bit blocks
rtr_rxd_error   out 8     block received with a bad sync header, one bit per
                          section
=============== === ===== ===================================================

1.4 Configuration ports
-----------------------

The AXI4-Lite slave and its interrupt are listed below. They are timed
against ``cfg_clk`` at the block boundary with a budget of 40% of the cfg
period (683 ps) in both directions. ``cfg_clk`` is forwarded on
``cfg_clk_out``, and the AXI master must run on ``cfg_clk_out``. The
behaviour of these ports is given in section 4.

=============== === ===== ===================================================
port            dir width description
=============== === ===== ===================================================
cfg_awvalid     in  1     write address valid
cfg_awready     out 1     write address ready
cfg_awaddr      in  12    write byte address
cfg_wvalid      in  1     write data valid
cfg_wready      out 1     write data ready
cfg_wdata       in  32    write data
cfg_wstrb       in  4     write byte strobes
cfg_bvalid      out 1     write response valid
cfg_bready      in  1     write response ready
cfg_bresp       out 2     write response, OKAY (2'b00) or SLVERR (2'b10)
cfg_arvalid     in  1     read address valid
cfg_arready     out 1     read address ready
cfg_araddr      in  12    read byte address
cfg_rvalid      out 1     read data valid
cfg_rready      in  1     read data ready
cfg_rdata       out 32    read data
cfg_rresp       out 2     read response, OKAY or SLVERR
cfg_irq         out 1     interrupt, high while an enabled event is set
=============== === ===== ===================================================

1.5 Lane ports
--------------

The lane ports are listed below. Each carries one block in every cycle of its
lane clock, with a budget of 35% of the lane period (448 ps) in both
directions.

================== === ===== =========== ======================================
port               dir width clock       description
================== === ===== =========== ======================================
lane<s>_tx_data    out 66    tx_clk<s>   block sent on PHY lane s
lane<s>_rx_data    in  66    rx_clk<s>   block received on PHY lane s
================== === ===== =========== ======================================

1.6 Partition ports
-------------------

The ports of ``msl_section`` are listed below. Their budgets are derived in
section 11.7 of the specification (Lahn-MSL section-layer block). Every
output other than ``scan_out`` is driven by a register. The scan chains are
stitched in the layout, so in the RTL ``scan_out`` is tied low and
``scan_in`` is left unread. The lane ports and lane clocks and resets are on
the south side, and every other port is on the north side.

================== ==== ====== ========== ============= ==================================
port               dir  width  clock      budget        description
================== ==== ====== ========== ============= ==================================
core_clk           in   1      (clock)                  core clock, pin scheduled early
core_rst_n         in   1      core_clk   45%, 384 ps   core reset, synchronous
tx_clk             in   1      (clock)                  transmit lane clock
tx_rst_n           in   1      async                    transmit lane reset
rx_clk             in   1      (clock)                  receive lane clock
rx_rst_n           in   1      async                    receive lane reset
scan_clk           in   1      (clock)                  shift clock
scan_mode          in   1      static                   clock root select
scan_en            in   1      static                   shift and test enable
scan_in[0]         in   1      core_clk   45%, 384 ps   core chain input
scan_in[2:1]       in   2      tx, rx     38%, 486 ps   transmit and receive lane chains
scan_out[0]        out  1      core_clk   45%, 384 ps   core chain output
scan_out[2:1]      out  2      tx, rx     38%, 486 ps   lane chain outputs
lane_tx_data       out  66     tx_clk     38%, 486 ps   block to the PHY lane
lane_rx_data       in   66     rx_clk     38%, 486 ps   block from the PHY lane
txb_req            out  1      core_clk   45%, 384 ps   path buffer word request
txb_valid          in   1      core_clk   45%, 384 ps   read word valid
txb_data           in   256    core_clk   60%, 512 ps   read word, from the SRAM output
rxb_wr             out  1      core_clk   50%, 427 ps   deskew buffer word write
rxb_data           out  256    core_clk   50%, 427 ps   word to write
oh_tx_mgmt         in   16     core_clk   45%, 384 ps   management channel to send
oh_rx_update       out  1      core_clk   45%, 384 ps   good overhead received, one cycle
oh_rx_group        out  8      core_clk   45%, 384 ps   received group number
oh_rx_phy          out  8      core_clk   45%, 384 ps   received PHY number
oh_rx_mgmt         out  16     core_clk   45%, 384 ps   received management channel
ctl_spacing        in   10     core_clk   45%, 384 ps   SPACING setting
ctl_group          in   8      core_clk   45%, 384 ps   GROUP setting
ctl_phy            in   8      core_clk   45%, 384 ps   PHY setting of this section
ctl_tx_flush       in   1      core_clk   45%, 384 ps   transmit flush
sts_tx_ready       out  1      core_clk   45%, 384 ps   transmit lane ready
sts_tx_underflow   out  1      core_clk   45%, 384 ps   lane FIFO underflow, one cycle
sts_rx_lock        out  1      core_clk   45%, 384 ps   overhead locked
sts_rx_crc_error   out  1      core_clk   45%, 384 ps   overhead CRC error, one cycle
sts_rx_oh_missing  out  1      core_clk   45%, 384 ps   overhead missing, one cycle
sts_rx_sync_error  out  1      core_clk   45%, 384 ps   bad sync header, one cycle
================== ==== ====== ========== ============= ==================================

1.7 Ports in reset
------------------

A reset ends at the second rising edge of its clock after the reset port is
released, when its two-stage synchronizer releases the domain. The cycle
that begins on that edge is the first cycle after the reset and is an
ordinary cycle. ``cfg_clk_out`` runs at half the core rate through every
reset, from any power-up state, so the ``cfg_`` outputs below fall by the
second ``core_clk`` rising edge of every reset of ``rst_cfg_n``, the
power-up reset included. After a reset in which ``rst_core_n`` and
``rst_cfg_n`` were both asserted, ``cfg_clk_out`` is low at the third
``core_clk`` rising edge after the first of the two is released and rises
at the fourth (section 2.3 of the specification). The ports behave as
listed below while the logic behind them is in reset.

=================== ==================================================================
reset               ports
=================== ==================================================================
rst_core_n          ``rtr_txq_valid`` and ``rtr_rxd_valid`` are 0, beats on
                    ``rtr_txd_`` are discarded, and every lane sends the error
                    block
rst_cfg_n           ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,
                    ``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` fall at
                    the first ``cfg_clk`` rising edge after ``rst_cfg_n`` is
                    asserted and stay 0
rst_tx_n<s>         ``lane<s>_tx_data`` carries the error block
rst_rx_n<s>         ``lane<s>_rx_data`` is not taken
=================== ==================================================================

2 Router interface
==================

2.1 Transmit requests and data
------------------------------

A request is one cycle of ``rtr_txq_valid``. It asks for the eight blocks of
one round position ``k``, and ``rtr_txq_client`` and ``rtr_txq_used`` carry
the entries of the transmit map in use at group slots ``10*s + k``.
Requests can come in consecutive cycles. The router must answer every
request with exactly one beat (``rtr_txd_valid`` with ``rtr_txd_data``), in
request order, at least 2 and at most 24 core cycles after the request's
cycle. The block has no ready signal and takes every beat. The content of a
block whose used bit was 0 is ignored.

The table below shows two requests answered at the shortest latency.

=============== ==== ==== ==== ==== ====
cycle           0    1    2    3    4
=============== ==== ==== ==== ==== ====
rtr_txq_valid   1    1    0    0    0
rtr_txd_valid   0    0    1    1    0
=============== ==== ==== ==== ==== ====

A beat is discarded when it arrives with no request in flight, while the
core is in reset, or while the transmit direction is stopping or flushing.
Discarded beats still retire their requests, so the router can answer
requests issued before a stop.

2.2 Receive beats
-----------------

``rtr_rxd_valid`` marks a beat, and the router must take every beat. Beats
come while the group is aligned, and the beats of lockstep reads already in
flight (at most five) still come after the group leaves alignment. Each
lockstep read of the eight deskew buffers gives three beats, from entries 0,
1 and 2, in three consecutive cycles. Reads are at least three cycles apart,
so beats come in groups of three with gaps of zero or more cycles. At the
nominal rate a read comes on average every 4.5 cycles.

The table below shows two lockstep reads, the second one 5 cycles after the
first.

=============== ==== ==== ==== ==== ==== ==== ==== ====
cycle           0    1    2    3    4    5    6    7
=============== ==== ==== ==== ==== ==== ==== ==== ====
rtr_rxd_valid   1    1    1    0    0    1    1    1
entry           0    1    2                0    1    2
=============== ==== ==== ==== ==== ==== ==== ==== ====

In a beat, block ``s`` carries group slot ``10*s + k``, and its client
number and used bit are read from the decided receive map. A block in an
unused slot is still driven, with used 0 and client 0. A block received with
a bad sync header has ``rtr_rxd_error[s]`` set and keeps the header as
received (2'b00 or 2'b11). A slot tag above 9 also gives used 0 and client
0. Between beats ``rtr_rxd_client``, ``rtr_rxd_used`` and ``rtr_rxd_error``
read 0, and ``rtr_rxd_data`` holds the last block.

3 Section buffer ports
======================

3.1 Path buffer read
--------------------

The section raises ``txb_req`` for one cycle for each word it wants. It
never has more than two words requested and not yet used. The column
answers each request with one cycle of ``txb_valid``, in request order, and
``txb_data`` carries the word in that cycle. The section captures
``txb_data`` only when ``txb_valid`` is 1, because the SRAM output keeps the
last word read until the next read.

A read waits while the buffer holds no complete word, and a read that meets
a word write goes one cycle later because the write wins the single port.
After a reset and after every flush, reads also wait until the column has
received a start fill of 8 words (24 blocks). The first read can be made in
the cycle after the eighth word is written, and all eight columns reach
that cycle together. The two tables below show a read alone and a read that
meets a write.

=============== ======= ======= ======== ========
cycle           1       2       3        4
=============== ======= ======= ======== ========
txb_req         1       0       0        0
SRAM                    read
txb_valid       0       0       1        0
section                         captures uses
=============== ======= ======= ======== ========

=============== ======= ======= ======= ======== ========
cycle           1       2       3       4        5
=============== ======= ======= ======= ======== ========
txb_req         1       0       0       0        0
SRAM                    write   read
txb_valid       0       0       0       1        0
section                                 captures uses
=============== ======= ======= ======= ======== ========

While ``ctl_tx_flush`` is 1 the column drops its queued requests and empties
the buffer, and the section drops every word requested or held. The column
then waits for a new start fill.

3.2 Deskew buffer write
-----------------------

The section pulses ``rxb_wr`` for one cycle when a word is complete.
``rxb_data`` carries the word from that cycle and holds it until the next
pulse, which is at least three cycles later. It can change without a pulse
when a core or receive lane reset is asserted. The column writes the word in
the cycle of ``rxb_wr`` unless a lockstep read takes the port, and then in
the next cycle. Lockstep reads are at least three cycles apart, so the
second cycle is always free.

The table below shows a word written at once (W1) and a word deferred by a
lockstep read (W2).

=============== ======= ======= ======= ======= ======= =======
cycle           1       2       3       4       5       6
=============== ======= ======= ======= ======= ======= =======
rxb_wr          1       0       0       1       0       0
rxb_data        W1      W1      W1      W2      W2      W2
SRAM            write                   read    write
=============== ======= ======= ======= ======= ======= =======

4 Configuration interface
=========================

4.1 Transfers
-------------

The slave is AXI4-Lite on ``cfg_clk_out``, with 12-bit byte addresses and
32-bit data. It takes a write only when ``cfg_awvalid`` and ``cfg_wvalid``
are both 1 and no write response is waiting, and it raises ``cfg_awready``
and ``cfg_wready`` together for one cycle in the cycle after it sees them.
``cfg_bvalid`` rises in the cycle after that and holds until ``cfg_bready``.
A read is taken with ``cfg_arready`` in the cycle after ``cfg_arvalid`` when
no earlier read is still in progress, and ``cfg_rvalid`` rises three cycles
after the handshake and holds until ``cfg_rready``. One write and one read
can be outstanding. Every output of the slave is driven by a ``cfg_clk``
register. A write or read whose address handshake falls on the first
``cfg_clk`` rising edge after ``rst_cfg_n`` is asserted is abandoned and
gets no response.

The table below shows a read at the shortest latency, in ``cfg_clk``
cycles. The handshake is in cycle 1, and the register is sampled in cycle
3.

=============== ==== ==== ==== ==== ====
cycle           0    1    2    3    4
=============== ==== ==== ==== ==== ====
cfg_arvalid     1    1    0    0    0
cfg_arready     0    1    0    0    0
cfg_rvalid      0    0    0    0    1
=============== ==== ==== ==== ==== ====

A register of the configuration domain is returned as it stands in the
sampling cycle. A register held in the core (SWITCH, STATUS, EVENTS, SKEW,
RX_OH, RX_MGMT and CRC_COUNT) is returned as it stands in the first core
cycle of the sampling cycle, which is a divider phase 0 cycle.

The values of registers and the effect of writes are those of the order in
which transfers are accepted. A written register takes its new value at the
write handshake edge, and the core takes CONTROL one core cycle later. A
write and a read accepted in the same cycle act write first, so the read
returns the new value. A read accepted before a write returns the value
from before the write, because the slave holds off the write until the
read has been sampled.

4.2 Addresses and strobes
-------------------------

Address bits [1:0] are ignored. An address that is not in the map of
section 5 answers SLVERR, reads as 0 and ignores writes. Every other
access answers OKAY, including a write to a read-only register, which has
no effect unless section 5 gives one.

``cfg_wstrb`` is applied per byte, and a write of an RW register merges the
strobed bytes into the current value before any check. A map entry is
written only when ``cfg_wstrb[0]`` is 1.

4.3 Strobes into the core
-------------------------

A write that acts on the core (the SWITCH request, an EVENTS clear, a
CRC_COUNT clear, and the SPACING and map reject events) reaches the core as
a strobe that acts once, in divider phase 1. It acts in the phase 1 cycle
that ends one cfg cycle after the write handshake. The read of a register
held in the core returns its state after every strobe of an earlier
accepted write.
While the core is in reset such a write is answered OKAY and has no effect.

5 Registers
===========

5.1 Register map
----------------

The registers are listed below. Registers held in the core domain are reset
by ``rst_core_n`` and keep their value through a configuration reset. The
others are reset by ``rst_cfg_n`` and keep their value through a core reset.

============ ============== ====== ============== ================================
address      name           access reset by       purpose
============ ============== ====== ============== ================================
12'h000      ID             RO     (constant)     block identity
12'h004      CONTROL        RW     rst_cfg_n      direction enables
12'h008      GROUP          RW     rst_cfg_n      group number sent
12'h00C      SPACING        RW     rst_cfg_n      overhead spacing
12'h010      SWITCH         W, RO  rst_core_n     switch request and state
12'h014      STATUS         RO     rst_core_n     lock, alignment, transmit state
12'h018      EVENTS         W1C    rst_core_n     sticky events
12'h01C      IRQ_ENABLE     RW     rst_cfg_n      interrupt enables
12'h020      SKEW           RO     rst_core_n     skew at the last alignment
12'h024      TX_MGMT        RW     rst_cfg_n      management channel sent
12'h040+4s   PHY[s]         RW     rst_cfg_n      PHY number sent by section s
12'h060+4s   RX_OH[s]       RO     rst_core_n     received group and PHY
12'h080+4s   RX_MGMT[s]     RO     rst_core_n     received management channel
12'h0A0+4s   CRC_COUNT[s]   RO, W  rst_core_n     CRC errors of section s
12'h400+4n   TX_MAP_A[n]    RW     rst_cfg_n      transmit map A, n = 0 to 79
12'h600+4n   TX_MAP_B[n]    RW     rst_cfg_n      transmit map B
12'h800+4n   RX_MAP_A[n]    RW     rst_cfg_n      receive map A
12'hA00+4n   RX_MAP_B[n]    RW     rst_cfg_n      receive map B
============ ============== ====== ============== ================================

5.2 Fields
----------

The fields are listed below. Unused bits read as 0 and ignore writes.

============= ======= ============== ====== ======== ===========================================
register      bits    field          access reset    meaning and side effects
============= ======= ============== ====== ======== ===========================================
ID            [31:0]  ID             RO     constant 32'h4D53_4C01
CONTROL       [0]     TX_ENABLE      RW     0        transmit runs while 1 and every section
                                                     is ready, a fall stops and flushes it
CONTROL       [1]     RX_ENABLE      RW     0        alignment runs while 1, a fall restarts it
GROUP         [7:0]   GROUP          RW     0        group number in every overhead sent
SPACING       [9:0]   SPACING        RW     1023     rounds per frame, multiples of 3 from 36
                                                     to 1023, any other merged value is ignored
                                                     and sets SPACING_REJECT
SWITCH        [0]     request        W      none     a write with bit 0 at 1 and
                                                     ``cfg_wstrb[0]`` requests a transmit
                                                     switch, ignored with SWITCH_REJECT
                                                     while one is pending
SWITCH        [0]     pending        RO     0        a transmit switch is pending
SWITCH        [1]     TX_C           RO     0        calendar in use on transmit (0 map A)
SWITCH        [2]     RX_C           RO     0        decided receive calendar
STATUS        [7:0]   RX_LOCK        RO     0        overhead lock, one bit per section
STATUS        [8]     ALIGNED        RO     0        the group is aligned
STATUS        [23:16] TX_READY       RO     0        transmit lane ready, one bit per section
STATUS        [24]    TX_RUNNING     RO     0        the transmit direction is running
EVENTS        [12:0]  events         W1C    0        section 5.3, a write of 1 clears a bit
IRQ_ENABLE    [12:0]  enables        RW     0        one enable per EVENTS bit
SKEW          [8:0]   SKEW           RO     0        largest record age at the last
                                                     alignment, in core cycles (the
                                                     smallest is 0)
TX_MGMT       [15:0]  TX_MGMT        RW     0        management channel in every overhead sent
PHY[s]        [7:0]   PHY            RW     0        PHY number in section s's overhead
RX_OH[s]      [7:0]   group          RO     0        group of section s's last good overhead
RX_OH[s]      [15:8]  PHY            RO     0        PHY of section s's last good overhead
RX_MGMT[s]    [15:0]  management     RO     0        management channel of the last good
                                                     overhead
CRC_COUNT[s]  [15:0]  count          RO     0        CRC errors of section s, saturating at
                                                     16'hFFFF, any write clears it
map entry     [3:0]   client         RW     0        client number of the slot
map entry     [4]     used           RW     0        the slot is used
============= ======= ============== ====== ======== ===========================================

The transmit settings GROUP, PHY and TX_MGMT are read by each section when
it builds an overhead block. A new SPACING takes effect on transmit at the
calendar's next frame start, and on receive for the frame after the next
overhead that each framer expects (section 4.3 of the specification).

5.3 Events
----------

Each EVENTS bit is set by the condition listed below and stays set until a
write of 1 clears it.

==== ================ ===================================================================
bit  name             set when
==== ================ ===================================================================
0    SKEW_ALARM       a frame-start record expires in ACQUIRE with all sections locked,
                      other than the first record of its column to expire under these
                      conditions since all records were last cleared together (a
                      restart, or RX_ENABLE at 0)
1    ALIGN_LOST       alignment restarts from ALIGNED
2    CRC_ERROR        a locked section finds a candidate whose CRC fails at an expected
                      overhead
3    OH_MISSING       a locked section finds no candidate at an expected overhead
4    LOCK_LOSS        any section's lock falls
5    SYNC_ERROR       a locked section receives a data block with sync header 2'b00 or
                      2'b11
6    TX_UNDERFLOW     a transmit lane changes from sending FIFO blocks to sending error
                      blocks, which includes the drain after every stop or flush, and
                      entering a reset raises none
7    SPACING_REJECT   a SPACING write is ignored
8    MAP_REJECT       a write to the map in use while its direction is enabled, whatever
                      its strobes
9    SWITCH_REJECT    a SWITCH request is ignored
10   TX_SWITCHED      the transmit calendar changes
11   RX_SWITCHED      the decided receive calendar changes
12   MGMT_RECEIVED    a good overhead carries a management channel that differs from
                      RX_MGMT of its section
==== ================ ===================================================================

An event sets its EVENTS bit at the end of the core cycle in which its
condition holds (MGMT_RECEIVED one core cycle later, because its comparison
is registered), and a clear acts in a divider phase 1 cycle (section 4.3).
``cfg_irq`` is a ``cfg_clk`` register that samples the EVENTS bits, masked
by IRQ_ENABLE, as they stand in divider phase 1. It therefore changes at
the end of the first phase 1 cycle in which EVENTS shows the change. The
table below gives the first cycle in which EVENTS and ``cfg_irq`` show an
event or a clear, counted from the core cycle of the event or of the acting
clear (cycle 0).

=================== ======= ======= ======= =======
cycle               0       1       2       3
=================== ======= ======= ======= =======
event in phase 0    event   EVENTS  cfg_irq
event in phase 1    event   EVENTS          cfg_irq
clear               clear   EVENTS          cfg_irq
=================== ======= ======= ======= =======

A write of IRQ_ENABLE changes ``cfg_irq`` one cfg cycle after the register
takes the new value.

5.4 Maps
--------

Entry ``n`` of a map belongs to group slot ``n``, which is slot ``n mod 10``
of section ``n / 10``. The addresses of entries 80 to 127 are not in the
map. The map in use on transmit is the one that
SWITCH.TX_C selects, and on receive the one that SWITCH.RX_C selects. A
write to the map in use while its direction is enabled is ignored and sets
MAP_REJECT. The other map can be written at any time, and software prepares
it before it writes SWITCH.

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, and says where the order is free.

================================= ===================================================
requests                          outcome
================================= ===================================================
word write and read on one path   the write wins, the read goes one cycle later and
buffer port in one cycle          ``txb_valid`` comes one cycle later
lockstep read and word write on   the read wins, the word is written in the next
one deskew buffer in one cycle    cycle from ``rxb_data``
AXI write and read of one         the write acts first, the read returns the new
register accepted in one cycle    value
AXI read accepted before a write  the read returns the old value
SWITCH request while a switch is  ignored, SWITCH_REJECT is set
pending
write to the map in use while its ignored, MAP_REJECT is set
direction is enabled
write to a transmit map within    order free, the write is either taken or rejected,
one cfg cycle after C changes     and a taken entry can apply from any request of
                                  the switch frame, so software must not write that
                                  map while a switch is pending
write to a receive map within one order free, the write is either taken or rejected
cfg cycle after the decided
receive C changes
event and a W1C clear of its bit  the event wins and the bit stays set
in one core cycle
CRC error and CRC_COUNT clear in  the count is 1 after the cycle
one core cycle
SPACING write of a bad value      ignored, the register keeps its value and
                                  SPACING_REJECT is set
GROUP, PHY or TX_MGMT write while order free for the overhead being built, every
an overhead is built              later overhead carries the new value
RX_OH or RX_MGMT read while a     old or new value, never a mix of the two
good overhead updates it
router beat while the core is in  discarded
reset or the transmit direction
stops or flushes
router beat with no request in    discarded
flight
core strobe (SWITCH, clears)      answered OKAY, no effect
while the core is in reset
transmit lane reset of one        every section stops and flushes, and all restart
section while transmit runs       together at a frame start once every lane is ready,
                                  and entries that the section still holds when the
                                  reset ends go out on its lane until the flush
receive lane reset or lock loss   alignment restarts and ALIGN_LOST is set
of one section while aligned
frame-start word written in the   the clear wins, and no record is kept
cycle in which the records are
cleared
TX_ENABLE falls and rises before  the restart waits until the flush has ended
the flush ends
================================= ===================================================
