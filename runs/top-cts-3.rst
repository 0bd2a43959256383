top-cts-3: top rebuilt on the routed partition's views, stopped in the tree step's hold repair
=============================================================================================

``make top-final TOP_CORES=8`` (flow of commit f6062f0) with the base variant's views of run partition-route-3 (abstract, slow and fast timing views written from its routed database, one corner a session), since the ECO variant has no views. Synthesis to placement ran in about 10 minutes.

Placement (``place_summary.rpt``)
---------------------------------

.. code-block:: text

   cells 40005
   cells_without_buffers_ties_taps 31665
   scan_flops 9855
   slvt_pct 8.4
   utilisation_pct 81.1
   corner slow setup_wns_ps 58.3 setup_tns_ps 0.0 hold_wns_ps 12.8
   corner fast setup_wns_ps 365.7 setup_tns_ps 0.0 hold_wns_ps -5.8

Clock tree
----------

.. code-block:: text

   [INFO RSZ-0046] Found 9626 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -126.212 | -113074.820 | u_node_cache.u_miss_unit.g_mshr[5].waiting[103]$_DFF_P_/SI
       final |       0 |    8370 |            0 |    +0.5% | -108.982 | -28891.088 | u_node_cache.u_miss_unit.g_mshr[5].waiting[103]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 8370 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Elapsed time: 24:06.20

Diagnosis
---------

Setup after the tree was repaired (+1.1 ps, 39 endpoints). The hold repair of ``repair_timing`` then reached its buffer cap with 9,626 endpoints short, the worst a scan input of the miss unit at -109 ps, before the own hold pass ran. Run top-cts-2 on the earlier views finished the same step with 9,494 hold buffers. The misses are shift paths between scan neighbours on differently gated branches of the tree, the case that the own pass was written for. The tree step now leaves hold to the own pass (run top-cts-4). Ordering the top's chains by gated branch is still to be tried.
