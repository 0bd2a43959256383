partition-route-5: the denser grid with hold repaired to 5 ps at global route (failed at global route)
=====================================================================================================

``make do-5_1_grt FLOW_VARIANT=route5 NUM_CORES=4`` in ORFS on the tree database of run partition-route-4 (grid at 2.7 um, register file straps at 1.2 um, clock gate balance), with the hold target at global route back at 5 ps, to tell the grid from the hold buffer count as the cause of run partition-route-4's failure. 18:22 to 19:42, beside the top's detailed route.

.. code-block:: text

   Took 656 seconds: pin_access
   Total          2663248       1020635           38.32%             0 /  0 /  0
       final |       1 |     399 |      176 |     13 |    64 |    +0.1% |    6.178 | ... |      1 | u_control/g_buffer\[3\].u_gate.u_icg/ENA
   hold fix: round 1, 1713 buffers
   hold fix: round 2, 72 buffers
   worst slack min 5.00
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 1:19:56[h:]min:sec.

The first global route and the setup repair were the same as in run partition-route-4 (no overflow; +6.2 ps at SS with one endpoint inside the 10 ps margin). Hold to 5 ps took 1,785 buffers, fewer than the 2,710 of run partition-route-3, and the route of the repaired nets still failed after its extra iterations, where run partition-route-3 took 70 seconds on the old grid.

Diagnosis and fix
-----------------

The denser grid, not the hold buffers, stops the incremental route: its M2-M5 via stacks at every 2.7 um take M3 and M4 resource where the repaired nets must be routed again. The grid was put back to the one routed in run partition-route-3 (M5 and M6 at 5.4 um, doubled over the lanes and above the register file row, file straps at 2.4 um), so the committed flow is one that routes, and the IR drop stays open. A next grid should add metal only where the drop is, over the register file row and the clock buffer clusters, and be judged at the incremental route after the repair.
