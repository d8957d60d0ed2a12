.. ===========================================================================
.. 24-shorts-rounds.rst : the shorts step's wider rounds and the sign-off steps
.. ===========================================================================

Run 24: the shorts step's wider rounds and the sign-off script's steps
======================================================================

``make signoff`` in a clean checkout of commit ``6812fa8`` stopped in the
top's final stage on two machines: the shorts step
(``flow/msl_top/eco_shorts.tcl``) ended its rounds with one short between
signal nets (FLW-0893), and the sign-off script then stopped before any
sign-off, the partition's included. Two faults lay behind it (review R72
and R73):

- Every round of the shorts step routed the same nets again on the same
  guides, with the same wiring held around them, and the router repeats
  itself at a fixed thread count; a short that the first round left
  stayed through the others.
- ``scripts/signoff.sh`` stopped at the first failed layout stage.

This run holds the changes for both, the tests of each, and an attempt to
reach the top's final stage again from an empty build folder.

Changes
-------

- ``flow/msl_top/eco_shorts.tcl``: round 0 is as before (the nets of the
  shorts and of the last held route's markers, on their own guides).
  Round k > 0 also routes again every signal net with a wire shape within
  k um (``SHORTS_NEAR_UM``, 1 um) of a short's box on the short's layer or
  the layers next to it, and every net of the round gets, around each
  short that its guides reach, guide strips of each routing layer from M2
  up over the short's box grown by k gcells. The step still stops with
  FLW-0893 when a short remains after round 3's check. Each short's layer
  and box is logged (FLW-0899), and an error of the router's report
  without its box stops the step (FLW-0897). ``SHORTS_FIRST_ROUND`` sets
  the width of the first round, for the test below.
- ``scripts/signoff.sh``: each level's layout, sign-off and own checks
  are steps; a step whose inputs a failed step should have made is not
  run and counts as a failure with its reason. The partition is laid
  out, signed off and checked before the top.
- ``tests/flow/shorts_test.sh`` (``make test-shorts``) and
  ``tests/flow/shorts_inject.tcl``; ``tests/flow/signoff_steps_test.sh``,
  now a step of ``make ci``.

The shorts step on a small design
---------------------------------

``make test-shorts NUM_CORES=2`` (13:38 to 13:59): the flow's gcd design
on asap7 through its detailed route, then three databases made from it.

.. code-block:: text

   wire: an M2 piece of net _000_ laid over net _001_'s segment
   [INFO FLW-0894] Rule check 0: 1 shorts between signal nets, on 2 nets; 1 corner spacing errors between signal nets; 3 s.
   [INFO FLW-0899] Short on M2 at (3.055 3.690) to (3.551 3.708) um.
   [INFO FLW-0940] Held route of 2 changed nets: 2 wires copied back after 17.1 s, 0 markers (0 on changed nets) ...
   [INFO FLW-0894] Rule check 1: 0 shorts between signal nets, on 0 nets; 1 corner spacing errors between signal nets; 3 s.

   wide: the same database, SHORTS_FIRST_ROUND=2
   [INFO FLW-0892] Short round 0: 2 nets of the shorts and of the last markers, 183 nets within 2.0 um, guides grown by 2 gcells around the shorts.
   [INFO FLW-0940] Held route of 185 changed nets: 185 wires copied back after 207.9 s, 0 markers (0 on changed nets) ...
   [INFO FLW-0890] Short round 0: guides of 178 of 185 nets grown around the shorts.
   [INFO FLW-0894] Rule check 1: 0 shorts between signal nets, on 0 nets; 6 corner spacing errors between signal nets; 3 s.

   blocked: net _000_ made special with an M2 shape over cell _271_'s pins
   [INFO FLW-0894] Rule check 0: 3 shorts between signal nets, on 3 nets; 1 corner spacing errors between signal nets; 3 s.
   [INFO FLW-0894] Rule check 1: 1 shorts between signal nets, on 1 nets; 5 corner spacing errors between signal nets; 4 s.
   [INFO FLW-0892] Short round 1: 1 nets of the shorts and of the last markers, 52 nets within 1.0 um, guides grown by 1 gcells around the shorts.
   [INFO FLW-0894] Rule check 2: 2 shorts between signal nets, on 2 nets; 7 corner spacing errors between signal nets; 4 s.
   [INFO FLW-0892] Short round 2: 4 nets of the shorts and of the last markers, 151 nets within 2.0 um, guides grown by 2 gcells around the shorts.
   [INFO FLW-0894] Rule check 3: 3 shorts between signal nets, on 3 nets; 8 corner spacing errors between signal nets; 3 s.
   [ERROR FLW-0893] 3 shorts between signal nets remain after the rounds, ...

All three cases end as they must (the test prints ``PASS`` for each and
exits 0). The blocked case is the bad input on which the step is seen to
fail. The wider rounds raise the corner-spacing errors (1 to 6 in the wide
case), which the final stage's corner patches after the step are for.

The same wide round on the partition's routed database (run 24's
rebuild, ``5_3_fillcell.odb``, with a piece of M2 of ``_00000_`` laid
over ``_00001_`` by the same injection), ``SHORTS_FIRST_ROUND=2`` at 2
threads beside the partition's ECO at 14 (15:01 to 15:59):

.. code-block:: text

   [INFO FLW-0894] Rule check 0: 1 shorts between signal nets, on 2 nets; 15 corner spacing errors between signal nets; 328 s.
   [INFO FLW-0892] Short round 0: 2 nets of the shorts and of the last markers, 144 nets within 2.0 um, guides grown by 2 gcells around the shorts.
   scratch: [INFO FLW-0926] 13293 routed nets held as 148238 special shapes in a window of 2571 um2, 9043 cells and 2508 supply shapes outside it removed, 146 changed nets to route.
   [INFO FLW-0940] Held route of 146 changed nets: 146 wires copied back after 3171.3 s, 8 markers (8 on changed nets) ...
   [INFO FLW-0891] Short round 0: 8 markers of the held route between two nets, on 3 nets.
   [INFO FLW-0894] Rule check 1: 0 shorts between signal nets, on 0 nets; 50 corner spacing errors between signal nets; 264 s.

The short is gone, but the window of the held route covers 2,571 of the
partition's 3,434 um2, since the near nets' own guides reach far from the
short, and its router took 10 iterations (398 violations after the first,
8 after the last). The corner-spacing errors rose from 15 to 50. On the
top, a round that widens by 2 um can therefore cost tens of minutes and
leave tens of corner-spacing errors more for the final stage's corner
patches; neither has been measured there.

The sign-off script's steps
---------------------------

``tests/flow/signoff_steps_test.sh`` runs the script with stand-ins for
``make`` and ``signoff``: with every call passing it exits 0; with the
top's final stage failing it exits non-zero after signing off and
checking the partition and without calling the top's sign-off, scan or
flat checks; with the partition's views failing it exits non-zero
without calling any sign-off or the top's layout. The same test on the
script of commit ``6812fa8`` fails its two failing cases.

The top's final stage from an empty build folder
------------------------------------------------

The build folder was empty at the start. The chain of ``make signoff``'s
layout stages at its thread counts began at 13:11 from commit
``6812fa8``: ``make route-section NUM_CORES=8`` took 13:11 to 14:24 (73
minutes, against 25 in run 23; its detailed route 13 to 19 minutes an
iteration), and ``make views-section NUM_CORES=14`` began at 14:24 and
had not ended when this record was written. On this machine (15 cores,
Intel Xeon at 2.00 GHz) the top's router alone (8,403 s in run 23) would
outlast the session, so the top's final stage, where the short lay, was
not reached again, and the new rounds have not run on the top.

CI: ``.ci/run`` in a fresh clone of commit ``22b9d69`` with an empty
HOME, on seven cores beside the partition's layout (14:21 to 14:48):
``ci: 6 passed, 0 failed``.

Not done
--------

- The shorts step's new rounds on the top's final-stage database; the
  top's final stage, sign-off and own checks on the mended RTL (run 23's
  open items stay open).
- ``make signoff`` as a whole with the new script; only its steps on
  stand-in tools were run.
