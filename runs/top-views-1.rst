top-views-1: the top's scan shift and views on a placed scratch top
====================================================================

A scratch build outside the repository, four threads: the partition of run rebuild-2 (try b) at placement, its placed abstract and timing views (``make ci-partition-abstract``), and the top synthesised and placed on them (``make top-place``, 9.7 minutes). The database only carries the new targets; its figures are not the design's.

Scan shift of the top
---------------------

``make scan-shift-top`` on the placed top with the placed partition inside it. Chains 0 to 15 run through the partitions' pins (3,223 or 3,224 flops each, four chains a partition copy), chains 16 to 18 are the top's own on ``core_clk`` (2,574, 2,574, 2,575) and chain 19 on ``fabric_clk`` (2,132). Every chain has as many inverting stages as flops, and none has a lockup cell.

.. code-block:: text

   SCAN chain 0: length 3223, 0 of 80 bits wrong, unknown before the pattern
   ...
   SCAN chain 19: length 2132, 0 of 80 bits wrong, unknown before the pattern
   SCAN SHIFT PASS
   scan chains: FAIL jodhpur_rtu: chain from scan_in[6] ends after 0 flops at scan_in[6]
   scan chains: FAIL jodhpur_rtu: chain from scan_in[17] ends after 1287 flops at u_node_cache.g_word[1].data[123]$_DFF_P_
   SCAN SHIFT FAIL: 2 of 20 chains

The fault case ties the partition 1 pin of chain 6 in the top netlist and a flop's scan input on chain 17. It tests the top's wiring into a partition, and a break inside a partition copy is the partition's own fault case. The shift took 388 and 431 s in two runs, the fault shift 377 and 397 s, at 5.7 GB (the simulator's time-out is 1800 s); the whole excerpt is ``runs/excerpts/scan_shift_top_placed.txt``.

Views
-----

``make top-views-placed`` wrote ``jodhpur_rtu.lef`` (398.088 x 376.38 um, 653 signal pins on M4, VDD with 67 and VSS with 66 M9 straps of 1.92 um) and the slow, fast and typical Liberty (655 pins, 1,047 arcs), 13 to 15 s a corner. With the typical partition view missing, the typical session failed and make stopped with no typical file left.

The view script used to load the database with the flow's copy of the constraints before reading the view constraints, and that copy's ``set_driving_cell`` on every input, ``core_clk`` included, stays in force. On the partition's tree database it put about 145 ps (SS) and 114 ps (FF) on the clock-to-output arcs:

==============================  ==========  ==========  ==========  ==========
arc on the partition's 4_cts    old, SS     new, SS     old, FF     new, FF
==============================  ==========  ==========  ==========  ==========
``leaf_valid`` clock to output  590.3 ps    445.7 ps    368.9 ps    254.9 ps
``ray_write_valid`` setup       21.1 ps     101.4 ps    -17.0 ps    49.7 ps
``ray_write_valid`` hold        265.0 ps    149.7 ps    194.8 ps    101.5 ps
==============================  ==========  ==========  ==========  ==========

The script now reads the database with the view constraints alone. The top's first view constraints sourced ``func.sdc``, which brings the interface constraints and their driving cell back; the interface constraints now set it only outside the view session, and the views written again differ in the input arcs (``axi_arready`` hold at SS -76.7 ps with the driving cell, -54.4 ps without).

So every partition view that the script has written carried the driving cell, and the top read its setup at the partitions' outputs too pessimistic and its hold there too optimistic. Flat timing read the paths from the partitions' outputs about 15 ps worse at FF than the views (run top-eco-3), which the top's block hold target of 20 ps covers; this may be the cause, but no routed level exists on this machine to measure it.

Slew bound at the top's placement
---------------------------------

The same top placed a second time in another scratch build, with the design-wide 320 ps bound taken out of the interface constraints, and each placement timed at SS on placement estimates with the bound set (clock pins left out):

==================================================  ======================  ======================
placed top                                          with the bound          without it
==================================================  ======================  ======================
partition and SRAM data pins over 320 ps            4 (``scan_mode``)       583, worst 1,635 ps
placed cells                                        40,361                  39,881
global placement's end, weighted congestion         iteration 1135, 1.1219  iteration 967, 1.1427
placed global route, 3 iterations: overflow, wire   58, 815,845 um          28, 811,874 um
==================================================  ======================  ======================

The bound lets the top's repair see the partitions' and SRAMs' pins at placement and costs 480 cells; the four pins left are ``scan_mode`` at the partitions, which the functional constraints hold constant and the global route stage's repair takes. The top's placer ends in its routability mode either way, unlike the partition's (run rebuild-2), and the overflow after three iterations is small in both, so the top keeps the bound in every stage. The placed routes were not run to the thirty iterations that took earlier placed tops to 0.

Not run: either target on a routed database, and ``make signoff``.
