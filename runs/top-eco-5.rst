top-eco-5: the top's ECO stage in one incremental round, on run top-route-9
==========================================================================

``make top-eco TOP_CORES=8`` on the routed top of run top-route-9, flow of commit 874004f: one round (variant ``eco``) that frees ``scan_en`` and ``scan_mode`` for the design repair, sizes up drivers over 300 ps (``flow/common/slew_fix.tcl``), repairs setup, takes hold to the stage's 8 ps margin with the own pass and to 20 ps on the endpoints that the partitions' outputs reach, legalises new cells only and routes the changed nets incrementally. The former second and third rounds (runs top-eco-2, top-eco-3) were for the hold of moved leaf buffers and for slew; the tree step now cuts and moves the leaves, and the global route repair takes the partitions' outputs and the ``scan_mode`` fan-out.

First try
---------

The round stopped in the resizer's hold repair, 21 buffers in:

.. code-block:: text

   [INFO RSZ-0046] Found 1914 endpoints with hold violations.
   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_53963_/SN' is not connected to net '_11702_'.

``_11702_`` is the CON output net of ``_53963_`` (HAxp5), which drives one inverter; SN is the same cell's other output, not a load. The top's patch (``flow/jodhpur_rtu/eco_patch.tcl``) now leaves hold to the own passes and gives them the stage's hold margin as their target.

Second try
----------

.. code-block:: text

   eco before, fast: setup 292.1 ps (tns 0.0), hold -14.2 ps (tns -102.9); 0 setup and 58 hold endpoints fail
   eco patch: 0 clock leaf buffers moved
   slew fix: 53 drivers over 300.0, 50 resized, 0 split, 3 left over
   block hold: eco_hold, 2399 cells, 6 of 36597 pins left under 8 ps
   block hold: eco_block_hold, 58 cells, 14 of 4128 pins left under 20 ps
   eco repaired, changed nets estimated, slow: setup 3.8 ps, hold 9.3 ps
   eco repaired, changed nets estimated, fast: setup 292.1 ps, hold -14.2 ps (2 endpoints)
   eco: 2464 cells added, 46 resized; 1866 of 4330 changed nets unrouted
   [ERROR DRT-1231] Pin u_node_cache.u_miss_unit.buffer_index\[1\]\[99\]$_DFFE_PP_/SI does not have access point
   eco: detailed route 1 took 52.8 minutes
   eco: 1 nets without pin access unrouted: _04475_

The worst FF endpoint, ``u_node_cache.store_count[2][2]`` behind ``u_partition_2/node_req_valid``, stays at -14.2 ps on the estimates: both passes left it (they take a pin only while its setup slack exceeds 60 ps; its setup slack was not read). The router stopped on a pin access point in its third pass, on a scan input whose net the change had not touched; the stage took that net's wires back and started the route again.

The second route ended at its iteration limit with violations that no pass removed after the sixth:

.. code-block:: text

   detailed route violations by pass: 4563, 1965, 1914, 990, 978, 974, 974 ... 974 (64 passes)
   eco: detailed route 2 took 78.8 minutes
   eco: 974 detailed route violations, 0 antenna rounds
               M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl    0      0      0     10      0      4      0     22      0
   Metal Sp.  191    427     26      0      6      0      0      0      0
   Short        0    180     14      0      3      0      2      0      0
   eolKeepOut   0     30     24      0     10      0      0      0      3
   eco after, slow: setup 2.9 ps, hold 4.9 ps
   eco after, fast: setup 291.8 ps, hold -14.5 ps (4 endpoints)

The first route had stood at 996 violations after its second pass with the same M1 and M2 spacing classes, so the restart did not cause them. The likely cause is the one of the partition's incremental rounds (runs partition-eco-5 and -6), new cells within M1 spacing of routed neighbours' pin vias, whose wires an incremental route does not rip up; the markers' places were not checked against the new cells. The round was stopped before its final report, and its database and GDS were moved out of the build folder, so that make runs the round again. The round now routes every net again from its guides (``TOP_ECO_REROUTE_ALL`` = 1 in ``flow/jodhpur_rtu/top.mk``), as the first round of run top-eco-2 did (0 violations, 83 minutes); not yet run.
