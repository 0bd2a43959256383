top-route-2: top global route on the routed partition's views
=============================================================

``make top-groute TOP_CORES=6`` on the database of run top-cts-2, whose partitions are known by the routed partition's abstract, so the partition's outer edge is obstructed where its wires run. Layer adjustments as in run top-route-1 (M2 and M3 0.25, M4 and M5 0.15, M6 0.05, M7 0.15).

Global route
------------

.. code-block:: text

   Took 554 seconds: pin_access
   [INFO GRT-0096] Final congestion report:
   M2             1002664        256937           25.63%             0 /  0 /  0
   M4             1099859        299855           27.26%             0 /  0 /  0
   M6              924115        232278           25.14%             0 /  0 /  0
   Total          6292194       1301954           20.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 852108 um
   Took 334 seconds: global_route ... -congestion_iterations 30

No edge overflows. The map is ``doc/images/jodhpur_rtu_congestion.png``: the strip's centre between the inner node banks is the hottest part, and the partitions read full because their abstract obstructs M1 to M6.

Timing at global route
----------------------

A first route without repair (a session of its own on ``5_1_grt.odb``, global-route parasitics, functional constraints) read:

.. code-block:: text

   diag slow: setup -83.50 hold -22.33
   diag fast: setup 228.95 hold -38.46
   diag: 16 setup 474 hold
   u_node_cache.u_crossbar.credit[0][3]$_DFF_P_/D            -83.50 (VIOLATED)
   u_node_cache.g_bank[3].u_tag_ram.u_macro/addr_in[0]       -42.41 (VIOLATED)
   u_node_cache.u_miss_unit.g_mshr[5].u_waiting_gate.u_icg/ENA  -39.34 (VIOLATED)
   u_node_cache.g_word[0].data[231]$_DFF_P_/SI               -38.46 (VIOLATED)

The clock wires are longer on the global route than the placement estimate on M5 gave, which moved both the crossbar's credit paths and the scan neighbours' skew. The global-route hook now repairs on the route's parasitics (``flow/jodhpur_rtu/grt_repair.tcl``): setup with ``repair_timing``, hold with the own pass to a 5 ps target, legalisation of the new cells, and an incremental route of their nets. The route was run again with it:

.. code-block:: text

   Took 694 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -verbose
      final |       2 |      88 |       43 |      0 |     8 |    +0.0% |    0.028 | ...
   hold fix: round 1, 912 buffers
   hold fix: round 2, 333 buffers
   hold fix: round 3, 76 buffers
   hold fix: round 4, 19 buffers
   hold fix: round 5, 6 buffers
   max displacement            4.3 u
   grt repair, slow: setup 0.7 ps, hold 16.5 ps
   grt repair, fast: setup 237.6 ps, hold -2.6 ps
   grt repair: 0 setup and 1 hold endpoints fail

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics)
     - before repair
     - after repair
   * - setup WNS at SS
     - -83.5 ps (16 endpoints)
     - +0.7 ps
   * - hold WNS at FF
     - -38.5 ps (474 endpoints)
     - -2.6 ps (1 endpoint)
   * - overflow
     - 0
     - 0
   * - cells added
     -
     - 43 buffers, 88 resized, 1,346 hold buffers

Open
----

Detailed routing was started on this database and stopped after eight minutes, since it could not run beside the partition's ECO route within the machine's memory (36 GB and about 16 GB). The hold endpoint left short by 2.6 ps has less than 60 ps of setup slack to pay for a buffer and is for the ECO on the routed top.
