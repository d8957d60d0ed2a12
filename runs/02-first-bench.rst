.. ===========================================================================
.. 02-first-bench.rst : first top-level bench run
.. ===========================================================================

Run 02: first top-level bench run
=================================

The bench's eleven runs were run with ``signoff run signoff/msl_top.toml
--only design,bench`` on the RTL of commit ``0e1d21e``. ``design`` passed
and six runs failed.

Five runs failed because the transmit lanes sent error blocks right after
a start when the router latency varied from 2 to 24 cycles. After a start
the path buffers are empty and a section began its lane as soon as it held
one word, so latency jitter starved it. Each transmit column now holds
the section's reads after a reset or flush until eight words (24 blocks)
have arrived, which covers the 22 cycles of latency spread with 14
cycles to spare (specification section 11.4).

``cfg_events`` failed because an EVENTS clear appeared to win over an
event in the same cycle. The status block gave the event priority, but in
simulation the cfg registers, clocked from the divider flop, sampled core
registers after they had updated on the same edge. The interrupt request
and the cfg reset release now step on the core edge between cfg edges,
which is also what the hardware does.

The table below gives the bench before and after the two fixes (commit
``58e5655``).

================== ================= =================
item               before            after
================== ================= =================
bench, msl_top     25 of 31 items    29 of 31 items
bench, msl_section 11 of 17 items    15 of 17 items
runs passing       5 of 11           9 of 11
================== ================= =================

The two runs still failing after the fixes (``reset_lanes``,
``reset_cfg_and_all``) were traced to the bench's own model of leftover
blocks after a lane reset and to its count of realignments.
