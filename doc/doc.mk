# Generated tables of the documents

DOC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DOC_WORK := build/doc

# final layouts and the runs in runs/README.rst that made them
DOC_SLICE_RESULTS ?= build/cr_slice/results
DOC_TOP_RESULTS ?= build/cr_top/results
DOC_SLICE_RUN ?= release-9
DOC_TOP_RUN ?= release-9

.PHONY: doc-tables doc-pins doc-scan doc-selftest

doc-tables: doc-pins doc-scan

# outline and pins of both levels from their final DEFs
doc-pins:
	cd $(DOC_ROOT) && python3 scripts/pin_table.py $(DOC_SLICE_RESULTS)/6_eco.def \
		--run $(DOC_SLICE_RUN) --out doc/pins_cr_slice.rst
	cd $(DOC_ROOT) && python3 scripts/pin_table.py $(DOC_TOP_RESULTS)/6_eco.def \
		--run $(DOC_TOP_RUN) --place cr_slice --out doc/pins_cr_top.rst

# scan chains of both levels from their final databases
doc-scan:
	cd $(DOC_ROOT) && python3 scripts/scan_table.py \
		--slice $(DOC_SLICE_RESULTS)/6_eco.odb --slice-run $(DOC_SLICE_RUN) \
		--top $(DOC_TOP_RESULTS)/6_eco.odb --top-run $(DOC_TOP_RUN) \
		--work $(DOC_WORK) --out doc/scan_chains.rst

# Each bad input must make its script fail. The bad DEFs are made from the
# slice's own, so the good case runs first and shows that the failures come
# from the damage. A bad file equal to its source fails the test.
DOC_BAD := $(DOC_WORK)/selftest
DOC_MOVE_PIN := !done && /USE SIGNAL/ { armed = 1 } \
	armed && !done && /FIXED|PLACED/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
	  split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	  $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] "5 " xy[2] "5 )" substr($$0, RSTART + RLENGTH); done = 1 } \
	{ print }

doc-selftest:
	mkdir -p $(DOC_ROOT)/$(DOC_BAD)
	cd $(DOC_ROOT) && python3 scripts/pin_table.py $(DOC_SLICE_RESULTS)/6_eco.def \
		--run selftest --out $(DOC_BAD)/good.rst
	cd $(DOC_ROOT) && test -s $(DOC_WORK)/cr_slice.v || { echo "doc-selftest: FAIL no $(DOC_WORK)/cr_slice.v, run make doc-scan first"; exit 1; }

# damage one thing in each copy
	cd $(DOC_ROOT) && head -n -1 $(DOC_SLICE_RESULTS)/6_eco.def > $(DOC_BAD)/cut.def
	cd $(DOC_ROOT) && sed '0,/+ DIRECTION INPUT/s//+ DIRECTION INPUT + SHAPE ABUTMENT/' \
		$(DOC_SLICE_RESULTS)/6_eco.def > $(DOC_BAD)/keyword.def
	cd $(DOC_ROOT) && awk '$(DOC_MOVE_PIN)' $(DOC_SLICE_RESULTS)/6_eco.def > $(DOC_BAD)/inside.def
	cd $(DOC_ROOT) && sed -E '0,/^PINS [0-9]+ ;/s//PINS 1 ;/' \
		$(DOC_SLICE_RESULTS)/6_eco.def > $(DOC_BAD)/count.def
	cd $(DOC_ROOT) && sed 's/(scan_in\[3\])/(1'"'"'b0)/' $(DOC_WORK)/cr_slice.v > $(DOC_BAD)/chain.v

# run each script on its bad inputs
	@cd $(DOC_ROOT) && status=0; \
	for bad in cut keyword inside count; do \
	  echo "doc-selftest: $$bad.def must fail"; \
	  if cmp -s $(DOC_BAD)/$$bad.def $(DOC_SLICE_RESULTS)/6_eco.def; then \
	    echo "doc-selftest: FAIL $$bad.def is not damaged"; status=1; \
	  elif python3 scripts/pin_table.py $(DOC_BAD)/$$bad.def --run selftest --out $(DOC_BAD)/$$bad.rst; then \
	    echo "doc-selftest: FAIL pin_table.py passed $$bad.def"; status=1; \
	  fi; \
	done; \
	echo "doc-selftest: a slice netlist with chain 3 cut must fail"; \
	if cmp -s $(DOC_BAD)/chain.v $(DOC_WORK)/cr_slice.v; then \
	  echo "doc-selftest: FAIL chain.v is not damaged"; status=1; \
	elif python3 scripts/scan_table.py --slice $(DOC_BAD)/chain.v --top $(DOC_WORK)/cr_top.v \
	    --slice-run selftest --top-run selftest --out $(DOC_BAD)/chain.rst; then \
	  echo "doc-selftest: FAIL scan_table.py passed a cut chain"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "doc-selftest: PASS every bad input failed"; fi; \
	exit $$status
