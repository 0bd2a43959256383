TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
KIT_MACROS = $(FLOW_HOME)/platforms/asap7
export TOP_FLOW_DIR
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = jodhpur_rtu
export DESIGN_NICKNAME = jodhpur_rtu
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  rtu_pkg.sv \
  rtu_clock_gate.sv \
  rtu_sync.sv \
  rtu_reset_sync.sv \
  rtu_async_fifo.sv \
  rtu_reset_handshake.sv \
  rtu_node_ram.sv \
  rtu_tag_ram.sv \
  rtu_crossbar.sv \
  rtu_miss_unit.sv \
  rtu_fill_manager.sv \
  rtu_node_cache.sv \
  rtu_dispatch.sv \
  rtu_config_decoder.sv \
  rtu_result_return.sv \
  jodhpur_rtu.sv)
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/jodhpur_rtu/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# the partitions are hard macros here, known only by their abstract and timing views, from the routed
# partition after the second round of its ECO stage; the stages before the ECO stage are given the tree
# step's views (top.mk)
PARTITION_LEF ?= $(PROJECT_ROOT)/build/flow/results/asap7/rtu_partition/eco2/rtu_partition.lef
PARTITION_SLOW_LIB ?= $(PROJECT_ROOT)/build/flow/results/asap7/rtu_partition/eco2/rtu_partition_slow.lib
PARTITION_FAST_LIB ?= $(PROJECT_ROOT)/build/flow/results/asap7/rtu_partition/eco2/rtu_partition_fast.lib
PARTITION_TYPICAL_LIB ?= $(PROJECT_ROOT)/build/flow/results/asap7/rtu_partition/eco2/rtu_partition_typical.lib

SRAM_LEFS = $(KIT_MACROS)/lef/fakeram7_64x256.lef $(KIT_MACROS)/lef/fakeram7_64x28.lef
SRAM_LIBS = $(KIT_MACROS)/lib/NLDM/fakeram7_64x256.lib $(KIT_MACROS)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_LEF)
PARTITION_GDS ?= $(PROJECT_ROOT)/build/flow/results/asap7/rtu_partition/eco2/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
# the kit's SRAMs and register files have no layout
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_SLOW_LIB)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_FAST_LIB)
# for the typical timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_TYPICAL_LIB)

export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# floorplan
# The outline follows the partition abstract: two partitions and a 10 um channel across, two rows and
# the strip up, rounded up to whole sites and rows, with 1.08 um from the core to the die edge.
# The strip is 96 um rather than the 70 first planned. About 2,000 nets cross the bank row at each inner bank, where
# only M6 passes over the bank, and global routing of the placed floorplan left an overflow of 101,718 at 70 um,
# 3,094 at 90 um and 679 at 96 um after three rip-up iterations, and none at 96 um after thirty. At 100 um fifteen
# iterations left as much as at 96.
STRIP_HEIGHT = 96
OUTLINE := $(shell awk -v strip=$(STRIP_HEIGHT) '$$1 == "SIZE" { \
  width = 0.054 * int((2 * $$2 + 10) / 0.054 + 0.999); \
  height = 0.27 * int((2 * $$4 + strip) / 0.27 + 0.999); \
  printf "%.3f %.3f %.3f %.3f", width + 1.08, height + 1.08, width + 2.16, height + 2.16; exit }' $(PARTITION_LEF))
$(if $(OUTLINE),,$(error no partition abstract at $(PARTITION_LEF)))
export CORE_AREA = 1.08 1.08 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export DIE_AREA = 0 0 $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/power_sources.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl

# clock tree
# port budgets follow the built tree, so timing repair waits for the constraints to be read again
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
# The stock tree spread the core_clk registers over 146 ps at SS after the clock gate balance, with 814 of
# 7,741 more than 55.6 ps from the mean; buffers every 30 um on the tree's wires and at 30 um from its
# branch points gave 109 ps and 320, for 43 more tree buffers (run top-cts-6, placement estimates).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 30 -branching_point_buffers_distance 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# clock gates whose registers read more than this ahead of the mean get a buffer at their clock pin
export CLOCK_GATE_TOLERANCE = 20
export HOLD_SLACK_MARGIN = 10
# hold delay cells by shortfall at FF (ps) and setup slack needed (ps); their FF delays at 1 fF are
# about 17, 23 and 31 ps against 12 for BUFx2, and the platform's *xp* pattern bars them from synthesis
export HOLD_DELAY_CELLS = HB4xp67_ASAP7_75t_L 26 150 HB3xp67_ASAP7_75t_L 20 120 HB2xp67_ASAP7_75t_L 14 90

# global route
# congestion is allowed through so that the overflow and its map are recorded rather than lost in a failed run.
# The stock repair on global-route parasitics is left out: on the partition it chased the hold margin for
# 52 minutes and 4,600 buffers. The hook repairs setup, and hold with the own pass.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl
# hold target on the endpoints that the partitions' outputs reach (ps): flat timing read those paths about
# 15 ps worse at FF than the partitions' timing views (flow/common/block_hold.tcl)
export BLOCK_HOLD_TARGET = 20
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
