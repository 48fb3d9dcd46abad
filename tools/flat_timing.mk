# Flat timing of the top and its eight tiles, run by laypnr

BUILD_DIR ?= build

ifndef FLAT_INNER

# ==== Targets of the project Makefile

FLAT_MAKE = $(MAKE) --no-print-directory -f tools/flat_timing.mk BUILD_DIR=$(BUILD_DIR) FLAT_INNER=1

.PHONY: flat-timing test-flat-timing

flat-timing:
	@$(FLAT_MAKE) flat-timing-run

test-flat-timing:
	@$(FLAT_MAKE) flat-timing-test

else

# ==== Sessions, with the top's settings

LEVEL := wre_top
include tools/flow.mk

FLAT_THREADS ?= 4
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
# The specification's limit on core clock skew across the hierarchy, in ps; each shift group is held to it too
FLAT_SKEW_LIMIT = 120

# Cells and SRAMs of one corner; the tile is read as its netlist, never as its timing view.
FLAT_LIBS_slow = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(FAST_CELL_LIBS) $(SRAM_LIBS)

# Inputs
# FLAT_TOP=final reads the top's final netlist and SPEF. FLAT_TOP=place writes the placed top's netlist and prices
# its nets from the placement, until the top is routed; its figures are then estimates.
FLAT_TOP ?= final
FLAT_RUN_DIR = $(abspath $(BUILD_DIR))/flat/$(FLAT_TOP)
TILE_FINAL_DIR = $(abspath $(BUILD_DIR))/wre_tile/final
FLAT_TILE_FILES = $(TILE_FINAL_DIR)/wre_tile.v $(TILE_FINAL_DIR)/wre_tile.spef
ifeq ($(FLAT_TOP),final)
FLAT_TOP_NETLIST = $(FINAL_DIR)/wre_top.v
FLAT_TOP_SPEF = $(FINAL_DIR)/wre_top.spef
FLAT_TOP_PARASITICS = spef
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_FILES)
else ifeq ($(FLAT_TOP),place)
FLAT_TOP_NETLIST = $(FLAT_RUN_DIR)/wre_top.v
FLAT_TOP_SPEF = $(FLAT_RUN_DIR)/wre_top.spef
FLAT_TOP_PARASITICS = placement estimate
FLAT_INPUTS = $(RESULTS)/3_place.odb $(FLAT_TILE_FILES)
else
$(error FLAT_TOP is final or place, not '$(FLAT_TOP)')
endif
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN_DIR)/$(mode)_$(corner).txt))
FLAT_CHECK = $(PYTHON) scripts/check_flat_timing.py --skew-limit $(FLAT_SKEW_LIMIT)
FLAT_TIME = /usr/bin/time -f "%e %M"

.PHONY: flat-timing-run flat-timing-estimate flat-timing-test

# Write the placed top's netlist and its estimated parasitics.
flat-timing-estimate:
	@for file in $(FLAT_INPUTS); do \
	    test -f $$file || { echo "flat-timing: FAIL, $$file is missing; build it first"; exit 1; }; done
	@mkdir -p $(FLAT_RUN_DIR)
	@LIB_FILES="$(FLAT_LIBS_slow)" TOP_DATABASE=$(RESULTS)/3_place.odb RC_TCL=$(RC_SCRIPT) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) $(FLAT_TIME) -o $(FLAT_RUN_DIR)/estimate.usage \
	    $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(FLOW_SCRIPTS)/flat_timing.tcl >$(FLAT_RUN_DIR)/estimate.log 2>&1 \
	    || { tail -n 20 $(FLAT_RUN_DIR)/estimate.log; echo "flat-timing: FAIL, the placed top could not be written"; exit 1; }
	@read seconds kilobytes <$(FLAT_RUN_DIR)/estimate.usage; \
	    echo "placed top written with estimated parasitics in $$seconds s, peak $$(( kilobytes / 1024 )) MB"

ifeq ($(FLAT_TOP),place)
flat-timing-run: flat-timing-estimate
endif

# Time each mode at each corner in a session of its own, then check every report. A session that fails leaves its
# log as MODE_CORNER.failed and no report, which the check counts as a failure.
flat-timing-run:
	@for file in $(FLAT_INPUTS); do \
	    test -f $$file || { echo "flat-timing: FAIL, $$file is missing; build it first"; exit 1; }; done
	@mkdir -p $(FLAT_RUN_DIR)
	@rm -f $(FLAT_REPORTS) $(FLAT_RUN_DIR)/*.failed $(FLAT_RUN_DIR)/*.usage
	@echo "flat timing of wre_top and its eight tiles in $(FLAT_RUN_DIR), top parasitics: $(FLAT_TOP_PARASITICS)"
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    report=$(FLAT_RUN_DIR)/$${mode}_$$corner; \
	    if [ $$corner = slow ]; then libs="$(FLAT_LIBS_slow)"; else libs="$(FLAT_LIBS_fast)"; fi; \
	    LIB_FILES="$$libs" MODE=$$mode CORNER_NAME=$$corner SDC=$(PROJECT_ROOT)/constraints/wre_top_$$mode.sdc \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_PARASITICS="$(FLAT_TOP_PARASITICS)" \
	    TILE_NETLIST=$(TILE_FINAL_DIR)/wre_tile.v TILE_SPEF=$(TILE_FINAL_DIR)/wre_tile.spef \
	    $(FLAT_TIME) -o $$report.usage \
	    $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(FLOW_SCRIPTS)/flat_timing.tcl >$$report.log 2>&1; \
	    if [ $$? -eq 0 ]; then mv $$report.log $$report.txt; \
	    else mv $$report.log $$report.failed; tail -n 5 $$report.failed; fi; \
	    read seconds kilobytes < <(tail -n 1 $$report.usage); \
	    echo "$$mode at $$corner: $$seconds s, peak $$(( kilobytes / 1024 )) MB"; \
	done; done
	@$(FLAT_CHECK) $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),--report $(mode):$(corner)=$(FLAT_RUN_DIR)/$(mode)_$(corner).txt))

# The check must reject a report whose core clock skew is 150 ps, and on nothing else, and a report that lacks a
# section.
FLAT_TEST_DIR = $(abspath $(BUILD_DIR))/flat/test

flat-timing-test:
	@mkdir -p $(FLAT_TEST_DIR)
	@for case in skew_150 missing_section; do \
	    echo "flat timing check on tests/cases/flat_timing_$$case.rpt, which it must reject"; \
	    if $(FLAT_CHECK) --report func:slow=tests/cases/flat_timing_$$case.rpt >$(FLAT_TEST_DIR)/$$case.txt; then \
	        cat $(FLAT_TEST_DIR)/$$case.txt; echo "test-flat-timing: FAIL, flat_timing_$$case.rpt passed"; exit 1; fi; \
	    cat $(FLAT_TEST_DIR)/$$case.txt; \
	done
	@grep -q "^FAIL  func slow: clock clk registers skew 150.0 ps" $(FLAT_TEST_DIR)/skew_150.txt \
	    || { echo "test-flat-timing: FAIL, the skew of 150 ps was not rejected"; exit 1; }
	@! grep "^FAIL" $(FLAT_TEST_DIR)/skew_150.txt | grep -v "^FAIL  func slow: clock clk registers" \
	    || { echo "test-flat-timing: FAIL, the report with 150 ps of skew failed on more than its skew"; exit 1; }
	@grep -q "^FAIL  func slow: missing" $(FLAT_TEST_DIR)/missing_section.txt \
	    || { echo "test-flat-timing: FAIL, the missing section was not rejected"; exit 1; }
	@echo "flat timing check on tests/cases/flat_timing_scan_in_hold.rpt, which it must reject"
	@if $(FLAT_CHECK) --report shift:fast=tests/cases/flat_timing_scan_in_hold.rpt >$(FLAT_TEST_DIR)/scan_in_hold.txt; then \
	    cat $(FLAT_TEST_DIR)/scan_in_hold.txt; echo "test-flat-timing: FAIL, flat_timing_scan_in_hold.rpt passed"; exit 1; fi
	@grep -q "^FAIL  shift fast: scan_in hold worst slack -12.0 ps" $(FLAT_TEST_DIR)/scan_in_hold.txt \
	    || { echo "test-flat-timing: FAIL, the missed scan input hold was not rejected"; exit 1; }
	@echo "test-flat-timing: PASS, the three bad reports were rejected"

endif
