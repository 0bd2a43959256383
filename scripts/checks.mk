FLOW_HOME ?= /opt/orfs/flow

CHECKS := $(CURDIR)/build/checks
CHECKS_FAULT := $(CHECKS)/fault
CHECKS_PARTITION_RESULTS ?= $(CURDIR)/build/flow/results/asap7/rtu_partition/base
CHECKS_TOP_RESULTS ?= $(CURDIR)/build/flow_top/results/asap7/jodhpur_rtu/base
CHECKS_PARTITION_FINAL ?= $(CURDIR)/build/flow/results/asap7/rtu_partition/eco2
CHECK_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: checks check-top-floorplan check-top-floorplan-fault check-vt-share check-vt-share-partition \
        check-vt-share-top check-vt-share-fault clock-report clock-report-fault flat-netlists flat-timing \
        flat-timing-fault ir-sum ir-sum-cases ir-sum-fault

checks: check-top-floorplan check-vt-share clock-report flat-timing ir-sum check-pin-markers

# top floorplan
FLOORPLAN_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/3_place.odb
FLOORPLAN_PARTITION_ODB ?= $(CHECKS_PARTITION_RESULTS)/3_place.odb
FLOORPLAN_STRIP_HEIGHT ?= 96

check-top-floorplan:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(FLOORPLAN_TOP_ODB) CHECK_PARTITION_ODB=$(FLOORPLAN_PARTITION_ODB) CHECK_STRIP_HEIGHT=$(FLOORPLAN_STRIP_HEIGHT) \
	  CHECK_REPORT=$(CHECKS)/top_floorplan.rpt $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl

# the lower right partition turned R0 must fail the check
check-top-floorplan-fault:
	mkdir -p $(CHECKS_FAULT)
	rm -f $(CHECKS_FAULT)/partition_turned.rpt
	FAULT=partition_turned FAULT_SOURCE=$(FLOORPLAN_TOP_ODB) FAULT_ODB=$(CHECKS_FAULT)/partition_turned.odb \
	  $(CHECK_OPENROAD) scripts/plant_fault.tcl
	-CHECK_ODB=$(CHECKS_FAULT)/partition_turned.odb CHECK_PARTITION_ODB=$(FLOORPLAN_PARTITION_ODB) \
	  CHECK_STRIP_HEIGHT=$(FLOORPLAN_STRIP_HEIGHT) CHECK_REPORT=$(CHECKS_FAULT)/partition_turned.rpt $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl
	grep -q "^FAIL partition_place: u_partition_1 lower right R0" $(CHECKS_FAULT)/partition_turned.rpt
	tail -1 $(CHECKS_FAULT)/partition_turned.rpt | grep -q "top floorplan check: FAIL"
	@echo "top floorplan check fails on a turned partition, as it must"

# vt share
VT_PARTITION_ODB ?= $(CHECKS_PARTITION_RESULTS)/3_place.odb
VT_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/3_place.odb

check-vt-share: check-vt-share-partition check-vt-share-top

check-vt-share-partition:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(VT_PARTITION_ODB) CHECK_REPORT=$(CHECKS)/vt_share_rtu_partition.rpt \
	  $(CHECK_OPENROAD) scripts/check_vt_share.tcl

check-vt-share-top:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(VT_TOP_ODB) CHECK_REPORT=$(CHECKS)/vt_share_jodhpur_rtu.rpt $(CHECK_OPENROAD) scripts/check_vt_share.tcl

# half of the top's LVT cells swapped to SLVT must fail the check
check-vt-share-fault:
	mkdir -p $(CHECKS_FAULT)
	rm -f $(CHECKS_FAULT)/slvt_swap.rpt
	FAULT=slvt_swap FAULT_SOURCE=$(VT_TOP_ODB) FAULT_ODB=$(CHECKS_FAULT)/slvt_swap.odb \
	  $(CHECK_OPENROAD) scripts/plant_fault.tcl
	-CHECK_ODB=$(CHECKS_FAULT)/slvt_swap.odb CHECK_REPORT=$(CHECKS_FAULT)/slvt_swap.rpt \
	  $(CHECK_OPENROAD) scripts/check_vt_share.tcl
	grep -q "^FAIL slvt_share:" $(CHECKS_FAULT)/slvt_swap.rpt
	tail -1 $(CHECKS_FAULT)/slvt_swap.rpt | grep -q "vt share check: FAIL"
	@echo "vt share check fails on swapped cells, as it must"

# clock tree, one corner a session
# CLOCK_PARTITION_SPEF and CLOCK_TOP_SPEF put extracted parasitics in place of the placement estimates
CLOCK_PARTITION_ODB ?= $(CHECKS_PARTITION_RESULTS)/4_cts.odb
CLOCK_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/4_cts.odb
CLOCK_PARTITION_SPEF ?=
CLOCK_TOP_SPEF ?=

clock-report: clock-report-partition-slow clock-report-partition-fast clock-report-top-slow clock-report-top-fast

clock-report-partition-%:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(CLOCK_PARTITION_ODB) CHECK_CORNER=$* CHECK_SPEF="$(CLOCK_PARTITION_SPEF)" FLOW_HOME=$(FLOW_HOME) \
	  CHECK_SDC="$(CURDIR)/constraints/rtu_partition/func_scan_off.sdc $(CURDIR)/constraints/rtu_partition/func.sdc" \
	  CHECK_REPORT=$(CHECKS)/clock_rtu_partition_$*.rpt $(CHECK_OPENROAD) scripts/clock_report.tcl

clock-report-top-%:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(CLOCK_TOP_ODB) CHECK_CORNER=$* CHECK_SPEF="$(CLOCK_TOP_SPEF)" FLOW_HOME=$(FLOW_HOME) \
	  CHECK_SDC=$(CURDIR)/constraints/jodhpur_rtu/func.sdc \
	  CHECK_BLOCK_LIBS=$(CHECKS_PARTITION_FINAL)/rtu_partition_$*.lib \
	  CHECK_REPORT=$(CHECKS)/clock_jodhpur_rtu_$*.rpt $(CHECK_OPENROAD) scripts/clock_report.tcl

# a database from before the tree must fail the report
clock-report-fault:
	mkdir -p $(CHECKS_FAULT)
	rm -f $(CHECKS_FAULT)/clock_before_tree.rpt
	-CHECK_ODB=$(CHECKS_PARTITION_RESULTS)/3_place.odb CHECK_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
	  CHECK_SDC="$(CURDIR)/constraints/rtu_partition/func_scan_off.sdc $(CURDIR)/constraints/rtu_partition/func.sdc" \
	  CHECK_REPORT=$(CHECKS_FAULT)/clock_before_tree.rpt $(CHECK_OPENROAD) scripts/clock_report.tcl
	grep -q "^FAIL core_clk/slow: no clock tree" $(CHECKS_FAULT)/clock_before_tree.rpt
	tail -1 $(CHECKS_FAULT)/clock_before_tree.rpt | grep -q "clock report check: FAIL"
	@echo "clock report fails on a database without a tree, as it must"

# flat timing across the hierarchy, one corner a session
# until routed databases and their SPEFs exist, FLAT_PARASITICS = none times the placed databases without wires and
# with ideal clocks. FLAT_PARASITICS = spef times the final databases with both levels' SPEFs.
FLAT_PARASITICS ?= none
FLAT_STAGE = $(if $(filter spef,$(FLAT_PARASITICS)),6_final,3_place)
FLAT_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/$(FLAT_STAGE).odb
FLAT_PARTITION_ODB ?= $(if $(filter spef,$(FLAT_PARASITICS)),$(CHECKS_PARTITION_FINAL),$(CHECKS_PARTITION_RESULTS))/$(FLAT_STAGE).odb
FLAT_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
FLAT_PARTITION_SPEF ?= $(CHECKS_PARTITION_FINAL)/6_final.spef
FLAT_PATHS ?= 5
FLAT := $(CHECKS)/flat
FLAT_RUN = FLAT_TOP_NETLIST=$(FLAT)/jodhpur_rtu.v FLAT_PARTITION_NETLIST=$(FLAT)/rtu_partition.v \
  FLAT_SDC=$(CURDIR)/constraints/jodhpur_rtu/func.sdc FLOW_HOME=$(FLOW_HOME) FLAT_PATHS=$(FLAT_PATHS)

flat-netlists:
	mkdir -p $(FLAT)
	NETLIST_ODB=$(FLAT_TOP_ODB) NETLIST_FILE=$(FLAT)/jodhpur_rtu.v $(CHECK_OPENROAD) scripts/write_netlist.tcl
	NETLIST_ODB=$(FLAT_PARTITION_ODB) NETLIST_FILE=$(FLAT)/rtu_partition.v $(CHECK_OPENROAD) scripts/write_netlist.tcl

flat-timing: flat-timing-slow flat-timing-fast flat-timing-typical

flat-timing-%: flat-netlists
	$(FLAT_RUN) FLAT_CORNER=$* FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  CHECK_REPORT=$(FLAT)/flat_timing_$*_$(FLAT_PARASITICS).rpt sta -no_splash -exit scripts/flat_timing.tcl

# parasitics of a single net at both levels must fail the check
flat-timing-fault: flat-netlists
	mkdir -p $(CHECKS_FAULT)
	rm -f $(CHECKS_FAULT)/flat_one_net.rpt
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "jodhpur_rtu"' '*DATE "none"' '*VENDOR "none"' '*PROGRAM "none"' \
	  '*VERSION "1.0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
	  '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '' \
	  '*D_NET core_clk 1.0' '*CONN' '*P core_clk I' '*CAP' '1 core_clk 1.0' '*END' > $(CHECKS_FAULT)/one_net.spef
	-$(FLAT_RUN) FLAT_CORNER=slow FLAT_PARASITICS=spef \
	  FLAT_TOP_SPEF=$(CHECKS_FAULT)/one_net.spef FLAT_PARTITION_SPEF=$(CHECKS_FAULT)/one_net.spef \
	  CHECK_REPORT=$(CHECKS_FAULT)/flat_one_net.rpt sta -no_splash -exit scripts/flat_timing.tcl
	grep -q "^FAIL annotation:" $(CHECKS_FAULT)/flat_one_net.rpt
	tail -1 $(CHECKS_FAULT)/flat_one_net.rpt | grep -q "flat timing check: FAIL"
	@echo "flat timing fails on parasitics that miss nets, as it must"

# ir drop of both levels added, from the sign-off runs' ir reports
IR_PARTITION_RUN ?= $(CURDIR)/build/signoff/rtu_partition
IR_TOP_RUN ?= $(CURDIR)/build/signoff/jodhpur_rtu
IR_CASES := $(CURDIR)/tests/cases/ir_sum

ir-sum:
	mkdir -p $(CHECKS)
	scripts/ir_sum.py $(IR_PARTITION_RUN) $(IR_TOP_RUN) --report $(CHECKS)/ir_sum.rpt

ir-sum-cases:
	mkdir -p $(CHECKS)
	scripts/ir_sum.py $(IR_CASES)/pass/rtu_partition $(IR_CASES)/pass/jodhpur_rtu --report $(CHECKS)/ir_sum_pass.rpt

# drops over the shared limit must fail the check
ir-sum-fault:
	mkdir -p $(CHECKS_FAULT)
	rm -f $(CHECKS_FAULT)/ir_sum_fail.rpt
	-scripts/ir_sum.py $(IR_CASES)/fail/rtu_partition $(IR_CASES)/fail/jodhpur_rtu --report $(CHECKS_FAULT)/ir_sum_fail.rpt
	grep -q "^FAIL drop/VDD:" $(CHECKS_FAULT)/ir_sum_fail.rpt
	tail -1 $(CHECKS_FAULT)/ir_sum_fail.rpt | grep -q "ir sum check: FAIL"
	@echo "ir sum check fails on drops over 3%, as it must"

# DRC markers of the top on the register files' pins inside the partition copies
# The partition's GDS holds the kit's register files as empty cells, and the command takes a memory as its
# LEF pins only where the memory is placed at the level it judges. The check maps each marker of a rule that
# the top's DRC fails into every partition copy and looks for it on a register file's pin boxes.
PIN_MARKERS_RUN ?= $(CURDIR)/build/signoff/jodhpur_rtu
PIN_MARKERS_BLOCK_ODB ?= $(CHECKS_PARTITION_FINAL)/6_final.odb
PIN_MARKERS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
PIN_MARKERS_CASES := $(CURDIR)/tests/cases/pin_markers
PIN_MARKERS = scripts/check_pin_markers.py --layer M4

.PHONY: check-pin-markers check-pin-markers-cases check-pin-markers-fault

check-pin-markers:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/pin_markers.rpt $(CHECKS)/memory_pins.txt $(CHECKS)/partition_copies.txt
	CHECK_ODB=$(PIN_MARKERS_BLOCK_ODB) CHECK_MODE=block CHECK_LAYER=M4 CHECK_OUT=$(CHECKS)/memory_pins.txt \
	  $(CHECK_OPENROAD) scripts/dump_macro_pins.tcl
	CHECK_ODB=$(PIN_MARKERS_TOP_ODB) CHECK_MODE=top CHECK_MASTER=rtu_partition CHECK_OUT=$(CHECKS)/partition_copies.txt \
	  $(CHECK_OPENROAD) scripts/dump_macro_pins.tcl
	$(PIN_MARKERS) --report $(PIN_MARKERS_RUN)/report.json --violations $(PIN_MARKERS_RUN)/drc/violations.txt \
	  --block $(CHECKS)/memory_pins.txt --top $(CHECKS)/partition_copies.txt | tee $(CHECKS)/pin_markers.rpt
	tail -1 $(CHECKS)/pin_markers.rpt | grep -q "pin marker check: PASS"

check-pin-markers-cases:
	$(PIN_MARKERS) --report $(PIN_MARKERS_CASES)/pass/report.json --violations $(PIN_MARKERS_CASES)/pass/violations.txt \
	  --block $(PIN_MARKERS_CASES)/block.txt --top $(PIN_MARKERS_CASES)/top.txt

# a marker in the strip between the copies must fail the check
check-pin-markers-fault:
	mkdir -p $(CHECKS_FAULT)
	rm -f $(CHECKS_FAULT)/pin_markers_fail.rpt
	-$(PIN_MARKERS) --report $(PIN_MARKERS_CASES)/fail/report.json --violations $(PIN_MARKERS_CASES)/fail/violations.txt \
	  --block $(PIN_MARKERS_CASES)/block.txt --top $(PIN_MARKERS_CASES)/top.txt > $(CHECKS_FAULT)/pin_markers_fail.rpt
	grep -q "^unexplained: M4.W.3 at (22.500, 4.000)" $(CHECKS_FAULT)/pin_markers_fail.rpt
	tail -1 $(CHECKS_FAULT)/pin_markers_fail.rpt | grep -q "pin marker check: FAIL"
	@echo "pin marker check fails on a marker off the register files' pins, as it must"
