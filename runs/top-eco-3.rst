top-eco-3: second round of the top ECO stage, routed incrementally
===================================================================

``make top-eco-2 TOP_CORES=8`` (flow variant ``eco2``, flow of commit 0cfe44b with the name fix of ``flow/common/block_hold.tcl``) on the database of run top-eco-2, timed on that database's own extraction, with the partition's views of run partition-eco-7. A first start stopped in the hold pass on ODB-0440: the cell names of the first round were taken, so ``odb::dbNet_create`` returned no net; the pass now adds a suffix to a taken name. Then one whole ``signoff run signoff/jodhpur_rtu.toml -j 14 --record``.

Figures
-------

.. code-block:: text

   eco before, slow: setup -2.2 ps (tns -2.2), hold -17.6 ps (tns -20.9)
   eco before, fast: setup 281.4 ps (tns 0.0), hold -59.4 ps (tns -375.8)
   eco patch: 0 clock leaf buffers moved
   [INFO RSZ-0034] Found 17 slew violations.        (none resized or buffered)
   [INFO RSZ-0032] Inserted 88 hold buffers.
   block hold: eco_block_hold, 59 cells, 2 of 4128 pins left under 20 ps
   eco repaired, changed nets estimated, slow: setup 0.9 ps (tns 0.0), hold 13.2 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: setup 281.4 ps (tns 0.0), hold 5.0 ps (tns 0.0)
   eco: 193 cells added, 1 resized, 1 moved or resized, 0 removed
   eco: 51 of 370 changed nets unrouted
   [INFO DRT-0199]   Number of violations = 1014.   (then 677, 667, 13, 0)
   eco: detailed route 1 took 43.1 minutes          (peak 19.7 GB)
   eco: 0 detailed route violations, 0 antenna rounds
   eco after, slow: setup 1.9 ps (tns 0.0), hold 11.3 ps (tns 0.0)
   eco after, fast: setup 281.0 ps (tns 0.0), hold -1.6 ps (tns -1.6)

Sign-off (``-j 14``, 31 minutes): SIGNOFF OPEN, 24 groups passing, open on ir, slack, clocks, electrical and levels (result lines in ``runs/excerpts/signoff_jodhpur_rtu_top_eco_3.txt``):

.. code-block:: text

   fail hold/func/FF: -0.001627 ns, u_result_return.east_valid to u_result_return.east_data[81]/SI; 1 of 23251 endpoints miss
   fail slew/func/SS: 17 pins over; worst _53483_/Y 0.348 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.096934 ns (at most 0.05555); 277 of 698 port registers over
   fail slew/func/TT (clocks): 116.39 ps (at most 60), u_result_return.east_data[10]/CLK; 12 of 9891 pins over
   fail drop/VDD: 3.7334 % (at most 2), 26.1 mV at u_partition_0

Own checks on the result: ``make clock-report`` at SS, ``core_clk`` registers 572.4 / 653.0 / 771.9 ps (skew 199.5 ps); SLVT 6.9%; the top floorplan check passes; flat timing's worst paths all lie inside the partition copies (setup -6.3 ps at SS, hold -10.1 / -8.9 / -10.7 ps at SS / FF / TT); the IR sum 6.12% / 6.38% against 3%.

Diagnosis
---------

Timed on its own extraction, the round sees the late ``east_data`` clock and repairs it with 88 hold buffers and 59 cells of the partitions' pass; routed incrementally, with few changed nets, it passed the third router iteration where run top-eco-1 had stopped on DRT-1231, and ended clean in five. The design repair found the 17 slew misses of the inverters that drive node words to the partitions but changed none of them.
