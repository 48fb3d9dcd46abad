# Synthesis with gatesyn and layout with laypnr in ORFS, for one level

SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVEL ?= wre_tile
BUILD_DIR ?= build
THREADS ?= 8
include flow/$(LEVEL)/config.mk

# Cells that layout may not use; a level may free some that synthesis may not use.
LAYOUT_DONT_USE ?= $(FLOW_DONT_USE)

# Setup slack that the routed repair aims for beyond 0
ROUTED_SETUP_MARGIN ?= 0

# Tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Folders
LEVEL_DIR = $(abspath $(BUILD_DIR)/$(LEVEL))
ORFS_HOME = $(LEVEL_DIR)/orfs
RESULTS = $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
STAMPS = $(LEVEL_DIR)/stamps$(if $(LANES),/lanes$(LANES))
REPORTS = $(LEVEL_DIR)/reports
$(shell mkdir -p $(STAMPS) $(REPORTS))

# Libraries of one corner (SS, TT or FF), every threshold voltage; macros' views come last.
# The dates match the platform's own lists and leave out a later copy of one FF library.
corner_cell_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2[12]*.lib*)))
SLOW_CELL_LIBS = $(call corner_cell_libs,SS)
TYPICAL_CELL_LIBS = $(call corner_cell_libs,TT)
FAST_CELL_LIBS = $(call corner_cell_libs,FF)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACRO_NAMES ?=
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib) $(BLOCK_LIBS)
# A hardened block has a timing view a corner; the slow one serves synthesis and the slow corner.
BLOCK_LIBS_typical ?= $(BLOCK_LIBS)
BLOCK_LIBS_fast ?= $(BLOCK_LIBS)
MACRO_LIBS_typical = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib) $(BLOCK_LIBS_typical)
MACRO_LIBS_fast = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib) $(BLOCK_LIBS_fast)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)

# Each stage keeps a stamp of its inputs' content and its settings, and runs again only when that changes.
# Write a stamp of the listed files' content and a settings line, touching it only when either changed.
# $(1) stamp, $(2) files, $(3) settings
define refresh_stamp
	$(file >$(1).new,$(3))
	@sha256sum $(2) >>$(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef
settings_of = $(foreach name,$(1),$(name)='$($(name))')
define newline


endef

# The variables that each ORFS stage reads, from the flow's own list, as stage:NAME words.
ORFS_STAGE_VARIABLES := $(shell $(PYTHON) -c 'import yaml; \
    items = yaml.safe_load(open("$(FLOW_HOME)/scripts/variables.yaml")).items(); \
    print(" ".join(stage.replace("All stages", "all") + ":" + name \
                   for name, entry in items for stage in (entry.get("stages") or [])))')
ifeq ($(ORFS_STAGE_VARIABLES),)
$(error the stage variables of the ORFS flow could not be read)
endif
# Settings of one stage: those of its ORFS variables that are set, and the named ones of the project.
# $(1) stage, $(2) further names
stage_settings = $(strip $(foreach name,$(sort $(patsubst $(1):%,%,$(filter $(1):%,$(ORFS_STAGE_VARIABLES))) \
    $(patsubst all:%,%,$(filter all:%,$(ORFS_STAGE_VARIABLES))) $(2)), \
    $(if $(filter undefined,$(origin $(name))),,$(name)='$($(name))')))
FORCE:
.PHONY: FORCE synth floorplan place cts grt route eco final views def picture picture-routed report-congestion \
    check-floorplan check-final test-check-floorplan

# ==== Synthesis

# Tcl files that the flow SDC sources from its own folder (FLOW_SDC_SOURCES, set by a level) count as its inputs, and
# go beside the copy of it that the floorplan reads.
FLOW_SDC_FILES = $(FLOW_SDC) $(FLOW_SDC_SOURCES)

# A run for another LANES synthesizes a run-time copy of the package with that value.
ifneq ($(LANES),)
SYNTH_DIR = $(LEVEL_DIR)/synth-lanes$(LANES)
PACKAGE = $(PROJECT_ROOT)/rtl/wre_pkg.sv
SYNTH_RTL = $(patsubst $(PACKAGE),$(SYNTH_DIR)/wre_pkg.sv,$(VERILOG_FILES))
$(SYNTH_DIR)/wre_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(\bLANES\s*=\s*)[0-9]+/\1$(LANES)/' $< >$@
	grep -Eq '\bLANES\s*=\s*$(LANES)\b' $@ || { echo "LANES not found in $<"; rm -f $@; exit 1; }
else
SYNTH_DIR = $(LEVEL_DIR)/synth
SYNTH_RTL = $(VERILOG_FILES)
endif
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_EFFORT ?= medium
# Price wires in the tile, whose window crossbar is bound by routing: at 0.5 the placed tile had a quarter less
# wire length and none of its area over routing capacity, against a third without it, for fewer cells.
SYNTH_LAYOUT_FIGURES_wre_tile = wire_price 0.5
SYNTH_LAYOUT_FIGURES ?= $(SYNTH_LAYOUT_FIGURES_$(LEVEL))
SYNTH_SETTINGS = DESIGN_NAME SLOW_CELL_LIBS MACRO_LIBS CELL_LEFS FLOW_DONT_USE SYNTH_EFFORT SYNTH_LAYOUT_FIGURES THREADS

$(STAMPS)/synth: $(SYNTH_RTL) FORCE
	$(call refresh_stamp,$@,$(SYNTH_RTL) $(FLOW_SDC_FILES) $(MACRO_LIBS) tools/synth.tcl,$(call settings_of,$(SYNTH_SETTINGS)) $(shell $(GATESYN) --version))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	@echo "synthesis of $(DESIGN_NAME)$(if $(LANES), at LANES = $(LANES)) into $(@D)"
	@start=$$(date +%s); \
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(@D) NUM_CORES=$(THREADS) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SYNTH_RTL="$(SYNTH_RTL)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LAYOUT_FIGURES="$(SYNTH_LAYOUT_FIGURES)" \
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl >$(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	grep -h "FLOW-040" $(@D)/synth.log; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"; \
	head -n 5 $(@D)/counts.txt

synth: $(SYNTH_NETLIST)

# ==== Layout stages in the ORFS flow, run by laypnr

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
    WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=base OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SCAN_CHAIN_PORTS="$(SCAN_CHAIN_PORTS)"

# Run ORFS steps and print the time they took.
# $(1) name, $(2) ORFS targets
define run_orfs
	@echo "$(1) of $(DESIGN_NAME) in $(RESULTS)"
	@start=$$(date +%s); $(ORFS) $(2) >$(LEVEL_DIR)/$(1).log 2>&1 \
	    || { tail -n 40 $(LEVEL_DIR)/$(1).log; echo "$(1) failed, see $(LEVEL_DIR)/$(1).log"; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s"
endef

FLOORPLAN_SETTINGS = TARGET_UTILIZATION CORE_AREA_GROWTH LAYOUT_DONT_USE ASAP7_USE_VT CORNERS SCAN_EXCLUDE MACRO_NAMES \
    $(sort $(filter TOP_%,$(.VARIABLES)))
FLOORPLAN_SCRIPTS = $(PDN_TCL) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) \
    $(FLOORPLAN_MORE_SCRIPTS) $(FLOW_SCRIPTS)/scan_cells.tcl

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call refresh_stamp,$@,$(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(FLOORPLAN_SCRIPTS),$(call stage_settings,floorplan,$(FLOORPLAN_SETTINGS)) $(shell $(LAYPNR) -version))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(if $(FLOW_SDC_SOURCES),cp $(FLOW_SDC_SOURCES) $(RESULTS)/)
	$(call run_orfs,floorplan,do-1_synth do-floorplan)

floorplan: $(RESULTS)/2_floorplan.odb

PLACE_SETTINGS = LAYOUT_DONT_USE SCAN_CHAIN_PORTS SCAN_PORT_EDGE SCAN_EARLY_CLOCK_ROOT SPARE_REACH TOP_BEAT_GATE TOP_BEAT_GATE_X PORT_BUFFER_CELL
PLACE_SCRIPTS = $(PRE_IO_PLACEMENT_TCL) $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(SPARE_PLAN_SCRIPT) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) \
    $(POST_DETAIL_PLACE_TCL) $(PLACE_MORE_SCRIPTS)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call refresh_stamp,$@,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS),$(call stage_settings,place,$(PLACE_SETTINGS)))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(call run_orfs,place,do-place)

place: $(RESULTS)/3_place.odb $(LEVEL_DIR)/placed.def

# ==== Clock tree, routing and finishing in the ORFS flow, run by laypnr

# Project settings that each later stage reads beside its own ORFS variables
LAYOUT_SETTINGS = LAYOUT_DONT_USE CORNERS LAYER_PARASITICS_FILE
FASTROUTE_SCRIPT = $(or $(FASTROUTE_TCL),$(PLATFORM_DIR)/fastroute.tcl)
RC_SCRIPT = $(or $(LAYER_PARASITICS_FILE),$(PLATFORM_DIR)/setRC.tcl)

# The hook after the tree reads the flow SDC again, so it counts as an input.
CTS_SCRIPTS = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CTS_MORE_SCRIPTS) $(LAYER_PARASITICS_FILE) $(FLOW_SDC_FILES)

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call refresh_stamp,$@,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_SCRIPTS),$(call stage_settings,cts,$(LAYOUT_SETTINGS) TOP_SMALL_ROOT_PORTS TOP_SMALL_ROOT_BUFFER TILE_ROOT_BUFFER TOP_CLOCK_PORTS TOP_CLOCK_GATE_CELL \
	    TOP_TILE_CLOCK TOP_TILE_CLOCK_PIN TOP_TILE_MASTER TOP_TILE_CLOCK_DELAY_CELLS HOLD_PADDING \
	    TOP_CLOCK_PADDING_MASTERS TOP_CLOCK_PADDING_DISTANCE TOP_CLOCK_PADDING_CELL TOP_CLOCK_SLEW_SIZES \
	    TOP_CLOCK_SLEW_TARGET))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(call run_orfs,cts,do-cts)

cts: $(RESULTS)/4_cts.odb

GRT_SCRIPTS = $(FASTROUTE_SCRIPT) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(GRT_MORE_SCRIPTS) $(LAYER_PARASITICS_FILE)

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call refresh_stamp,$@,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(GRT_SCRIPTS),$(call stage_settings,grt,$(LAYOUT_SETTINGS) TOP_CLOCK_PORTS TOP_GRT_CLOCK_FACTOR HOLD_PADDING))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(call run_orfs,grt,do-5_1_grt)
	@grep -E "GRT-9010|GRT-9011" $(ORFS_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_1_grt.log | tail -n 2

grt: $(RESULTS)/5_1_grt.odb

ROUTE_SCRIPTS = $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(PRE_FILLCELL_TCL) $(POST_FILLCELL_TCL) \
    $(LAYER_PARASITICS_FILE)

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call refresh_stamp,$@,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_SCRIPTS),$(call stage_settings,route,$(LAYOUT_SETTINGS)))

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(call run_orfs,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -E "DRT-0199|Number of violations" $(ORFS_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_2_route.log | tail -n 1

route: $(RESULTS)/5_route.odb

# ==== Repair on the routed level: the last setup, hold and limit misses and the router's markers, as a stage of
# its own on the routed database; the final stage starts from its result.
ECO_SCRIPTS = $(PROJECT_ROOT)/tools/eco.tcl $(PROJECT_ROOT)/tools/hold_padding.tcl $(RC_SCRIPT) $(FLOW_SDC_FILES)

$(STAMPS)/eco: $(RESULTS)/5_route.odb FORCE
	$(call refresh_stamp,$@,$(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS),$(call settings_of,HOLD_SLACK_MARGIN HOLD_PADDING ROUTED_SETUP_MARGIN LAYOUT_DONT_USE MACRO_LIBS MACRO_LIBS_fast))

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco
	@echo "eco of $(DESIGN_NAME) in $(RESULTS)"
	@start=$$(date +%s); ODB_IN=$(RESULTS)/5_3_fillcell.odb ODB_OUT=$@ FLOW_SDC=$(FLOW_SDC) RC_TCL=$(RC_SCRIPT) \
	LIBS_SLOW="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" LIBS_FAST="$(FAST_CELL_LIBS) $(MACRO_LIBS_fast)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/tools/eco.tcl >$(LEVEL_DIR)/eco.log 2>&1 \
	    || { tail -n 40 $(LEVEL_DIR)/eco.log; echo "eco failed, see $(LEVEL_DIR)/eco.log"; exit 1; }; \
	echo "eco took $$(( $$(date +%s) - start )) s"
	@grep -h "^Routed repair:" $(LEVEL_DIR)/eco.log

eco: $(RESULTS)/5_4_eco.odb

# ==== Trim of hold delay on the input port paths that flat timing finds short of setup (tools/port_trim.tcl), where
# a level sets TRIM_PORTS: flat sessions of the repaired database with the tiles' final netlists plan it and check
# hold at every mode and corner, and an edit of the routed database applies it. The final stage starts from its
# result, or from the repair's where a level sets no TRIM_PORTS.
ifneq ($(strip $(TRIM_PORTS)),)
TRIM_DIR = $(LEVEL_DIR)/trim
TRIM_TILE_DIR = $(abspath $(BUILD_DIR))/wre_tile/final
TRIM_TILE_FILES = $(TRIM_TILE_DIR)/wre_tile.v $(TRIM_TILE_DIR)/wre_tile.spef
TRIM_MODE_SDCS = $(foreach mode,func shift,$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$(mode).sdc)
TRIM_SCRIPTS = $(PROJECT_ROOT)/tools/port_trim.tcl $(RC_SCRIPT) $(PRE_FINAL_REPORT_TCL) $(FLOW_SDC_FILES) \
    $(TRIM_MODE_SDCS)
TRIM_CHECKS = func:slow func:fast shift:slow shift:fast
# The fill cells of each threshold that the level uses, as the platform extends the level's list for its fill stage
TRIM_FILL_CELLS = $(FILL_CELLS) $(foreach vt,$(filter-out RVT,$(ASAP7_USE_VT)),$(patsubst %_R,%_$(patsubst %VT,%,$(vt)),$(FILL_CELLS)))
ROUTED_ODB = $(RESULTS)/5_5_trim.odb

$(STAMPS)/trim: $(RESULTS)/5_4_eco.odb FORCE
	$(call refresh_stamp,$@,$(RESULTS)/5_4_eco.odb $(TRIM_TILE_FILES) $(TRIM_SCRIPTS),$(call settings_of,TRIM_PORTS TRIM_SETUP_TARGET HOLD_SLACK_MARGIN LAYOUT_DONT_USE MACRO_LIBS MACRO_LIBS_fast SRAM_LIBS TRIM_FILL_CELLS))

# A flat session at one mode and corner: $(1) mode, $(2) corner, $(3) log, then the phase's own variables
trim_flat = LIB_FILES="$(if $(filter slow,$(2)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(SRAM_LIBS)" MODE=$(1) \
	CORNER_NAME=$(2) SDC=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$(1).sdc TOP_NETLIST=$(TRIM_DIR)/$(DESIGN_NAME).v \
	TOP_SPEF=$(TRIM_DIR)/$(DESIGN_NAME).spef TILE_NETLIST=$(TRIM_TILE_DIR)/wre_tile.v \
	TILE_SPEF=$(TRIM_TILE_DIR)/wre_tile.spef TRIM_PORTS="$(TRIM_PORTS)" TRIM_SETUP_TARGET=$(TRIM_SETUP_TARGET) \
	HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) PHASE=plan

$(RESULTS)/5_5_trim.odb: $(STAMPS)/trim
	@echo "port trim of $(DESIGN_NAME) in $(TRIM_DIR)"
	@for file in $(TRIM_TILE_FILES); do test -f $$file || { echo "port trim: $$file is missing"; exit 1; }; done
	@rm -rf $(TRIM_DIR) && mkdir -p $(TRIM_DIR)
	@start=$$(date +%s); \
	PHASE=export LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" ODB_IN=$(RESULTS)/5_4_eco.odb RC_TCL=$(RC_SCRIPT) \
	EXTRA_RC_TCL="$(PRE_FINAL_REPORT_TCL)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	OUT_NETLIST=$(TRIM_DIR)/$(DESIGN_NAME).v OUT_SPEF=$(TRIM_DIR)/$(DESIGN_NAME).spef \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/tools/port_trim.tcl >$(TRIM_DIR)/export.log 2>&1 \
	    || { tail -n 20 $(TRIM_DIR)/export.log; echo "port trim: the export failed"; exit 1; }; \
	$(call trim_flat,func,slow) PLAN_OUT=$(TRIM_DIR)/plan.txt \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/tools/port_trim.tcl >$(TRIM_DIR)/plan.log 2>&1 \
	    || { tail -n 20 $(TRIM_DIR)/plan.log; echo "port trim: the plan failed"; exit 1; }; \
	grep -h "^port trim:" $(TRIM_DIR)/plan.log; \
	for check in $(TRIM_CHECKS); do mode=$${check%%:*}; corner=$${check##*:}; \
	    if [ $$corner = slow ]; then libs="$(SLOW_CELL_LIBS)"; else libs="$(FAST_CELL_LIBS)"; fi; \
	    LIB_FILES="$$libs $(SRAM_LIBS)" MODE=$$mode CORNER_NAME=$$corner \
	    SDC=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$$mode.sdc TOP_NETLIST=$(TRIM_DIR)/$(DESIGN_NAME).v \
	    TOP_SPEF=$(TRIM_DIR)/$(DESIGN_NAME).spef TILE_NETLIST=$(TRIM_TILE_DIR)/wre_tile.v \
	    TILE_SPEF=$(TRIM_TILE_DIR)/wre_tile.spef TRIM_PORTS="$(TRIM_PORTS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	    PHASE=plan PLAN_IN=$(TRIM_DIR)/plan.txt REJECT_OUT=$(TRIM_DIR)/reject_$${mode}_$$corner.txt \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/tools/port_trim.tcl \
	        >$(TRIM_DIR)/check_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(TRIM_DIR)/check_$${mode}_$$corner.log; echo "port trim: the check at $$check failed"; exit 1; }; \
	    grep -h "^port trim:" $(TRIM_DIR)/check_$${mode}_$$corner.log; \
	done; \
	PHASE=apply ODB_IN=$(RESULTS)/5_4_eco.odb ODB_OUT=$@ FLOW_SDC=$(FLOW_SDC) RC_TCL=$(RC_SCRIPT) \
	LIBS_SLOW="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" LIBS_FAST="$(FAST_CELL_LIBS) $(MACRO_LIBS_fast)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FILL_CELLS="$(TRIM_FILL_CELLS)" PLAN_IN=$(TRIM_DIR)/plan.txt \
	REJECTS="$(foreach check,$(TRIM_CHECKS),$(TRIM_DIR)/reject_$(subst :,_,$(check)).txt)" \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/tools/port_trim.tcl >$(TRIM_DIR)/apply.log 2>&1 \
	    || { tail -n 40 $(TRIM_DIR)/apply.log; echo "port trim: the edit failed, see $(TRIM_DIR)/apply.log"; exit 1; }; \
	echo "port trim took $$(( $$(date +%s) - start )) s"
	@grep -h "^port trim:\|^Port trim:" $(TRIM_DIR)/apply.log

trim: $(RESULTS)/5_5_trim.odb
else
ROUTED_ODB = $(RESULTS)/5_4_eco.odb
endif

# The final stage writes the database, DEF, netlist and SPEF; the stream joins the DEF and the cells' GDS, each
# cell kept as an instance, with the platform's layer map.
FINAL_DIR = $(LEVEL_DIR)/final
FINAL_FILES = $(addprefix $(FINAL_DIR)/$(DESIGN_NAME),.def .gds .v .spef .sdc)
FINAL_SCRIPTS = $(PRE_FINAL_REPORT_TCL) $(POST_FINAL_REPORT_TCL) $(LAYER_PARASITICS_FILE)

$(STAMPS)/final: $(ROUTED_ODB) FORCE
	$(call refresh_stamp,$@,$(ROUTED_ODB) $(RESULTS)/5_route.sdc $(FINAL_SCRIPTS),$(call stage_settings,final,$(LAYOUT_SETTINGS)))

# The final steps read the routed database under its stock name, so the repaired one takes its place.
$(FINAL_FILES) &: $(STAMPS)/final
	cp $(ROUTED_ODB) $(RESULTS)/5_route.odb
	$(call run_orfs,final,do-finish do-gds)
	@mkdir -p $(FINAL_DIR)
	@for kind in def gds v spef sdc; do cp $(RESULTS)/6_final.$$kind $(FINAL_DIR)/$(DESIGN_NAME).$$kind; done
	@echo "final views in $(FINAL_DIR)"

final: $(FINAL_FILES)

# ==== Reports of the layout stages

# Each stage is timed in each sign-off mode at the slow and fast corners, on the parasitics that fit it: placed
# and tree databases on estimates, the global route on its own routes, the final layout on its SPEF.
STAGE_DATABASE_place = $(RESULTS)/3_place.odb
STAGE_DATABASE_cts = $(RESULTS)/4_cts.odb
STAGE_DATABASE_grt = $(RESULTS)/5_1_grt.odb
STAGE_DATABASE_final = $(FINAL_DIR)/$(DESIGN_NAME).spef
STAGE_PARASITICS_place = placement
STAGE_PARASITICS_cts = placement
STAGE_PARASITICS_grt = global_route
STAGE_PARASITICS_final = spef
STAGE_ODB_final = $(RESULTS)/6_final.odb
stage_odb = $(or $(STAGE_ODB_$(1)),$(STAGE_DATABASE_$(1)))
tree_built = $(if $(filter place,$(1)),0,1)

# Run the timing report of one stage and mode.
# $(1) stage, $(2) mode
define report_stage
	@ODB_FILE=$(call stage_odb,$(1)) SDC=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$(2).sdc \
	LIBS_SLOW="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" LIBS_FAST="$(FAST_CELL_LIBS) $(MACRO_LIBS_fast)" \
	RC_TCL=$(RC_SCRIPT) FASTROUTE_TCL=$(FASTROUTE_SCRIPT) GRT_SETUP_TCL=$(PRE_GLOBAL_ROUTE_TCL) \
	PARASITICS=$(STAGE_PARASITICS_$(1)) \
	SPEF_FILE=$(FINAL_DIR)/$(DESIGN_NAME).spef CLOCK_TREE_BUILT=$(call tree_built,$(1)) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(FLOW_SCRIPTS)/report_timing.tcl >$(REPORTS)/$(1)_$(2).txt 2>&1 \
	    || { tail -n 20 $(REPORTS)/$(1)_$(2).txt; exit 1; }
	@grep -E "^(corner|Design area)" $(REPORTS)/$(1)_$(2).txt | sed 's/^/$(1) $(2): /'
endef

REPORT_STAGES = place cts grt final
.PHONY: $(addprefix report-,$(REPORT_STAGES)) report-clock

.SECONDEXPANSION:
$(addprefix report-,$(REPORT_STAGES)): report-%: $$(STAGE_DATABASE_$$*)
	$(foreach mode,$(MODES),$(call report_stage,$*,$(mode))$(newline))

# Route the placed level once globally for its congestion.
report-place: report-congestion

report-congestion: $(RESULTS)/3_place.odb
	@echo "congestion of $(DESIGN_NAME) by a trial global route"
	@ODB_FILE=$< FASTROUTE_TCL=$(FASTROUTE_SCRIPT) \
	    CONGESTION_REPORT=$(REPORTS)/congestion.rpt \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(FLOW_SCRIPTS)/report_congestion.tcl >$(REPORTS)/congestion.txt 2>&1 \
	    || { tail -n 20 $(REPORTS)/congestion.txt; exit 1; }
	@grep -E "^(Total|M[0-9]) " $(REPORTS)/congestion.txt | tail -n 7
	@grep -E "GRT-9011" $(REPORTS)/congestion.txt || true

# Measure the clock tree of the final layout at each corner (insertion delay, skew and the slew at every pin of the
# tree), and the cell area that hold repair added.
CLOCK_CORNERS = slow typical fast
CORNER_LIBS_slow = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
CORNER_LIBS_typical = $(TYPICAL_CELL_LIBS) $(MACRO_LIBS_typical)
CORNER_LIBS_fast = $(FAST_CELL_LIBS) $(MACRO_LIBS_fast)

report-clock: $(FINAL_FILES)
	@for mode in $(MODES); do for corner in $(CLOCK_CORNERS); do \
	    case $$corner in slow) libs="$(CORNER_LIBS_slow)";; typical) libs="$(CORNER_LIBS_typical)";; \
	        *) libs="$(CORNER_LIBS_fast)";; esac; \
	    ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(FINAL_DIR)/$(DESIGN_NAME).spef LIB_FILES="$$libs" \
	    SDC=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$$mode.sdc RC_TCL=$(RC_SCRIPT) CORNER_NAME=$$corner \
	    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(FLOW_SCRIPTS)/report_clock.tcl \
	        >$(REPORTS)/clock_$${mode}_$$corner.txt 2>&1 || { tail -n 20 $(REPORTS)/clock_$${mode}_$$corner.txt; exit 1; }; \
	    grep -E "^(clock|hold)" $(REPORTS)/clock_$${mode}_$$corner.txt | sed "s/^/$$mode: /"; \
	done; done
	@! grep -l "clock slew at [a-z]*: .*, [1-9][0-9]* of" $(addprefix $(REPORTS)/clock_,$(foreach mode,$(MODES), \
	    $(foreach corner,$(CLOCK_CORNERS),$(mode)_$(corner).txt))) \
	    || { echo "report-clock: FAIL, clock pins over $(CLOCK_SLEW_LIMIT) ps in the reports above"; exit 1; }

# Hold buffers itemized by the classes of their paths' starts and endpoints
report-hold-buffers: $(FINAL_FILES)
	@ODB_FILE=$(RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/hold_buffers.txt \
	    $(LAYPNR) -exit -no_init $(FLOW_SCRIPTS)/report_hold_buffers.tcl >$(REPORTS)/hold_buffers.log 2>&1 \
	    || { tail -n 20 $(REPORTS)/hold_buffers.log; exit 1; }
	@head -n 12 $(REPORTS)/hold_buffers.txt

# ==== Views for the level above

# The abstract and one timing model a corner, each written in a session of its own with one corner's libraries, so
# that no model takes another corner's delays. VIEWS_STAGE=place or cts writes early views from that database.
VIEWS_STAGE ?= final
VIEWS_DIR = $(LEVEL_DIR)/views
VIEW_CORNERS = slow typical fast
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_INPUTS = $(STAGE_DATABASE_$(VIEWS_STAGE)) $(call stage_odb,$(VIEWS_STAGE))

$(STAMPS)/views: $(VIEW_INPUTS) FORCE
	$(call refresh_stamp,$@,$(sort $(VIEW_INPUTS)) $(VIEWS_SDC) $(FLOW_SCRIPTS)/write_views.tcl,$(call settings_of,VIEWS_STAGE ASAP7_USE_VT MACRO_LIBS MACRO_LIBS_typical MACRO_LIBS_fast))

# Write one view.
# $(1) lef or corner, $(2) file
define write_view
	@VIEW=$(1) VIEW_FILE=$(2) ODB_FILE=$(call stage_odb,$(VIEWS_STAGE)) DESIGN_NAME=$(DESIGN_NAME) \
	LIB_FILES="$(CORNER_LIBS_$(1))" SDC=$(VIEWS_SDC) RC_TCL=$(RC_SCRIPT) CLOCK_TREE_BUILT=$(call tree_built,$(VIEWS_STAGE)) \
	SPEF_FILE=$(if $(filter final,$(VIEWS_STAGE)),$(FINAL_DIR)/$(DESIGN_NAME).spef) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(FLOW_SCRIPTS)/write_views.tcl >$(VIEWS_DIR)/$(1).log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/$(1).log; exit 1; }
	@grep -h "^Views:" $(VIEWS_DIR)/$(1).log
endef

$(VIEW_FILES) &: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR)
	@echo "views of $(DESIGN_NAME) from the $(VIEWS_STAGE) database in $(VIEWS_DIR)"
	$(call write_view,lef,$(VIEWS_DIR)/$(DESIGN_NAME).lef)
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,$(corner),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)$(newline))
	@if [ $(VIEWS_STAGE) = final ]; then cp $(FINAL_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).gds; \
	    else rm -f $(VIEWS_DIR)/$(DESIGN_NAME).gds; fi

views: $(VIEW_FILES)

# Sign-off's feed points under the bumps of the routed level's grid, committed beside its configuration
power-sources: $(FINAL_DIR)/$(DESIGN_NAME).def
	tclsh $(FLOW_SCRIPTS)/top_bumps.tcl $< $(LEVEL_DIR)/bumps
	cp $(LEVEL_DIR)/bumps/sources.toml $(PROJECT_ROOT)/signoff/$(DESIGN_NAME).sources.toml

# ==== Pictures and DEF

# Hand the placed layout to other tools as DEF.
$(LEVEL_DIR)/placed.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_init $(FLOW_SCRIPTS)/export_def.tcl >$(LEVEL_DIR)/export_def.log 2>&1 \
	    || { tail -n 20 $(LEVEL_DIR)/export_def.log; exit 1; }

def: $(LEVEL_DIR)/placed.def

# Draw the placed level: its cells, and the congestion that its nets foretell.
picture: $(LEVEL_DIR)/placed.def
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" DEF_FILE=$< IMAGE_DIR=$(REPORTS) \
	    $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/save_picture.tcl >$(REPORTS)/picture.log 2>&1 \
	    || { tail -n 20 $(REPORTS)/picture.log; exit 1; }
	@echo "pictures in $(REPORTS)/placed.png and $(REPORTS)/congestion.png"

# Draw the routed level.
picture-routed: $(REPORTS)/routed.png

$(REPORTS)/routed.png: $(FINAL_DIR)/$(DESIGN_NAME).def $(FLOW_SCRIPTS)/save_routed_picture.tcl
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	    SPARE_IMAGE_FILE=$(REPORTS)/spares.png \
	    $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/save_routed_picture.tcl >$(REPORTS)/routed_picture.log 2>&1 \
	    || { tail -n 20 $(REPORTS)/routed_picture.log; exit 1; }
	@echo "pictures in $@ and $(REPORTS)/spares.png"

# Hold the placed level and its settings to the floorplan targets.
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --lef $(CELL_LEFS) $(MACRO_LEFS) \
    $(foreach name,TARGET_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V,--setting $(name)='$($(name))')

check-floorplan: $(LEVEL_DIR)/placed.def
	$(FLOORPLAN_CHECK) --def $<

# Hold the routed level to the same targets.
check-final: $(FINAL_DIR)/$(DESIGN_NAME).def
	$(FLOORPLAN_CHECK) --stage final --def $<

# The check must reject a small tile with a core far too large, a pin on the north edge, a pin on M7, a supply pin
# on M5 and no scan chain.
test-check-floorplan:
	@echo "floorplan check on tests/cases/floorplan_bad.def, which it must reject"
	@if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def >$(REPORTS)/check_floorplan_bad.txt; then \
	    cat $(REPORTS)/check_floorplan_bad.txt; echo "test-check-floorplan: FAIL, the bad floorplan passed"; exit 1; fi
	@cat $(REPORTS)/check_floorplan_bad.txt
	@for item in "utilization" "every signal pin lies on its edge" "every signal pin lies at or below" "supply pins on" \
	    "every scan cell is on a chain"; do \
	    grep -q "^FAIL  $$item" $(REPORTS)/check_floorplan_bad.txt \
	        || { echo "test-check-floorplan: FAIL, not rejected for: $$item"; exit 1; }; \
	done
	@echo "test-check-floorplan: PASS, the bad floorplan was rejected"
