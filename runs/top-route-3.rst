top-route-3: top global route on the routed partition's views of run partition-route-3
======================================================================================

``make top-groute TOP_CORES=8`` on the database of run top-cts-4 (flow of commit 4fa44bb), layer adjustments and the repair hook as in run top-route-2.

.. code-block:: text

   Took 173 seconds: pin_access
   M2             1002550        256953           25.63%             0 /  0 /  0
   M4             1099859        305679           27.79%             0 /  0 /  0
   M6              921725        239579           25.99%             0 /  0 /  0
   Total          6288229       1335863           21.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 877244 um
       final |       1 |     177 |       39 |      1 |    27 |    +0.0% |  -38.432 |   -28668.7 |      -43.5 |      2 | u_node_cache.g_bank\[0\].u_tag_ram.u_macro/wd_in[2]
   hold fix: round 1, 1595 buffers
   hold fix: round 2, 212 buffers
   hold fix: round 3, 32 buffers
   hold fix: round 4, 12 buffers
   hold fix: round 5, 1 buffers
   grt repair, slow: setup -21.7 ps, hold 14.8 ps
   grt repair, fast: setup 247.9 ps, hold 0.7 ps
   grt repair: 7 setup and 0 hold endpoints fail
   5_1_grt                         1616           3169

No overflow, before or after the repair; the map (``doc/images/jodhpur_rtu_congestion.png``) has the strip's centre between the inner node banks as its hottest part, as in run top-route-2. On global-route parasitics the repair left setup -21.7 ps at SS on 7 endpoints, the worst the write data of a tag RAM (``u_node_cache.g_bank[0].u_tag_ram``), and hold +0.7 ps at FF after 1,852 more hold buffers. Detailed routing was not started: it could not finish before the end of the session.
