top-eco-6: the top's ECO round with a whole route, and make signoff on the kept build
=====================================================================================

``make top-eco TOP_CORES=8`` on the routed top of run top-route-9, flow of commit 60a3f01 (06:47 to 08:48), then ``make signoff SIGNOFF_CORES=8 TOP_CORES=8`` on the same build folder (08:48 to 10:02). Make found every stage up to date except the phony ones, so the second command wrote the partition's views again, ran the whole sign-off of the partition (run partition-eco-9's hand-off set, 22 minutes) and of the top (this round, 46 minutes), and stopped on the top's failed sign-off before the scan shift and the own checks, which were then run by hand with the target's arguments.

The round
---------

The round is the one of run top-eco-5 with ``TOP_ECO_REROUTE_ALL`` = 1: every signal net is routed again from the guides after the repair.

.. code-block:: text

   eco before, fast: setup 292.1 ps (tns 0.0), hold -14.2 ps (tns -102.9); 0 setup and 58 hold endpoints fail
   slew fix: 53 drivers over 300.0, 50 resized, 0 split, 3 left over: u_result_return.east_data[32]$_DFF_P_/QN
     (SDFHx1_ASAP7_75t_L, 323.6), _44589_/Y (OA21x2_ASAP7_75t_L, 319.7), _47043_/Y (AO21x1_ASAP7_75t_L, 308.5)
   block hold: eco_hold, 2399 cells, 6 of 36597 pins left under 8 ps
   block hold: eco_block_hold, 58 cells, 14 of 4128 pins left under 20 ps
   eco: 2464 cells added, 46 resized, 46 moved or resized, 0 removed
   eco: 54588 signal nets unrouted for a whole detailed route
   detailed route violations by pass: 22215, 5066, 4094, 419, 83, 34, 10, 6, 5, 5, 5, 0
   eco: detailed route 1 took 107.2 minutes
   eco after, slow: setup 11.5 ps (tns 0.0), hold 2.9 ps (tns 0.0)
   eco after, fast: setup 293.3 ps (tns 0.0), hold -14.3 ps (tns -36.3); 0 setup and 4 hold endpoints fail

The route ended clean, with a peak of 19.4 GB, beside two scratch studies at three and four threads.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL jodhpur_rtu (not signed off): 23 passed; failed: gatesim, record; open: ir, slack, clocks, electrical, levels
   fail slew/func/SS: 2 pins over; worst place10483/Y 0.3297 ns (at most 0.32), place10408/Y 0.3217 ns
   fail hold/func/TT: -0.005075 ns, u_result_return.east_data[35]$_DFF_P_/QN to u_node_cache.u_miss_unit.g_mshr[2].waiting[28]$_DFF_P_/SI; 3 of 23251 endpoints
   fail hold/func/FF: -0.014305 ns, u_partition_2/node_req_valid to u_node_cache.store_count[2][2]$_SDFF_PN0_/D; 4 of 23251 endpoints
   fail port_skew/func/SS/core_clk: 0.063889 ns (at most 0.05555), u_dispatch.ray_count[1]$_SDFF_PN0_/CLK at 0.8238, mean 0.7599; 14 of 698
   fail drop/VDD: 2.5366 % (at most 2), 17.8 mV at u_partition_0 (97.575, 76.587)
   fail drop/VSS: 2.9564 % (at most 2), 20.7 mV at u_partition_3 (300.513, 300.177)
   fail final/test=directed: fails from seed3: %Error: rtu_ray_control.sv:891: Assertion failed in jodhpur_rtu_tb.dut.u_u_partition_2.u_control
   fail cell_area_um2: 8327.2, recorded as 7943.8 (within 159)
   fail power_mw: 422.34, recorded as 47.547 (within 0.951)
   PASS  drc          3 of 3 items passed, 2807 s
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed

=====================================  ==========================  ==========================
                                       top-route-9 (before)        top-eco-6 (this round)
=====================================  ==========================  ==========================
setup, SS                              +3.8 ps                     +11.5 ps
hold, TT / FF                          -3.3 ps (1) / -14.2 ps (41) -5.1 ps (3) / -14.3 ps (4)
slew over 0.32 ns, SS                  50 pins, 0.414 ns           2 pins, 0.330 ns
port register skew, SS                 70.7 ps (19 of 698)         63.9 ps (14 of 698)
IR drop, VDD / VSS                     2.54% / 2.96%               2.54% / 2.96%
router violations                      0                           0
=====================================  ==========================  ==========================

The partition's sign-off gave the figures of run partition-eco-9 again (SIGNOFF OPEN, 24 passed, open on size, ir, slack and electrical).

Diagnosis
---------

The gate-level runs of the final netlist fail in every test with the third random seed only, three clock cycles in, on the check in partition 2's ray control that no leaf credit comes back while all credits are home. The synthesised netlist and the RTL pass with the same seeds. The partition registers its reset pin once, and the top's logic takes ``core_reset_n`` through a register of its own, so both are one cycle behind the synchroniser; at power-up the two registers start at random values of their own. With this seed the partition's copy starts low and the top's high: the partition's checks are armed by that one low edge and its credit counters reset, while the top's result return has not been reset, and its random credit register returns a credit that the partition never sent. Once the real reset arrives two cycles later, both are reset. The check was armed by a single low edge of its reset, which the random start can give; it now waits for two edges in a row, which the synchroniser can give only when the top's logic is in reset too (the RTL's ray control, a change of the bench's checks only, which synthesis does not keep). With that change, ``signoff run signoff/jodhpur_rtu.toml --only gatesim`` on this round's final netlist:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 300 s

The partition's design, bench, coverage and mutant groups pass on the changed RTL, with the same mutant survivors.

The FF hold miss is the path of run top-route-9: the D pin of ``store_count[2][2]`` has 36.5 ps of setup slack, under the passes' 60 ps reserve, while the input where ``node_req_valid`` joins its cone has 887.5 ps. The block hold pass now takes such an endpoint's cell at the pin on its worst hold path with the most setup slack; tried on run top-route-9's database, all 4,128 pins that the partitions' outputs reach reached 20 ps, with 21 of the 79 cells ahead of their endpoints and setup unchanged (a scratch session, not routed). The three slew drivers left over were a scan flop, an OA21x2 and an AO21x1 at their largest sizes; the slew fix now splits the far loads of any data net, not only of buffers and inverters (not yet run). The port register skew is the leaf cut's load on its parent nets (run top-cts-7). The record group compares with the figures recorded from run top-route-8, whose power counted the partitions at 0 W; this build's figures were recorded with ``signoff run --only size,placement,power --record`` and ``--only slack --record``.

Own checks
----------

Run by hand with the target's arguments after it stopped (``runs/excerpts/checks_top_eco_6.txt``): the partition's scan shift, top floorplan, SLVT share (6.3% at the top) and clock reports pass; flat timing fails (setup -28.2 ps at SS inside partition 1; hold -14.1, -28.3 and -23.6 ps at SS, FF and TT on the ``store_count[2][2]`` path), and the IR sum is 4.63% on VDD and 5.02% on VSS against 3%.

The target now runs the scan shift and the own checks whatever the sign-off gives, and fails at the end. Nothing in this round is signed off.
