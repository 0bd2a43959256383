partition-ir-3: the register file grid and a fanout limit alone, to global route
===============================================================================

``make partition-grt NUM_CORES=8`` from synthesis in a scratch build outside the repository, flow of commit f50d6cd with two changes: the register file grid of run partition-ir-1 (one macro grid a file cell, three 0.216 um M5 strap pairs centred on it, joined to M4 and M6) and ``set_max_fanout 64`` in the partition's functional and shift constraints. The pin channel straps of run partition-ir-2, whose corner stopped the route after the repair, are left out, and the tree step has the stock arguments. No detailed route.

.. code-block:: text

   [INFO RSZ-0035] Found 95 fanout violations.                                (global placement)
   tree step, setup repair:  final | ... |  -106.151 | -26313.3 | -145960.6 |  5324 | u_stack/g_ram\[1\].u_ram/u_macro/ren_in
   [INFO RSZ-0032] Inserted 2490 hold buffers.
   hold fix: round 1, 1339 buffers ... round 5, 1                              worst slack min 0.00
   global route: Total 2740327 934688 34.11% 0 / 0 / 0; Total wirelength: 719245 um

=====================================================  ======================  ======================
                                                       base (run rebuild-1)    this run
=====================================================  ======================  ======================
tree step setup repair, final WNS at SS                -20.260 ps, 15          -106.151 ps, 5,324
tree step setup repair, final endpoint TNS             -146.9 ps               -145,960.6 ps
tree step hold buffers, stock repair                   2,560                   2,490
first global route overflow, wire                      0, 758,903 um           0, 719,245 um
=====================================================  ======================  ======================

The grid leaves the first global route clean. The tree step ends 106 ps short of setup on 5,324 endpoints, worst the read enables of the stack's register files, against 15 endpoints in the base; the runs of partition-ir-2 with the same fanout limit read -80.4 and -45.0 ps. The fanout limit holds every net of the partition to 64 loads, control nets to the register files among them, and its buffer trees are the likely cost; the paths were not read. A limit on the scan enable's net alone is the narrower change.

The global route stage's repair then met both corners, and its route after the repair, where the two tries of run partition-ir-2 stopped, took 88 seconds:

.. code-block:: text

   hold fix: round 1, 1956 buffers (BUFx2_ASAP7_75t_L 1956)
   hold fix: round 2, 52 buffers (BUFx2_ASAP7_75t_L 52)
   Took 88 seconds: global_route -end_incremental ... congestion_post_repair.rpt
   grt repair, slow: setup 2.8 ps, hold 14.1 ps
   grt repair, fast: setup 176.2 ps, hold 3.8 ps
   grt repair: 0 setup and 0 hold endpoints fail with scan_en at 0

=====================================================  ======================  ======================
global route stage                                     base (run rebuild-1)    this run
=====================================================  ======================  ======================
setup / hold at SS after the repair                    -3.0 / +6.0 ps          +2.8 / +14.1 ps
hold at FF after the repair                            -1.1 ps                 +3.8 ps
failing endpoints, setup / hold                        3 / 2                   0 / 0
hold cells of the stage's own pass                     4,063                   2,008
stage time                                             55.9 min at 6 threads   36.7 min at 8 threads
=====================================================  ======================  ======================

The tree step's -106 ps was the placement estimate's reading; the repair on the global route's parasitics met setup with margin. The register file grid and the fanout limit are the changes for the partition's next build, with the file straps taking the ray store files from 8.17 to 1.77 mV (run partition-ir-1); the clock buffers' drop (about 4 mV, run partition-ir-2) stays open.

Not run: the drop on this database, the scan enable's slew at global route, the paths behind the tree step's estimate, detailed route and every check after it. The run was stopped after the global route stage, and its database stays in the scratch build.
