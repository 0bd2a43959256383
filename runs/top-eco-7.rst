top-eco-7: the top's ECO stage on the partition's hand-off views, the hand-off set
=================================================================================

``make top-views TOP_CORES=12`` ran in a clone of commit f63ab58 on the build of run rebuild-4, once the partition's hand-off views of run partition-eco-10 were written: the top's ECO stage's one round on its routed database (the leaf patch, the design repair with ``scan_en`` and ``scan_mode`` free, the slew fix at 270 ps, the hold passes to 8 ps and the block hold pass to 20 ps, legalisation of new cells, and a whole detailed route from the guides), then the top's abstract and its three timing views, one corner a session (77 minutes in all).

.. code-block:: text

   eco before, slow: setup 30.0 ps (tns 0.0), hold 6.2 ps (tns 0.0)
   eco before, fast: setup 299.8 ps (tns 0.0), hold -13.8 ps (tns -1028.3)
   eco before: 0 setup and 226 hold endpoints fail
   eco patch: 0 clock leaf buffers moved
   slew fix: 17 drivers over 270.0, 12 resized, 4 split, 4 left over (worst _44155_/Y, OA21x2, 312.1 ps)
   block hold: eco_hold, 2408 cells (0 ahead of their endpoints), 0 of 36601 pins left under 8 ps
   block hold: eco_block_hold, 21 cells (0 ahead of their endpoints), 0 of 4128 pins left under 20 ps
   eco repaired, changed nets estimated, slow: setup 30.0 ps, hold 15.0 ps
   eco repaired, changed nets estimated, fast: setup 299.8 ps, hold -2.8 ps (2 endpoints)
   eco: 2434 cells added, 11 resized, 11 moved or resized, 0 removed
   eco: 53899 signal nets unrouted for a whole detailed route
   detailed route violations by iteration: 22605, 4876, 4223, 337, 24, 2, 2, 0      63.4 min at twelve threads, peak 22.9 GB
   [INFO ANT-0002] Found 0 net violations.
   eco after, slow: setup 20.0 ps (tns 0.0), hold 12.4 ps (tns 0.0)
   eco after, fast: setup 300.5 ps (tns 0.0), hold 0.9 ps (tns 0.0)
   eco after: 0 setup and 0 hold endpoints fail
   views: 13 obstructions over the whole die, 398.088 x 376.38 um
   views: slow, fast and typical corners of 6_final in 29, 26 and 23 s

The abstract and each timing view have 655 pins.

Whole sign-off of the hand-off set, ``signoff run signoff/jodhpur_rtu.toml -j 12 --record`` in the same clone at commit c1cf1f7, after the partition's sign-off of run partition-eco-10 had ended OPEN (30 minutes):

.. code-block:: text

   SIGNOFF FAIL jodhpur_rtu (not signed off): 22 passed; failed: slack, clocks; open: ir, drc, electrical, levels
   slack       setup and hold met at every corner (+20.0 ps setup at SS, +0.9 ps hold at FF); the group failed only
               because the pending row jodhpur_rtu:slack had nothing under it, and the row is removed
   clocks      port register skew 56.1 ps against 55.6 at SS, 1 of 698 port registers:
               u_node_cache.g_queue[2].g_entry[2].entry_index[32] at 675.5 ps, mean 619.4 ps; no pending row then
   electrical  slew 0.323 ns at SS on eco_hold_1_619/A (functional and shift modes)
   ir          drop/VDD 2.52 %, drop/VSS 2.94 % against 2 %, at u_partition_0 and u_partition_3, each copy at 93.19 mW
   drc         rule M4.W.3: 862 markers, as in run rebuild-4 (304 of 1,520 windows drawn)
   levels      the partition's sign-off report says OPEN
   PASS        size, placement, structure, equiv, crossings, design, grid, parasitics, corners, coverage, bench, macros,
               gatesim (24 of 24), constrained, exceptions, sdc, rtl, power, routing, lvs, mutants, goals
   record      18 figures written

The slew pin is the input of a BUFx2 hold buffer that the block hold pass put at partition 1's ``record_credit[1]`` pin, 120 um from its INVx1 driver ``_53280_``. The slew fix runs before the hold passes in the round, so it never saw that net with the buffer on it. The port register over the skew bound was within it on the routed top before the ECO stage (run rebuild-4); the round routes every net again, clock nets included. No second round was run.

After the slack row was removed and the clocks row added (commit ffadba1), the whole sign-off ran again in the same clone at ten jobs (33 minutes):

.. code-block:: text

   SIGNOFF OPEN jodhpur_rtu (not signed off): 24 passed; open: ir, drc, clocks, electrical, levels
   slack       36 of 36 items passed
   clocks      clock slew 26.1 ps at TT (at most 60); port register skew as above at SS, 42.2 ps at TT and 34.1 ps at FF
   electrical  the one slew pin above; the worst other pin u_result_return.g_queue[1].g_entry[3].stored[45] SE 0.296 ns at FF
   coverage    1,177 of 1,177 lines, 476 of 479 branches
   mutants     29 of 30 (96.7%), 19 of 20 in control (95%)
   record      20 of 20 items passed

The result lines of both runs are ``runs/excerpts/signoff_jodhpur_rtu_eco7.txt``.

The own checks and scan shifts that ``make signoff`` runs after the sign-off were run by hand with its arguments on the same build (``runs/excerpts/checks_eco7.txt``): the top floorplan check, the SLVT share of both levels, the clock reports of both levels and the pin marker check pass; flat timing fails on hold at FF; the IR sum fails. ``make scan-shift-top`` shifts all twenty chains of the hand-off netlist with the partition's hand-off netlist inside it (459 s), and its fault case fails on exactly chains 6 and 17 (``runs/excerpts/scan_shift_top_eco7.txt``).

The picture ``doc/images/jodhpur_rtu_routed.png`` is this database at 0.5 um per pixel.
