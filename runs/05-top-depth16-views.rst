.. ===========================================================================
.. 05-top-depth16-views.rst : top placed with the depth-16 partition views
.. ===========================================================================

Run 05: top placed with the depth-16 partition's views
======================================================

Run 03 placed the top with the views of the depth-8 partition of run 01.
Here the partition of commit ``55341b1`` (``LANE_FIFO_DEPTH`` 16, placed
as in run 03) was written as placed views, one corner a session, and the
top was synthesized and placed with them at SS with ideal clocks and 8
threads. The partitions are now 34.56 x 99.36 um, 10.66 um apart, and the
top's core is 393.77 x 233.28 um.

The first placement with these views missed on core:

.. code-block:: text

   core_clk     setup     -61.7 ps
   Startpoint: u_status.mgmt_q[1][2]$_SDFFCE_PN0P_
   Endpoint: u_status.irq_request$_SDFFE_PN0N_

The path ran from RX_MGMT through the 16-bit compares of the eight
sections, the EVENTS update and the IRQ_ENABLE mask into the interrupt
request, 18 levels that run 03's placement had happened to keep short.
The compare is now registered (commit ``9178d97``), so MGMT_RECEIVED is
set one core cycle later, and both benches still pass. The second
placement gave the figures below.

================== ============== ==============
figure             first          second
================== ============== ==============
core_clk setup     -61.7 ps       +9.0 ps
cfg_clk setup      -16.9 ps       +38.1 ps
worst lane setup   n/r            +252.3 ps
placed cells       33,255         32,859
SLVT               2.4%           3.3%
================== ============== ==============

The worst core path now starts at the registered compare and ends at the
interrupt request. The views come from the placed partition with
estimated parasitics, and the partition's core insertion is not yet in
them, so these figures are an estimate until the routed views exist.
