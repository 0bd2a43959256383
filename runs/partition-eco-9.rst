partition-eco-9: the second ECO round on the rebuilt partition, its views and sign-off
=====================================================================================

``make partition-views NUM_CORES=10`` from a checkout of commit d7e6fe6 with the build folder of run rebuild-1: make took up that run's stage outputs and ran only the second round of the ECO stage (flow variant ``eco2``, on the first round's database and extraction), its final report, GDS and the three timing views. 18:57 to 20:33, beside the top's flow at five threads. Then two whole ``signoff run signoff/rtu_partition.toml -j 6 --record`` on the result; the second, after the pending list had lost its routing row, gives the recorded figures.

Figures
-------

.. code-block:: text

   eco before, slow: setup -19.0 ps (tns -257.4), hold 8.2 ps (tns 0.0)         14 setup endpoints
   eco before, fast: hold 0.0 ps
   slew fix: u_control/net33692 split, 24 loads to u_control/slew_split_034475, worst 199.8
   slew fix: 3 drivers over 290.0, 2 resized, 1 split, 0 left over
   [INFO RSZ-0032] Inserted 1375 hold buffers.
   eco repaired, changed nets estimated, slow: setup 5.3 ps (tns 0.0), hold 8.2 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: hold 8.0 ps
   eco: 1376 cells added, 4 resized, 4 moved or resized, 0 removed
   router violations by iteration: 30498, 4475, 3170, 106, 14, 1, 1, 0
   eco: detailed route 1 took 78.1 minutes                                       (peak 36.8 GB)
   eco after, slow: setup -24.6 ps (tns -535.9), hold 5.0 ps (tns 0.0)          35 setup endpoints
   eco after, fast: setup 165.8 ps, hold 4.4 ps

The round leaves out the clock gate balance (commit 00b79a7), and its hold repair at an 8 ps margin met hold at every corner after the route. Its setup repair met the 5 ps margin on estimates of the changed nets, but the whole route from the guides moved every net, and setup came out 30 ps worse, as in the first round (+15.0 ps routed, -19.0 ps after its whole route; run rebuild-1).

Sign-off
--------

SIGNOFF FAIL in the first run (28 minutes), only because the pending row for routing named a marker that the new route no longer has (the command fails a pending row under which nothing fails); the row was removed. The second run (26 minutes) ends SIGNOFF OPEN, 23 groups passing, open on size, ir, slack and electrical, with the same figures; its result lines are in ``runs/excerpts/signoff_rtu_partition_eco9.txt``.

.. code-block:: text

   fail setup/func/SS: -0.024623 ns (at least 0), u_control/buffer_read_pointer[0]$_SDFFE_PN0P_/QN to u_ray_store.g_ram[3].u_ram/u_macro/wmask_in[0]; 35 of 26629 endpoints miss, by 0.5359 ns in all
   fail slew/func/SS: 38 pins over; worst place13469/A 0.3382 ns (at most 0.32), u_stack/mask[146]$_SDFFE_PP0P_/SE
   fail slew/func/TT: 42 pins over; worst 0.3428 ns
   fail slew/func/FF: 48 pins over; worst 0.3619 ns
   fail drop/VDD: 1.1661 % (at most 0.4), 8.16 mV at u_ray_store.g_ram[1].u_ram/u_macro (17.28, 10.704)
   fail drop/VSS: 1.0613 % (at most 0.4), 7.43 mV at u_ray_store.g_ram[1].u_ram/u_macro (17.28, 9.936)
   fail cells: 85209 cells (at most 78000), buffers and ties aside; 52000 planned

Hold passes at every corner, and so do routing (the M4 corner spacing of run partition-eco-8 is gone), LVS, DRC, clocks, equivalence, gate-level simulation and mutants.

Diagnosis
---------

- Setup: the worst path runs from ``u_control/buffer_read_pointer[0]`` through a 76-load BUFx24 and control logic to the write mask of the ray store register file ``g_ram[3]`` in the south-west corner, through a chain of four buffers (0.33 ns), against the file's clock, which arrives 58 ps before the registers' so that its inputs keep their hold. The route of every net again gives these long nets another 30 ps.
- Slew: ``net13469``, driven by ``place13470`` (BUFx24, the largest buffer) to 110 scan enable loads in ``u_stack`` and ``u_control``, read under the round's 290 ps threshold on the old extraction and over 320 ps after the route. Neither Liberty nor the SDC sets a fanout limit, so the placement repair builds no tree under the scan enable.

Next
----

A further round that repairs setup on this round's extraction and routes only the changed nets, and a fanout limit in the flow constraints for the scan enable tree when the partition is placed again.
