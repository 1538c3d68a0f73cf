# cr_top flow targets

TOP_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow

# cr_top work folders
TOP_WORK ?= $(TOP_PROJECT_DIR)/build/cr_top
TOP_CONFIG := $(TOP_PROJECT_DIR)/flow/cr_top/config.mk
# the final database, the post-route ECO's (flow/eco.mk)
TOP_FINAL := 6_eco
TOP_SCRIPTS := $(TOP_PROJECT_DIR)/flow/cr_top
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) \
	RESULTS_DIR=$(TOP_WORK)/results \
	LOG_DIR=$(TOP_WORK)/logs \
	REPORTS_DIR=$(TOP_WORK)/reports \
	OBJECTS_DIR=$(TOP_WORK)/objects

.PHONY: top-synth top-floorplan top-ir-early top-place top-report top-clean
.PHONY: top-cts top-route top-final

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-ir-early: top-floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/ir_early.tcl RUN_LOG_NAME_STEM=2_5_ir_early

top-place:
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

top-report: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place

top-clean:
	$(TOP_FLOW) clean_all

# estimate the slack that repair reaches at placement; writes no database
top-repair-estimate: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/repair_estimate.tcl RUN_LOG_NAME_STEM=3_8_repair_estimate

# picture of the finished top, drawn from its GDS
.PHONY: top-final-image
top-final-image: top-final
	$(MAKE) top-eco
	klayout -zz -r $(TOP_PROJECT_DIR)/flow/layout_image.py \
		-rd gds_file=$(TOP_WORK)/results/$(TOP_FINAL).gds \
		-rd hide_from=60 -rd png_file=$(TOP_WORK)/reports/6_final.png
