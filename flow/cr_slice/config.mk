# cr_slice design configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export CR_FLOW_DIR := $(FLOW_DIR)

export PLATFORM = asap7
export DESIGN_NAME = cr_slice
export DESIGN_NICKNAME = cr_slice

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = \
	$(PROJECT_DIR)/rtl/cr_pkg.sv \
	$(PROJECT_DIR)/rtl/cr_sync.sv \
	$(PROJECT_DIR)/rtl/cr_clock_gate.sv \
	$(PROJECT_DIR)/rtl/cr_collar.sv \
	$(PROJECT_DIR)/rtl/cr_sram_256x34.sv \
	$(PROJECT_DIR)/rtl/cr_bank.sv \
	$(PROJECT_DIR)/rtl/cr_column.sv \
	$(PROJECT_DIR)/rtl/cr_bcast_stage.sv \
	$(PROJECT_DIR)/rtl/cr_ring_node.sv \
	$(PROJECT_DIR)/rtl/cr_node_regs.sv \
	$(PROJECT_DIR)/rtl/cr_slice.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/cr_slice.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CR_SDC_FILE = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# libraries and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Let ABC build the lane subtractors. The platform's adder map gives
# ripple chains of FAx1 that alone miss 909 ps by 370 ps at SS.
export ADDER_MAP_FILE =

# Keep the platform's list and add DFFHQx4, which has no scan twin. The
# platform assigns this variable after the design, so the override is needed.
# SDFH stays free so that repair can size the scan flops (x1 to x4), which
# drive the lane selects; synthesis maps no flop to it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
export CR_UTILIZATION = 56
export CR_PLACE_GROWTH = 0.5
export CR_CHANNEL_MINIMUM = 5.0
export CR_PIN_LAYER = M5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cr_slice/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/cr_slice/pins.tcl
export PDN_TCL = $(FLOW_DIR)/cr_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cr_slice/post_pdn.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/cr_slice/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# placement
export PLACE_DENSITY = 0.62
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/scan_insert.tcl
export CR_SCAN_CHAINS = 12
export CR_SCAN_RING_CHAINS = 1
export CR_SCAN_MAX_LENGTH = 450
export CR_SCAN_FIRST_PORT = 0

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/cr_slice/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -clk_nets ring_clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cr_slice/post_cts.tcl
# order the scan chains by clock leaf after the tree
export CR_SCAN_LEAF_ORDER ?= 1
export HOLD_SLACK_MARGIN = 10
# Global route's hold repair margin, where set (flow/cr_slice/pre_grt.tcl);
# empty: HOLD_SLACK_MARGIN. The ECO repairs hold again on the routed
# parasitics with its own 10 ps (flow/eco.mk). At 6 ps, release-5's slice
# from its tree stage (trial-grt-hold-1) took 155 hold buffers at global
# route instead of 298 and came to 56.94% utilization against 57.03%,
# signed off with hold +5.8 ps at SS.
export CR_GRT_HOLD_MARGIN ?= 6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cr_slice/pre_grt.tcl

# Repair with margins, since routing cost the first routed slice 31 ps of
# setup and left slews up to 395 ps against the 320 ps limit at SS
# (slice-route-3). The slew margin was 35% until the post-route ECO came to
# repair slew on the routed parasitics: at 35% global route's repair put 218
# buffers (39 um2) on the lane selects, at 15% it put 36, and the routed
# slice then had no slew or capacitance miss (trial-margin-2).
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# run
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
export OR_SEED = 7

# supplies of the cells that placement added
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/supply_connect.tcl
