# finke-cr post-route ECO targets

ECO_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

ECO_SCRIPT ?= $(ECO_PROJECT_DIR)/flow/lib/eco.tcl
ECO_ROUTE_SCRIPT ?= $(ECO_PROJECT_DIR)/flow/lib/eco_route.tcl
ECO_REPORT_SCRIPT ?= $(ECO_PROJECT_DIR)/flow/lib/eco_report.tcl
ECO_ROUTE_ROUNDS ?= 4

# threads; runs repeat exactly only at a fixed count
SLICE_ECO_THREADS ?= 4
TOP_ECO_THREADS ?= 8

# margins in ps and percent
SLICE_ECO_SETUP_MARGIN ?= 10
SLICE_ECO_HOLD_MARGIN ?= 10
SLICE_ECO_SETUP_SEQUENCE ?= sizeup,swap

# 1 balances the slice's clock tree again on the routed parasitics (off: in
# trial-flow-1 it took the registers' spread at SS from 35.2 to 43.9 ps once
# rerouted, and put the east macros after the registers at FF)
SLICE_ECO_CLOCK_BALANCE ?= 0
# 1 sizes the leaves of the slice's port registers on the routed parasitics
# so that those registers come together (off: in trial-trim-1 it widened
# their window at SS from 28.6 to 34.4 ps, since the gated column registers
# keep their gates' cells and moved later with the mids' loads)
SLICE_ECO_PORT_TRIM ?= 0
ECO_SLEW_MARGIN ?= 15
ECO_CAP_MARGIN ?= 15
# 1 repairs slew and capacitance with those margins before timing. The
# slice repairs only its misses, with no margin: the buffers that repair
# makes carry no parasitics in the ECO, and one cost 27 ps of setup once
# routed (release-4), while release-8's slice reached the ECO with one pin
# at 339 ps of slew at SS (_42470_/B, limit 320).
SLICE_ECO_REPAIR_DESIGN ?= 1
SLICE_ECO_SLEW_MARGIN ?= 0
SLICE_ECO_CAP_MARGIN ?= 0
TOP_ECO_REPAIR_DESIGN ?= 1
# A distance in um beyond which a ring_clk leaf's loads get a buffer beside
# the leaf's driver, where the leaf also clocks registers near it (0: off;
# cr_buffer_far_loads in flow/lib/clock_far_loads.tcl). In release-8's
# slice the two leaves with loads beyond 50 um reached 69 and 78 um, and
# one of them slowed its near registers' clock edges over the limit; the
# leaves whose far loads lay 30 to 32 um away read at most 52.8 ps at SS.
SLICE_ECO_CLOCK_FAR_LOADS ?= 50
# A percentage of the paths with setup slack on which to size cells down
# after setup repair, to recover area on the routed parasitics (off: on
# trial-fix-1's 6_final, 50 resized 289 cells for 2.9 um2 and left 490
# slew misses, trial-recover-1).
SLICE_ECO_RECOVER_AREA ?= 0
TOP_ECO_RECOVER_AREA ?= 0

# 1 balances the top's register tree against the slices' registers again on
# the routed parasitics (cr_balance_slices_routed in
# flow/cr_top/clock_balance.tcl). Release-5's top, balanced at SS on
# placement's estimate, had the slices' registers 50.8 ps late at SS and
# 65.5 ps late at FF on its routed parasitics; its ECO with the balance
# (top-eco-balance-1) added two clk and three ring_clk buffers, routed in
# one session, and took flat timing's port registers from 45.4 / 49.0 ps
# to 31.5 / 30.1 ps (SS / FF) and the hop pairs from 20.9 to 78.5 ps at SS
# and 46.5 to 78.4 ps at FF to -37.6 to 18.0 ps and 15.9 to 45.6 ps.
TOP_ECO_SLICE_BALANCE ?= 1
# A cell for the chain of buffers between the slices' fork and the top's
# register tree, and for the balance buffers that the ECO adds to it, so
# that the hop's two sides scale alike between the corners
# (cr_chain_to_cell in flow/cr_top/clock_balance.tcl; empty: the chain
# keeps its RVT cells). On release-6's routed top the chain's RVT BUFx12
# scaled 0.52 from SS to FF and the slices' trees 0.62; with the chain and
# its three balance buffers LVT (top-eco-lvt-1), three slices met the hop
# window at SS and FF in every mode (none had at SS), flat timing's port
# registers came within 22.9 / 23.7 ps of their mean (40.3 / 23.0) and
# flat setup at SS to +10.6 ps (+8.4), hold +7.7 ps at SS and +10.3 ps at FF.
TOP_ECO_CHAIN_CELL ?= BUFx12_ASAP7_75t_L

# The top meets setup at SS and needs its hold repaired. A small setup
# margin, so that repair touches only the few setup paths within 5 ps (3 of
# them in top-clean-2), and a hold margin above the 6.4 ps by which the
# slice's timing view reads hold better than flat timing of both netlists
# (u_slice2/bc_lane_data[10] at FF: -1.2 ps on the view, -7.6 ps flat, run
# top-clean-2).
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN ?= 12

# work folders, which a trial points at a copy
SLICE_ECO_WORK ?= $(ECO_PROJECT_DIR)/build/cr_slice
TOP_ECO_WORK ?= $(ECO_PROJECT_DIR)/build/cr_top

# Parasitics of the source database, one file a corner. The default is the
# flow's own extraction; sign-off's parasitics/SS.spef and FF.spef of the
# same database may be given instead.
SLICE_ECO_SPEF_SLOW ?= $(SLICE_ECO_WORK)/results/6_final.spef
SLICE_ECO_SPEF_FAST ?= $(SLICE_ECO_WORK)/results/6_final.spef
TOP_ECO_SPEF_SLOW ?= $(TOP_ECO_WORK)/results/6_final.spef
TOP_ECO_SPEF_FAST ?= $(TOP_ECO_WORK)/results/6_final.spef

# mode constraints for the timing report
SLICE_ECO_REPORT_SDC ?= $(ECO_PROJECT_DIR)/constraints/cr_slice.func.sdc
TOP_ECO_REPORT_SDC ?= $(ECO_PROJECT_DIR)/constraints/cr_top.func.sdc

# The stage runs in folders of its own under the work folder, so that the
# final report and the GDS step find 6_1_fill.odb and write 6_final.* there
# without touching the level's own results, objects or logs.
# $(1) design configuration, $(2) work folder, $(3) threads
eco_flow = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(1) \
	WORK_HOME=$(2) \
	RESULTS_DIR=$(2)/results/eco \
	LOG_DIR=$(2)/logs/eco \
	REPORTS_DIR=$(2)/reports/eco \
	OBJECTS_DIR=$(2)/objects/eco \
	NUM_CORES=$(3)

# $(1) design configuration, $(2) work folder, $(3) slow SPEF, $(4) fast SPEF,
# $(5) setup margin, $(6) hold margin, $(7) threads, $(8) 1 to hold the port
# nets and their cells out of repair, $(9) 1 to balance the register tree
# again on the routed parasitics, $(10) the setup repair's moves (empty for
# all), $(11) 1 to trim the port registers' leaves, $(12) 1 to repair slew
# and capacitance, $(13) the percentage of paths on which to recover area,
# $(14) 1 to balance the top's register tree against the slices again,
# $(15) the cell for the top's register-tree chain and its balance buffers
# (empty: the chain keeps its cells), $(16) the distance beyond which a
# ring_clk leaf's loads get a buffer beside its driver (0: off)
#
# The detailed route runs in sessions of its own from the globally routed
# database. When one stops on DRT-1231 (a pin without an access point) or
# DRT-0206 (a broken net), the pins and nets that it names are listed, their
# nets' wires destroyed, and the route run again from the same database,
# up to ECO_ROUTE_ROUNDS sessions in all.
define eco_stage
	mkdir -p $(2)/results/eco $(2)/logs/eco
	ECO_SOURCE=$(2)/results/6_final.odb ECO_SOURCE_SDC=$(2)/results/6_final.sdc \
	ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(4) \
	ECO_SETUP_MARGIN=$(5) ECO_HOLD_MARGIN=$(6) ECO_HOLD_PORT_NETS=$(8) ECO_CLOCK_BALANCE=$(9) \
	ECO_SETUP_SEQUENCE=$(10) ECO_PORT_TRIM=$(11) ECO_REPAIR_DESIGN=$(12) ECO_RECOVER_AREA=$(13) \
	ECO_SLICE_BALANCE=$(14) ECO_CHAIN_CELL=$(15) ECO_CLOCK_FAR_LOADS=$(16) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	$(call eco_flow,$(1),$(2),$(7)) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco
	list=$(2)/results/eco/6_eco_route_list.txt; : > $$list; round=1; \
	while ! ECO_ROUTE_SOURCE=$(2)/results/eco/6_eco_grt.odb ECO_ROUTE_SDC=$(2)/results/eco/6_eco_grt.sdc \
	    ECO_ROUTE_LIST=$$list \
	    $(call eco_flow,$(1),$(2),$(7)) run RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=6_eco_route_$$round; do \
	  log=$(2)/logs/eco/6_eco_route_$$round.log; \
	  new=$$( (grep -o 'DRT-1231\] Pin [^ ]*' $$log | sed 's/.* Pin /pin /'; \
	    grep -o 'checkConnectivity break, net [^ ]*' $$log | sed 's/.* net /net /') | sort -u); \
	  if [ -z "$$new" ] || [ $$round -ge $(ECO_ROUTE_ROUNDS) ]; then \
	    echo "eco: the detailed route failed in session $$round, see $$log"; exit 1; \
	  fi; \
	  echo "eco: session $$round stopped on DRT-1231 or DRT-0206 at: $$new"; \
	  echo "$$new" >> $$list; round=$$((round + 1)); \
	done
	cp $(2)/results/eco/6_1_fill.sdc $(2)/results/eco/6_final.sdc
	$(call eco_flow,$(1),$(2),$(7)) do-6_report do-gds
	for ext in odb def gds v spef sdc; do \
		cp $(2)/results/eco/6_final.$$ext $(2)/results/6_eco.$$ext || exit 1; \
	done
endef

.PHONY: slice-eco top-eco slice-eco-report top-eco-report

slice-eco: $(SLICE_ECO_WORK)/results/6_eco.odb

top-eco: $(TOP_ECO_WORK)/results/6_eco.odb

$(SLICE_ECO_WORK)/results/6_eco.odb: ECO_SLEW_MARGIN = $(SLICE_ECO_SLEW_MARGIN)
$(SLICE_ECO_WORK)/results/6_eco.odb: ECO_CAP_MARGIN = $(SLICE_ECO_CAP_MARGIN)
$(SLICE_ECO_WORK)/results/6_eco.odb: $(SLICE_ECO_WORK)/results/6_final.odb $(ECO_SCRIPT) $(ECO_ROUTE_SCRIPT) $(ECO_PROJECT_DIR)/flow/lib/clock_tree.tcl $(ECO_PROJECT_DIR)/flow/lib/clock_far_loads.tcl
	$(call eco_stage,$(ECO_PROJECT_DIR)/flow/cr_slice/config.mk,$(SLICE_ECO_WORK),$(SLICE_ECO_SPEF_SLOW),$(SLICE_ECO_SPEF_FAST),$(SLICE_ECO_SETUP_MARGIN),$(SLICE_ECO_HOLD_MARGIN),$(SLICE_ECO_THREADS),0,$(SLICE_ECO_CLOCK_BALANCE),$(SLICE_ECO_SETUP_SEQUENCE),$(SLICE_ECO_PORT_TRIM),$(SLICE_ECO_REPAIR_DESIGN),$(SLICE_ECO_RECOVER_AREA),0,,$(SLICE_ECO_CLOCK_FAR_LOADS))

$(TOP_ECO_WORK)/results/6_eco.odb: $(TOP_ECO_WORK)/results/6_final.odb $(ECO_SCRIPT) $(ECO_ROUTE_SCRIPT) $(ECO_PROJECT_DIR)/flow/cr_top/clock_balance.tcl
	$(call eco_stage,$(ECO_PROJECT_DIR)/flow/cr_top/config.mk,$(TOP_ECO_WORK),$(TOP_ECO_SPEF_SLOW),$(TOP_ECO_SPEF_FAST),$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_THREADS),1,0,,0,$(TOP_ECO_REPAIR_DESIGN),$(TOP_ECO_RECOVER_AREA),$(TOP_ECO_SLICE_BALANCE),$(TOP_ECO_CHAIN_CELL))

# Time the source and the ECO result in one session a corner, with the
# mode's constraints, as sign-off does.
# $(1) design configuration, $(2) work folder, $(3) slow SPEF, $(4) fast SPEF, $(5) SDC
define eco_report
	$(call eco_flow,$(1),$(2),2) run RUN_SCRIPT=$(ECO_REPORT_SCRIPT) RUN_LOG_NAME_STEM=6_eco_report_source_slow \
		CORNERS=slow ECO_REPORT_LABEL=source ECO_REPORT_ODB=$(2)/results/6_final.odb ECO_REPORT_SPEF=$(3) ECO_REPORT_SDC=$(5)
	$(call eco_flow,$(1),$(2),2) run RUN_SCRIPT=$(ECO_REPORT_SCRIPT) RUN_LOG_NAME_STEM=6_eco_report_source_fast \
		CORNERS=fast ECO_REPORT_LABEL=source ECO_REPORT_ODB=$(2)/results/6_final.odb ECO_REPORT_SPEF=$(4) ECO_REPORT_SDC=$(5)
	$(call eco_flow,$(1),$(2),2) run RUN_SCRIPT=$(ECO_REPORT_SCRIPT) RUN_LOG_NAME_STEM=6_eco_report_eco_slow \
		CORNERS=slow ECO_REPORT_LABEL=eco ECO_REPORT_ODB=$(2)/results/6_eco.odb ECO_REPORT_SPEF=$(2)/results/6_eco.spef ECO_REPORT_SDC=$(5)
	$(call eco_flow,$(1),$(2),2) run RUN_SCRIPT=$(ECO_REPORT_SCRIPT) RUN_LOG_NAME_STEM=6_eco_report_eco_fast \
		CORNERS=fast ECO_REPORT_LABEL=eco ECO_REPORT_ODB=$(2)/results/6_eco.odb ECO_REPORT_SPEF=$(2)/results/6_eco.spef ECO_REPORT_SDC=$(5)
	grep -h "^eco report:" $(2)/logs/eco/6_eco_report_*.log
endef

slice-eco-report: $(SLICE_ECO_WORK)/results/6_eco.odb
	$(call eco_report,$(ECO_PROJECT_DIR)/flow/cr_slice/config.mk,$(SLICE_ECO_WORK),$(SLICE_ECO_SPEF_SLOW),$(SLICE_ECO_SPEF_FAST),$(SLICE_ECO_REPORT_SDC))

top-eco-report: $(TOP_ECO_WORK)/results/6_eco.odb
	$(call eco_report,$(ECO_PROJECT_DIR)/flow/cr_top/config.mk,$(TOP_ECO_WORK),$(TOP_ECO_SPEF_SLOW),$(TOP_ECO_SPEF_FAST),$(TOP_ECO_REPORT_SDC))
