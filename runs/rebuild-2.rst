rebuild-2: the partition from synthesis on a new machine, with the register file grid and the fanout limit
==========================================================================================================

The machine was replaced again with an empty build folder. The partition was rebuilt from synthesis with the changes that run partition-ir-3 took through the global route stage (the register file grid, three pairs of 0.216 um M5 straps a cell, and ``set_max_fanout 64``), on a machine of 15 cores and 47 GB. Three tries ran from synthesis to the global route stage, each with ``make partition-grt``; the third is the build that goes on.

=====  ======================================================  =======  ========================================
try    constraints                                             threads  result
=====  ======================================================  =======  ========================================
a      grid, fanout limit and ``set_max_transition 320``       10       first global route stopped, GRT-0116
       on the design (commit 973b95f)
c      as a, with hold delay cells in the tree step's own      8        first global route stopped, GRT-0116
       hold pass (scratch build)
b      grid and fanout limit only (scratch build, then the     8        clean; the build that goes on
       build folder; commit d4541fb)
=====  ======================================================  =======  ========================================

Cause
-----

With the design-wide slew bound the global placer stayed in its routability mode to the end, at 10 threads and at 8 alike; without it the placer went back to its best iteration, as in run partition-ir-3:

.. code-block:: text

   try a, c:  [INFO GPL-1001] Global placement finished at iteration 794
              [INFO GPL-1005] Routability final weighted congestion: 1.2041
   try b:     [WARNING GPL-0999] Revert to iter:  740 overflow: 0.195 HPWL: 387451842

The congested placement then took the tree step's setup repair to -123.2 ps on 5,280 scan enable and clock gate SE pins (try b: -3.4 ps on one), and its hold passes to 6,791 BUFx2, 2,359 of them in the north-west pin corner (x under 60 um, y over 100 um), a third of the cells in a tenth of the core. The first global route's overflow lay in that corner:

.. code-block:: text

   try a:  Total   2739693   1291673   47.15%   7 / 6 / 928      Total wirelength: 955186 um
   try c:  Total   2739693   1277931   46.65%   4 / 4 / 260      Total wirelength: 941950 um
   try b:  Total   2740129    934333   34.10%   0 / 0 / 0        Total wirelength: 717962 um

Delay cells in the tree step's own hold pass (HB2 to HB4 by shortfall, as at the top) cut that pass from 4,095 to 2,811 cells and the overflow from 928 to 260, but left the wire of the congested placement (try c). The flow's stages up to the route therefore run without the design-wide bound, and the register files' pins are bounded in functional sign-off and in both ECO rounds, which read ``func_scan_off.sdc`` (commit 9f76640). The mechanism inside the placer was not read.

Try b
-----

.. code-block:: text

   synthesis 3.5 min, floorplan 0.3 min, placement 8.2 min (8 threads)
   94,034 placed cells, 85,209 without buffers, ties and taps, 56.2% of the core, SLVT 18.5%
   [INFO RSZ-0035] Found 95 fanout violations.      [INFO RSZ-0038] Inserted 2157 buffers in 594 nets.
   tree step (11.3 min):   worst slack max -160.29 ... final -3.390, 1 endpoint   g_lane\[0\].u_lane/u_gate_5.u_icg/SE
                           clock balance: 3 buffers in front of clock gates, the earliest gate 16.5 ps ahead
                           [INFO RSZ-0032] Inserted 6987 hold buffers.   hold fix: 1345, 403, 194, 3 buffers   worst slack min 0.00
   global route (44.4 min): first route 0 overflow, 717,962 um; setup repair 1168 s
                           hold fix: round 1, 1921 buffers ... round 3, 1
                           Took 68 seconds: global_route -end_incremental
                           grt repair, slow: setup -0.7 ps, hold 6.2 ps
                           grt repair, fast: setup 177.7 ps, hold -0.4 ps
                           grt repair: 5 setup and 1 hold endpoints fail with scan_en at 0

=====================================================  ======================  ======================  ======================
                                                       run partition-ir-3      try a                   try b
=====================================================  ======================  ======================  ======================
tree step setup, final, at SS                          -106.2 ps, 5,324        -123.2 ps, 5,280        -3.4 ps, 1
tree step hold cells, stock and own pass               2,490 and 1,339 in      2,696 and 4,095         6,987 and 1,945
                                                       its first round
first global route overflow, wire                      0, 719,245 um           928, 955,186 um         0, 717,962 um
global route stage, setup / hold at SS, hold at FF     +2.8 / +14.1, +3.8      not reached             -0.7 / +6.2, -0.4
=====================================================  ======================  ======================  ======================

Detailed route
--------------

``make signoff NUM_CORES=8 TOP_CORES=8 SIGNOFF_CORES=8`` took try b's build folder up at its detailed route, beside a CI run on a clean clone (four threads) and bench and mutant runs (two and three jobs):

.. code-block:: text

   detailed route violations by iteration: 30455, 4187, 2937, 73, 7, 7, 1, 0       109.2 min, peak 32.8 GB
   [INFO ANT-0002] Found 0 net violations.
   eco before, slow: setup -10.6 ps (tns -125.2), hold 9.4 ps (tns 0.0)
   eco before, fast: setup 185.2 ps (tns 0.0), hold -2.8 ps (tns -8.1)
   eco before: 18 setup and 10 hold endpoints fail

Timed on its own extraction at the start of the ECO stage's first round, the routed partition reads setup -10.6 ps at SS on 18 endpoints and hold -2.8 ps at FF on 10, against +15.0 ps and -4.0 ps on 33 in run rebuild-1. Every setup miss ends at a ``u_control/node_count`` bit, and the worst starts at ``u_control/buffer_read_pointer[0]``, whose clock arrives 34.4 ps after the capturing flop's, through buffer trees of 44, 47 and 64 loads that the fanout limit built (OpenSTA on the routed database with its SPEF and the functional constraints, after the run):

.. code-block:: text

   u_control/buffer_read_pointer[0]$_SDFFE_PN0P_/CLK  326.5 ps      capture CLK 292.1 ps
   u_control/place14414/Y (BUFx5)   44 loads   503.3
   u_control/place12742/Y (BUFx5)   47 loads   740.7
   u_control/place12740/Y (BUFx6f)  64 loads   825.5
   u_control/node_count[85]$_SDFFE_PP0P_/D    1380.1   required 1369.5   slack -10.6 The picture of this routed database is ``doc/images/rtu_partition_routed.png`` (0.2 um per pixel). The ECO stage's first round had begun when the session ended, which stops the run; its stage outputs up to the route stay in the build folder.

Not run: the drop, the scan enable's slew, sign-off, and the paths of the tree step on these databases; the detailed route of tries a and c.
