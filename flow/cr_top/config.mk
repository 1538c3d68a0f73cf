# cr_top design configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export CR_FLOW_DIR := $(FLOW_DIR)

export PLATFORM = asap7
export DESIGN_NAME = cr_top
export DESIGN_NICKNAME = cr_top

# sources
# The slice is a black box that takes its ports from its Liberty view. Its
# RTL stays out of the list, because slang would elaborate a second cr_slice.
CR_TOP_VERILOG ?= $(PROJECT_DIR)/rtl/cr_pkg.sv \
	$(filter-out %/cr_pkg.sv %/cr_slice.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(CR_TOP_VERILOG)
export SYNTH_BLACKBOXES = cr_slice

# Keep every module, so that the placement guides find the scheduler's
# and the line buffer's logic by name (run top-place-2: -369 ps before
# repair, against -566 ps flat). The hub and under-slice registers have
# equal inputs and would be merged, so they stay modules in any case. The
# frontend names each instance's module after its path.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
CR_KEEP_STAGES = u_hub_west u_hub_east u_stage0 u_stage1 u_stage2 u_stage3
CR_KEEP_COLLARS = 0 1 2 3 4 5 6 7
CR_KEEP_COPIES = \
	$(foreach ram,0 1 2 3 4 5 6 7,u_linebuf.gen_fetch[$(ram)].u_from_ram) \
	$(foreach group,0 1 2 3 4 5 6 7,u_linebuf.gen_load[$(group)].u_copy) \
	$(foreach group,0 1 2 3 4 5 6 7,u_lane_pack.gen_rotate[$(group)].u_copy) \
	$(foreach group,0 1 2 3,u_lane_pack.gen_offset[$(group)].u_copy)
CR_KEEP_PICKS = u_linebuf.u_decision u_linebuf.u_write_pick u_linebuf.u_take_pick u_linebuf.u_compare_pick \
	$(foreach ram,0 1 2 3 4 5 6 7,u_linebuf.gen_port[$(ram)].u_pick) \
	u_sched.u_stage_seq.u_fetch_pick
export SYNTH_KEEP_MODULES = \
	$(foreach stage,$(CR_KEEP_STAGES),cr_bcast_stage$$cr_top.u_bcast.$(stage)) \
	$(foreach ram,$(CR_KEEP_COLLARS),cr_collar$$cr_top.u_linebuf.u_collar$(ram)) \
	$(foreach copy,$(CR_KEEP_COPIES),cr_reg_copy$$cr_top.$(copy)) \
	$(foreach pick,$(CR_KEEP_PICKS),cr_late_pick$$cr_top.$(pick))
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/cr_top/synth_keep.tcl

CR_TOP_SDC ?= $(PROJECT_DIR)/constraints/cr_top.flow.sdc
export SDC_FILE = $(CR_TOP_SDC)
export CR_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# slice abstract and timing views
CR_SLICE_VIEWS ?= $(PROJECT_DIR)/build/cr_slice/results
export CR_SLICE_LEF = $(CR_SLICE_VIEWS)/cr_slice.lef
CR_SLICE_SLOW_LIB = $(CR_SLICE_VIEWS)/cr_slice_slow.lib
CR_SLICE_FAST_LIB = $(CR_SLICE_VIEWS)/cr_slice_fast.lib
# the slice's mean clock insertions at SS, which the top's trees are balanced to
export CR_SLICE_INSERTION = $(CR_SLICE_VIEWS)/cr_slice_slow.insertion
export CR_SLICE_VIEWS_DIR = $(CR_SLICE_VIEWS)

# macros
CR_RAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
CR_RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export ADDITIONAL_LEFS = $(CR_RAM_LEF) $(CR_SLICE_LEF)
export ADDITIONAL_GDS = $(CR_SLICE_VIEWS)/6_eco.gds
export ADDITIONAL_LIBS = $(CR_RAM_LIB) $(CR_SLICE_SLOW_LIB)

# Let ABC build the adders. The platform's adder map gives ripple chains of
# FAx1 at about 60 ps a bit, which miss 909 ps in the scheduler's pointers.
export ADDER_MAP_FILE =

# libraries and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CR_RAM_LIB) $(CR_SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CR_RAM_LIB) $(CR_SLICE_FAST_LIB)

# The platform assigns this list after the design, so it is overridden
# here. DFFHQx4 is added because it has no scan twin, and SDFH stays free
# so that repair can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# outline
export CR_WEST_MARGIN = 15.12
export CR_EAST_MARGIN = 4.80
export CR_SLICE_CHANNEL = 10.08
export CR_NORTH_STRIP = 1.62
export CR_SOUTH_STRIP = 75.60
export CR_RAM_CHANNEL = 8.64
export CR_RAM_Y = 6.48
CR_SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(CR_SLICE_LEF) 2>/dev/null)
CR_OUTLINE := $(shell echo $(CR_SLICE_SIZE) | awk '{ \
	w = $(CR_WEST_MARGIN) + 4 * $$1 + 3 * $(CR_SLICE_CHANNEL) + $(CR_EAST_MARGIN); \
	h = $(CR_SOUTH_STRIP) + $$2 + $(CR_NORTH_STRIP); \
	w = 0.054 * int(w / 0.054 + 0.999); \
	h = 0.27 * int(h / 0.27 + 0.999); \
	printf "%.3f %.3f %.3f %.3f", w, h, w - 0.216, h - 0.27 }')
export DIE_AREA = 0 0 $(word 1,$(CR_OUTLINE)) $(word 2,$(CR_OUTLINE))
export CORE_AREA = 0.216 0.27 $(word 3,$(CR_OUTLINE)) $(word 4,$(CR_OUTLINE))
export FOOTPRINT_TCL = $(FLOW_DIR)/cr_top/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
# Leave out the row that touches a slice's or a macro's north or south
# edge. Its rail there sits on the edge, where the grid reached it only in
# the channels (35.7 mV, 5.1% of VDD under u_slice2) or ran into the
# macro's obstruction (12 shorts on M2), in top-route-5.
export MACRO_ROWS_HALO_Y = 0.2
export FASTROUTE_TCL = $(FLOW_DIR)/cr_top/fastroute.tcl
# global route's own layer adjustments (flow/cr_top/pre_grt.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cr_top/pre_grt.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/cr_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cr_top/post_pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/cr_top/pre_final_report.tcl
export CR_BUMP_PITCH = 50
export CR_BUMP_SIZE = 16
export CR_M7_WIDTH = 0.544
export CR_M7_PITCH = 3.24
export CR_M8_WIDTH = 2.0
export CR_M8_PITCH = 6.0
export CR_M9_WIDTH = 1.6
export CR_M9_STRAPS = 3
# Cell power is taken as 0.9 mW for every 1,000 cells at 1.1 GHz: 31,700
# in the top and 24,000 planned in each slice.
export CR_POWER_MW_RAM = 4.0
export CR_POWER_MW_SLICE_CELLS = 21.6
export CR_POWER_MW_TOP_CELLS = 28.5

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cr_top/place_guides.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/cr_top/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/cr_top/place_guides.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/scan_insert.tcl
export CR_SCAN_CHAINS = 24
export CR_SCAN_RING_CHAINS = 1
export CR_SCAN_MAX_LENGTH = 450
export CR_SCAN_FIRST_PORT = 48

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/cr_top/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cr_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 40
# The broadcast buses' long nets reached 0.40 ns of slew at SS after
# extraction, against 0.32 ns, when repaired to 15% under the limit
# (top-route-5).
export SLEW_MARGIN = 35
export CAP_MARGIN = 15

# run
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
export OR_SEED = 7

# supplies of the cells that placement added
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/supply_connect.tcl
