# Hand-off constraints, written and checked by laypnr

BUILD_DIR ?= build

ifndef HANDOFF_INNER

# ==== Commands of flow/handoff.mk and targets of the project Makefile

HANDOFF_SDC_MAKE = $(MAKE) --no-print-directory -f tools/handoff.mk BUILD_DIR=$(BUILD_DIR) HANDOFF_INNER=1

# Write each mode's constraints of one level (LEVEL=...) against its final layout.
HANDOFF_SDC_WRITE = $(HANDOFF_SDC_MAKE) MODES="$(HANDOFF_MODES)" handoff-sdc-write

# Check one delivered file; the hand-off script fills in {level} and {mode}.
HANDOFF_SDC_CHECK = $(HANDOFF_SDC_MAKE) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) LEVEL={level} MODE={mode} handoff-sdc-check

.PHONY: test-handoff

test-handoff:
	@$(HANDOFF_SDC_MAKE) LEVEL=wre_tile handoff-sdc-test

else

# ==== Sessions, with one level's settings

include tools/flow.mk

HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(LEVEL_DIR)/handoff
HANDOFF_SDC_SCRIPT = $(PROJECT_ROOT)/tools/handoff_sdc.tcl

# The SRAMs' views come from the platform, and each hardened block's from its own level in the hand-off folder.
HANDOFF_SRAM_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
# $(1) the block's views, $(2) corner
handoff_block_views = $(foreach lib,$(1),$(HANDOFF_DIR)/$(patsubst %_$(2).lib,%,$(notdir $(lib)))/$(notdir $(lib)))

.PHONY: handoff-sdc-write handoff-sdc-check handoff-sdc-test

# Read each mode's constraints on the final netlist and SPEF, and write them out with every budget resolved.
handoff-sdc-write:
	@mkdir -p $(HANDOFF_WORK)
	@for mode in $(MODES); do \
	    HANDOFF_STEP=write MODE=$$mode DESIGN_NAME=$(DESIGN_NAME) CORNERS="slow fast" \
	    NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v SPEF_FILE=$(FINAL_DIR)/$(DESIGN_NAME).spef \
	    LIBS_slow="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" LIBS_fast="$(FAST_CELL_LIBS) $(MACRO_LIBS_fast)" \
	    SDC=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$$mode.sdc SDC_OUT=$(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.sdc \
	    SLACK_FILE=$(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.slack \
	    $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SDC_SCRIPT) \
	        >$(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.log 2>&1; \
	    status=$$?; \
	    grep -h "^handoff sdc:" $(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.log; \
	    if [ $$status -ne 0 ]; then \
	        tail -n 5 $(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.log; \
	        echo "handoff sdc: FAIL, $(DESIGN_NAME) $$mode was not written, see $(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.log"; \
	        rm -f $(HANDOFF_WORK)/$(DESIGN_NAME)_$$mode.sdc; exit 1; \
	    fi; \
	done

# Load one delivered file at each corner in a fresh session, as its users time it, with the hand-off's netlist, SPEF
# and block views and the platform's cells and SRAMs of that corner, and nothing else. At the slow and fast corners
# its timing must match that of the constraints that it was written from.
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_CHECK_CORNERS = slow typical fast

handoff-sdc-check:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	    log=$(HANDOFF_WORK)/$(DESIGN_NAME)_$(MODE)_$${corner}_check.log; \
	    HANDOFF_STEP=check MODE=$(MODE) DESIGN_NAME=$(DESIGN_NAME) CORNERS=$$corner \
	    NETLIST=$(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).v SPEF_FILE=$(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).spef \
	    LIBS_slow="$(SLOW_CELL_LIBS) $(HANDOFF_SRAM_LIBS) $(call handoff_block_views,$(BLOCK_LIBS),slow)" \
	    LIBS_typical="$(TYPICAL_CELL_LIBS) $(HANDOFF_SRAM_LIBS) $(call handoff_block_views,$(BLOCK_LIBS_typical),typical)" \
	    LIBS_fast="$(FAST_CELL_LIBS) $(HANDOFF_SRAM_LIBS) $(call handoff_block_views,$(BLOCK_LIBS_fast),fast)" \
	    SDC=$(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME)_$(MODE).sdc SLACK_FILE=$(HANDOFF_WORK)/$(DESIGN_NAME)_$(MODE).slack \
	    $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SDC_SCRIPT) >$$log 2>&1 || status=1; \
	    grep -h "^handoff sdc:" $$log; \
	    grep -q "^handoff sdc: [PF]A" $$log || { tail -n 5 $$log; status=1; }; \
	done; \
	exit $$status

# The check must pass a small netlist's constraints and fail them once they source a file that is not there.
HANDOFF_TEST_DIR = $(abspath $(BUILD_DIR))/handoff-test
HANDOFF_TEST_CHECK = HANDOFF_STEP=check MODE=func DESIGN_NAME=handoff_small CORNERS=slow \
    NETLIST=$(PROJECT_ROOT)/tests/cases/handoff_small.v SPEF_FILE= SLACK_FILE= LIBS_slow="$(SLOW_CELL_LIBS)" \
    $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SDC_SCRIPT)
HANDOFF_TEST_FAULT = handoff sdc: FAIL, handoff_small func at slow: it sources tests/cases/handoff_port_budgets.tcl

handoff-sdc-test:
	@mkdir -p $(HANDOFF_TEST_DIR)
	@sed '/^source /d' tests/cases/handoff_sources_missing.sdc >$(HANDOFF_TEST_DIR)/handoff_small.sdc
	@echo "hand-off constraint check on tests/cases/handoff_sources_missing.sdc without its source line"
	@SDC=$(HANDOFF_TEST_DIR)/handoff_small.sdc $(HANDOFF_TEST_CHECK) >$(HANDOFF_TEST_DIR)/good.log 2>&1 \
	    || { grep "^handoff sdc:" $(HANDOFF_TEST_DIR)/good.log || tail -n 5 $(HANDOFF_TEST_DIR)/good.log; \
	        echo "test-handoff: FAIL, the check failed on the constraints without the source line"; exit 1; }
	@grep "^handoff sdc: PASS" $(HANDOFF_TEST_DIR)/good.log
	@echo "hand-off constraint check on tests/cases/handoff_sources_missing.sdc, which it must reject"
	@if SDC=$(PROJECT_ROOT)/tests/cases/handoff_sources_missing.sdc $(HANDOFF_TEST_CHECK) \
	    >$(HANDOFF_TEST_DIR)/bad.log 2>&1; then \
	    grep "^handoff sdc:" $(HANDOFF_TEST_DIR)/bad.log; \
	    echo "test-handoff: FAIL, the check passed on constraints that source a missing file"; exit 1; fi
	@grep "^handoff sdc: FAIL" $(HANDOFF_TEST_DIR)/bad.log || tail -n 5 $(HANDOFF_TEST_DIR)/bad.log
	@grep -qF "$(HANDOFF_TEST_FAULT)" $(HANDOFF_TEST_DIR)/bad.log \
	    || { echo "test-handoff: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-handoff: PASS, the check rejected constraints that source a missing file"

endif
