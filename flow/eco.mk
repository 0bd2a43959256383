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

.PHONY: partition-eco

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

$(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.spef &:
	$(MAKE) partition-final
