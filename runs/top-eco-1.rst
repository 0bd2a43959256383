top-eco-1: the top's ECO stage on run top-route-7
=================================================

``make top-eco TOP_CORES=8`` with the views, abstract and GDS of run partition-route-3: the partition's ECO stage (``flow/common/eco.tcl``) on the routed top, with the functional constraints, scan held off for setup, a 5 ps hold margin and the hold delay cells, and an incremental route. Stopped by hand in its second router attempt, for time and memory.

.. code-block:: text

   eco before, slow: setup -4.0 ps (tns -4.0), hold -6.0 ps (tns -7.1)
   eco before, fast: setup 280.8 ps (tns 0.0), hold -18.5 ps (tns -391.4)
   eco before: 1 setup and 174 hold endpoints fail
   eco repaired, changed nets estimated, slow: setup 1.7 ps (tns 0.0), hold 11.5 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: setup 280.8 ps (tns 0.0), hold 5.0 ps (tns 0.0)
   eco: legalisation with 1 free sites beside new cells passed
   eco: 750 cells added, 2 resized, 2 moved or resized, 0 removed
   eco: 0 of 1496 changed nets unrouted
   [INFO DRT-0199]   Number of violations = 1906.     (iteration 0, 20 minutes)
   [INFO DRT-0199]   Number of violations = 742.      (iteration 1)
   [ERROR DRT-1231] Pin u_result_return.g_queue\[1\].g_entry\[0\].stored\[26\]$_DFF_P_/SE does not have access point
   eco: detailed route 1 took 42.5 minutes
   eco: 1 nets without pin access unrouted: net12031

Diagnosis
---------

The repair closes every setup and hold endpoint on estimates for the changed nets, with 750 cells. The router fails at the top as at the partition: at the start of its third iteration, on the scan enable pin of a flop beside the change, whose net kept its wires. Unlike the partition's runs, no changed net had wires to remove ("0 of 1496"), so the nets whose pins the repair moved are routed with their old wires still on the database, which the router reads as violations; this was not yet read further. The routed top of run top-route-7 therefore stays the one that sign-off judges. Next: a whole route from the guides after the change, as the partition's stage now does (78 minutes at the top).
