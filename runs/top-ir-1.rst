top-ir-1: the top's static drop with the requirement's memory power
===================================================================

A study on the routed top of run top-route-9 (variant ``base``), outside the flow: one OpenROAD session for each case reads a copy of the database, gives every layer sign-off's resistance, replaces each supply net's pins by one pin whose boxes are the bump feed points of ``flow/jodhpur_rtu/power_sources.toml`` on the M9 straps (612 on VDD, 585 on VSS, 1.92 um square), sets each instance's power with ``set_pdnsim_inst_power`` and solves VDD and VSS with ``analyze_power_grid``. Four threads, about four minutes and 2.6 GB a case. The scripts lived in a scratch folder and are not part of the project; the figures are the study's own.

Cases
-----

- As sign-off counts: the virus run's power table of the sign-off of run top-route-9, the memories' Liberty power plus their ``power.macro_mw``, and each partition copy at its own run's 93.62 mW (422.0 mW in all). Every one of the 165,012 instance voltages equals sign-off's to 0.001 mV.
- The requirement's memory power: each 64x256 SRAM at 3.0 mW and each 64x28 tag RAM at 0.5 mW, the kit Liberty's figure left out, and each partition copy at 48.61 mW, its own total with its register files at the requirement's 0.6 and 1.2 mW (run partition-ir-1) (221.5 mW in all).
- The top's memories at the requirement's power and the partitions at 93.62 mW, to part the two effects.

.. code-block:: text

   case                                 VDD worst                            VSS worst                                  tag RAMs VDD / VSS
   as sign-off counts                   17.76 mV  2.537%  u_partition_0 pin  20.69 mV  2.956%  u_partition_3 pin        16.83 / 17.73 mV
   requirement's memory power            9.22 mV  1.317%  u_partition_0 pin  10.92 mV  1.560%  clkbuf_leaf_0_core_clk    3.28 /  3.43 mV
   top memories only at the requirement 17.71 mV  2.530%  u_partition_0 pin  20.66 mV  2.951%  u_partition_3 pin         3.73 /  3.66 mV

Diagnosis
---------

The command adds ``power.macro_mw`` to the power that the kit's Liberty gives each memory at the virus run: 2.42 mW internal for each fakeram7 at the top (a tag RAM then draws 3.05 mW for its 0.5 mW) and 4.84 mW for each register file in the partition (5.6 mW for 0.6 mW). The requirements give the SRAM power for IR analysis as those figures themselves. Counted so, the partitions draw 93.62 mW each against 48.61 mW, and the drop at their supply pins scales with it (17.71 x 48.61 / 93.62 = 9.20 mV against 9.22 measured). The top's own memories set the drop at the tag RAMs (16.8 to 3.7 mV) and barely move the worst point.

With the requirement's memory power the top reads 1.32% on VDD and 1.56% on VSS, within its 2.0% share; the worst VSS point is then ``clkbuf_leaf_0_core_clk`` beside the bank 0 and 1 tag RAMs. With the partition's 0.58% of run partition-ir-1 (VDD; 0.57% on VSS with the proposed grid) the two levels would add to about 1.25 x (0.58% + 1.32%) = 2.4% on VDD and 1.25 x (0.57% + 1.56%) = 2.7% on VSS, against 3%; these sums are estimates from the two studies, not outputs of ``make ir-sum``.

The locked ``power.macro_mw``, as the command applies it, therefore states a memory power 1.9 to 9.3 times the requirement's, and the top's and the summed IR misses stand on it. The limit is the specification's and is kept as it is; the pending rows say so.

Not run: the study on the top after its ECO stage (run top-eco-5), VSS of the partition with the hand-off grid at the requirement's power, and any grid change at the top.
