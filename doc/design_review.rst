.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=============================
Lahn-MSL design review
=============================

1 Review
========

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it, and only faults that could be shown
with a failing case were reported. A second review of the corrected plan
found three more faults, and writing the specification found the rest.
Section numbers refer to the specification (Lahn-MSL section-layer block).

A fix is in the specification unless the row says otherwise. The testbench
runs are selected with ``+test=NAME``. Every testbench run named below
passes in CI (``make ci`` at commit ``37e6f91``), and every layout run
named below has its record in the run records.
The floorplan check passes on both placed levels (run 01 of the run
records), and the first placement sets the sizing parameter (runs 01 and
03).

2 Findings
==========

The findings are listed below, with the failing case, its severity, the fix
or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Each section writes a deskew word on 2 of every 9 core cycles at a
       phase set by its own ``rx_clk``, and a lockstep read needs all eight
       ports free in one cycle. With the sections at phases 0 to 7 no cycle
       is free, and the 17-word margin is gone in about 200 cycles.
     - serious
     - The lockstep read always wins the port. The section holds each word
       for at least three cycles, and the column writes it in the first
       free cycle, at most one cycle late (7.4, 7.5).
     - run ``rx_phases``
   * - R2
     - Sections lock at different times, and a recorded frame start can be
       a frame old when the last section locks. At a spacing of 3 rounds a
       skew of 180 ns looks like 21 ns and raises no alarm.
     - serious
     - A record expires after 224 core cycles, and SPACING accepts
       multiples of 3 from 36 to 1023 (4.3, 7.5, 11.2).
     - run ``skew``
   * - R3
     - A one-cycle core event launched on an edge shared with ``cfg_clk``
       is gone before the next cfg edge, so half of isolated events are
       lost. A one-cycle cfg strobe lasts two core cycles and acts twice.
     - serious
     - Events set sticky bits and counters on ``core_clk``. Strobes act only
       in divider phase 1, and the partition has no cfg clock (9.3).
     - run ``cfg_events``
   * - R4
     - Client 4 moves from slots 20 to 24 to slots 50 to 54 at frame F, and
       section 5's overhead in F fails its CRC. Section 5 keeps map A, so
       5,115 blocks of the client are demapped wrongly for 13.1 us.
     - serious
     - The receive calendar is decided once per aligned frame from the
       sections whose overhead passed its CRC and applied to all eight
       (7.7).
     - run ``errors`` and the switchover model
   * - R5
     - With 24 cycles of router latency and an 8-cycle core reset, a beat
       for a request from before the reset is taken as the answer to a new
       one. Every later beat goes to the wrong request.
     - serious
     - The core reset lasts at least 48 cycles, and beats that arrive in
       reset are discarded (2.3, 6.3, 11.6).
     - run ``reset_core``
   * - R6
     - A read that meets a write comes a cycle late. A section that
       captures on a fixed cycle repeats or drops three blocks, or takes an
       unwritten word with a false frame start.
     - serious
     - ``txb_valid`` marks the read data, and a request waits while the
       buffer is empty (6.5).
     - run ``tx_collide``
   * - R7
     - The packers need tags decided at request time. Reading the map again
       when the beat returns gives wrong pad decisions if map A is
       rewritten just after a switch.
     - minor
     - A tag queue of 32 entries holds the tags of every request in flight
       (6.4).
     - run ``switch``
   * - R8
     - The router-side figure is 5.3328 at the default spacing and 5.161 at
       3 rounds. The two-word prefetch gives 12.5% of read margin and not
       the 50% that the plan claimed.
     - minor
     - The workload runs at the default spacing with the clocks in exactly
       2:3 and measures after alignment. The margin is stated as 12.5%
       (11.4, 11.5).
     - runs ``workload`` and ``tx_fast``
   * - R9
     - The plan gave each SRAM column a 20 um channel against the limit of
       12 um.
     - serious
     - No gap between macros or partitions exceeds 12 um, and the 256-bit
       buses run over the SRAMs on M5 to M7 (12).
     - floorplan check, global route overflow at the columns
   * - R10
     - 21,000 cells is a placed count, and placement, repair and the clock
       tree add 8% to 24%, while one FIFO entry is worth about 264 cells.
     - minor
     - Cells are counted at the first synthesis, and ``LANE_FIFO_DEPTH`` is
       set from the first placed count (11.8).
     - first placed run
   * - R11
     - A clock at +100 ppm has a period of 1.279872 ns, not 1.28 ns. The
       forwarded clock ``cfg_clk_out`` did not match the cfg entry.
     - minor
     - The ``rx_clk`` entries give 1.279872 ns and the cfg entry matches
       ``cfg_clk*``. The partition has no cfg clock and no cfg entry.
     - ``signoff validate`` on both limits files (passes), the sdc check of
       the first sign-off run
   * - R12
     - The locked cell counts of 42,000 and 40,000 allow synthesized
       netlists of 63,000 and 60,000 cells.
     - none
     - Not changed. The size check is only a ceiling, and synthesis
       settings alone move the count by about half. The plan is tracked
       against the placed count (11.8).
     - first placed run
   * - R13
     - A reset of transmit lane 7 stops section 7 while the other sections
       keep draining. After release section 7 lags for good, and the lag
       can exceed 180 ns.
     - serious
     - Any transmit lane that is not ready stops every section. Requests in
       flight are drained, the path buffers are flushed, and all sections
       restart together at a frame start (6.8).
     - run ``reset_lanes``
   * - R14
     - A stopped section writes no words, so a frame start whose age counts
       written words never expires, and the group aligns to stale data.
     - serious
     - The age counts core cycles and a record expires at 224 (7.5).
     - run ``reset_lanes``
   * - R15
     - At a column pitch of 54 um the gap between the SRAMs of neighbouring
       columns is about 21 um against the limit of 12 um.
     - serious
     - The SRAMs have their own pitch of at most 45.25 um, centred over the
       partition row with the spare width at the ends. Bus lengths and
       clock taps follow from their positions (12).
     - floorplan check
   * - R16
     - A receive lane is reset just after a frame start, and the section
       keeps a record younger than 224 cycles. The group can align on it,
       and the words after it stop at the reset.
     - serious
     - Records are cleared while the section is out of lock, while its
       receive lane is in reset and at every restart of alignment (7.5).
     - run ``reset_lanes``
   * - R17
     - The AXI master cannot know the phase of the block's divider, which
       may differ by one core period, nor its 715 ps of insertion, so AXI
       ports timed on the inner ``cfg_clk`` have no common reference with
       the master.
     - serious
     - ``cfg_clk`` is forwarded on ``cfg_clk_out``, a generated clock on
       that port, and the AXI ports are timed against it. The divider is
       cleared only while both core and cfg resets are asserted, so the
       clock runs through either reset alone (2.1, 2.3).
     - sdc check of the first sign-off run, run ``reset_cfg_and_all``
   * - R18
     - If a section is ready only while its lane FIFO is empty, readiness
       falls as soon as the first blocks are written, and the direction
       stops again at once.
     - serious
     - Ready rises once the FIFO has drained outside a flush and holds until
       a flush or a lane reset. The restart also waits for the flush to end
       (6.8).
     - runs ``workload`` and ``reset_lanes``
   * - R19
     - Alignment restarts after sections 0 to 3 have written the frame start
       of a frame and before 4 to 7 have. The records of 4 to 7 then expire
       while 0 to 3 wait a whole frame, and SKEW_ALARM is raised with no
       skew fault.
     - minor
     - The first expiry in each column after records are cleared raises no
       alarm. A real skew fault repeats every frame (7.6).
     - run ``skew``
   * - R20
     - At a spacing of 36 a skew above 271 ns pairs neighbouring frames
       without an alarm.
     - minor
     - None. It is a stated limit of short spacings, and the default
       spacing needs a skew above 12.9 us (11.2).
     - run ``skew``, alarm cases between 191 and 271 ns
   * - R21
     - Gray-coded FIFO pointers change more than one bit at the wrap when
       the depth is not a power of two, as at depths 6, 10, 12 and 14.
     - serious
     - The pointers count over the middle codes of a reflected Gray code,
       twice the depth, so every depth from 6 to 16 serves (11.3).
     - lane FIFO unit testbench at depths 6, 8, 11 and 16
   * - R22
     - Two receive lanes of one group at +100 ppm and -100 ppm drift apart by
       about 156,000 blocks a second, and the 51-block deskew margin is gone
       in 0.33 ms.
     - serious
     - None in the block. The eight receive lanes of a group must share one
       frequency, and so must the eight transmit lanes, which the
       integration notes require.
     - none, a condition of use
   * - R23
     - With the divider clocked at the end of the core register tree, the
       cfg registers are clocked 1,342 ps after the corner pin, against
       715 ps of cfg insertion.
     - serious
     - The divider and the cfg clock mux sit beside the root and are
       clocked ahead of the register tree's delay stages (section 13).
     - run 07, cfg register mean 519.7 ps at SS after the tree
   * - R24
     - With both corners loaded in one session, OpenSTA gives the divided
       cfg_clk the other corner's latency up to the divider, so the flow saw
       145 ps hold misses on every core-to-cfg path that one corner alone
       does not, and hold repair stopped at its buffer limit.
     - serious
     - The flow's repair leaves the core-cfg crossings out. Sign-off times
       them one corner a session.
     - run 07 trial placement; the top's whole sign-off run
   * - R25
     - The top's lane input budgets count from the lane clock at the top's
       pin, while the partition's own budgets count from its registers, 120
       to 208 ps behind the pin. Every lane input then needs that much hold
       delay at the top.
     - major
     - Not mended. The delay is real at the top, since the lane data may
       change with the lane clock at the top's pin. It is now made of
       HB4xp67 delay cells (about 32 ps at FF): 4,164 stages at 1,068 ports
       in place of 7,700 BUFx2 stages. The lane budgets should still share
       one reference at both levels.
     - run 07, ``FLW-0952`` in the tree step; run 08
   * - R26
     - RTL assertions and one bench check judged the design before the
       reset had acted, which fails every gate-level run from a random
       start.
     - major
     - Each assertion block starts once its reset has been seen, and the
       top bench asserts ``rst_core_n`` and ``rst_cfg_n`` with a falling
       edge at time 0, so every reset synchronizer has cleared before the
       first clock edge.
     - run 06, gatesim at the partition from three random starts and all
       ones
   * - R27
     - The flow holds scan_en by case analysis, so its repair never
       buffers the scan-enable net (3,440 pins at 55 ns of slew in the
       partition), and OpenROAD's timer passes no edge through a clock
       gate whose test enable is held at 1, so the flow left the lane FIFO
       rows untimed in shift mode (hold -8.4 ps at sign-off).
     - serious
     - A routed-database ECO stage measures each port's hold in both modes
       on extracted parasitics, without the scan_en case analysis, adds
       delay stages and buffers the scan-enable net (flow/common/eco.tcl).
     - run 08, partition SIGNOFF PASS
   * - R28
     - The port hold step of the tree stage reads a hold slack of 0 at a
       port held by case analysis and gives it a delay stage (scan_en in
       the partition).
     - minor
     - Not mended in the tree stage. The ECO stage skips ports without a
       timed path, and the scan-enable net's repair resized the stage.
     - run 08, ``port_hold_155`` on scan_en
   * - R29
     - The reset synchronizers and the stop request register beside the
       top's root were clocked 200 ps after the register mean on the tree
       builder's leaf, and the repair buffered their outputs into the reset
       distribution, so the divider, clocked at the root, missed setup by
       up to 342 ps.
     - serious
     - Their own leaf near the register mean (section 13), and the top's
       ECO stage moves the divider's gate inputs back onto the
       synchronizer outputs.
     - run 08, trial placement and the tree step

   * - R30
     - The stop registers of the divider (``stop_seen_q``, ``divider_q``)
       have no reset. From power-up both can start at 1, the stop then
       holds ``cfg_clk`` high and gives the cfg domain no edge, and the
       core, released two edges before the first cfg edge, took the cfg
       domain's power-up strobes: every gate-level test failed from the
       all-ones start ("CR set with no switch requested").
     - serious
     - ``core_rst_n`` is held through the first cfg edge after every stop
       by a second stop register (``stop_ended_q``) in msl_clock_reset
       (section 2.3). The divider runs through every reset, so the cfg
       domain takes its reset by the second core edge of the power-up
       reset from any state.
     - top bench with a power-on probe that clears the held reset
       synchronizers at time 0, as the cell models do: 11 of 11 tests pass
       from zeros, ones and three random starts; gatesim on a synthesized
       top netlist from ones and three seeds
   * - R31
     - scan_clk is data in the flow's constraints, so the repair buffered
       it towards the partitions and left the cfg clock mux, 3 um from the
       core clock mux, at the end of that chain: in shift mode the cfg
       registers were clocked about 400 ps after the core registers, and
       the crossings between them missed hold by up to 380 ps at SS.
     - serious
     - The cfg mux's scan input is moved onto the core mux's scan clock
       net after the repair that follows global routing
       (flow/msl_top/eco_scan_clock.tcl).
     - run 09, made on the routed top by the ECO stage
   * - R32
     - The receive lane budget (section 12) counts from a different point
       in each session: from the clock port in the flow (no receive
       register at the top), from the partition's clock pin in the top's
       sign-off on the timing views, whose hold arcs include the
       partition's receive insertion (208 ps at SS), and from a partition
       register in flat timing. The flow therefore gave each receive lane
       input seven HB4xp67 stages (about 700 ps at SS) that flat timing
       does not need, and flat setup misses by 143 to 215 ps.
     - serious
     - The partition's views are written with ideal lane clocks
       (flow/common/write_views.tcl), so that the lane arcs count as flat
       timing counts them: at ``lane_rx_data[49]`` at SS, hold 122.4 ps
       and setup -73.4 ps become -97.9 ps and 128.4 ps. The top's lane
       stages follow on its next build. ``port_hold.tcl`` still sizes the
       slow corner's shortfall with the fast corner's stage delay, which
       is open.
     - run 08, flat timing and sessions on the top's tree database; a
       view of the routed partition written with the change
   * - R33
     - The top's core port registers spread over 171 ps after routing
       (203 of 1,141 more than 42.7 ps from the register mean), 197 of
       them on one register tree branch whose nets the router detoured
       (363 um of wire for pins 78 um apart), and 91 were already over
       on the tree's own placement parasitics.
     - serious
     - Port registers get leaves of their own at the tree stage, tapped
       on a register tree buffer that leads the mean and padded to it
       (flow/msl_top/clock_schedule.tcl). The detour after routing is
       open.
     - run 08, the routed top's arrivals at SS; trial of the tree stage on
       run 08's placement
   * - R34
     - Reads of the registers held in the core (SWITCH, STATUS, EVENTS,
       SKEW, RX_OH, RX_MGMT, CRC_COUNT) ran from the status registers
       through the read multiplexer into ``cfg_rdata`` in one core period,
       with the cfg tree about 150 ps ahead of the core registers, and
       missed setup by 210.5 ps at SS in func on the routed top of run 08.
       Short paths of the same crossing missed hold, so no clock offset
       could mend both.
     - serious
     - The core words have their own multiplexer into a ``core_clk``
       register beside the slave, loaded at the core edge in the middle of
       the sampling cycle, and ``cfg_rdata`` takes either it or the cfg
       multiplexer. Each path fits one core period with no timing
       exception, and the read latency is unchanged (section 9.1). An
       assertion checks that the read address holds from the handshake
       through the sampling cycle.
     - msl_cfg_regs unit testbench (a STATUS that counts core cycles reads
       the first core cycle of the sampling cycle, and the address changes
       after each handshake); top bench, 11 of 11 runs; timing on the next
       routed top
   * - R35
     - On the routed top of run 08, 266 register clock pins on 33 leaves
       reached up to 250 ps of slew at TT (limit 60 ps). The tree
       builder's leaves of 30 sinks within 60 um spanned up to 140 um on
       the top's thinly spread registers, with BUFx8 drivers, and the tree
       was estimated on M5 while its nets could route from M4 up, next to
       signal wires at the default spacing.
     - serious
     - The top's leaves hold 20 sinks within 40 um, and the port-register
       leaves 16. Every clock net above the leaves has double spacing
       (flow/msl_top/clock_routing.tcl), and the clock nets route on M4 to
       M7, close to the M5 resistance that the tree is estimated on. Held
       to M5 to M7 in a global-route trial on run 10's tree, the clock nets
       of the register map's row gates overflowed the horizontal M6 tracks.
     - run 10, clock-pin slew and scheduled-pin landing on the routed
       top's extracted parasitics
   * - R36
     - In functional mode the scan ports had the interface shares of the
       functional ports (45% of the core period for the core chains), and
       the wire from the far partition's chain end to the west edge missed
       setup by 162 ps at SS (``u_section7/scan_out[0]`` to
       ``scan_out[23]``, run 08). The top's own chains ended near the
       north edge, far from their ports on the west edge.
     - minor
     - Scan ports carry no data in functional mode, so each is timed on
       its chain's clock with the whole period (section 15). The top's
       chains are stitched again to start and end near the west edge
       (flow/msl_top/scan_stitch.tcl).
     - run 10, sign-off of the top in func
   * - R37
     - The scan-enable net is held at 0 by case analysis in the flow's
       constraints, so no repair buffered it before routing: on the routed
       top of run 08 it had 7,599 pins and up to 227.6 ns of slew.
     - serious
     - The placement's repair runs again with the case analysis released
       (flow/common/scan_enable.tcl), at both levels, so the router gets
       the net with its buffer tree (partition: 321 cells, run 10).
     - run 10, electrical check of both levels
   * - R38
     - The divider register is clocked at the root, about 460 ps before
       the register mean, and was counted among the unscheduled core sinks
       (602.9 ps of skew across the hierarchy in run 08, 231.2 ps without
       the root registers). In the same run the cfg registers led the core
       registers by about 150 ps at the crossings.
     - major
     - The divider register is a scheduled sink (section 13), held through
       the cfg registers, whose mean must land within 15 ps of the core
       register mean. The flat clock check reports the spread of each
       group (top, root and each partition's registers) and the divider's
       offset.
     - run 10, flat clock check on the routed top
   * - R39
     - The top's chains were stitched by location before the tree, so
       neighbours sat on different leaves and gated branches. The flop's
       Liberty keeps an SI hold check whatever ``scan_en`` is, and 1,661 of
       the tree stage's 3,701 hold buffers sat on scan inputs (tree stage
       recorded in run 09). The divider register, clocked at the root, then
       led its chain successor by about 450 ps.
     - serious
     - The top's chains are stitched again after the tree, leaf by leaf
       (flow/msl_top/scan_order.tcl), and the divider's scan output passes
       a lockup latch (section 15). On run 10's tree the scan-input hold
       buffers fell to 319 and the divider's successor kept a 139 ps miss,
       which the latch is for.
     - run 10, tree stage; the latch on the next build
   * - R40
     - The transmit SRAMs were scheduled 60 ps early at SS, but the SLVT
       trunk brought them onto the register mean at FF, where the SRAM
       wants 50 ps of hold, and their write buses took about 1,950 hold
       buffers, while their reads had 495 ps of setup slack.
     - major
     - The transmit SRAMs are scheduled 100 ps early (section 13). On run
       10's tree they landed 105 ps early at SS and 23 ps early at FF, and
       the write buses still took 1,650 buffers, about one a bit, because
       the entry registers on their gated branches run 48 ps ahead of the
       register mean at FF. This is the known cost of hold on the 256-bit
       buses.
     - run 10, tree stage (hold buffers by path class)
   * - R41
     - With both corners loaded, OpenSTA gives cfg_clk the other corner's
       latency up to the cfg mux, so the tree stage read the cfg registers
       7 ps after the core mean where a session of the slow corner alone
       read 48 ps, and delay stages were added on the false reading. The
       core registers at the crossings with cfg_clk were clocked up to
       165 ps after the register mean.
     - serious
     - A probe session of the slow corner alone corrects every cfg reading
       of the tree stage (flow/msl_top/cfg_probe.tcl), and the core
       registers at the crossings get leaves at the register mean with the
       port registers. On run 10's tree the cfg registers land 87 ps after
       the core mean even with the divider at the root, because the cfg
       tree itself is that deep, and this stays open.
     - run 10, tree stage
   * - R42
     - In shift mode the partition's transmit lane outputs count from the
       mean of every scan_clk register, which the receive tree sets, and
       12 of them missed hold by up to 4.9 ps at FF (sign-off of run 10).
     - minor
     - The partition's ECO stages every endpoint below 3 ps of hold,
       output ports among them, as the top's does.
     - run 10, the partition's second sign-off run
   * - R43
     - The ECO's endpoint stages moved an output port onto a new net and
       left the port's old net, which carries the port's name, on its
       driver. The written netlist joined the two under one name, so 28
       lane outputs of the partition had two drivers with the stage in a
       loop between them, and the partition's second sign-off run of run
       10 failed structure, equiv, rtl and gate-level simulation (every
       final-netlist test from cycle 53), while its timing passed.
     - serious
     - At an output port the stages now go between the port's driver,
       moved onto a new net, and the port's own net
       (flow/common/eco.tcl). On the same database and measurements, the
       82 stages leave every port on its own net with one driver.
     - run 10, the partition's second sign-off run; the fix on its third
       ECO
   * - R44
     - The ECO's detailed route walks the whole die in every iteration,
       however few nets the ECO changed: 38.6 and 34.4 minutes an
       iteration for 54 changed nets at the top, with 2,827 markers after
       the first (run 09). An ECO round at the top costs hours, and the
       router moves the neighbours' wires as it goes.
     - serious
     - The top's ECO routes the changed nets alone (flow/common/eco_route.tcl).
       A scratch session reads the edited block as DEF, holds every other
       routed net as special wiring, drops what lies more than 5 um from
       the changed nets' guides, routes, and the new wires are rebuilt on
       the ECO's database. On a copy of the partition with 30 delay stages
       the held route took 296 s against 2,395 s, ended with 0 markers,
       and left every other wire exactly as it was.
     - partition copy (30 delay stages, run 11); the top's ECO of run 11
   * - R45
     - The top's route stage kept 21 markers for two stubborn
       iterations of about 17 minutes each (run 11): ten M2 spacing
       markers between a cfg row gate's clock net and one of its flops,
       and a short with end-of-line markers on four signal nets at
       (263.5, 114.3) um. The eighth iteration cleared them. Had they
       stayed, each marker round would have routed the whole die again
       for up to 12 iterations.
     - minor
     - The router's block is written before the marker rounds, and the
       top's rounds route the named nets alone with every other wire held
       (ROUTE_MARKERS_HELD).
     - run 11, route stage
   * - R46
     - The marker rounds read net names from the router's report, which
       escapes the brackets of a name, and looked them up unchanged. Every
       net whose name has brackets was not found and kept its wires: 174
       marker sources of the partition's ECO (run 10), and the top's
       first held round of run 11 stopped on such a name.
     - minor
     - The held rounds look a name up with its brackets escaped as well,
       and stop on a name that is still missing. The whole-die rounds,
       which built the signed-off partition, keep their lookup and now
       list the names they miss, so that the partition's database is
       rebuilt unchanged; those nets keep markers that the deck does not
       flag (the partition's DRC passes).
     - run 11, the top's ECO stage
   * - R47
     - The core read register of review R34 landed beside the slave, but
       the word select ``read_word_q`` (cfg_clk) reaches it through about
       1.07 ns of read multiplexer, timed in one core period: setup
       missed by 394.9 ps at SS in the sign-off of run 11.
     - serious
     - The load that ``cfg_rdata`` takes is the fifth core edge after
       ``read_word_q`` changes (specification section 9.1), and the read
       channel's assertion, run on every read of the unit bench of
       msl_cfg_regs with assertions on, checks that the word holds until
       then. The functional constraints give the path two core periods
       for setup, hold at the launch edge. On the routed top of run 11
       with the new constraints, sign-off's worst setup moved to
       -44.1 ps at SS on another path (rx_align into rx_demap).
     - run 11 sign-off; trial on its database
   * - R48
     - ``scan_mode`` had no input buffer (the port buffering skips an
       input under case analysis) and took four HB4xp67 hold stages from
       the tree stage, the last of which drove both root clock muxes and
       the eight partitions: 6.3 ns of slew at SS. Restitched after the
       tree from the port's own net, chain 0 left ``scan_in[0]``'s input
       buffer without a load, and the port drove its first flop directly.
     - serious
     - ``scan_mode`` gets an input buffer and a buffer tree after the
       placement's repair (flow/msl_top/scan_mode.tcl) and no hold stages
       at the tree stage. The tree stage's chain order starts on the net
       that fed the first flop at placement.
     - run 11 sign-off (electrical); run 12 placement: input buffer for
       12 pins and 4 cells from the repair
   * - R49
     - The receive chains' scan inputs were timed in shift mode from the
       lane clocks, whose ports reach no register in that mode, while the
       chains' flops are clocked from ``scan_clk``: the flat timing of run
       11 missed hold by up to 323.6 ps at FF at the partitions' first
       receive chain flops, which the partition's view hid from the top.
     - serious
     - Every scan input counts from ``scan_clk`` in shift mode. The lane
       chains' scan outputs stay on the lane clocks: on ``scan_clk`` the
       view-based top timing missed their output hold by up to 299 ps at
       SS (trial on run 11's database).
     - flat timing of run 11; trials on its database
   * - R50
     - The GDS step of the top reads the standard cells' GDS and then the
       partition's, and every cell that both define (125 standard cells
       and vias) held its shapes twice in the top's GDS. LVS and the deck
       passed; the hand-off check of the top's GDS stopped on it.
     - minor
     - The top's final stage keeps one copy of each such cell
       (flow/msl_top/gds_single.py), only where the cell holds exactly
       twice the partition's own layout, and stops otherwise. On run 11's
       GDS the hand-off GDS check then passes; a GDS with one box added to
       a shared cell stops the step.
     - hand-off views of run 11
   * - R51
     - The ECO's held route sees every other net as special wiring, and
       the router keeps no corner spacing against it: sign-off of run 11
       found 93 corner spacing errors (M2 to M4) and the deck 64 corner
       to corner errors, each between two signal nets, while the router
       reported 0 markers.
     - serious
     - After the ECO the top checks the routed database with the router's
       own rule check and routes both nets of each corner spacing error
       again with every other wire held (flow/msl_top/eco_spacing.tcl),
       up to two rounds, with the nets that the held route leaves with
       markers. The check found 147 corner spacing errors between signal
       nets on run 11's database, sign-off's 93 among them; the held route
       of their 256 nets took 34 minutes at 3 threads and left 14 markers,
       and the trial was stopped by the machine's memory before its second
       check. In run 12's ECO the step found 96 such errors on 182 nets,
       and after two rounds of routing both nets of each again the same
       96 stood. The detailed route's own database, before the ECO and
       with 0 router markers, already held 47. The router does not keep
       this rule at all, held or not, so the held route is not its cause;
       the step changes nothing that its check reads and stays open, with
       the rule itself (sign-off: 69 errors in run 12). From run 13 the
       step is replaced by the shorts step of R53, which only counts them.
     - run 11 sign-off (routing, drc); run 12 ECO
   * - R52
     - Sign-off reads the divider register, which is clocked at the root
       by the skew schedule, as a port register (its path to
       ``cfg_clk_out`` through the cfg clock mux), so the port skew of
       run 11 read 416 ps at SS.
     - minor
     - The divider register is listed as a register clocked apart from
       the mean, with the schedule as its reason; it stays held to its
       schedule row by the project's own target check.
     - run 11 sign-off (clocks)
   * - R53
     - The ECO's held marker rounds end after a fixed number of rounds
       whether markers remain or not: in run 12 the last round ended with
       8 markers, the stage went on, and sign-off's lvs found 2 shorts on
       M2 between signal nets and cfg row gate clock nets.
     - serious
     - The corner spacing step of R51, which changed nothing that its
       check reads, gives way to a shorts step
       (flow/msl_top/eco_shorts.tcl): the router's rule check finds shorts
       between two nets, both nets are routed again with every other wire
       held, up to three rounds, and the stage stops when a short remains.
       Corner spacing errors are still counted in its log. On run 12's ECO
       database the check listed 2 such shorts (sign-off's 2) and one
       between an SRAM pin and its net, which sign-off does not report. In
       run 13's ECO the check found no short between nets (107 corner
       spacing errors), and sign-off's lvs passes.
     - run 13 ECO and sign-off
   * - R54
     - The cfg register tree of run 12 was clocked 136 ps later on the
       routed extraction than on the tree stage's estimate, while the
       gated cfg flops and the core registers were clocked 35 to 55 ps
       earlier (run 12's routed database before the ECO, SS, the same
       netlist read both ways). The cfg logic stands in the band above the
       partitions and in the channels between them; the tree builder's
       leaves joined flops of up to three channels and its branches ran
       across the partitions, whose layouts block the layers below M6,
       and the router took those nets around them: 2.5 times their
       half-perimeter of wire on the register tree, 400 um for 83 um on
       its first branch. Its latency balancing also put 100 delay buffers
       into the cfg tree.
     - serious
     - The tree stage builds the cfg tree itself (specification section
       13): SLVT trunk, band drivers, one buffer per group of one kind in
       one channel, leaves of 4 row gates or 10 flops, no net across a
       partition, groups settled to the latest within 12 ps. On run 12's
       placement the cfg registers then landed 16.6 ps before the core
       register mean with the divider at the root, against 94 ps after it
       in run 12. In run 13 the tree stage landed them 3.0 ps after the
       mean, the routed top 39.4 ps after it (target check); every
       crossing met setup and func hold met at every corner in sign-off,
       and the cfg insertion fell from 980.9 to 568.0 ps.
     - run 13 tree stage, routed top and sign-off
   * - R55
     - The cfg tree starts at the divider's output, and the synthesized
       SDFHx1 divider took about 80 ps from clock to QN at SS.
     - minor
     - The tree stage makes the divider an SDFHx4 in SLVT, and taps it on
       the root mux's output when the cfg registers land late even with
       the divider at the root.
     - run 13 tree stage
   * - R56
     - The trim of the skew schedule on the routed top
       (flow/msl_top/eco_trim.tcl) extracts the routed database, edits
       the pad and delay stages by measurement, and then routes the
       changed nets in the same session. On run 13 the database it wrote
       held over 10,000 shorts and as many errors of every other kind in
       the router's rule check (the check stops counting at 10,000 a
       kind), against 59 corner spacing errors and 3 shorts on the route's
       own database, read the same way. The ECO's own repair session is
       not extracted for this reason (run 09: after extraction the router
       took the whole top as unrouted). On run 12's routed database the
       step had ended without an error, and its database was not checked.
     - serious
     - The step is taken out of the ECO (``msl_top_ECO_BEFORE`` is empty),
       and run 13's ECO ran on the route's own database. The trim must be
       split as the ECO is: a measure session that extracts and decides
       the edits and writes them to a file, and an edit session, not
       extracted, that makes them and routes the changed nets. Its first
       measurement on run 13's routed top stands as a reading of the
       landing (cfg registers 39.7 ps after the core register mean; the
       24 pins within -15.9 to +11.0 ps of plan at SS). From run 14 the
       trim is split so (``ECO_BEFORE_STEP`` measure and edit). On run 13's
       route it planned 14 edits that took the worst of the 25 jobs from
       39.7 to 13.4 ps (cfg 11.8 ps after the core mean) and routed them
       clean, but the ECO's measurement that followed found 645 endpoints
       below the hold margin at FF in shift (214 without the trim), and
       the hold slack through the router inputs' hold cells fell by 44 ps
       in shift, so that fewer of them could be taken out (R57). The
       trim stays out of the ECO until the cfg mux's scan clock input is
       delayed by the difference between the modes.
     - run 13 ECO (rule check of the ECO's shorts step); run 14's second
       ECO (stopped after its measurement)
   * - R57
     - Run 13's sign-off misses are each made by the ECO's readings
       themselves, and the ECO does not act on them: setup at SS on the
       router inputs into ``u_tx_buffer0.block_q`` (three HB4xp67 of the
       tree stage's hold repair, 433 ps, against 123 ps of hold slack at
       FF), and at 14 endpoints with no hold cell (``cfg_rdata[2]``
       -60.5 ps through the status read mux, ``next_used_q[2]`` behind a
       spread row gate, the partitions' ``core_rst_n``); hold in shift at
       64 endpoints whose own setup slack leaves the endpoint stages no
       room (``crc_count``, +41 ps at SS); 56 data pins over the slew
       limit, most of them BUFx2 on 130 to 210 um nets; port-register
       leaves 3, 4 and 76 fed over 270 to 310 um of wire from a BUFx4
       (234 to 337 ps of input slew at SS, leaves 3 and 4 clocking their
       registers 39 and 46 ps after the port mean at TT); cfg row gates
       up to 117 um from their flops (256 ps of clock-pin slew at TT).
     - serious
     - The top's ECO gets readings of its own (flow/msl_top/eco_measure.tcl,
       one session a mode and corner on the ECO's extraction) and edits of
       its own (flow/msl_top/eco_edits.tcl, ``ECO_TCL``): hold cells that
       cost setup are taken out where hold at FF in both modes allows;
       the slow func session runs the resizer (sizing and threshold
       voltage only) for the endpoints without hold cells, and the repair
       takes its sizes; hold stages go after the register that starts a
       path whose endpoint has no room, within that register's own setup
       slack; port-leaf drivers with over 200 ps of slew at their leaf
       become BUFx12f. Five forms were stopped or dropped on the way (run
       14): row gates moved to or copied beside their flops shorted held
       wires over the gate cell's own M2 shapes, and the shorts step could
       not route them away; the resizer run in the repair session, on the
       extraction read back after the ECO's stages had changed nets,
       resized 2,512 cells for setup it took to be missing; in the
       measurement session its first size change crashed in the global
       router's callback until that session starts an incremental global
       route; a BUFx8 beside the far flops of slow row gates clocked them
       later (scan inputs -45.6 ps of hold at FF, 380 ps of slew at the
       buffer's input), and the held route shorted one such gate's net to
       a VSS strap in every round of the shorts step, which stopped the
       stage; and drivers of data nets over the slew limit, made stronger,
       had their nets routed again by the held route, which laid the 317 um
       net of ``ctl_spacing_q[4]`` to the eight partitions with 682 ps of
       wire delay (-265.5 ps of setup at SS), where the ECO's own repair on
       placement parasitics had buffered it before. Flops and clock gates,
       whose cells have M2 shapes, are not resized. Clock-pin slew at the
       spread row gates (closed by R65, run 19) and the data-pin slew
       (closed by R61, run 17) were left open here.
     - run 14 (ECO log, sign-off)
   * - R58
     - The router does not keep the corner-to-corner spacing rule (R51).
       On run 13's final database its rule check finds 107 such errors
       between signal nets, on M2 to M5: on adjacent tracks the end of
       one wire or via landing stops 0 to 9 nm short of or past the end
       of the next, and their facing corners stand 18 to 20 nm apart.
     - serious
     - The final stage of the top first patches them
       (flow/msl_top/route_corners.tcl with flow/msl_top/corner_patch.py):
       up to three rounds of the router's rule check, each followed by a
       patch that runs one of the two ends along its track 20 nm past the
       other, so that the two shapes run side by side at the tracks'
       spacing. The round with the fewest such errors that adds no short
       and no metal spacing error between nets is kept. On a copy of run
       13's final database the rounds left 43 and 31 (M2 and M3 only in
       the first round), with 13 more end-of-line errors between two
       nets. In run 14 the rounds took 170 errors on the ECO's database
       to 34 and 33; sign-off's routing check then found 4 corner spacing
       errors (run 13: 50) and the deck 4 (run 13: 40), and the routing
       check also reports the end-of-line keep-out (6) and end-of-line
       spacing (2) errors that patches made at two places, where the
       patched end meets another net's. What stays is where a corner
       belongs to a pin or via landing without a wire end along the
       track, which the patch does not find, and the patches' own
       end-of-line errors: the patch is to look ahead of the end it
       extends and take the other end where that one is blocked.
     - run 14 (final stage log, sign-off routing and drc)
   * - R59
     - In shift mode ``scan_clk`` reaches the cfg clock mux directly,
       without the divider's delay, so the cfg registers stand 92.7 ps
       earlier against the core registers at SS than in func (run 13's
       route: the cfg mux output 88.1 ps after the core mux output in
       func, 4.6 ps before it in shift). The cfg to core paths then missed
       hold at FF in shift alone (run 14: ``events_clear`` into
       ``irq_request`` -25.6 ps, cfg row registers into
       ``rtr_rxd_client``), and the routed trim of the skew schedule
       (R56), which lands cfg earlier, widened the gap.
     - serious
     - The trim gains a session of its own in shift mode
       (``ECO_BEFORE_STEP=shift``, on the measure session's extraction):
       it reads the gap between the two mux outputs in both modes and
       puts delay stages (``cfg_scan_delay_<k>``, BUFx2, the last one
       sized to land) between the scan clock's input buffer and the cfg
       mux's scan input, so that cfg stands against core in shift as in
       func. The forwarded clock ``cfg_clk_out``, whose source is the mux
       output, is left out of that session's constraints: with it the
       timer crashed once a stage went in ahead of the mux. The trim then
       runs ahead of the ECO again. Run 15: 5 stages, 93.2 ps for 92.7
       ps on the extraction; the trim took the cfg registers from +39.7
       to +11.8 ps of the core mean on the route's extraction (+13.5 ps on
       sign-off's, met), the ECO's readings found 25 endpoints below its
       hold margin (run 14: 214), and sign-off found no hold miss in
       either mode at any corner.
     - run 15 (ECO log, sign-off, target check)
   * - R60
     - Control bits from ``u_cfg_regs`` to the eight partitions
       (``ctl_spacing``, ``ctl_group``, ``oh_tx_mgmt``) run over 300 um
       from one driver each. The placement's repair estimated them at the
       mean layer's resistance, the router laid them on M2 and M3, and on
       run 14's route they reached the partition pins with up to 1.3 ns
       of slew at SS (``ctl_spacing_q[7]`` 603 ps of wire delay, -183.1
       ps in flat timing); sign-off's 59 data pins over the slew limit
       were on such nets.
     - serious
     - The ECO's edits buffer every net with a pin over 250 ps of slew at
       SS on its readings by the resizer's own repair (``repair_design``)
       with wire at M2's resistance and capacitance, a longest wire of 100
       um and every other net held as dont touch; cells with M2 shapes of
       their own that it sized are put back. Run 15: 227 nets, 154
       buffers; sign-off's data pins over the limit at SS from 59 to 18
       (worst 0.342 ns, on nets of 40 to 90 um from INVx1, BUFx2, OR4x1
       and flop outputs, which the estimate did not show), none at TT
       and FF; ``ctl_spacing[7]`` no longer misses setup; flat setup from
       -183.1 to -79.5 ps.
     - run 15 (ECO log, sign-off, flat timing)
   * - R61
     - The ECO measures the routed database once and makes every edit
       from that reading. Its own edits (hold cells taken out, resizer
       sizes, port-leaf drivers, new buffers) and its held route change
       the timing that it read, and in run 14 sign-off found hold misses
       that the reading had not shown (15 router inputs by up to 5.5 ps,
       4 scan inputs in func).
     - serious
     - The final stage measures the ECO's database again before it
       patches corners (flow/msl_top/eco_again_measure.tcl, one session a
       mode and corner on its own extraction; read on run 14's ECO
       database, its hold slack at the three worst endpoints matched
       sign-off's to 0.1 ps) and
       repairs it (flow/msl_top/eco_again.tcl): every endpoint below 6 ps
       of hold at SS or FF gets HB2xp67 stages ahead of it where its setup
       slack allows, else after the start of its worst path; the nets
       that the changes touch are routed with every other wire held, and
       the database is checked for shorts. Run 15: 49 endpoints, 51
       stages, hold met at every corner in sign-off. Run 16 (stopped, R63)
       tried the same step also taking the sizes of the slow func
       session's resizer for endpoints below 10 ps of setup, buffering
       nets over 300 ps of slew at SS beside their driver where its setup
       slack is 30 ps or more, and putting BUFx4 stages after a
       port-register leaf whose registers stand more than 30 ps before the
       core register mean (run 15: leaf 4 at 48.7 ps before it at SS, the
       port skew limit being 42.7 ps); its readings were made and its
       edits went in (27 nets, 2 leaves), but the stage did not finish.
       Those repairs are in the flow since run 17 (commit 568055b), which
       ran them on run 15's ECO: 5 cells resized, 24 nets buffered beside
       their driver, 2 stages each after port leaves 4 and 127, hold met
       at every corner (worst +0.2 ps, shift FF), no data pin over the
       slew limit and core port skew 29.2 ps at SS in sign-off.
     - run 15 (final stage log, sign-off); run 17 (sign-off)
   * - R62
     - The corner patches of R58 extend the first wire end that they find
       and keep the patches of the first round: in run 14 two patches ran
       into third nets (8 end-of-line errors in sign-off), and 4 corners
       at via landings were left because the check's box stood 9 nm
       inside the two ends, where no wire end met its edges.
     - serious
     - Each round now patches the ECO's database afresh from the first
       check's errors. Every error has its candidate ends in a fixed
       order, and one whose patch lies within 60 nm of an error that the
       first check did not have moves to its next candidate in the next
       round, or is left. An end up to 30 nm short of the box's edge is
       a candidate, and runs as far past the other edge as it stood short
       of its own. The round with the fewest corner and other errors
       between two nets, adding no short or metal spacing error, is kept.
       Run 15 (moved on for end-of-line and spacing errors only): 267
       errors on the ECO's database to 38, with 17 other errors between
       two nets (base 18); sign-off's routing check found 6 corner errors
       (M2 1, M3 2, M4 2, M7 1) and no end-of-line error, the deck 1
       (run 14: 4 and 8, deck 4); four of the six were made by patches and
       one lies on M7, outside the patched layers. Since run 17 (commit
       568055b) a patch also moves on for new corner errors, M6 and M7 are
       patched, and four rounds run: sign-off's routing check found 1
       corner error (M4) and the deck none.
     - run 15 (final stage log, sign-off routing and drc); run 17
   * - R63
     - Cfg row gates whose flops the placement spread drive them over long
       wires on M2 and M3: on run 15's route 8 gates, 34 far flops, up to
       117.8 um from the gate, clock-pin slew up to 256.2 ps at TT against
       60 ps (17 pins). The tree stage left them, and the ECO's leaf
       cloning takes only buffer leaves.
     - serious
     - Tried in run 16 and taken out of the flow again. The ECO moved the
       flops of such a gate that lie over 30 um from it behind a chain of
       BUFx4 from the gate to their centre, 40 um apart or less, and took
       the tree stage's non-default rule off the gate's net (8 gates, 34
       flops, 20 buffers). The legalizer put several chain buffers in the
       row under an SRAM's edge; the ECO's held route took 70 minutes
       (windows three times run 15's) and left a short between a chain's
       net and an SRAM and two metal spacing errors on row gates' clock
       nets. The moved flops were clocked later: the final stage's
       readings had 106 endpoints below its hold margin (scan inputs of
       the moved flops down to -60.7 ps at FF in shift) and
       ``next_used_q[2]``, launched by the far flop of
       ``g_map[0].g_row[20]`` behind three buffers, at -54.2 ps of setup
       (run 15: -11.6 ps). A final-stage repair that moved the chain's
       buffer 2 um clear of the SRAM and routed the ECO's marker nets
       again then left a short between two row gates' clock nets under
       the SRAM's corner, which two rounds of the shorts step did not
       remove, and the run was stopped there (its code is in the history,
       commits 46bf2a3 and ff4cd6b). ECO edit 5 moves or copies the gates
       instead (R65).
     - run 16 (ECO log, final stage log; stopped)
   * - R64
     - The partitions' ``core_rst_n`` misses setup at SS by up to 46.5 ps
       (runs 14 and 15): the synchronous core reset leaves
       ``u_clock_reset`` through an OR3 and an inverter that drive the core
       registers over the whole die and the partitions' pins; the OR3 sat
       by the partitions' band and the inverter 73 um north of it, where
       the top's branch leaves, so the partitions' branch ran north and
       back south, 110 ps from the OR3's output to the branch buffer above
       the partitions. The ECO's resizer, sizing only, did not close it.
     - serious
     - A final-stage edit that gives the partitions' branch an
       inverter of its own beside the OR3 (for the partition pins below
       10 ps of setup, the second buffer after the inverter on each pin's
       chain moves onto the copy; the top's branch keeps the inverter)
       took partition 7's pin from -46.5 to +24.9 ps and partition 0's
       from -32.6 to +39.2 ps at SS on run 15's ECO database with the new
       nets unannotated. It ran in run 16's final stage, which stopped
       before sign-off (R63), and is in the flow since run 17 (commit
       568055b), whose sign-off has no setup miss at a partition's
       ``core_rst_n``. Flat timing in shift then reads the removal check
       of partition 7's receive core reset synchronizer 41.8 ps worse
       (-105.1 ps at FF), a check that the partition's own constraints
       drop (an asynchronous reset into a synchronizer) and that the flat
       check applies because it leaves the partition's port exceptions to
       the top's constraints. Since commit 154fe56 the flat check applies
       the partition's port exceptions through each copy's pins, and the
       removal check is no longer among its misses (run 20: hold at FF in
       shift -0.8 ps at 1 endpoint, a scan input).
     - run 15's ECO database (timing session); run 16 (stopped); run 17
   * - R65
     - The cfg row gates that R63 names cannot be mended by buffering
       their long clock wires in the ECO: a buffer beside the far flops
       (run 14) left its own input slow, a chain from the gate (run 16)
       clocked the flops later and crowded an SRAM's edge. Six of the
       eight gates lie 50 to 100 um from all five of their flops, and the
       two others have near flops as well as far ones
       (``g_map[0].g_row[20]``: one flop 118 um away, 256.0 ps of
       clock-pin slew at TT in run 17, and the launch of run 17's one
       setup miss, ``next_used_q[2]`` at -11.8 ps, its clock arriving last
       of all cfg sinks, 545.9 ps at SS).
     - serious
     - ECO edit 5 (flow/msl_top/eco_edits.tcl): a gate whose flops all lie
       30 um or more from it moves beside them, and a gate with near
       flops too gets a copy beside its far flops, on the same enable and
       test enable; either takes its clock from the nearest leaf buffer of
       its own tree that drives clock gates (at most 6 pins on it), so
       that its flops are clocked as the gates on that leaf are. The site
       is a free one within 15 um of the flops' centre, 2 um or more from
       a macro, with no clock wire over it; each signal net whose M1 or M2
       wires or V1 or V2 vias lie over the site counts as 1 um of
       distance, and those nets are routed again with the gate in place
       (the shorts of R57 came from held wires over a moved gate's M2
       shapes). An enable driver left 30 um or more away drives the gate
       through a BUFx4 beside it. On run 17's trimmed database, in a
       session of the edit alone: six gates moved 51 to 96 um, two
       copied (row 20's copy 1.5 um from its far flop), sites 0.7 to 4.0
       um from the flops' centre with 0 to 3 nets over them; the
       placement check passes with every other cell locked. Run 18 moved
       the six and stopped in its final stage (R66). Run 19 moved six and
       copied two; its sign-off met the clocks (clock-pin slew 55.3 ps at
       TT, limit 60) and setup (+13.2 ps; run 17's miss at
       ``next_used_q[2]`` is gone), but the net from row 40's enable
       buffer to its copy shorted an SRAM's corner on M2 and M3, the cfg
       registers landed 15.6 ps after the core register mean (limit 15;
       run 17: 13.4), and the final stage had 82 endpoints below its hold
       margin to stage (run 17: 49). The short was removed by R68 in run
       20. The cfg landing (15.6 ps, limit 15) stays open in the pending
       list.
     - run 18, run 19 (ECO log, sign-off), run 20
   * - R66
     - The shorts step (flow/msl_top/eco_shorts.tcl, R53) checks the
       database with the router's rule check once a round in one session.
       In run 18's final stage its first check found a short on M2
       between a hold stage's input net and an SRAM data net; the held
       route of the two nets left no marker each round, and the checks of
       rounds 1 to 3 still found the same short, so the stage stopped.
       The database written after the last round, checked in a new
       session, has no short (0 shorts, 314 corner errors).
     - serious
     - Each check after the first now runs in a session of its own on the
       database written after the round's route (commit 3380190); the
       first stays in the step's session, so that a database whose first
       check finds no short (every ECO's so far) is unchanged. The new
       path was run once on run 18's written database with every check
       in a session of its own: 0 shorts, 314 corner errors, as the
       session's own check had counted.
     - run 18 (final stage log); run 19
   * - R67
     - The final stage's buffers beside the drivers of slow data nets
       (R61) speed their loads' data, and the stages of its hold repair,
       decided from its reading before those buffers, did not count it.
       Run 19's sign-off missed hold at FF at ``ctl_phy_q[39]`` (-2.8 ps
       in func, -8.1 ps in shift) and ``ctl_group_q[0]``: both are cfg to
       core crossings whose cfg register drives an INVx1 and a long net,
       which the stage had buffered (``again_slew_0``, ``again_slew_21``).
       The final stage's measure of the ECO's database reads these
       endpoints at 30.3 and 30.9 ps in func and 25.0 and 25.6 ps in
       shift; the buffers took 33 ps.
     - serious
     - The slew buffers are placed first; every endpoint at a buffered
       net's loads, or one cell further on, counts its hold readings 40
       ps lower (AGAIN_SLEW_HOLD_PS) when its stages are decided, and the
       measure records every endpoint below 50 ps of hold
       (AGAIN_HOLD_WINDOW) for this (commit 9fe0d03). On run 19's ECO
       database, in a session of the edit alone: 26 endpoints behind the
       26 buffers, 3 of them in the readings; the two crossings get 2
       stages each (84 endpoints staged against 81).
     - run 19 (sign-off); run 20
   * - R68
     - A net that the router leaves shorting a macro is routed again in
       the final stage along the same guides. In run 19 the ECO's held
       route, the final stage's and its three marker rounds each left
       ``eco_gate_enable_1_out`` (R65) shorting the SRAM
       ``u_tx_buffer1``'s south-west corner on M2 and M3: its global
       route came down the SRAM's west side and ran east along the gcell
       row that the SRAM's bottom edge cuts, and the router, which mends
       a marker only around it, kept that way round the corner. Neither
       of its cells lies within 2 um of the SRAM, so the final stage did
       not move one clear (R65).
     - serious
     - A net that a router's report names with a macro, and none of whose
       cells moved clear of it, is routed within the box of its cells and
       ports, grown by one gcell (AGAIN_BOX_GCELLS), as strips along each
       layer's direction from M2 to the top layer of its global route,
       with its M1 guides kept for pin access; in the final stage for the
       ECO's markers, and in its marker rounds for their own (commit
       9fe0d03). The held route of that net alone on run 19's ECO
       database: along its own guides, the same short (2 markers after
       12 iterations); with its guides grown by two gcells, a short
       against an SRAM data net at the same corner; within the box (47.3
       to 95.8 um by 110.6 to 115.1 um, below the SRAM), no marker after
       two iterations. A single box over all layers made the router stop
       with an internal error; the strips do not.
     - run 19 (sign-off, final stage log); run 20
   * - R69
     - The corner patches (R62) take only wire ends within 30 nm of the
       error's box. The M4 error between ``net15400`` and ``net9005`` at
       (270.701, 106.020) um in runs 17 and 19 has its two ends 36 and
       39 nm from the box, and was left with no candidate.
     - minor
     - An error with no end within 30 nm takes its ends within 45 nm
       (commit 9fe0d03); every other error keeps its candidates. On run
       19's final-stage database with run 19's choices, the patch runs
       ``net9005``'s M4 end west beside ``net15400``'s; the router's rule
       check of the patched database has 32 corner-spacing markers
       against the 33 of run 19's last round, that one gone, and the same
       markers of every other type.
     - run 19 (corner rounds); run 20
   * - R70
     - The partition's timing views, which the top's sign-off reads, hold
       one setup and one hold value at each input pin, computed with no
       input or clock transition and without the 5% derate. The top drives
       those pins with 11 to 335 ps of slew at SS. At the 3,024 input pins
       of the eight copies in run 20's top, flat timing reads setup at SS
       12 to 67 ps worse than the views on the core-side pins (33 ps at
       ``u_section7/core_rst_n``, view +13.2 ps against flat -19.7 ps)
       and 37 to 81 ps worse on the lane pins. In shift mode the views
       check the lane scan inputs against the lane clock pins, while
       ``scan_clk`` captures them through the partition's lane clock mux,
       132 to 559 ps later at FF.
     - serious
     - No fix in the views yet: changing them rebuilds the top. The flat
       timing check (``make check-flat``), which links the partition's
       netlist and parasitics into every copy, stands in at the boundary
       and keeps the misses open in the pending list. The top's own
       hand-off Liberty is written the same way, and the integration
       notes give the chip a margin for it.
     - run 20 (per-pin comparison of flat and view-based timing at all
       partition inputs, func at SS and FF, shift at FF)
   * - R71
     - The flat timing check read the flow's sequential libraries, whose
       clock gates keep the condition "(ENA) + (!ENA * SE)" on their
       gated-clock arcs. OpenSTA passes no edge through such an arc once
       SE is held at 1, so in shift mode 32,176 endpoints had no clock
       (24,696 inside the partitions), and the check passed over them.
     - serious
     - The check now reads copies of those libraries with that condition
       dropped from the gated-clock arcs, fails on any unconstrained
       endpoint, and in shift mode disables the D checks of every scan
       flop whose SE is held at 1 (34,371), because such a flop captures
       SI. Left in, those checks time lane data into the FIFO rows against
       ``scan_clk`` (528 false hold misses). On run 20 hold at FF in shift
       reads -0.8 ps (was -11.1 ps with the rows untimed) and setup at SS
       in shift +155.6 ps (was +179.5 ps). ``make
       check-flat-bad-coverage`` runs the shift session at FF with the
       flow's own libraries and must fail on coverage.
     - run 20 (``make check-flat``, ``make check-flat-bad-coverage``)
   * - R72
     - The shorts step (flow/msl_top/eco_shorts.tcl, R53 and R66) gave
       each of its rounds the same nets on the same guides, with the same
       wiring held around them. The router repeats itself at a fixed
       thread count, so a short that its first round left stayed through
       the others, and the top's final stage stopped with FLW-0893 (1
       short after the rounds) in a clean checkout of commit ``6812fa8``
       on two machines.
     - serious
     - Each round after the first frees more of the wiring around the
       shorts: round k also routes again every signal net with a wire
       shape within k um of a short's box on its layer or the layers
       next to it, and the guides of every net of the round get strips
       of each routing layer from M2 up over the short's box grown by k
       gcells. The first round is unchanged, and the stage still stops
       when a short remains after the last. Each short's box is in the
       step's log (FLW-0899). Not yet run on the top: the final stage of
       the clean checkout was not reached again (run 24).
     - ``make test-shorts`` on the flow's gcd design (run 24): a short
       removed in round 0, the wider rounds taken at once (183 nets
       within 2 um, short removed), and a short on a pin that no round
       can free, on which the step stops with FLW-0893; a 2 um round on
       the partition's routed database (run 24: short removed, 146 nets
       in 53 minutes at 2 threads, corner-spacing errors 15 to 50)
   * - R73
     - ``make signoff`` (scripts/signoff.sh) stopped at the first layout
       stage that failed, before any sign-off: with the top's final
       stage stopped, the partition, whose layout had ended, was neither
       signed off nor checked.
     - serious
     - Each level's layout, sign-off and own checks are steps of their
       own; a step whose inputs a failed step should have made is not
       run and counts as a failure with its reason, and the script exits
       non-zero when any step failed or was not run. The partition is
       laid out, signed off and checked before the top.
     - ``tests/flow/signoff_steps_test.sh`` in ``make ci`` (run 24): the
       script on stand-in tools with every call passing, with the top's
       layout failing and with the partition's failing; the earlier
       script fails its two failing cases
