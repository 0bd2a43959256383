# timing ECO on the routed partition
# The repair is written as the 6_1_fill stage of its own flow variant, so the routed database stays as
# make built it. The stock final report and GDS stream of that variant then give its 6_final.odb,
# 6_final.spef and 6_final.gds.
ECO_VARIANT ?= eco
ECO_SOURCE ?= $(PARTITION_RESULTS)/6_final.odb
ECO_SPEF ?= $(PARTITION_RESULTS)/6_final.spef
ECO_PATCH ?= $(CURDIR)/flow/rtu_partition/eco_patch.tcl
# At the flow's 10 ps, hold repair on the routed partition added 4,950 cells, whose 10,338 nets took the
# router 151 minutes and then stopped it on a pin without access (run partition-eco-2). 5 ps covers the
# endpoints that sign-off fails and the 4 to 6 ps by which hold inside a block reads worse in flat timing.
ECO_HOLD_MARGIN ?= 5
# the incremental route of the change stopped on DRT-1231 in every try (runs partition-eco-4 to -6);
# the stage routes every net again from its guides
ECO_REROUTE_ALL ?= 1
ECO_RESULTS = $(BUILD)/results/asap7/rtu_partition/$(ECO_VARIANT)
PARTITION_ECO_FLOW = $(PARTITION_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: partition-eco partition-eco-2

partition-eco: $(ECO_RESULTS)/6_final.gds

ECO_SDC = $(CURDIR)/constraints/rtu_partition/func_scan_off.sdc $(CURDIR)/constraints/rtu_partition/func.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_SOURCE) $(ECO_SPEF) $(ECO_PATCH) $(ECO_SDC) $(CURDIR)/flow/common/eco.tcl $(CURDIR)/flow/common/hold_fix.tcl
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.*
	$(PARTITION_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(ECO_SOURCE) ECO_SPEF=$(ECO_SPEF) ECO_PATCH=$(ECO_PATCH) ECO_SDC="$(ECO_SDC)" \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_REROUTE_ALL=$(ECO_REROUTE_ALL)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(PARTITION_ECO_FLOW) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.spef
	test -s $(ECO_RESULTS)/6_final.gds

# The hand-off round (variant eco2, named for the second round that it was): timed on its source's own
# extraction, with the slew fix and without the clock gate balance. It runs on the routed database by
# default. The first round's clock gate balance was timed without wires on its new nets, and the routed branch
# behind u_control/g_buffer[3] came out about 26 ps later than the repair assumed: hold -10.1 ps at SS on scan
# inputs, setup -3.0 ps and 28 scan enable pins over the slew limit (run partition-eco-7). The tree step now
# buffers such gates, and the partition routed from it met setup at every corner and passed sign-off's clocks
# and electrical groups, with hold -2.9 ps at FF on 7 scan inputs (run rebuild-4), so the round that answered
# the first one's misses is the only one; ECO2_SOURCE=eco runs it on the first round, as it was built before.
# Its hold margin covers the few ps by which a whole route moves slack. The whole route took about 30 ps of
# setup from the register file write mask paths, which the repair had met at +5.3 ps on estimates of the
# changed nets (run partition-eco-9), so the setup margin is 30 ps.
ECO2_SOURCE ?= base
ECO2_FROM = $(BUILD)/results/asap7/rtu_partition/$(ECO2_SOURCE)
ECO2_RESULTS = $(BUILD)/results/asap7/rtu_partition/eco2
ECO2_HOLD_MARGIN ?= 8
ECO2_SETUP_MARGIN ?= 30
# drivers of pins over 290 ps are sized up (flow/common/slew_fix.tcl): 30 ps below the cells' 320 ps limit,
# for the route that follows; where the strongest cell is not enough, the loads over it get a buffer of their own
ECO2_SLEW_THRESHOLD ?= 290
ECO_SLEW_SPLIT_CELL ?= BUFx12f_ASAP7_75t_L
# The round's clock gate balance is left out: timed without wires on its new nets, its one buffer left
# 3 hold misses at FF (run partition-eco-8).
ECO2_CLOCK_BALANCE ?= 0

partition-eco-2: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_FROM)/6_final.odb $(ECO2_FROM)/6_final.spef $(ECO_PATCH) $(ECO_SDC) $(CURDIR)/flow/common/eco.tcl $(CURDIR)/flow/common/hold_fix.tcl \
	  $(CURDIR)/flow/common/slew_fix.tcl
	rm -f $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.*
	$(PARTITION_FLOW) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(ECO2_FROM)/6_final.odb ECO_SPEF=$(ECO2_FROM)/6_final.spef ECO_PATCH=$(ECO_PATCH) ECO_SDC="$(ECO_SDC)" \
	  HOLD_SLACK_MARGIN=$(ECO2_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO2_SETUP_MARGIN) ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) \
	  ECO_SLEW_THRESHOLD=$(ECO2_SLEW_THRESHOLD) ECO_SLEW_SPLIT_CELL=$(ECO_SLEW_SPLIT_CELL) ECO_CLOCK_BALANCE=$(ECO2_CLOCK_BALANCE)
	test -s $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(PARTITION_FLOW) FLOW_VARIANT=eco2 do-6_report do-gds
	test -s $(ECO2_RESULTS)/6_final.spef
	test -s $(ECO2_RESULTS)/6_final.gds

$(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.spef &:
	$(MAKE) partition-final

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef &: $(ECO_RESULTS)/6_final.gds
	test -s $(ECO_RESULTS)/6_final.odb
