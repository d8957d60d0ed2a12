.. ===========================================================================
.. flow_budgets.rst : partition port budgets
.. ===========================================================================

11.2 Partition port budgets
---------------------------

The partition is implemented and signed off on its own, so each of its
ports carries a budget that stands for the top's share of the path. A
budget is an external delay, counted from the mean arrival of the
partition's own registers on the port's clock. The partition keeps the
rest of the period less the setup uncertainty. Both levels close together
when the top delivers every input within its budget and takes every output
no earlier than its budget. Every partition output is driven by a register,
so the top's share of an output path starts at a clock-to-output of about
60 ps in the partition.

The top's share of each path is derived from its parts at the SS corner
with the late derate, as listed below. The SRAM has a typical view only,
so its own delays carry the 10% derate.

============================== ============================================ ========
path at the top                parts                                        delay
============================== ============================================ ========
SRAM read to ``txb_data``      SRAM clock scheduled 60 ps early, clock to   about
                               output 218 ps (240 ps derated), column       240 ps
                               channel and over-the-SRAM route to the
                               partition edge with one repeater (60 ps)
top register to a core input   clock to output (60 ps), route from the      about
(``txb_valid``, ``ctl_``,      column or the north band, up to 150 um with  210 ps
``oh_tx_mgmt``, reset)         repeaters (150 ps)
``rxb_`` output to the SRAM    route to the upper SRAM's ``wd_in`` pins     about
                               (80 ps), SRAM setup 50 ps (55 ps derated),   195 ps
                               SRAM clock 60 ps early
core output to a top register  route to the column or the north band        about
(``txb_req``, ``oh_rx_``,      (150 ps), setup (20 ps)                      170 ps
``sts_``)
lane port at the top's south   the top's budget of 35% (448 ps), port       486 ps
edge to the partition pin      buffer and a few microns of wire (38 ps)
============================== ============================================ ========

The budgets below keep at least 150 ps of the core period for the top on
every core path, which covers the clock skew between the levels and the
repeaters that the top adds on long wires. The read data gets the largest
budget, because the SRAM's slow clock to output is the top's share.

============================= ========= ============ ============ ===========
ports                         clock     input delay  output delay share of
                                        (ps)         (ps)         period
============================= ========= ============ ============ ===========
``txb_data``                  core_clk  512.0                     60%
``txb_valid``, ``oh_tx_mgmt``, core_clk  384.0                     45%
``ctl_``, ``core_rst_n``,
``scan_in[0]``
``rxb_wr``, ``rxb_data``      core_clk               427.0        50%
``txb_req``, ``oh_rx_``,      core_clk               384.0        45%
``sts_``, ``scan_out[0]``
``lane_tx_data``,             tx_clk                 486.0        38%
``scan_out[1]``
``scan_in[1]``                tx_clk    486.0                     38%
``lane_rx_data``,             rx_clk    486.0                     38%
``scan_in[2]``
``scan_out[2]``               rx_clk                 486.0        38%
============================= ========= ============ ============ ===========

Every input and output has a minimum delay of 0 ps, so that hold is
checked at the partition against the earliest arrival that the top can
produce. The lane resets ``tx_rst_n`` and ``rx_rst_n`` are asynchronous
and reach only reset synchronizers. They are bounded to one core period
from the port, with no hold check. The core reset ``core_rst_n`` also
clears the lane reset synchronizers asynchronously, and that path is
bounded in the same way. The partition's timing view keeps only a setup
check of ``core_rst_n`` against each lane clock, so the top bounds the
path through that pin to the lane clocks itself.

In shift mode every port is timed on the scan clock that reaches it, with
input and output delays of 2000 ps (40% of the 5 ns period). Core ports
and ``scan_in[0]`` and ``scan_out[0]`` are timed on ``core_clk``, which
the top drives from its scan clock mux in that mode, and lane ports and
the lane chains' scan ports on ``scan_clk``.
