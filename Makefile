# finke-cr build

SHELL := /bin/bash
.DEFAULT_GOAL := help

JOBS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: help ci bench mutants coverage function early signoff clean

help:
	@echo "ci        what continuous integration runs"
	@echo "bench     sign-off's lock, design and bench checks on the RTL"
	@echo "mutants   sign-off's mutant check"
	@echo "coverage  sign-off's coverage check"
	@echo "slice-*   cr_slice flow stages (synth, floorplan, place)"
	@echo "top-*     cr_top flow stages (synth, floorplan, ir-early, place)"
	@echo "early     sign-off's early checks of both levels"
	@echo "signoff   every level to GDS and the whole sign-off"

include flow/flow.mk
include flow/cr_top/top.mk
include scripts/checks.mk
include doc/doc.mk
include flow/eco.mk
include flow/handoff.mk

# sign-off on the RTL
bench:
	signoff run signoff/cr_top.toml -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/cr_top.bench

mutants:
	signoff run signoff/cr_top.toml -j $(JOBS) --only mutants --out $(SIGNOFF_OUT)/cr_top.mutants

coverage:
	signoff run signoff/cr_top.toml -j $(JOBS) --only coverage --out $(SIGNOFF_OUT)/cr_top.coverage

function:
	signoff run signoff/cr_top.toml -j $(JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/cr_top.function

# constraints and taps before routing
early: slice-place top-synth
	signoff run signoff/cr_slice.toml -j $(JOBS) --early build/cr_slice/results/3_place.odb --out $(SIGNOFF_OUT)/cr_slice.early
	signoff run signoff/cr_top.toml -j $(JOBS) --early build/cr_top/results/1_2_yosys.v --out $(SIGNOFF_OUT)/cr_top.early

ci:
	scripts/ci.sh

clean:
	rm -rf build/cr_slice build/cr_top build/signoff

# every level to GDS, then the whole sign-off and the project's own checks
SIGNOFF_FINAL_DBS = CHECKS_SLICE_DB=$(CURDIR)/build/cr_slice/results/6_eco.odb \
	CHECKS_TOP_DB=$(CURDIR)/build/cr_top/results/6_eco.odb

.PHONY: signoff-slice signoff-top signoff-checks

# The slice's views are made from its final database, the post-route ECO's,
# once it exists, since the view rules pick their source when make reads
# this file. The slice's
# sign-off then runs beside the top's build, with its output in a log.
signoff:
	status=0; \
	$(MAKE) slice-final && $(MAKE) slice-eco && $(MAKE) slice-views || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) signoff-slice > $(SIGNOFF_OUT)/signoff-slice.log 2>&1 & slice_job=$$!; \
	$(MAKE) signoff-top || status=1; \
	wait $$slice_job || status=1; \
	tail -n 30 $(SIGNOFF_OUT)/signoff-slice.log; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-slice: slice-final
	$(MAKE) slice-eco
	$(MAKE) slice-views
	signoff run signoff/cr_slice.toml -j $(JOBS) --out $(SIGNOFF_OUT)/cr_slice

# The feed points are committed for sign-off; they must match the grid's.
signoff-top: slice-final
	$(MAKE) slice-eco
	$(MAKE) slice-views
	$(MAKE) top-final
	$(MAKE) top-eco
	cmp build/cr_top/results/cr_top.power_sources.toml signoff/cr_top.power_sources.toml
	signoff run signoff/cr_top.toml -j $(JOBS) --out $(SIGNOFF_OUT)/cr_top

# -k: a level's failing check must not keep the other level's from running
signoff-checks:
	status=0; \
	$(MAKE) check-reset || status=1; \
	$(MAKE) -k check-scan-slice check-scan-top $(SIGNOFF_FINAL_DBS) || status=1; \
	$(MAKE) -k check-targets-slice check-targets-top $(SIGNOFF_FINAL_DBS) || status=1; \
	$(MAKE) check-timing || status=1; \
	$(MAKE) -k check-gate-mbist check-scan-flat || status=1; \
	exit $$status
