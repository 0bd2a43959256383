top-cts-2: top clock tree on the routed partition's views
========================================================

``make top-cts`` from the placed database of run top-place-9, with six threads, then a continuation of the own hold pass on its result. The partitions are known by the views of the routed partition (run partition-route-2).

Tree and repair
---------------

.. code-block:: text

   Took 25 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
   [INFO CTS-0036]  inserted 149 delay buffers          (core_clk balanced against the partition pins)
   macro clocks: 6 pins moved ahead of their delay chains, 15 delay buffers removed
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0046] Found 10744 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5302 hold buffers.
   Took 3996 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   hold fix: round 1, 1158 buffers  ...  round 6, 73 buffers
   worst slack min -28.73

A session of its own on that database (placement estimates, clock wires on M5) gave -5.47 ps of setup at SS on two endpoints and -27.53 ps of hold at FF on 45. Every hold miss is a scan shift path between chain neighbours on different gated branches, for example:

.. code-block:: text

   u_node_cache.u_request_fifo.g_entry[2].entry_data[23]$_DFF_P_/CLK   362.7 ps (clock network delay)
   u_node_cache.u_node_fifo.read_gray[2]$_SDFFE_PP0P_/CLK              486.9 ps
   7 buffers on the path (repair and six hold-fix rounds), slack -27.53 ps

The repair's last buffer on such a path was the sixth round of the own pass, each round giving about 10 ps. The pass now runs up to twelve rounds to a 5 ps target (``flow/jodhpur_rtu/post_cts.tcl``), so that the step to global-route parasitics does not reopen them. On this database the six further rounds were run as a continuation in a session of their own (``hold_fix 6 BUFx2 60 5.0`` on ``4_cts.odb``, then legalisation), which is the same loop started from round seven:

.. code-block:: text

   hold fix: round 1, 741 buffers
   hold fix: round 2, 43 buffers
   hold fix: round 3, 9 buffers
   hold fix: round 4, 3 buffers
   worst slack min 5.00
   max displacement            4.4 u

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - after the tree step
     - after the continuation
   * - setup WNS at SS
     - -5.47 ps (2 endpoints)
     - -5.47 ps (2 endpoints)
   * - hold WNS at SS / FF
     - +5.92 / -27.53 ps (45 endpoints)
     - +7.06 / +4.93 ps (0 endpoints)
   * - hold buffers
     - 8,698
     - 9,494

The two setup misses are the dispatch ray-entry clock gates' enables (``u_dispatch.g_ray_entry[0].u_gate.u_icg/ENA``, -5.47 ps, and ``[1]``, -1.63 ps), as in run top-cts-1.

Open
----

About 9,500 hold buffers follow from the spread of the gated branches (169 ps of register skew in run top-cts-1), not from the logic. A tree that balances the gated branches against each other was not tried. Clock arrivals per corner were not recorded on this database.
