top-cts-6: the top's clock gate balance by clock, and tree settings against the port register skew
=================================================================================================

The top's tree step from the placement of run top-route-8 (flow of commit 4d7de28, the views of the partition's first ECO round of run rebuild-1), then four tree settings from the same placement in flow variants of their own (``cts_try``: the tree, the macro clock move, the constraints read again, the clock gate balance; three or four threads, one at a time beside other runs). Register arrivals at SS with placement estimates and clock wires on M5, the sign-off derates in place, taken as the latest rising core_clk arrival at each of the 7,741 register clock pins.

Clock gate balance across clocks
--------------------------------

The first tree step of run top-route-8, with the balance of commit 2b162cd, measured every gate against the mean of all registers:

.. code-block:: text

   clock balance: round 1, u_node_cache.u_fill_manager.g_first_beat\[0\].u_hold_gate.u_icg 355.0 ps ahead, 129 registers
   clock balance: round 1, u_node_cache.u_node_fifo.g_entry\[0\].u_entry_gate.u_icg 346.7 ps ahead, 260 registers
   clock balance: 96 buffers in front of clock gates, the earliest gate 236.2 ps ahead

The twelve gates are on ``fabric_clk`` (the fill manager and the node FIFO's write side), whose registers sit about 270 ps into their tree against about 650 ps for ``core_clk``: the balance delayed them by eight buffers each against registers of another clock. The step was stopped. Since commit ac9ed94 each gate is measured against the mean of its own clock's registers, and a gate whose registers are on no clock or on two stops the step. The step again:

.. code-block:: text

   clock balance: round 1, u_node_cache.u_miss_unit.u_fill_gate.u_icg 68.7 ps ahead on core_clk, 256 registers   (and 19 more gates)
   clock balance: 40 buffers in front of clock gates, the earliest gate 19.9 ps ahead
   hold fix: round 1, 8128 buffers ... round 5, 2 buffers                         11,288 hold cells

``make clock-report-top-slow`` on that tree database: ``core_clk`` registers 686.4 / 765.2 / 865.0 ps (skew 178.6 ps), memories 537.7 to 764.8 ps, partition clock pins 314.7 to 339.7 ps, ``fabric_clk`` 257.1 to 286.2 ps (skew 29.2 ps).

Tree settings
-------------

.. code-block:: text

   setting                                                tree                      after the clock gate balance             tree buffers
                                                          min    mean   max         min    mean   max    beyond 55.6 ps
   stock (-sink_clustering_enable -repair_clock_nets)     643.7  714.1  830.9       685.4  729.9  830.9  814                   1,217
   -distance_between_buffers 30
     -branching_point_buffers_distance 30                 728.8  800.9  882.8       774.2  814.6  882.8  320                   1,260
   the same at 20 um                                      752.6  824.9  907.3       792.8  833.5  907.3  320                   1,395
   30 um, clusters of 12 within 25 um                     727.7  800.5  903.2       755.6  810.7  903.2  388                   1,401

"Beyond 55.6 ps" counts registers more than the port skew limit (5% of the period) from the mean of all registers; sign-off counts only those on port paths. ``-sink_clustering_levels 2`` gave the stock tree exactly. Run top-cts-5 had found no change from ``-balance_levels`` with 40 um and clusters of 12 within 30 um; the branch point buffers are what differ here. In the stock tree the latest registers hang off third-level nets such as ``clkbuf_3_5_0_core_clk_regs`` (15 leaf buffers, 53.5 fF), whose far leaf read 106.7 ps from that buffer's output to its own.

Decision
--------

The top's tree takes buffers every 30 um on its wires and at 30 um from its branch points (``CTS_ARGS`` in the top's configuration, commit 89c8a65), which the tree step of run top-route-8 then used. ``make clock-report-top-slow`` on its tree database:

.. code-block:: text

   PASS core_clk/slow/registers: 7741 pins, insertion min 796.1 mean 851.0 max 921.3 ps, skew 125.2 ps
   PASS core_clk/slow/memories: 8 pins, insertion min 639.1 mean 738.2 max 790.1 ps, skew 151.0 ps
   PASS core_clk/slow/blocks: 4 pins, insertion min 394.7 mean 409.9 max 441.3 ps, skew 46.6 ps
   PASS fabric_clk/slow/registers: 2150 pins, insertion min 257.1 mean 268.0 max 290.0 ps, skew 32.9 ps

The register skew falls from 178.6 to 125.2 ps, for 86 ps more insertion delay and a spread of the partitions' clock pins of 46.6 ps (25.0 before). The routed port skew is for the sign-off of run top-route-8.
