partition-eco-10: the ECO stage's one round on the rebuilt partition, the hand-off set
=====================================================================================

The routed partition of run rebuild-4 met setup at every corner and passed sign-off's clocks and electrical groups, with hold -2.9 ps at FF on 7 scan inputs. The ECO stage's hand-off round (variant ``eco2``: the slew fix at 290 ps, a setup margin of 30 ps, a hold margin of 8 ps, no clock gate balance, and a whole detailed route from the guides) now runs on the routed database itself, in place of a second round after a first one; the first round's clock gate balance answered early clock gates that the tree step now buffers. ``make partition-views NUM_CORES=10`` ran it in a clone of commit 11e9f3e on the build of run rebuild-4, then wrote the hand-off views one corner a session (100 minutes in all).

.. code-block:: text

   eco before, slow: setup 1.1 ps (tns 0.0), hold 8.4 ps (tns 0.0)
   eco before, fast: setup 185.7 ps (tns 0.0), hold -2.9 ps (tns -7.4)
   eco patch: no four-credit request_credits[1] flop fed by the OA21 gate, left as it is
   slew fix: 0 drivers over 290.0, 0 resized, 0 split, 0 left over
   repair_timing -setup: 149 endpoints under the 30 ps margin; 5 buffers, 17 resized, 2 cloned
   repair_timing -hold: 1478 endpoints under the 8 ps margin
   eco repaired, changed nets estimated, slow: setup 30.7 ps, hold 17.7 ps
   eco repaired, changed nets estimated, fast: setup 190.0 ps, hold 8.0 ps
   eco: 1461 cells added, 13 resized, 13 moved or resized, 0 removed
   eco: 107326 signal nets unrouted for a whole detailed route
   detailed route violations by iteration: 30315, 4334, 2927, 127, 3, 0      84.5 min at ten threads, peak 36.2 GB
   [INFO ANT-0002] Found 0 net violations.
   eco after, slow: setup 14.1 ps (tns 0.0), hold 17.5 ps (tns 0.0)
   eco after, fast: setup 189.7 ps (tns 0.0), hold 2.9 ps (tns 0.0)
   views: 10 obstructions over the whole die, 192.942 x 139.05 um
   views: slow, fast and typical corners of 6_final in 52, 46 and 48 s

The whole route took 16.6 ps of the repair's 30.7 ps at SS, and left every endpoint met on the round's own extraction.

Whole sign-off of the hand-off set, ``signoff run signoff/rtu_partition.toml -j 3`` in a clone of commit f63ab58, beside the top's ECO stage (50 minutes):

.. code-block:: text

   SIGNOFF FAIL rtu_partition (not signed off): 23 passed; failed: slack, record; open: size, ir
   slack   setup met at every corner (+14.1 ps at SS), hold met at every corner (+2.9 ps at FF, +10.1 ps at TT, +17.5 ps at SS);
           the group failed only because the pending row rtu_partition:slack had nothing under it, and the row is removed
   ir      drop/VDD 1.68 %, drop/VSS 1.61 % against 0.4 %, at clkbuf_leaf_17_core_clk (176.472, 34.29), as in run rebuild-4
   size    85,209 cells against 78,000
   record  setup +14.1 ps against the recorded -24.6 ps, wire length 543,480 um against 584,740 (run partition-eco-9)
   PASS    electrical (19 of 19), clocks (10 of 10), drc, lvs, routing, equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, power

Figures: cell area 14,513 um2, power 93.19 mW, 53,526 timed endpoints, 92,500 cells at synthesis.

With the slack row removed from the pending list (commit c1cf1f7), the whole sign-off ran again with ``--record`` in the same way (46 minutes) and renewed the partition's figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN rtu_partition (not signed off): 24 passed; open: size, ir
   slack       36 of 36 items passed
   electrical  worst slew u_control/g_slot[8].u_gate.u_icg/SE 0.274 ns at SS (at most 0.32), fanout 64 (at most 64)
   clocks      port register skew 26.8 ps at SS (at most 55.6), clock slew 40.2 ps at TT (at most 60)
   coverage    575 of 575 lines, 228 of 228 branches
   mutants     26 of 30 (86.7%), 16 of 20 in control (80%)
   record      17 figures written

The result lines are ``runs/excerpts/signoff_rtu_partition_eco10.txt``. ``make scan-shift SCAN_DATABASE=build/flow/results/asap7/rtu_partition/eco2/6_final.odb`` shifts the four chains of the hand-off netlist (3,223 to 3,224 flops, 0 of 80 bits wrong on each; SCAN SHIFT PASS, 121 s).

The picture ``doc/images/rtu_partition_routed.png`` is this database, drawn by ``scripts/layout_image.tcl`` at 0.2 um per pixel.
