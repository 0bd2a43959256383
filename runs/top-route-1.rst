top-route-1: top global route with upper layers opened, first detailed-route pass
===================================================================================

Global route and a first detailed-route pass of ``jodhpur_rtu`` from the clock-tree database of run top-cts-1 (the partition known by its clock-tree views), on the flow of commit d62108b, with six threads (``make top-groute``, then ``make top-route``).

Global route
------------

After the tree, top-cts-1 left about 200 overflow on 204 horizontal edges, all in the middle of the strip (x 160 to 220 um, y 140 to 240 um): edges of capacity 6 over the node RAMs, where M6 is the only horizontal layer the RAMs leave free, and edges of 16 to 23 tracks beside them. The platform reserves 25% of every layer. This run reserves 25% of M2 and M3, 15% of M4, M5 and M7, and 5% of M6, set before global routing only.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 6/30
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1083405        261834           24.17%             0 /  0 /  0
   M3             1387730        287085           20.69%             0 /  0 /  0
   M4             1173163        293704           25.04%             0 /  0 /  0
   M5             1220597        197226           16.16%             0 /  0 /  0
   M6              966092        235437           24.37%             0 /  0 /  0
   M7              862552         32168            3.73%             0 /  0 /  0
   Total          6693539       1307454           19.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 861179 um
   Elapsed time: 19:13.20[h:]min:sec.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-1
     - top-route-1
   * - overflow
     - 217 at 204 edges after 25 rip-up iterations
     - 0 after 6
   * - global route time
     - stopped after about 2 hours
     - 19 minutes

Detailed route
--------------

The first attempt was ended by the kernel's out-of-memory killer 30 minutes in (13.5 GB at the time, beside the partition's detailed route at 31 GB and another job), and was started again alone beside the partition. Its first pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23655.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                2      1   2167     87    536      8    535     34    183     18    242      5      5
   eolKeepOut           0      0   6870      0    799      0    775      0    117      0     33      0      0
   [INFO DRT-0267] cpu time = 05:46:39, elapsed time = 01:01:07, memory = 14014.91 (MB), peak = 15561.12 (MB)

The route was then stopped on purpose. The routed partition's abstract (run partition-route-2) obstructs M1 to M6 from 0.355 um of its west and south edges, where the clock-tree abstract that this database was built on left the outer 2.16 um free, so top wires routed there would short to the partition's own. The top is to be placed, given its tree and routed again on the routed partition's views, which also carry the final clock latency (the clock-tree view's latency is higher than the routed block's, so a top balanced to it would miss hold on the final views).
