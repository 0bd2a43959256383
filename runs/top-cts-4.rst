top-cts-4: top clock tree with hold left to the own pass
========================================================

``make top-cts TOP_CORES=8`` on the placed database of run top-cts-3, with the tree step's hook changed as that run called for: ``repair_timing`` repairs setup only, and hold is left to the own pass (``flow/jodhpur_rtu/post_cts.tcl``).

.. code-block:: text

       final |      57 |     243 |       28 |      3 |    12 |    +0.0% |    1.131 | ... | u_node_cache.u_miss_unit.g_mshr\[2\].u_waiting_gate.u_icg/ENA
   hold fix: round 1, 7535 buffers
   hold fix: round 2, 4081 buffers
   ...
   hold fix: round 11, 13 buffers
   hold fix: round 12, 2 buffers
   worst slack min 2.53
   total displacement      74311.7 u
   delta HPWL                    6 %
   Elapsed time: 12:08.29

The tree step ends with setup +1.1 ps at SS and hold +2.5 ps (placement estimates, before legalisation), after 18,659 hold buffers in twelve rounds, about twice the 9,494 of run top-cts-2 on the earlier views. Legalising them moved cells by up to 25.9 um and lengthened the wires by 6%. The stock final report of the stage reads the flow's own constraints with ideal port budgets, not the functional constraints that the hook reads, and its figures (-375.6 ps from an input port) are not the stage's result.

Why the hold load doubled is not yet read: the worst misses before the pass were scan inputs in the miss unit (-126 ps), shift paths between neighbours on differently gated branches, as in run top-cts-2.
