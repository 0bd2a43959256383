rebuild-3: both levels from synthesis, the top on the partition's tree step views
==================================================================================

The machine was replaced again with an empty build folder (15 cores, 47 GB). The partition was built from synthesis to its routed GDS at eight threads (``make partition-abstract``, then ``make partition-final``, flow of commit 3498a85). The top ran in a second clone of commit 917032e beside it, from synthesis to its global route stage at six threads (``make top-groute TOP_CORES=6``) on the partition's views from its tree step, and then to its routed GDS at eight threads (``make top-final TOP_CORES=8``) once the partition's route had ended: the two routers hold about 32 GB and 19 GB, which the machine cannot hold side by side. Neither level's ECO stage ran.

Partition
---------

Every figure that the stages print is the same as in run rebuild-2, try b, at the same thread count: 94,034 placed cells, the tree step's 6,987 hold buffers and its final setup of -3.390 ps on one clock gate SE pin, the first global route with 0 overflow and 717,962 um, the global route stage's repair at setup -0.7 ps and hold 6.2 ps at SS and hold -0.4 ps at FF, and the router's violations by pass.

.. code-block:: text

   synthesis 4.4 min, floorplan 0.5, global placement 8.9, resize 1.5, detailed placement 1.4, tree step 11.9, global route 49.0
   tree step views (4_cts): slow 30 s, fast 24 s, typical 22 s
   detailed route violations by iteration: 30455, 4187, 2937, 73, 7, 7, 1, 0       127.7 min, peak 32.5 GB
   [INFO ANT-0002] Found 0 net violations.

The route took 127.7 minutes against 109.2, beside the top's stages, a scratch global route stage of the top and one CI run.

Top up to its global route
--------------------------

.. code-block:: text

   synthesis 1.4 min, floorplan 1.0, global placement 5.3, resize 2.0, tree step 10.9, global route 45.5 (six threads)
   placed: 40,193 cells, 31,665 without buffers, ties and taps, 9,855 scan flops, SLVT 8.3%, 81.1% of the core with the memories
   placement repair: [INFO RSZ-0034] Found 7 slew violations.  [INFO RSZ-0038] Inserted 21 buffers in 7 nets.
   tree step:     macro clocks: 8 pins moved ahead of their delay chains, 15 delay buffers removed
                  clock leaves: 20 of 835 leaf nets split, 22 leaf buffer copies, 4 leaf buffers moved to their registers
                  clock balance: 56 buffers in front of clock gates, the earliest gate 19.1 ps ahead
                  hold fix: 6760, 1497, 504, 43 buffers          worst slack min 5.00
   global route:  Total  6693544  1272663  19.01%  0 / 0 / 0                                   no overflow
                  hold fix: round 1, 3022 buffers ... round 3, 12
                  block hold: grt_block_hold, 3778 cells (0 ahead of their endpoints), 0 of 4128 pins left under 20 ps
                  grt repair, slow: setup 2.5 ps, hold 16.0 ps
                  grt repair, fast: setup 285.7 ps, hold 3.5 ps
                  grt repair: 0 setup and 0 hold endpoints fail

The repair at global route met setup and hold at both corners on the tree step's partition views, with no endpoint failing.

The global route repair's crash
-------------------------------

The first try of the top's global route stage ended 10 minutes in, inside the repair's ``repair_timing -setup``:

.. code-block:: text

   Signal 11 received
    2# sta::dbNetwork::vertexId(sta::Pin const*) const
    3# sta::Graph::pinVertices(sta::Pin const*, sta::Vertex*&, sta::Vertex*&) const
    4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The stage loads the tree step's constraints, whose port budgets name a reference register (``-reference_pin``), and the repair read the constraints again, which chose the register nearest the mean on the global route's parasitics. It chose other registers at both levels:

==============  ==============================================  ==============================================
level           tree step (4_cts.sdc)                           global route stage (5_1_grt.sdc)
==============  ==============================================  ==============================================
top, core       ``u_node_cache.u_miss_unit.g_mshr[3]...``       ``u_node_cache.u_miss_unit.buffer_index[2]...``
top, fabric     ``u_node_cache.u_node_fifo.g_entry[1]...``      ``u_node_cache.u_fill_manager.g_first_beat[3]...``
partition       ``u_control/g_slot[16]...``                     ``u_control/g_slot[24]...``
==============  ==============================================  ==============================================

OpenSTA frees an input delay that a new one replaces but keeps it in the list of the old reference pin, which the timer then reads (the sign-off command's constraint helper says as much, and refuses such a replacement in a session of its own). The stage was run again unchanged and passed, with the figures above; the partition's stage had passed too. So both levels' stages of this build ran with freed memory in their timer. Commit 210b08c keeps the tree step's reference registers and reads no constraints again. The top's stage with that change, in a scratch folder from the same tree database at four threads:

=====================================  ======================  ======================
top, global route stage                read again (the build)  not read again
=====================================  ======================  ======================
setup repair                           4 buffers, 14 resized   4 buffers, 14 resized
hold fix, rounds 1 to 3                3,022, 483, 12          3,092, 484, 12
block hold cells, pins under 20 ps     3,778, 0                3,778, 0
slow: setup / hold                     2.5 / 16.0 ps           2.5 / 15.9 ps
fast: setup / hold                     285.7 / 3.5 ps          259.5 / 3.5 ps
=====================================  ======================  ======================

The partition's stage without the second reading was not run.

Abstract and the margin round the core
--------------------------------------

The partition's tree step abstract blocks M1 to M6 from the core's corner (2.16, 2.137 um) to the die's top and the core's east edge (190.782, 139.05 um), since ``write_abstract_lef -bloat_occupied_layers`` blocks the extent of each layer's shapes and the shapes end at the core before the route. The routed partition's abstract, written from its ``6_final`` database in a scratch folder, blocks from (0.229, 0.053 um): the router put wires in the margin between core and die on the west and south sides. Its GDS has shapes there on every layer from M2 to M6 (a KLayout count of the shapes inside the 2.16 um west and 2.137 um south strips):

======  ======  ======  ======  ======  ======  ======  ======  ======
layer   M2      V2      M3      V3      M4      V4      M5      V5      M6
shapes  70      141     251     131     112     72      112     65      41
======  ======  ======  ======  ======  ======  ======  ======  ======

The top of this run was placed and routed on the tree step abstract, so its router saw the partitions' margins as free. Commit ae7519e blocks each occupied layer over the whole die in every view that the view script writes, and makes the tree step's views a file target of that script and the view constraints, on which the top's route depends, so that the top is built again from synthesis on the new abstract.

Partition sign-off before the ECO stage
---------------------------------------

``signoff run signoff/rtu_partition.toml -D variant=base --only slack,electrical,clocks,routing,parasitics,corners -j 4`` on the routed partition (constraints of commit ae7519e, whose functional mode bounds the register files' pins at 320 ps), beside the top's route:

.. code-block:: text

   PASS  parasitics, corners, routing, clocks
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row rtu_partition:electrical: remove the row
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.010649 ns, u_control/buffer_read_pointer[0] to u_control/node_count[85]; 18 of 26629 endpoints miss
         fail hold/func/FF: -0.002775 ns, u_control/lane_child[19] to u_control/g_slot[18].slot_index[0] (SI); 9 of 26629 endpoints miss
         fail hold/shift/FF: the same path; 9 of 26611 endpoints miss

With the fanout limit of 64 in the flow, every slew, capacitance and fanout item passes on the routed partition, scan enable and register file pins included, so the pending row for the 38 scan enable pins of run partition-eco-9 is removed. Setup and hold read as the ECO stage's own timing of run rebuild-2 did (-10.6 ps on 18 endpoints, -2.8 ps), and the clocks group, port register skew included, passes before any ECO round. The result lines are ``runs/excerpts/signoff_rtu_partition_rebuild3_base.txt``.

Scan shift of the top
---------------------

``make scan-shift-top`` on the top's global route stage database (``5_1_grt.odb``, the netlist that the route takes, before fill) with the routed partition's netlist inside it. Every chain shifts 80 bits unchanged, and the fault case fails on exactly the two chains that it ties:

.. code-block:: text

   SCAN chain 0: length 3223, 0 of 80 bits wrong ... SCAN chain 19: length 2132, 0 of 80 bits wrong
   SCAN SHIFT PASS                                                        676 s
   scan chains: FAIL jodhpur_rtu: chain from scan_in[6] ends after 0 flops at scan_in[6]
   scan chains: FAIL jodhpur_rtu: chain from scan_in[17] ends after 1287 flops at u_node_cache.g_queue[1].g_entry[1].entry_index[18]$_DFF_P_
   SCAN SHIFT FAIL: 2 of 20 chains                                        638 s

The chain lengths are those of the placed scratch top of run top-views-1. The hold cells of the tree step and the global route stage (8,804, then 3,517 and 3,778) stand in this netlist. The excerpt is ``runs/excerpts/scan_shift_top_grt.txt``.

Top route
---------

``make top-final TOP_CORES=8`` started the route at 03:29 beside the partition's sign-off groups and a CI run. Its first three passes left 22,373, 5,395 and 4,587 violations (run top-route-9: 21,580, 5,042, 4,204), at up to 18.1 GB; the session ended in its fourth pass, which stops the run, so this top has no routed database. Neither its routed timing, the slew at the partitions' and SRAMs' pins on the routed top, its views from the routed database, nor a KLayout count of its wires inside the partitions' margins exists.

Not run
-------

The partition's ECO rounds, its hand-off views and sign-off; the top's route to its end, its ECO stage, its hand-off views and sign-off, and the top on the whole-die abstract. The ECO stages would take about two hours a round beside nothing else, which this session's time did not hold.
