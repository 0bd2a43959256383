partition-eco-6: ECO stage with a free site beside each new cell
================================================================

``make partition-eco NUM_CORES=6`` on the routed database of run partition-route-3, with the stage's legalisation giving every new cell one free site on each side (``set_placement_padding -instances``, reset before fill). Stopped by hand in the router's first iteration, to free the memory for the top's detailed route.

Cause tried
-----------

Run partition-eco-5 ended every router attempt on DRT-1231 at a pin beside the new cells, and its first router iteration left 151 M1 spacing violations, on a layer that the partition does not route. The guess was that new cells abutting routed neighbours crowd the neighbours' M1 via landings.

Figures
-------

.. code-block:: text

   eco repaired, changed nets estimated, slow: setup -2.4 ps (tns -2.4), hold 9.8 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: setup 164.9 ps (tns 0.0), hold 5.0 ps (tns 0.0)
   eco: legalisation with 1 free sites beside new cells passed
   eco: 571 cells added, 1 resized, 1 moved or resized, 0 removed
   eco: 571 of 1142 changed nets unrouted
   [INFO DRT-0199]   Number of violations = 1458.     (iteration 0; run partition-eco-5: 1,432)
   Metal Spacing      149    355 ...                  (M1, M2; run partition-eco-5: 151, 352)

Diagnosis
---------

The free sites removed none of the M1 spacing violations (149 against 151), so abutment is not their cause. The stage now keeps the padding and, with ``ECO_REROUTE_ALL`` (the default), takes the wires off every signal net after the incremental global route and routes the whole partition again from its guides, so that pin access starts afresh on the patched placement; this costs one whole detailed route (78 minutes and 34 GB in run partition-route-3) and has not yet been run.
