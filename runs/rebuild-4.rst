rebuild-4: both levels from synthesis, the top on the whole-die tree step abstract
===================================================================================

The machine was replaced again with an empty build folder (15 cores, 47 GB). The partition was built from synthesis to its routed GDS at eight threads in a clone of commit 0ed71d9 (``make partition-abstract``, then ``make partition-final``): the first build of the global route stage that keeps the tree step's port budget reference registers. The top ran in a second clone of the same commit from synthesis to its global route stage at six threads (``make top-groute TOP_CORES=6``) on the tree step's views, whose abstract now blocks each used layer over the whole die, and then to its routed GDS at twelve threads (``make top-final TOP_CORES=12``) once the partition's route had ended. Neither level's ECO stage ran.

Partition
---------

Synthesis, placement and the tree step print the same figures as runs rebuild-2 (try b) and rebuild-3: the tree step's 6,987 stock and 1,945 own hold buffers (1,345, 403, 194, 3), its three clock balance buffers, and the first global route with 0 overflow and 717,962 um. The global route stage's repair, now without a second reading of the constraints, differs from run rebuild-3 only at FF:

.. code-block:: text

   synthesis 3.7 min, floorplan 1.1, global placement 8.7, resize 1.4, detailed placement 1.1, tree step 11.3, global route 37.5
   hold fix at global route: 1921, 32 buffers
   grt repair, slow: setup -0.7 ps, hold 6.2 ps          (rebuild-3: -0.7 / 6.2)
   grt repair, fast: setup 177.4 ps, hold -0.2 ps        (rebuild-3: hold -0.4)
   detailed route violations by iteration: 30138, 4122, 3084, 88, 10, 10, 1, 0      93.8 min, peak 31.9 GB
   [INFO ANT-0002] Found 0 net violations.

Whole sign-off of the routed partition before its ECO stage, ``signoff run signoff/rtu_partition.toml -D variant=base -j 4`` in the clone, beside the top's route (43 minutes):

.. code-block:: text

   SIGNOFF FAIL rtu_partition (not signed off): 23 passed; failed: record; open: size, ir, slack
   slack   setup met at every corner (+1.1 ps at SS); hold -2.9 ps at FF on 7 endpoints (7.4 ps in all),
           worst u_control/g_slot[24].slot_index[32] to u_control/g_slot[27].slot_index[32] (SI), functional and shift modes
   ir      drop/VDD 1.68 %, drop/VSS 1.61 % against 0.4 %, at clkbuf_leaf_17_core_clk (176.472, 34.29 um)
   size    85,209 cells against 78,000
   record  cell area 14,406 um2, setup +1.1 ps and wire length 541,020 um against the recorded hand-off set of run partition-eco-9

Every other group passes, electrical, clocks, DRC, LVS, the gate-level runs and the mutants included. The lock group was not applicable in the clone, which has no locked limits beside it to compare. The record group compares with the figures of the last hand-off set (run partition-eco-9), which were left as they are, since this database is not a hand-off set. The result lines are ``runs/excerpts/signoff_rtu_partition_rebuild4_base.txt``.

The routed partition of run rebuild-3, which read the constraints a second time at global route, missed setup by 10.6 ps on 18 endpoints on the same flow otherwise; this one meets setup at every corner.

The IR drop is the first sign-off figure of the register file grid (three M5 strap pairs over each file, in the flow since run rebuild-2). The register files now read at most 2.51 mV on VDD and 4.85 mV on VSS (0.36% and 0.69%, the stack files, with the command's memory power). The worst points are a few cells in short row segments: 29 instances on VDD and 35 on VSS are over 0.4%, and the worst, ``clkbuf_leaf_17_core_clk`` (a leaf buffer), sits beside a row that starts at x = 175.6 um (``PHY_EDGE_ROW_118_4_Left``), 11.8 mV on VDD, with the fill cells next to it at 11.7 mV and 9.8 mV. This was read from the command's voltage tables; the grid was not changed.

Top
---

The top's placement and tree step print the same figures as in run rebuild-3 (placement repair of 7 slew misses, the tree step's 20 cut leaves, 22 leaf copies, 4 moved leaves, 4 cut parent nets and 56 balance buffers, its hold fix of 6,760, 1,497, 504 and 43 buffers), and the tree step's netlist is the same as a scratch tree step's with the new clock leaf script (below). The whole-die abstract takes 10% of the global router's resources (6,008,759 against 6,693,544) and the route stays clean:

.. code-block:: text

   synthesis 1.2 min, floorplan 0.6, global placement 4.1, resize 1.4, detailed placement 1.6, tree step 9.0, global route 33.5 (six threads)
   global route:  Total  6008759  1272673  21.18%  0 / 0 / 0        822,084 um, 48,431 nets
                  hold fix: 3078, 484, 14 buffers
                  block hold: 3774 cells, 0 of 4128 pins left under 20 ps
                  grt repair, slow: setup 2.5 ps, hold 15.9 ps
                  grt repair, fast: setup 259.5 ps, hold 3.5 ps
                  grt repair: 0 setup and 0 hold endpoints fail
   detailed route violations by iteration: 22418, 4957, 4266, 356, 53, 41, 33, 33, 0     87.6 min at twelve threads, peak 20.8 GB
   [INFO ANT-0002] Found 0 net violations.

A scratch study read the routed top's DEF (written by ``write_def`` from ``6_final.odb``): of its 1,136,288 signal wire segments and vias, none reaches more than 0.1 um into a partition copy's die; the only ones inside are 1,464 M5 segments that end 0.05 to 0.1 um inside at the partitions' pins on their edges facing the strip. So the top's router kept out of the partitions' margins.

The last violations before the ninth pass were M2 shorts and end-of-line spacing between node bank read data nets at x = 195 to 197 um, y = 160 to 174 um, in the strip between the partitions, not at a partition's edge.

Sign-off of the routed top before its ECO stage, ``signoff run signoff/jodhpur_rtu.toml -D top_variant=base -D partition_views=build/flow/results/asap7/rtu_partition/base -j 8`` in a clone of commit d5b52e9, on the partition's tree step views and its routed GDS of this run:

.. code-block:: text

   SIGNOFF FAIL jodhpur_rtu (not signed off): 22 passed; failed: drc, clocks, record; open: ir, slack, electrical, levels
   PASS  size, placement, structure, crossings, equiv, design, grid, bench, parasitics, corners, macros, coverage,
         gatesim (24 of 24), power, rtl, exceptions, constrained, sdc, lvs, routing, mutants, goals
   OPEN  electrical  slew over 0.32 ns at SS on 2 pins: u_result_return.east_data[52] D 0.330 ns, _50381_/A 0.322 ns
   OPEN  slack       setup met at every corner; hold met at SS and TT, -13.8 ps at FF on 235 endpoints (1.053 ns in all),
                     worst u_node_cache.u_miss_unit.mshr_index[3][33] to u_node_cache.u_request_fifo.g_entry[3].entry_data[33]
   FAIL  clocks      every clock item passes, port register skew and clock slew included; the group fails only because
                     the pending row for the port register skew of run top-eco-6 has nothing under it, and the row is removed
   OPEN  ir          drop/VDD 2.52 %, drop/VSS 2.93 % against 2 %, at u_partition_0 and u_partition_3, each copy at 93.15 mW
   FAIL  drc         rule M4.W.3: 862 markers, all inside the partitions' dies (304 of 1,520 windows drawn)
   OPEN  levels      the partition's sign-off report of this build is FAIL
   FAIL  record      cell area 8,039.3 um2 against the recorded 8,327.2 of run top-eco-6

Every M4.W.3 marker (an M4 vertical width that is an even multiple of its minimum width) lies inside a partition copy's die along its south edge, at partition coordinates x = 4 to 192 um and y = 2.2 to 35.7 um, where the register files' M4 pins are. The partition's GDS holds the register files as empty cells. The partition's own sign-off takes them as their LEF pins and passes DRC on the same GDS, while the top's sign-off lists only the top's SRAMs as black boxes, and its configuration names the register files with their simulation models only. Whether naming their LEF there lets the command take their pins inside a hardened block has not been tried, so the item stays open in the pending list. The top of run top-eco-6 passed DRC on its own draw of windows.

The result lines are ``runs/excerpts/signoff_jodhpur_rtu_rebuild4_base.txt``. The hold misses are the ones that the top's ECO stage repairs (8 ps target); the tree step's views of the partition give a clock-to-output that the routed partition's views will change.

The slew bound of 320 ps that the top's constraints set on every pin holds at the partitions' and memories' input pins. sign-off prints only the pins over the bound, so the worst figures come from a scratch OpenSTA session on sign-off's database, extraction and constraints at SS (functional mode, scan held off), which read the slew at each of the 3,564 input pins of the four partitions and the memories:

.. code-block:: text

   262.1 ps  u_partition_3/ray_write_data[143]
   249.5 ps  u_node_cache.g_bank[0].u_tag_ram.u_macro/wd_in[13]
   246.6 ps  u_node_cache.g_bank[1].u_tag_ram.u_macro/wd_in[13]
   245.0 ps  u_partition_3/node_word[11]
   239.7 ps  u_partition_1/scan_in[0]

Scan shift of the routed top (``make scan-shift-top`` with ``TOP_SCAN_DATABASE`` and ``TOP_SCAN_BLOCK_DATABASE`` set to the two levels' ``6_final.odb`` of this run): every one of the twenty chains shifts 80 bits unchanged (chain lengths 3,223 to 3,224 through the partitions, 2,574, 2,574, 2,575 and 2,132 at the top), in 519 s. The fault case fails on exactly the two chains that it ties: the trace stops chain 6 at its tied pin and chain 17 after 1,287 flops, and the shift gets 25 and 49 of 80 bits wrong on them, 0 on the others (516 s). The excerpt is ``runs/excerpts/scan_shift_top_rebuild4.txt``.

The top's views from this routed database (not a hand-off set), written one corner a session with the view constraints (a scratch make target calling the Makefile's view macro on ``6_final`` of variant ``base``, 112 s): the LEF has 655 pins and a die of 398.088 x 376.38 um, with every used layer blocked over the whole die, and each of the three Liberty files has 655 pins.

Clock leaf script
-----------------

Commit 2e4df9f puts the leaf cut's and the parent net cut's buffer copies and report lines into shared procedures. The top's tree step was run again with it from this build's placement in a scratch folder at six threads: its netlist, written by ``write_verilog`` from both tree databases, is byte for byte the same as the build's, and so are its clock leaf, clock branch, clock balance and hold fix report lines.

Not run
-------

The ECO stages of both levels, their hand-off views and the top's sign-off on a hand-off set; the partition's views from its routed database; flat timing and the two-level IR sum on this build.
