partition-route-4: partition grid, clock gate balance and 10 ps repair margins (stopped at global route)
======================================================================================================

``make partition-grt NUM_CORES=7`` on the flow of commit c1441ec, from the power grid onward (synthesis and the first three floorplan steps of run partition-route-3 kept), beside the top's detailed route of run top-route-4. The stage failed in the incremental global route after the repair; detailed routing was not started. The database of run partition-route-3 was kept apart and put back as the base variant afterwards, so the hand-off set and the top's views are still those of run partition-route-3.

Changes tried
-------------

- Power grid: M5 and M6 straps at a 2.7 um pitch over the whole core and the register files' own M5 straps at 1.2 um, against the 1.17% drop at the ray store files and 0.6% at clock buffer clusters in run partition-route-3's sign-off.
- Clock gates: after the tree, a buffer at the clock pin of every gate whose registers read more than 20 ps ahead of the mean of all registers (``flow/common/clock_balance.tcl``), against the port register skew of run partition-route-3.
- Repair at global route to 10 ps of setup and hold margin, against the 12 ps of setup and 10 ps of hold lost between the global route and the extraction in run partition-route-3.

Clock tree
----------

.. code-block:: text

   [INFO CTS-0036]  inserted 51 delay buffers
   macro clocks: 11 pins moved ahead of their delay chains, 17 delay buffers removed
   clock balance: round 1, u_sort/u_gate_9.u_icg 41.8 ps ahead, 406 registers
   clock balance: round 1, u_control/g_record\[0\].u_gate.u_icg 37.6 ps ahead, 182 registers
   (five more gates, 22.9 to 36.2 ps ahead)
   clock balance: 7 buffers in front of clock gates, the earliest gate 18.4 ps ahead
   [INFO RSZ-0094] Found 8209 endpoints with setup violations.
       final |       4 |     325 |       46 |     19 |     5 |    +0.1% | -114.252 | ... | u_setup/u_gate_1.u_icg/SE
   [INFO RSZ-0046] Found 11573 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11293 hold buffers.
   hold fix: round 1, 1550 buffers ... round 5, 29 buffers

The balance step did what it was written for: on this tree no gate's registers read more than 18.4 ps ahead of the mean (on run partition-route-3's tree the same step moved ``u_control/g_buffer[3]`` from 54.8 ps ahead). The -114.3 ps is the ``scan_en`` path into clock gate test enables, which the tree hook times with ``scan_en`` free. Counted in the databases, the tree stage ended with 109,345 instances, 13,836 of them hold buffers, against 111,264 and 15,766 in run partition-route-3 (whose resizer line reads 2,933 hold buffers, but whose database holds 12,114 resizer hold cells).

Global route and repair
-----------------------

.. code-block:: text

   M2              265324        178179           67.16%             0 /  0 /  0
   M3              551336        298907           54.22%             0 /  0 /  0
   M4              728036        288626           39.64%             0 /  0 /  0
   M5              688397        193922           28.17%             0 /  0 /  0
   M6              430155         61001           14.18%             0 /  0 /  0
   [INFO RSZ-0094] Found 717 endpoints with setup violations.
       final |       1 |     399 |      176 |     13 |    64 |    +0.1% |    6.178 | ... |      1 | u_control/g_buffer\[3\].u_gate.u_icg/ENA
   hold fix: round 1, 4390 buffers
   hold fix: round 2, 453 buffers
   hold fix: round 3, 3 buffers
   [INFO GRT-0102] Start extra iteration 30/30
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 1:49:58[h:]min:sec.

The first global route had no overflow with the denser grid (M5 at 28.2% and M6 at 14.2% of their tracks, against 24.6% and 11.3%; M3 and M4 lost 2.8% and 1.4% of their resource to the extra via stacks). Setup repair reached +6.2 ps at SS with one endpoint short of the 10 ps margin, in the functional mode. Hold repair to 10 ps put 4,846 buffers, against 2,710 to 5 ps in run partition-route-3. The incremental route of the repaired nets then ran 30 extra rip-up iterations in 1 h 40 min and stopped on congestion; it wrote no congestion report. In run partition-route-3 the same step took 70 seconds, on 114,256 instances; here the database would have held about 114,400.

Diagnosis
---------

Not the cell count: both runs reach global route with about 114,000 instances. The global route before the repair had no overflow with the denser grid either. What differs at the failing step is the grid's smaller M3 and M4 resource under its extra via stacks together with 2,136 more hold buffers at global route, where the repaired nets are routed again. Run partition-route-5 separated the two: at the old 5 ps target the same step failed too, so the grid is the cause.
