export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PARTITION_FLOW = $(PROJECT_ROOT)/flow/rtu_partition
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = rtu_partition
export DESIGN_NICKNAME = rtu_partition
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  rtu_pkg.sv rtu_fp_pkg.sv \
  $(notdir $(wildcard $(PROJECT_ROOT)/rtl/rtu_fp24_*.sv)) \
  rtu_clock_gate.sv \
  rtu_ray_ram.sv rtu_ray_store.sv \
  rtu_stack_ram.sv rtu_stack.sv \
  rtu_node_setup.sv rtu_child_lane.sv rtu_hit_sort.sv \
  rtu_ray_control.sv rtu_partition.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtu_partition/func.sdc
export FLOW_SDC = $(SDC_FILE)

# register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# the platform defaults to the fast corner, so synthesis is pointed at the slow one and repair sees both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# for the typical timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS = -noabc
# the stock full and half adder cells are slower at this period than what abc builds
export ADDER_MAP_FILE =

# reports
# the stock metric reports take about three minutes a stage at this size, and the flow writes its own.
export SKIP_REPORT_METRICS = 1

# floorplan
# sized from a placed run: 12,599 um2 of cells (scan flops, taps, port buffers and repair
# included) and 1,634 um2 of register files fill 56% of a 1.4:1 core of 499 rows by 3493 sites.
export CORE_AREA = 2.16 2.16 190.782 136.89
export DIE_AREA = 0 0 192.942 139.05
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/scan.tcl
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(PARTITION_FLOW)/resize.tcl

# clock tree and repair
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
# clock gates whose registers read more than this ahead of the mean get a buffer at their clock pin
export CLOCK_GATE_TOLERANCE = 20
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/global_route.tcl
# The stock repair at global route added 4,595 hold buffers at a 10 ps margin (run partition-route-1), so it
# is skipped and the hook repairs slew, setup and hold to small margins.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/grt_repair.tcl
