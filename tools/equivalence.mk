# Equivalence of each level's netlists with its RTL

ifndef EQUIV_LEVEL

# ==== Targets of the project Makefile

EQUIV_STAGES = synth place cts grt route final
EQUIV_LEVEL_MAKE = $(MAKE) --no-print-directory -f tools/equivalence.mk BUILD_DIR=$(BUILD_DIR)

.PHONY: equiv equiv-tile equiv-top test-equiv-bad $(foreach level,tile top,$(addprefix equiv-$(level)-,$(EQUIV_STAGES)))

$(addprefix equiv-tile-,$(EQUIV_STAGES)): equiv-tile-%:
	@$(EQUIV_LEVEL_MAKE) EQUIV_LEVEL=wre_tile equiv-stage-$*

$(addprefix equiv-top-,$(EQUIV_STAGES)): equiv-top-%:
	@$(EQUIV_LEVEL_MAKE) EQUIV_LEVEL=wre_top equiv-stage-$*

equiv-tile:
	@$(EQUIV_LEVEL_MAKE) EQUIV_LEVEL=wre_tile equiv-latest

equiv-top:
	@$(EQUIV_LEVEL_MAKE) EQUIV_LEVEL=wre_top equiv-latest

# Check both levels one after the other, and fail at the end if either failed.
equiv:
	@status=0; \
	for level in wre_tile wre_top; do $(EQUIV_LEVEL_MAKE) EQUIV_LEVEL=$$level equiv-latest || status=1; done; \
	exit $$status

test-equiv-bad:
	@$(EQUIV_LEVEL_MAKE) EQUIV_LEVEL=wre_tile equiv-test-bad

else

# ==== One level, with the settings of its flow

LEVEL := $(EQUIV_LEVEL)
include tools/flow.mk

EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300
EQUIV_MEMORY_GB ?= 16

# The checker refuses paths through a symbolic link, and build usually is one.
EQUIV_DIR := $(realpath $(LEVEL_DIR))/equiv
ifeq ($(EQUIV_DIR),/equiv)
$(error the build folder $(LEVEL_DIR) could not be resolved)
endif

# Clocks of the level, from its design description
EQUIV_CLOCKS := $(shell $(PYTHON) -c 'import json; \
    print(" ".join(clock["port"] for clock in json.load(open("designs/$(LEVEL).json"))["clocks"]))')
ifeq ($(EQUIV_CLOCKS),)
$(error no clocks found in designs/$(LEVEL).json)
endif

# Reference sources and boxes
# The top keeps the tiles and SRAMs as boxes, compared at their pins, with their ports taken from the RTL.
EQUIV_SOURCES_wre_tile = $(VERILOG_FILES)
EQUIV_SOURCES_wre_top = $(VERILOG_FILES) $(TILE_SOURCES) $(sort $(wildcard $(PROJECT_ROOT)/rtl/macros/*.sv))
EQUIV_BOXES_wre_top = wre_tile $(MACRO_NAMES)
EQUIV_LIBS := $(realpath $(SLOW_CELL_LIBS))

# Netlist of each stage: the synthesized netlist, then the layout databases
EQUIV_DATABASE_place = $(RESULTS)/3_place.odb
EQUIV_DATABASE_cts = $(RESULTS)/4_cts.odb
EQUIV_DATABASE_grt = $(RESULTS)/5_1_grt.odb
EQUIV_DATABASE_route = $(RESULTS)/5_route.odb
EQUIV_DATABASE_final = $(RESULTS)/6_final.odb
EQUIV_LAYOUT_STAGES = place cts grt route final
EQUIV_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

# Stamps of the flow that tie each stage's output to the RTL, stage by stage
EQUIV_FRESH_synth = --fresh $(STAMPS)/synth $(SYNTH_NETLIST)
EQUIV_FRESH_place = $(EQUIV_FRESH_synth) --fresh $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb \
    --fresh $(STAMPS)/place $(RESULTS)/3_place.odb
EQUIV_FRESH_cts = $(EQUIV_FRESH_place) --fresh $(STAMPS)/cts $(RESULTS)/4_cts.odb
EQUIV_FRESH_grt = $(EQUIV_FRESH_cts) --fresh $(STAMPS)/grt $(RESULTS)/5_1_grt.odb
EQUIV_FRESH_route = $(EQUIV_FRESH_grt) --fresh $(STAMPS)/route $(RESULTS)/5_route.odb
# A level with the port trim (TRIM_PORTS) has the trim's stage between the routed repair and the final stage.
EQUIV_FRESH_trim = $(if $(strip $(TRIM_PORTS)),--fresh $(STAMPS)/trim $(RESULTS)/5_5_trim.odb)
EQUIV_FRESH_final = $(EQUIV_FRESH_route) --fresh $(STAMPS)/eco $(RESULTS)/5_4_eco.odb $(EQUIV_FRESH_trim) \
    --fresh $(STAMPS)/final $(RESULTS)/6_final.odb
EQUIV_RECORDED = $(VERILOG_FILES) $(SYNTH_NETLIST) \
    $(addprefix $(RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_3_fillcell.odb 5_4_eco.odb \
    $(if $(strip $(TRIM_PORTS)),5_5_trim.odb))

# Scan
# From placement on the chains are stitched: scan_en is held at 0 and the scan outputs leave both designs. The
# top's RTL feeds the tiles' scan inputs from scan_in[31:0] in both designs; its own chains' inputs, scan_in[35:32],
# reach only the stitched netlist, so they are held at 0 too. Its RTL does not read them, which the checker refuses
# without no_guess: false.
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_SCAN_HELD_wre_tile = scan_en=0
EQUIV_SCAN_HELD_wre_top = scan_en=0 $(foreach bit,32 33 34 35,scan_in[$(bit)]=0)
EQUIV_SCAN_NO_GUESS_wre_tile = --no-guess

# Layout netlists compared with the synthesized netlist
# With free registers, the search for a relation between the RTL's registers and the top's 7,400 scan flip-flops
# does not end within the budget, while the synthesized top, whose flip-flops are not yet scan cells, passes in
# seconds. The top's layout netlists are therefore compared register by register with the synthesized netlist,
# which is first proved against the RTL; the check fails unless that proof passed on the same file.
EQUIV_THROUGH_SYNTH = wre_top
EQUIV_CHAIN_SUMMARY = $(EQUIV_DIR)/synth-summary.txt
equiv_through_synth = $(and $(filter $(LEVEL),$(EQUIV_THROUGH_SYNTH)),$(filter-out synth,$(1)))

# Another netlist file, instead of the flow's, and a name for its check
EQUIV_NETLIST ?=
EQUIV_NAME ?=

# Run the check of one stage.
# $(1) stage
define equiv_check
	@$(PYTHON) tools/equivalence/check.py --name "$(LEVEL) $(or $(EQUIV_NAME),$(1))" --top $(DESIGN_NAME) \
	    --work $(EQUIV_DIR)/$(or $(EQUIV_NAME),$(1)) --summary $(EQUIV_DIR)/$(or $(EQUIV_NAME),$(1))-summary.txt \
	    --sources $(EQUIV_SOURCES_$(LEVEL)) --libs $(EQUIV_LIBS) --clocks $(EQUIV_CLOCKS) \
	    $(if $(EQUIV_BOXES_$(LEVEL)),--boxes $(EQUIV_BOXES_$(LEVEL))) \
	    $(if $(EQUIV_NETLIST),--netlist $(abspath $(EQUIV_NETLIST)), \
	        $(if $(filter synth,$(1)),--netlist $(SYNTH_NETLIST), \
	            --database $(EQUIV_DATABASE_$(1)) --write-netlist tools/equivalence/write_netlist.tcl \
	            --physical-cells "$(EQUIV_PHYSICAL_CELLS)") \
	        $(EQUIV_FRESH_$(1)) --recorded $(EQUIV_RECORDED)) \
	    $(if $(call equiv_through_synth,$(1)),--golden-netlist $(SYNTH_NETLIST) --chain $(EQUIV_CHAIN_SUMMARY)) \
	    $(if $(filter synth,$(1)),--no-guess, \
	        --remove-ports $(EQUIV_SCAN_OUTPUTS) --constants $(EQUIV_SCAN_HELD_$(LEVEL)) $(EQUIV_SCAN_NO_GUESS_$(LEVEL))) \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY_GB)
endef

.PHONY: $(addprefix equiv-stage-,synth $(EQUIV_LAYOUT_STAGES)) equiv-latest equiv-test-bad

equiv-stage-synth:
	$(call equiv_check,synth)

# Prove the synthesized netlist first where a layout netlist is compared with it.
$(addprefix equiv-stage-,$(EQUIV_LAYOUT_STAGES)): equiv-stage-%:
	$(if $(call equiv_through_synth,$*),@$(MAKE) --no-print-directory -f tools/equivalence.mk BUILD_DIR=$(BUILD_DIR) \
	    EQUIV_LEVEL=$(LEVEL) EQUIV_NETLIST= EQUIV_NAME= equiv-stage-synth)
	$(call equiv_check,$*)

# Check the last stage that the flow has reached.
EQUIV_LATEST = $(lastword $(if $(wildcard $(SYNTH_NETLIST)),synth) \
    $(foreach stage,$(EQUIV_LAYOUT_STAGES),$(if $(wildcard $(EQUIV_DATABASE_$(stage))),$(stage))))

equiv-latest:
	@if [ -z "$(EQUIV_LATEST)" ]; then echo "equivalence $(LEVEL): FAIL, no netlist; run the flow first"; exit 1; fi
	@echo "equivalence $(LEVEL): the latest stage is $(EQUIV_LATEST)"
	@$(MAKE) --no-print-directory -f tools/equivalence.mk BUILD_DIR=$(BUILD_DIR) EQUIV_LEVEL=$(LEVEL) \
	    equiv-stage-$(EQUIV_LATEST)

# A copy of the synthesized netlist with one gate's function changed must fail with exit code 1, and a copy in which
# one design inverter is named as a spare must be refused before the proof.
EQUIV_BAD_DIR = $(EQUIV_DIR)/test-bad-netlist
EQUIV_BAD_SUMMARY = $(EQUIV_DIR)/synth-bad-summary.txt

EQUIV_SPARE_BAD_DIR = $(EQUIV_DIR)/test-bad-spare

equiv-test-bad:
	@test -f $(SYNTH_NETLIST) || { echo "test-equiv-bad: FAIL, $(SYNTH_NETLIST) is missing; run the synthesis first"; exit 1; }
	@mkdir -p $(EQUIV_BAD_DIR)
	sed -f tests/cases/equiv_swapped_gate.sed $(SYNTH_NETLIST) >$(EQUIV_BAD_DIR)/$(DESIGN_NAME).v
	@changed=$$(diff $(SYNTH_NETLIST) $(EQUIV_BAD_DIR)/$(DESIGN_NAME).v | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "test-equiv-bad: FAIL, the sed script changed $$changed lines, not 1"; exit 1; fi
	@diff $(SYNTH_NETLIST) $(EQUIV_BAD_DIR)/$(DESIGN_NAME).v || true
	@if $(MAKE) --no-print-directory -f tools/equivalence.mk BUILD_DIR=$(BUILD_DIR) EQUIV_LEVEL=$(LEVEL) \
	    EQUIV_NETLIST=$(EQUIV_BAD_DIR)/$(DESIGN_NAME).v EQUIV_NAME=synth-bad equiv-stage-synth; then \
	    echo "test-equiv-bad: FAIL, the changed netlist passed"; exit 1; fi
	@grep -Eq '^exit_code +1$$' $(EQUIV_BAD_SUMMARY) \
	    || { echo "test-equiv-bad: FAIL, the check did not end with exit code 1 (not equivalent)"; \
	         cat $(EQUIV_BAD_SUMMARY) 2>/dev/null; exit 1; }
	@echo "test-equiv-bad: PASS, the changed netlist was found not equivalent (exit code 1)"
	@mkdir -p $(EQUIV_SPARE_BAD_DIR)
	sed -f tests/cases/equiv_spare_drives_logic.sed $(SYNTH_NETLIST) >$(EQUIV_SPARE_BAD_DIR)/$(DESIGN_NAME).v
	@changed=$$(diff $(SYNTH_NETLIST) $(EQUIV_SPARE_BAD_DIR)/$(DESIGN_NAME).v | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "test-equiv-bad: FAIL, the spare sed script changed $$changed lines, not 1"; exit 1; fi
	@if $(MAKE) --no-print-directory -f tools/equivalence.mk BUILD_DIR=$(BUILD_DIR) EQUIV_LEVEL=$(LEVEL) \
	    EQUIV_NETLIST=$(EQUIV_SPARE_BAD_DIR)/$(DESIGN_NAME).v EQUIV_NAME=synth-spare-bad equiv-stage-synth \
	    >$(EQUIV_SPARE_BAD_DIR)/check.log 2>&1; then \
	    echo "test-equiv-bad: FAIL, the netlist with a spare that drives design logic passed"; exit 1; fi
	@grep "FAIL" $(EQUIV_SPARE_BAD_DIR)/check.log
	@grep -q "FAIL, .*the spare spare_c900_inv0 drives" $(EQUIV_SPARE_BAD_DIR)/check.log \
	    || { echo "test-equiv-bad: FAIL, the spare check did not name the spare that drives design logic"; exit 1; }
	@echo "test-equiv-bad: PASS, the netlist with a spare that drives design logic was refused before the proof"

endif
