FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6

# inputs unchanged since their last commit carry that commit's time, so a new checkout reruns nothing
$(shell scripts/restore_mtime.sh)

BUILD := $(CURDIR)/build/flow
PARTITION_CONFIG := $(CURDIR)/flow/rtu_partition/config.mk
PARTITION_RESULTS := $(BUILD)/results/asap7/rtu_partition/base
PARTITION_REPORTS := $(BUILD)/reports/asap7/rtu_partition/base
PARTITION_LOGS := $(BUILD)/logs/asap7/rtu_partition/base
# the hand-off set: the routed partition after its ECO stage's round (variant eco2, flow/eco.mk)
PARTITION_FINAL := $(BUILD)/results/asap7/rtu_partition/eco2

# the platform assigns DONT_USE_CELLS outright, so the list is passed on the command line
# DFFHQx4 has no scan twin, so it is barred and the DFFHQN flops that remain are swapped for SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
PARTITION_FLOW = $(ORFS) WORK_HOME=$(BUILD) DESIGN_CONFIG=$(PARTITION_CONFIG)

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-grt partition-route \
        partition-final partition-views partition-abstract signoff signoff-partition signoff-top partition-image partition-clean ci-flow check-floorplan check-floorplan-fault model

# partition stages
partition-synth:
	$(PARTITION_FLOW) synth

partition-floorplan: partition-synth
	$(PARTITION_FLOW) floorplan

partition-place: partition-floorplan
	$(PARTITION_FLOW) $(PARTITION_RESULTS)/3_4_place_resized.odb

partition-cts: partition-place
	$(PARTITION_FLOW) cts

partition-grt: partition-cts
	$(PARTITION_FLOW) grt

partition-route: partition-grt
	$(PARTITION_FLOW) route

partition-final: partition-route
	$(PARTITION_FLOW) finish

# hand-off views, one corner a session, without the driving cell: $(1) flow, $(2) design, $(3) source stem,
# $(4) results folder, $(5) constraints; each file is removed first, so that a failed session leaves none
VIEW_CORNERS := slow fast typical
VIEW_SOURCE ?= 6_final
WRITE_VIEWS = rm -f $(4)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(4)/$(2)_$(corner).lib) && \
	  $(foreach corner,$(VIEW_CORNERS),$(1) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
	  CORNERS=$(corner) VIEW_SOURCE=$(3) VIEW_SDC=$(5) RUN_LOG_NAME_STEM=views_$(corner) &&) \
	  for corner in $(VIEW_CORNERS); do test -s $(4)/$(2)_$$corner.lib || exit 1; done && \
	  test -s $(4)/$(2).lef
PARTITION_VIEWS = $(call WRITE_VIEWS,$(PARTITION_FLOW) $(2),rtu_partition,$(1),$(3),$(CURDIR)/constraints/rtu_partition/views.sdc)

partition-views: partition-eco-2
	$(call PARTITION_VIEWS,6_final,FLOW_VARIANT=eco2,$(PARTITION_FINAL))

# views for the top's stages up to its route, one corner a session: with both loaded, the fast view takes
# the slow clock-to-output; the top's route (flow/jodhpur_rtu/top.mk) is rebuilt when they change
PARTITION_ABSTRACT := $(PARTITION_RESULTS)/rtu_partition.lef
partition-abstract: $(PARTITION_ABSTRACT)

$(PARTITION_ABSTRACT): $(PARTITION_RESULTS)/4_cts.odb $(CURDIR)/scripts/write_views.tcl $(CURDIR)/constraints/rtu_partition/views.sdc
	$(call PARTITION_VIEWS,4_cts,,$(PARTITION_RESULTS))

$(PARTITION_RESULTS)/4_cts.odb:
	$(MAKE) partition-cts

partition-image: partition-place
	IMAGE_ODB=$(PARTITION_RESULTS)/3_4_place_resized.odb IMAGE_FILE=$(PARTITION_REPORTS)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_image.tcl

partition-clean:
	rm -rf $(BUILD)/*/asap7/rtu_partition

# checks
check-floorplan: partition-place
	rm -f $(PARTITION_REPORTS)/check_floorplan.rpt
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
	tail -1 $(PARTITION_REPORTS)/check_floorplan.rpt | grep -q "floorplan check: PASS"

# a pin moved to the west edge must fail the floorplan check
FAULT := $(BUILD)/fault
check-floorplan-fault: partition-place
	mkdir -p $(FAULT)
	rm -f $(FAULT)/pin_moved.rpt
	CHECK_SOURCE=$(PARTITION_RESULTS)/3_4_place_resized.odb CHECK_ODB=$(FAULT)/pin_moved.odb \
	  openroad -exit -no_init -no_splash scripts/move_pin.tcl
	-$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(FAULT)/pin_moved.odb CHECK_REPORT=$(FAULT)/pin_moved.rpt
	grep -q "^FAIL pins_north: off the north edge: node_valid" $(FAULT)/pin_moved.rpt
	tail -1 $(FAULT)/pin_moved.rpt | grep -q "floorplan check: FAIL"
	@echo "floorplan check fails on a moved pin, as it must"

ci-flow: partition-place
	scripts/check_flow_logs.sh $(PARTITION_LOGS) $(PARTITION_REPORTS) 9
	$(MAKE) check-floorplan

# sign-off of both levels from a clean checkout: the partition to GDS and its views, the top to GDS on
# them, the command at each level, the top's views, the scan shift of both levels, then the project's own
# checks, each run (-k) whatever the others give
SIGNOFF_OUT := $(CURDIR)/build/signoff
SIGNOFF_CORES ?= 12
signoff-partition: partition-views
	signoff run signoff/rtu_partition.toml --out $(SIGNOFF_OUT)/rtu_partition -j $(SIGNOFF_CORES)

# the top's hand-off set is its ECO stage, on the partition's hand-off views
signoff-top: top-eco
	signoff run signoff/jodhpur_rtu.toml --out $(SIGNOFF_OUT)/jodhpur_rtu -j $(SIGNOFF_CORES)

# A failed sign-off of the top stopped the target before the scan shift and the own checks (run top-eco-6),
# so each step runs whatever the one before gave, and the target fails at the end if any step failed.
signoff: signoff-partition
	status=0; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) top-views || status=1; \
	$(MAKE) scan-shift SCAN_DATABASE=$(PARTITION_FINAL)/6_final.odb || status=1; \
	$(MAKE) scan-shift-top || status=1; \
	$(MAKE) -k checks CHECKS_TOP_RESULTS=$(TOP_ECO_RESULTS) FLOORPLAN_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb \
	  FLOORPLAN_PARTITION_ODB=$(PARTITION_FINAL)/6_final.odb \
	  VT_PARTITION_ODB=$(PARTITION_FINAL)/6_final.odb VT_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb FLAT_PARASITICS=spef \
	  CLOCK_PARTITION_ODB=$(PARTITION_FINAL)/6_final.odb CLOCK_PARTITION_SPEF=$(PARTITION_FINAL)/6_final.spef \
	  CLOCK_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb CLOCK_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef || status=1; \
	exit $$status

# protocol models
model:
	$(MAKE) -C model/murphi run

-include flow/jodhpur_rtu/top.mk
-include tb/verification.mk
-include scripts/checks.mk
-include flow/eco.mk
-include ci.mk
