TOP_CORES ?= 6
TOP_CONFIG = $(CURDIR)/flow/jodhpur_rtu/config.mk
TOP_WORK = $(CURDIR)/build/flow_top
TOP_VARIANT = $(or $(FLOW_VARIANT),base)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/jodhpur_rtu/$(TOP_VARIANT)
TOP_RESULTS = $(TOP_WORK)/results/asap7/jodhpur_rtu/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/jodhpur_rtu/$(TOP_VARIANT)

# the platform overwrites DONT_USE_CELLS, so it is given here; DFFHQx4 has no scan twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(if $(PARTITION_LEF),PARTITION_LEF=$(PARTITION_LEF)) \
  $(if $(PARTITION_SLOW_LIB),PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB)) \
  $(if $(PARTITION_FAST_LIB),PARTITION_FAST_LIB=$(PARTITION_FAST_LIB)) \
  $(if $(PARTITION_TYPICAL_LIB),PARTITION_TYPICAL_LIB=$(PARTITION_TYPICAL_LIB))

# The stages up to the route take the partition's views from its tree step (make partition-abstract) and its
# GDS before the ECO stage, so that the top runs beside the partition's route and ECO rounds. The pins and the
# blocked layers (M1 to M6) are the same in both abstracts. The top's ECO stage, views and sign-off take the
# hand-off views, and the ECO stage's hold repair sees the routed partition's clock-to-output.
PARTITION_BASE = $(BUILD)/results/asap7/rtu_partition/base
TOP_BASE_ORFS = $(TOP_ORFS) PARTITION_LEF=$(PARTITION_BASE)/rtu_partition.lef \
  PARTITION_SLOW_LIB=$(PARTITION_BASE)/rtu_partition_slow.lib PARTITION_FAST_LIB=$(PARTITION_BASE)/rtu_partition_fast.lib \
  PARTITION_TYPICAL_LIB=$(PARTITION_BASE)/rtu_partition_typical.lib PARTITION_GDS=$(PARTITION_BASE)/6_final.gds

.PHONY: top-synth top-floorplan top-place top-image top-groute-placed top-groute top-cts top-route top-final top-sources

top-synth:
	$(TOP_BASE_ORFS) synth

top-floorplan:
	$(TOP_BASE_ORFS) floorplan

top-place:
	$(TOP_BASE_ORFS) place

top-image:
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_FILE=$(TOP_REPORTS)/placed.png IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_image.tcl

# the placed floorplan's global route, before the clock tree: a few iterations give the overflow and its map
PLACED_ROUTE_ITERATIONS = 3

top-groute-placed:
	rm -f $(TOP_REPORTS)/congestion_placed.png
	QT_QPA_PLATFORM=offscreen $(TOP_BASE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jodhpur_rtu/route_placed.tcl \
	  RUN_LOG_NAME_STEM=5_0_grt_placed PLACED_ROUTE_ITERATIONS=$(PLACED_ROUTE_ITERATIONS)
	grep -h -A14 "Final congestion report" $(TOP_LOGS)/5_0_grt_placed.log
	ls $(TOP_REPORTS)/congestion_placed.png

top-cts:
	$(TOP_BASE_ORFS) cts

top-route:
	$(TOP_BASE_ORFS) route

top-final:
	$(TOP_BASE_ORFS) finish

top-groute:
	$(TOP_BASE_ORFS) grt
	grep -h -A14 "Final congestion report" $(TOP_LOGS)/5_1_grt.log
	ls $(TOP_REPORTS)/congestion.png

top-sources: top-floorplan
	cp $(TOP_RESULTS)/power_sources.toml flow/jodhpur_rtu/power_sources.toml

# timing and route clean-up on the routed top
# The stage of the partition (flow/common/eco.tcl) as flow variant eco of the top: the patch moves clock leaf
# buffers that stand away from their registers, then repair on the routed extraction with scan_en and
# scan_mode free for the design repair, hold to a 20 ps target on the endpoints that the partitions' outputs
# reach, drivers of pins over 300 ps sized up, legalisation of new and moved cells only, and a whole detailed
# route from the guides. Until run top-route-9 the stage took three rounds: a whole route, since the first
# route left violations at its iteration limit (run top-route-7), then two incremental rounds for the hold of
# moved leaf buffers and for slew (runs top-eco-2, top-eco-3). The tree step now cuts and moves the leaves,
# the global route repair takes the partitions' outputs and the scan_mode fan-out, and the first route ends
# clean. Routed incrementally, the round's 2,464 new cells left 974 violations (191 M1 and 427 M2 spacing,
# 180 M2 shorts) that sixty router passes did not change (run top-eco-5).
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/jodhpur_rtu/eco
TOP_ECO_SOURCE ?= $(TOP_WORK)/results/asap7/jodhpur_rtu/base/6_final.odb
TOP_ECO_SPEF ?= $(TOP_WORK)/results/asap7/jodhpur_rtu/base/6_final.spef
TOP_ECO_SDC = $(CURDIR)/constraints/jodhpur_rtu/func_scan_off.sdc $(CURDIR)/constraints/jodhpur_rtu/func.sdc
# the second round of run top-eco-3 repaired to 5 ps on estimates and left one endpoint at -1.6 ps at FF
TOP_ECO_HOLD_MARGIN ?= 8
# Two BUFx2 that drive ray_write_data bits to partitions 1 and 3, 96.5 um apart, read under 300 ps before the
# whole route and 329.7 and 321.7 ps at SS after it (run top-eco-6).
TOP_ECO_SLEW_THRESHOLD ?= 270
TOP_ECO_REROUTE_ALL ?= 1
# flat timing read the paths from the partitions' outputs about 15 ps worse than their timing views at FF
# (flow/common/block_hold.tcl)
TOP_ECO_BLOCK_HOLD_TARGET ?= 20
TOP_ECO_PATCH = $(CURDIR)/flow/jodhpur_rtu/eco_patch.tcl

TOP_ECO_DEPENDS = $(TOP_ECO_SDC) $(TOP_ECO_PATCH) $(CURDIR)/flow/common/eco.tcl $(CURDIR)/flow/common/hold_fix.tcl \
  $(CURDIR)/flow/common/block_hold.tcl $(CURDIR)/flow/common/slew_fix.tcl

.PHONY: top-eco

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_SOURCE) $(TOP_ECO_SPEF) $(TOP_ECO_DEPENDS)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.*
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(TOP_ECO_SOURCE) ECO_SPEF=$(TOP_ECO_SPEF) ECO_PATCH=$(TOP_ECO_PATCH) ECO_SDC="$(TOP_ECO_SDC)" \
	  HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) ECO_FREE_PORTS="scan_en scan_mode" \
	  ECO_BLOCK_HOLD_TARGET=$(TOP_ECO_BLOCK_HOLD_TARGET) ECO_SLEW_THRESHOLD=$(TOP_ECO_SLEW_THRESHOLD) \
	  ECO_SLEW_SPLIT_CELL=$(ECO_SLEW_SPLIT_CELL)
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	test -s $(TOP_ECO_RESULTS)/6_final.spef
	test -s $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_SOURCE) $(TOP_ECO_SPEF) &: $(PARTITION_ABSTRACT)
	$(MAKE) partition-final
	$(MAKE) top-final

# hand-off views of the top from its ECO stage, as the partition's
TOP_VIEWS = $(call WRITE_VIEWS,$(2),jodhpur_rtu,$(1),$(3),$(CURDIR)/constraints/jodhpur_rtu/views.sdc)

.PHONY: top-views top-views-placed

top-views: top-eco
	$(call TOP_VIEWS,6_final,$(TOP_ORFS) FLOW_VARIANT=eco,$(TOP_ECO_RESULTS))

# the placed top on placement parasitics, to try the views before the route
top-views-placed: top-place
	$(call TOP_VIEWS,3_place,$(TOP_BASE_ORFS),$(TOP_RESULTS))
