top-route-6: the top's tree and global route with hold delay cells
==================================================================

``make top-groute TOP_CORES=6`` with the views, abstract and GDS of run partition-route-3, from run top-route-5's placement, with the hold pass choosing delay cells by shortfall (run top-cts-5) and leaving clock pins alone.

.. code-block:: text

   tree:          hold fix: round 1, 7530 buffers (HB4xp67 2512, HB3xp67 689, HB2xp67 832, BUFx2 3497)
                  ... round 4, 14 buffers                           10,235 hold cells (run top-route-5: 18,659)
   global route:  Total  6288229  1285507  20.44%  0 / 0 / 0       no overflow, 2:15
   repair:        final | ... | -33.480 | ... | u_node_cache.g_bank\[0\].u_tag_ram.u_macro/wd_in[1]
                  hold fix: round 1, 2762 buffers (BUFx2 2368, HB2xp67 297, HB3xp67 80, HB4xp67 17)
                  hold fix: round 2, 493 buffers
                  hold fix: round 3, 1 buffers
                  worst slack min -11.61   (pins whose setup slack is under the pass's 60 ps reserve)
   global_route -end_incremental ...
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

The first global route had no overflow, but the route of the 3,256 cells added by the repair (run top-route-3: 1,852) stopped on congestion, and the stage wrote no database. The congestion map of the first route shows the 20 um gap between the inner banks and the 12 um channels between inner and outer banks as the hottest edges, across the strip's full height, while the strip's west and east ends stay lightly used; the same square held 4,485 of run top-route-5's 4,623 router violations.

Fix
---

The macro placement widens the crossbar's gap between the inner banks from 20 to 36 um and the channels between inner and outer banks from 12 to 16 um (the tags stay 12 um beyond the outer banks), using room at the strip's ends; and the route after the repair lets overflow through and reports it, so that the stage keeps its database. Next run: top-route-7, from the floorplan.
