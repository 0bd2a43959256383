partition-route-2: partition routed
===================================

Global and detailed route of ``rtu_partition`` from the clock-tree database of run partition-route-1, on the flow of commit d62108b, with eight threads (``do-5_1_grt``, ``do-5_2_route``, ``do-5_3_fillcell``, then ``do-finish`` and ``do-gds``).

Cause and fix
-------------

The detailed route of partition-route-1 stalled on M2: global routing had loaded M2 to half its capacity with the stock adjustment, and the router left 38,606 violations after its first pass, most of them end-of-line keep-outs on M2. Two changes went into this run. Global routing now reserves 65% of M2 and 50% of M3 (15% above), set before global routing only so that placement still sees the stock figures. Repair at global route is skipped: in partition-route-1 it chased the 10 ps hold margin for 52 minutes and added 4,595 hold buffers, and the misses left after extraction go to the ECO stage instead.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              265477        168689           63.54%             0 /  0 /  0
   M3              567188        289232           50.99%             0 /  0 /  0
   M4              738551        273858           37.08%             0 /  0 /  0
   M5              719740        168869           23.46%             0 /  0 /  0
   M6              452663         39895            8.81%             0 /  0 /  0
   Total          2743619        940543           34.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 722826 um
   Elapsed time: 15:57.75[h:]min:sec.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29587.
   [INFO DRT-0199]   Number of violations = 4218.
   [INFO DRT-0199]   Number of violations = 3060.
   [INFO DRT-0199]   Number of violations = 78.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 541025 um.
   Total number of vias = 1042494.
   Elapsed time: 3:54:35[h:]min:sec. CPU time: user 101906.71 sys 1111.37 (731%). Peak memory: 31879744KB.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-route-1
     - partition-route-2
   * - M2 demand at global route
     - 306,751 (49.9%)
     - 168,689 (63.5% of the reduced resource)
   * - hold buffers
     - about 14,500 (9,917 after the tree, 4,595 at global route)
     - 9,917 (after the tree only)
   * - router violations after the first pass
     - 38,606
     - 29,587
   * - router violations at the end
     - 21,815 when stopped in the second pass
     - 0 after seven passes
   * - detailed route time
     - stopped after about 1.5 hours
     - 3 hours 55 minutes, 31.9 GB peak

Hand-off views and sign-off
---------------------------

The abstract and the slow, fast and typical timing views were written from ``6_final.odb``, one corner a session, with the views' SDC (no driving cell). ``signoff run signoff/rtu_partition.toml`` then ran whole on the routed database and its GDS:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   OPEN  size         1 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_control/_31482_/A 0.3484 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.019455 ns (at least 0), u_control/lane_child[19]$_DFF_P_/QN to g_lane[1].u_lane/near_product_5[14]$_DFF_P_/D; 125 of 26629 endpoints miss
           fail hold/func/TT: -0.003209 ns (at least 0), ... 19 of 26629 endpoints miss
           fail hold/func/FF: -0.008965 ns (at least 0), u_control/skid_data[92]$_DFF_P_/QN to u_control/node_count[162]$_SDFFE_PP0P_/SI; 257 of 26629 endpoints miss
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 12895 registers' next states differ from the synthesised netlist: u_control.request_credits[1]
   PASS  lvs          7 of 7 items passed
   ERROR power        0 of 1 items passed
           error run: the workload test=virus fails on the final netlist: ... virus_nodes_per_cycle is 3.192, below 3.96
   FAIL  gatesim      22 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 220 of 12895 registers' next states differ from the RTL: u_control.node_req_index[0], ...

The equivalence failure has one cause. The database that the clock tree was built on (``3_place.odb``) came from a synthesis of the RTL before the request queue grew from four entries to six, and a later synthesis left the placement's earlier steps renewed but not that file, on which the clock-tree step was started directly. The two netlists differ in the reset value of bit 1 of the request credit count (0 at four, 1 at six), so each partition returns to 0.8 requests a cycle and the final netlist reaches 3.19 nodes per cycle in the workload and virus runs, which also leaves power and IR without activity. The 79 request-path registers that the RTL check reports as different follow from that register. The fix is a functional ECO of one gate: the OA21 in front of the flop, ``(A1 | A2) & reset_n``, is replaced by an OR3 of the same inputs with the active-high reset, ``flow/rtu_partition/eco_patch.tcl``, which also puts a buffer on each scan output. The patch was applied to the routed database in a test session (the flop found, reset taken from ``net13474``, four scan outputs buffered); the ECO stage with it has not been run to the end.

Not judged yet: the other 141 unpaired registers of the RTL check (node setup's ``scale_hi_3``), the two structure items (the partition field of leaf records is tied inside the block and filled in by result return at the top, and the node word's reserved bits are unread), and the six surviving mutants of the partition's draw.
