.. ===========================================================================
.. 09-top-diagnosis-eco-trial.rst : top misses read, ECO trial, next build
.. ===========================================================================

Run 09: the top's misses read, an ECO trial and the flow for the next build
===========================================================================

Run 08 left the top with a GDS and a whole sign-off run that ended
``SIGNOFF FAIL msl_top``. This run read the failing paths and clock trees
of that routed top (one corner a session, on sign-off's extracted
parasitics), tried the fixes that need no new placement as a routed
database ECO, and put those that need one into the flow for the next
build. It did not produce a new sign-off run of the top.

Causes
------

Sessions on run 08's final database, one mode and corner each, with
sign-off's SPEF, grouped the failing endpoints by clock pair:

============ ======= ===================== ============ ==========================================
mode, corner check   clocks                worst (ps)   main group
============ ======= ===================== ============ ==========================================
func, SS     setup   core_clk to cfg_clk   -210.5       status and counter reads into cfg_rdata
func, SS     setup   core_clk              -195.5       scan_out ports, rtr_txd_data into tx buffers
func, FF     hold    cfg_clk to core_clk   -128.1       cfg registers into core copies (oh_tx_mgmt_q)
func, FF     hold    core_clk              -63.1        rtr_txd_data into tx buffers, SRAM inputs
shift, SS    hold    scan_clk              -383.6       cfg inputs and status reads into u_cfg_regs
============ ======= ===================== ============ ==========================================

- In shift mode, scan_clk reached the cfg clock mux about 400 ps after the
  core clock mux: the repair had buffered scan_clk as data towards the
  partitions, and the cfg mux, 3 um from the core mux, was left at the end
  of that chain (wire15424, place11434, wire15394, wire15393). Review R31.
- In func mode, the cfg tree leads the core register tree by about 150 ps
  at the crossings. The same crossing holds both misses: the readback path
  from ``u_status`` to ``cfg_rdata`` is long (about 760 ps of logic and wire
  at SS) and the copies into the core are short, so no clock offset mends
  both. This stays open.
- The core port registers spread over 171 ps (203 of 1,141 more than
  42.7 ps from the mean). 197 of them hang on one register tree branch
  whose nets the router detoured (363 um of wire for pins 78 um apart), and
  91 were already over on the tree's placement parasitics. The same
  spread makes the rtr_txd_data ports miss hold at one tx buffer and setup
  at another. Review R33.
- 266 clock pins were over 60 ps of slew at TT, on 33 leaves: leaf nets
  with segments of up to 651 ohm after routing (clknet_leaf_93: 250 ps).
- Gate-level simulation from the all-ones start: the divider's stop
  registers have no reset, and from power-up the stop can hold cfg_clk
  high, so the core took the cfg domain's power-up strobes. Review R30.
- rtl: synthesis read the eight-entry register arrays as memories and
  widened them (``mgmt_q`` 8x16 as 2x64), so 252 flops of the final
  netlist carry other elements' names; the synthesized netlist is proved
  equal register by register.
- Flat timing: the receive lane budgets count from three different points
  in the flow, the top's sign-off and flat timing, and the top's flow gave
  each receive lane input seven HB4xp67 stages. Review R32.

Flat timing and the top's targets
---------------------------------

The flat scripts stopped on 2,909 drivers without a SPEF net, all without
a load (dummy clock loads, unread SRAM outputs, tie cells and inputs).
They now count those in a note and fail on a loaded one
(``make check-flat-bad``: "FAIL parasitics: 1 loaded drivers without a net
in the SPEF files, u_rx_buffer0.u_sram.u_ram/rd_out[40]"). On run 08's top:

======================================== ================= ========
figure                                   measured          limit
======================================== ================= ========
setup, func, SS (flat)                   -255.0 ps, 7,842  0
hold, func, FF (flat)                    -128.1 ps, 843    0
setup, shift, SS (flat)                  +66.7 ps          0
hold, shift, FF (flat)                   -195.3 ps, 473    0
core skew across the hierarchy           602.9 ps          100 ps
same, without the root registers         231.2 ps          100 ps
core insertion                           655.8 ps          595 ps
cfg insertion                            670.6 ps          715 ps
lane skew, tx and rx                     7.5 and 11.2 ps   80 ps
scheduled pins, worst                    77.6 ps           15 ps
hold buffers                             14.34%            10%
======================================== ================= ========

Configuration
-------------

The top's configuration gained the entries that run 08 found missing:
constant outputs and unread inputs with their reasons, the lane and core
reset crossings into the partitions, the partitions' scan inputs as
inserted, the func scan port budgets, and lane clocks at the scan period
in shift. ``signoff run signoff/msl_top.toml --only
structure,crossings,equiv,rtl,sdc,constrained`` on run 08's build passed
every item of structure, crossings, equiv, sdc and constrained.

ECO trial on the routed top
---------------------------

The ECO stage gained an edit step ahead of its measurement (commit
``6da89a7``): the cfg mux's scan input onto the core mux's scan clock net,
the divider's reset inputs onto the synchronizers, and a leaf buffer for
clock pins over 50 ps of slew at TT (481 pins, 33 leaves).

.. code-block:: text

   [INFO FLW-0997] 33 leaf buffers cloned for clock slew.
   [INFO FLW-0994] Moved 2 gate inputs onto the reset synchronizer outputs.
   [INFO FLW-0972] cfg clock mux scan input moved from net15363 to net15395.
   [INFO FLW-0988] 33 new or resized cells after the repair.
   [INFO FLW-0989] Wires of 54 nets destroyed for routing.

The first attempt extracted the database in the edit session itself, and
the detailed router then found 1,041,731 violations at 30% of its first
iteration (a fresh route of the whole top had 3,465 at that point), so
the extraction moved to a session of its own. The second attempt routed
cleanly but slowly: every iteration walked the whole die.

======== ============ ===========
iteration violations  minutes
======== ============ ===========
0        2,827        38.6
1        1,447        34.4
2        stopped      6.1
======== ============ ===========

The third iteration stopped with an error on a net that the ECO had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tx_buffer0.g_entry\[2\].entry_q\[53\]$_DFF_P_/SE does not have access point

The route step of the ECO now destroys the wires of the nets that such an
error names and routes again, up to three times. This was not tried on
the top. Since the measured repair round would have needed another route
of this length, the edits moved to
the repair after global routing (``flow/msl_top/global_route.tcl``), where
the flow's own detailed route takes them, and the ECO stage became one
measured round again: clock-slew leaves, port stages, and stages ahead of
endpoints below 3 ps of hold slack as far as their setup slack allows (the
scan inputs left to the shift session). The endpoint step was tried on the
partition's routed database with a 15 ps margin: 3,374 stages at 3,371
endpoints, none short of its setup slack, and 2,072 of those endpoints
were scan inputs in func mode, which is why they are now left to shift.

Tree stage trial
----------------

The port registers now get leaves of their own at the tree stage
(``flow/msl_top/clock_schedule.tcl``), each with a driver beside the
nearest register tree buffer that leads the mean by 40 ps, padded to the
register mean. On run 08's placement:

.. code-block:: text

   [INFO FLW-0906] 1227 port registers on 89 leaves of their own, 4 emptied leaves removed; before delay stages they arrive from 395.2 to 552.5 ps.
   [INFO FLW-0907] Port registers at 509.2 to 552.5 ps, 0 more than 42.7 ps from the register mean 524.3 ps.

A first version tapped the leaves on the tree buffers directly; the long
leaf wires loaded the tree, the register mean moved from 520.6 to 590.6 ps
and 547 port registers were over. The detour of the routed branch is not
addressed yet.

Next build
----------

The next build was started with ``make cts-top NUM_CORES=8`` on the
committed flow. The changes to the ECO stage reran the partition's ECO, at
the 8 threads of run 08: it added the same 111 stages at 109 ports, routed
to 0 markers, and wrote a routed database bit for bit equal to run 08's
(``5_route.odb``, md5 ``59494a44``). Its GDS has the same geometry as run
08's (klayout ``LayoutDiff``; the files differ only in their dates), so
the partition's sign-off of run 08 stands. The views were then written
again with ideal lane clocks, and the top went on from synthesis of the
mended RTL through its tree stage (stopped there with this session):

.. code-block:: text

   [INFO FLW-0906] 1221 port registers on 87 leaves of their own, 2 emptied leaves removed; before delay stages they arrive from 401.1 to 556.1 ps.
   [INFO FLW-0907] Port registers at 496.0 to 556.5 ps, 17 more than 42.7 ps from the register mean 512.3 ps.
   [INFO FLW-0952] Added 777 hold stages at input ports.
   [INFO RSZ-0032] Inserted 3701 hold buffers.

========================================= ============ ============
tree stage, placement parasitics          run 08       next build
========================================= ============ ============
port registers over 42.7 ps from the mean 91           17
port hold stages                          4,164        777
hold buffers after the tree               3,427        3,701
scheduled pins, worst miss of plan        3.3 ps       2.3 ps
setup after the repair, SS                n/r          -123.0 ps, 2 endpoints
========================================= ============ ============

The port stages fell with the views written with ideal lane clocks. The
17 late port registers lie in groups for which no earlier tree buffer was
found, and the two setup endpoints are the core reset synchronizer's,
whose paths the edits after global routing shorten.

Not done
--------

The top of the next build was not routed, and the top has no new sign-off
run: its figures in the README remain those of run 08. The RTL change of review R30 and the
synthesis setting for the register arrays reach the layout only with the
next build.
