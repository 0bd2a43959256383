partition-eco-7: ECO stage with clock gate balance and a whole detailed route
=============================================================================

``make partition-eco NUM_CORES=10`` on the routed database of run partition-route-3 (flow of commit bd77cfe), alone on the machine, then ``make partition-views`` and two whole ``signoff run signoff/rtu_partition.toml`` runs on the result, the second with ``--record`` after the pending list was brought up to date.

Changes
-------

- The partition's patch runs the tree step's clock gate balance (``flow/common/clock_balance.tcl``) on the routed partition, timed on its extraction; the routed database of run partition-route-3 had none.
- ``ECO_REROUTE_ALL = 1``: after the incremental global route of the change, every signal net loses its wires and keeps its guides, so the router starts its pin access afresh (the incremental route had stopped on DRT-1231 in runs partition-eco-5 and partition-eco-6).

Figures
-------

.. code-block:: text

   eco before, slow: setup -7.4 ps (tns -20.5), hold 7.6 ps (tns 0.0)
   eco before, fast: setup 164.0 ps (tns 0.0), hold -5.3 ps (tns -67.7)
   clock balance: round 1, u_control/g_buffer\[3\].u_gate.u_icg 56.3 ps ahead, 237 registers
   clock balance: 14 buffers in front of clock gates, the earliest gate 18.3 ps ahead
   eco patched, fast: setup 183.7 ps (tns 0.0), hold -13.6 ps (tns -873.0)
   [INFO RSZ-0032] Inserted 952 hold buffers.
   eco repaired, changed nets estimated, slow: setup 2.2 ps (tns 0.0), hold 6.4 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: setup 183.7 ps (tns 0.0), hold 5.0 ps (tns 0.0)
   eco: 971 cells added, 1 resized, 1 moved or resized, 0 removed
   eco: 110289 signal nets unrouted for a whole detailed route
   [INFO DRT-0199]   Number of violations = 29768.   (then 4134, 3178, 90, 3, 3, 0)
   eco: detailed route 1 took 73.8 minutes          (peak 36.0 GB)
   eco: 0 detailed route violations, 0 antenna rounds
   eco after, slow: setup -3.0 ps (tns -3.1), hold -10.1 ps (tns -482.0)
   eco after, fast: setup 183.8 ps (tns 0.0), hold -8.9 ps (tns -750.2)

Sign-off, first run (``-j 6``, 25 minutes): every clock item passed (port register skew within 55.6 ps at every corner, 61.4 ps before), so the pending row for clocks failed the group as stale; the row was removed. Second run (``-j 4``, ``--record``, 35 minutes): SIGNOFF OPEN, 23 groups passing, open on size, ir, slack and electrical; routing, DRC, LVS, equivalence, the RTL and gate-level checks pass on the new route (result lines in ``runs/excerpts/signoff_rtu_partition_eco7.txt``). ``make clock-report`` on the result at SS: registers 308.8 / 338.7 / 373.8 ps, skew 64.9 ps (103.0 ps in run partition-route-3); SLVT 16.6%.

.. code-block:: text

   fail setup/func/SS: -0.002975 ns, u_control/buffer_read_pointer[0] to u_ray_store.g_ram[4].u_ram/u_macro/wdata_in[13]; 2 of 26629 endpoints miss
   fail hold/func/SS: -0.010133 ns, u_control/buffer_entry[1659] to u_control/buffer_entry[876]/SI; 115 of 26629 endpoints miss
   fail hold/func/FF: -0.008889 ns, same path; 182 of 26629 endpoints miss
   fail slew/func/SS: 28 pins over; worst u_control/g_record[2].entry[88]/SE 0.3342 ns (at most 0.32)
   fail drop/VDD: 1.1661 % (at most 0.4), 8.16 mV at u_ray_store.g_ram[1].u_ram/u_macro

Diagnosis
---------

The whole route from the guides closes the router at both its first try and its end (0 violations after seven iterations, against an hour a try and DRT-1231 incrementally), and the balance closes the port register skew. The hold misses are scan paths between clock gate branches. On the worst one the capture branch behind ``u_control/g_buffer[3]`` now runs through the three balance buffers (0.1471 to 0.2491 ns at the gate's clock pin at SS, about 77 ps for the three buffers), where the balance, timed with no wire on the buffers' nets, counted about 50 ps (from 56.3 ps ahead to a few ps), so the hold repair that followed was short by about 26 ps on such paths. The fix is a second round of the stage on this database, timed on its own extraction; it was not run in this session, since the top's ECO stage needed the machine.
