# Netlist simulations in Poppy: scan chain flush and capture, memory BIST and four-state reset

SHELL := /bin/bash
BUILD_DIR ?= build
NETSIM_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
comma := ,

POPPY ?= poppy
LAYPNR ?= /usr/local/bin/laypnr
NETSIM_PYTHON ?= python3
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
NETSIM_WALL ?= 1800
NETSIM_DIR = $(BUILD_DIR)/netsim

# Netlists and SRAM models
NETSIM_TILE_NETLIST ?= $(BUILD_DIR)/wre_tile/final/wre_tile.v
NETSIM_TOP_NETLIST ?= $(BUILD_DIR)/wre_top/final/wre_top.v
NETSIM_INSTRUCTION_MODEL ?= rtl/macros/fakeram7_256x256.sv
NETSIM_VECTOR_MODEL ?= rtl/macros/fakeregfile_128x64.sv
NETSIM_SRAMS = -v $(NETSIM_INSTRUCTION_MODEL) -v $(NETSIM_VECTOR_MODEL)

# A run of a bad input writes into its own folder.
NETSIM_VARIANT ?=

.PHONY: netsim-cells netlist-top-placed sim-chains-tile sim-chains-top sim-chains-flush-top sim-unit-gates-top \
    sim-bist-top sim-reset-x-tile sim-reset-x-top sim-netlists test-netlist-sims

# ==== Cell models

# The kit has Verilog models of its regular-threshold cells only. The low and super-low threshold cells have the
# same functions, so run-time copies under their names stand in for them, without the shared primitives.
NETSIM_KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETSIM_CELLS = $(NETSIM_DIR)/cells
NETSIM_MODELS = $(NETSIM_CELLS)/models.f

netsim-cells: $(NETSIM_MODELS)

$(NETSIM_MODELS): $(NETSIM_KIT_MODELS)
	@test -n "$(NETSIM_KIT_MODELS)" || { echo "netsim: FAIL, no cell models under \$$FLOW_HOME/platforms/asap7"; exit 1; }
	@mkdir -p $(NETSIM_CELLS)
	@rm -f $@.new
	@for model in $(NETSIM_KIT_MODELS); do \
	    echo "-v $$model" >>$@.new; \
	    for vt in L SL; do \
	        copy=$(NETSIM_CELLS)/$$(basename $$model .v)_$$vt.v; \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model >$$copy; \
	        echo "-v $$copy" >>$@.new; \
	    done; \
	done
	@mv $@.new $@
	@echo "netsim: cell models of $(words $(NETSIM_KIT_MODELS)) kit files, with low and super-low threshold copies"

# ==== Placed top

# Write the top's netlist from its placed database, for runs before its final netlist exists.
NETSIM_TOP_PLACED = $(NETSIM_DIR)/top-placed/wre_top.v

netlist-top-placed:
	@mkdir -p $(dir $(NETSIM_TOP_PLACED))
	ODB_FILE=$(BUILD_DIR)/wre_top/orfs/results/asap7/wre_top/base/3_place.odb NETLIST_FILE=$(NETSIM_TOP_PLACED) \
	    PHYSICAL_CELLS="TAPCELL* FILLER* DECAP*" \
	    $(LAYPNR) -exit -no_init -threads $(NETSIM_THREADS) tools/equivalence/write_netlist.tcl \
	    >$(dir $(NETSIM_TOP_PLACED))/write_netlist.log 2>&1
	@echo "netlist-top-placed: $(NETSIM_TOP_PLACED)"

# ==== Simulation

# Fail with a clear line where an input file is missing.
# $(1) file, $(2) run
netsim_need = test -f $(1) || { echo "$(2): FAIL, $(1) is missing; run the flow first"; exit 1; }

# Simulate one bench, print its log as it runs, and judge it by the exit code and the bench's closing line.
# The shell variable status may hold an earlier step's failure.
# $(1) run, $(2) top module, $(3) sources and options, $(4) prefix of the closing line
define netsim_simulate
	start=$$(date +%s); \
	set -o pipefail; \
	timeout $(NETSIM_WALL) $(POPPY) sim -f $(NETSIM_MODELS) $(3) --top $(2) -nospecify \
	    --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED) 2>&1 | tee $(NETSIM_DIR)/$(1)/sim.log; \
	simulator=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$simulator -eq 0 ] && grep -q "^$(4): PASS" $(NETSIM_DIR)/$(1)/sim.log && [ $${status:-0} -eq 0 ]; then \
	    echo "$(1): PASS, simulated in $$seconds s"; \
	else \
	    echo "$(1): FAIL, simulated in $$seconds s (simulator exit $$simulator)"; \
	    exit 1; \
	fi
endef

# Chain flush and capture: the chains are traced first, and the bench checks every traced chain even where another
# fails. The tester keeps to the scan protocol, which the bench asserts. The top captures with its root gate's enable
# register shifted to 1, and each of its own chains must show a flip-flop behind the gate that captured.
NETSIM_CHAIN_BENCH = tb/netlist/wre_net_chain_check.sv tb/netlist/wre_net_scan_tester.sv \
    tb/netlist/wre_net_scan_protocol.sv
NETSIM_CHAIN_TILE_BENCH ?= tb/netlist/wre_net_chains_tile_tb.sv
NETSIM_CHAIN_TOP_BENCH ?= tb/netlist/wre_net_chains_top_tb.sv

sim-chains-tile: $(NETSIM_MODELS)
	@$(call netsim_need,$(NETSIM_TILE_NETLIST),$@)
	@mkdir -p $(NETSIM_DIR)/chains-tile$(NETSIM_VARIANT)
	@rm -f $(NETSIM_DIR)/chains-tile$(NETSIM_VARIANT)/chains.svh
	@status=0; \
	$(NETSIM_PYTHON) scripts/trace_chains.py --level tile --out $(NETSIM_DIR)/chains-tile$(NETSIM_VARIANT)/chains.svh \
	    $(NETSIM_TILE_NETLIST) || status=1; \
	test -f $(NETSIM_DIR)/chains-tile$(NETSIM_VARIANT)/chains.svh || exit 1; \
	$(call netsim_simulate,chains-tile$(NETSIM_VARIANT),wre_net_chains_tile_tb, \
	    $(NETSIM_CHAIN_BENCH) $(NETSIM_CHAIN_TILE_BENCH) +incdir+$(NETSIM_DIR)/chains-tile$(NETSIM_VARIANT) \
	    -v $(NETSIM_TILE_NETLIST),chain flush wre_tile)

# The top's chain check is the flush with the root gate's capture, then the unit gates' captures.
sim-chains-top:
	@failed=""; \
	$(NETSIM_MAKE) sim-chains-flush-top || failed="$$failed sim-chains-flush-top"; \
	$(NETSIM_MAKE) sim-unit-gates-top || failed="$$failed sim-unit-gates-top"; \
	if [ -n "$$failed" ]; then echo "sim-chains-top: FAIL:$$failed"; exit 1; fi; \
	echo "sim-chains-top: PASS"

sim-chains-flush-top: $(NETSIM_MODELS)
	@$(call netsim_need,$(NETSIM_TILE_NETLIST),$@)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST),$@)
	@mkdir -p $(NETSIM_DIR)/chains-top$(NETSIM_VARIANT)
	@rm -f $(NETSIM_DIR)/chains-top$(NETSIM_VARIANT)/chains.svh
	@status=0; \
	$(NETSIM_PYTHON) scripts/trace_chains.py --level top --tile-netlist $(NETSIM_TILE_NETLIST) \
	    --out $(NETSIM_DIR)/chains-top$(NETSIM_VARIANT)/chains.svh $(NETSIM_TOP_NETLIST) || status=1; \
	test -f $(NETSIM_DIR)/chains-top$(NETSIM_VARIANT)/chains.svh || exit 1; \
	$(call netsim_simulate,chains-top$(NETSIM_VARIANT),wre_net_chains_top_tb, \
	    $(NETSIM_CHAIN_BENCH) $(NETSIM_CHAIN_TOP_BENCH) +incdir+$(NETSIM_DIR)/chains-top$(NETSIM_VARIANT) \
	    -v $(NETSIM_TOP_NETLIST) -v $(NETSIM_TILE_NETLIST) $(NETSIM_SRAMS),chain flush wre_top)

# Unit gates: every clock gate of the top but the root gate. The tracer chooses, with a SAT solver on the cells'
# functions, the shifted state (and where needed the functional inputs) of each capture that opens a set of gates and
# changes a flip-flop behind each. The testbench loads the top's own chains, captures, and unloads, and each gate
# passes when its enable was 1 at the edge and a flip-flop behind it left its shifted value.
NETSIM_UNIT_BENCH ?= tests/netlist/wre_net_unit_gates_top_tb.sv
NETSIM_LIBERTY = $(foreach kind,AO INVBUF OA SIMPLE, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_RVT_TT_nldm_2*.lib*))
NETSIM_UNIT_DIR = $(NETSIM_DIR)/unit-gates-top$(NETSIM_VARIANT)

sim-unit-gates-top: $(NETSIM_MODELS)
	@$(call netsim_need,$(NETSIM_TILE_NETLIST),$@)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST),$@)
	@test $(words $(NETSIM_LIBERTY)) -eq 4 || \
	    { echo "$@: FAIL, the kit's Liberty files of cell functions are missing"; exit 1; }
	@mkdir -p $(NETSIM_UNIT_DIR)
	@rm -f $(NETSIM_UNIT_DIR)/chains.svh $(NETSIM_UNIT_DIR)/unit_gates.svh
	@status=0; \
	$(NETSIM_PYTHON) scripts/trace_chains.py --level top --tile-netlist $(NETSIM_TILE_NETLIST) \
	    --out $(NETSIM_UNIT_DIR)/chains.svh --gates-out $(NETSIM_UNIT_DIR)/unit_gates.svh \
	    $(addprefix --liberty ,$(NETSIM_LIBERTY)) $(NETSIM_TOP_NETLIST) || status=1; \
	test -f $(NETSIM_UNIT_DIR)/unit_gates.svh || exit 1; \
	$(call netsim_simulate,unit-gates-top$(NETSIM_VARIANT),wre_net_unit_gates_top_tb, \
	    $(NETSIM_UNIT_BENCH) +incdir+$(NETSIM_UNIT_DIR) -v $(NETSIM_TOP_NETLIST) -v $(NETSIM_TILE_NETLIST) \
	    $(NETSIM_SRAMS),unit gate capture wre_top)

# Memory BIST over the AHB-Lite port, with the tiles as their netlist
NETSIM_BIST_BENCH = tb/wre_tb_pkg.sv tb/wre_tb_ahb_master.sv tb/netlist/wre_net_sram_pkg.sv \
    tb/netlist/wre_net_sram_probe.sv tb/netlist/wre_net_bist_top_tb.sv

sim-bist-top: $(NETSIM_MODELS)
	@$(call netsim_need,$(NETSIM_TILE_NETLIST),$@)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST),$@)
	@mkdir -p $(NETSIM_DIR)/bist-top$(NETSIM_VARIANT)
	@$(call netsim_simulate,bist-top$(NETSIM_VARIANT),wre_net_bist_top_tb, \
	    $(NETSIM_BIST_BENCH) -v $(NETSIM_TOP_NETLIST) -v $(NETSIM_TILE_NETLIST) $(NETSIM_SRAMS),memory BIST wre_top)

# Four-state reset from an unknown state; the top runs with both resets, then with hresetn alone.
# The spare flip-flops have their clock and data tied low, so they stay unknown. They are left out by name: the
# benches judge only the control outputs, and the tracer fails a spare whose output any pin reads.
sim-reset-x-tile: $(NETSIM_MODELS)
	@$(call netsim_need,$(NETSIM_TILE_NETLIST),$@)
	@mkdir -p $(NETSIM_DIR)/reset-x-tile$(NETSIM_VARIANT)
	@status=0; \
	set -o pipefail; \
	$(NETSIM_PYTHON) scripts/trace_chains.py --level tile --spares-only $(NETSIM_TILE_NETLIST) \
	    | tee $(NETSIM_DIR)/reset-x-tile$(NETSIM_VARIANT)/spares.log || status=1; \
	$(call netsim_simulate,reset-x-tile$(NETSIM_VARIANT),wre_net_reset_tile_tb, \
	    tb/netlist/wre_net_reset_tile_tb.sv -v $(NETSIM_TILE_NETLIST),reset-x wre_tile)

sim-reset-x-top: $(NETSIM_MODELS)
	@$(call netsim_need,$(NETSIM_TILE_NETLIST),$@)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST),$@)
	@$(NETSIM_PYTHON) scripts/trace_chains.py --level tile --spares-only $(NETSIM_TILE_NETLIST)
	@$(NETSIM_PYTHON) scripts/trace_chains.py --level top --spares-only $(NETSIM_TOP_NETLIST)
	@for resets in both hresetn; do \
	    mkdir -p $(NETSIM_DIR)/reset-x-top-$$resets$(NETSIM_VARIANT); \
	    ( $(call netsim_simulate,reset-x-top-$$resets$(NETSIM_VARIANT),wre_net_reset_top_tb, \
	        tb/netlist/wre_net_reset_top_tb.sv -v $(NETSIM_TOP_NETLIST) -v $(NETSIM_TILE_NETLIST) $(NETSIM_SRAMS) \
	        +resets=$$resets,reset-x wre_top) ) || exit 1; \
	done

# Run every simulation, and fail at the end if any failed.
sim-netlists:
	@failed=""; \
	for run in sim-chains-tile sim-chains-top sim-bist-top sim-reset-x-tile sim-reset-x-top; do \
	    $(NETSIM_MAKE) $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-netlists: FAIL:$$failed"; exit 1; fi; \
	echo "sim-netlists: PASS"

# ==== Bad inputs

# Each simulation must fail on its bad input from tests/cases, with the failure named in its closing lines.
NETSIM_BAD = $(NETSIM_DIR)/bad

# Apply a sed script to a copy and require the named number of changed lines.
# $(1) sed script, $(2) source, $(3) copy, $(4) changed lines
define netsim_bad_copy
	@$(call netsim_need,$(2),test-netlist-sims)
	@mkdir -p $(dir $(3))
	@sed -f $(1) $(2) >$(3)
	@changed=$$(diff $(2) $(3) | grep -c '^>'); \
	if [ "$$changed" -ne $(4) ]; then \
	    echo "test-netlist-sims: FAIL, $(notdir $(1)) changed $$changed lines of $(2), not $(4)"; exit 1; \
	fi
endef

# Run one simulation on bad inputs and require its failure.
# $(1) target, $(2) variables, $(3) log, $(4) expected line
define netsim_bad_run
	@if $(NETSIM_MAKE) $(1) NETSIM_VARIANT=-bad $(2); then \
	    echo "test-netlist-sims: FAIL, $(1) passed on its bad input"; exit 1; \
	fi
	@grep -q "$(4)" $(3) || { echo "test-netlist-sims: FAIL, $(1) failed without '$(4)'"; exit 1; }
	@echo "test-netlist-sims: $(1) failed on its bad input, as required"
endef

test-netlist-sims: $(NETSIM_MODELS)
	$(call netsim_bad_copy,tests/cases/netlist_chain_scan_enable_tied.sed,$(NETSIM_TILE_NETLIST), \
	    $(NETSIM_BAD)/chains/wre_tile.v,1)
	$(call netsim_bad_run,sim-chains-tile,NETSIM_TILE_NETLIST=$(NETSIM_BAD)/chains/wre_tile.v, \
	    $(NETSIM_DIR)/chains-tile-bad/sim.log,chain flush wre_tile: FAIL$(comma) 1 of 4 chains failed)
	$(call netsim_bad_copy,tests/cases/netlist_scan_enable_with_edges.sed,$(NETSIM_CHAIN_TOP_BENCH), \
	    $(NETSIM_BAD)/protocol/wre_net_chains_top_tb.sv,1)
	$(call netsim_bad_run,sim-chains-flush-top,NETSIM_CHAIN_TOP_BENCH=$(NETSIM_BAD)/protocol/wre_net_chains_top_tb.sv, \
	    $(NETSIM_DIR)/chains-top-bad/sim.log,scan protocol wre_top: FAIL)
	$(call netsim_bad_copy,tests/cases/netlist_root_gate_closed.sed,$(NETSIM_TOP_NETLIST),$(NETSIM_BAD)/gate/wre_top.v,1)
	$(call netsim_bad_run,sim-chains-flush-top,NETSIM_TOP_NETLIST=$(NETSIM_BAD)/gate/wre_top.v NETSIM_VARIANT=-gate-bad, \
	    $(NETSIM_DIR)/chains-top-gate-bad/sim.log,root gate capture wre_top: FAIL$(comma) 4 of 4 top chains failed)
	$(call netsim_bad_copy,tests/cases/netlist_unit_gate_closed.sed,$(NETSIM_TOP_NETLIST),$(NETSIM_BAD)/unit/wre_top.v,1)
	$(call netsim_bad_run,sim-unit-gates-top,NETSIM_TOP_NETLIST=$(NETSIM_BAD)/unit/wre_top.v, \
	    $(NETSIM_DIR)/unit-gates-top-bad/sim.log,unit gate capture wre_top: FAIL$(comma) 1 of [0-9]* unit gates failed: u_sched.u_job_gate)
	$(call netsim_bad_copy,tests/cases/netlist_bist_stuck_bit.sed,$(NETSIM_VECTOR_MODEL), \
	    $(NETSIM_BAD)/bist/fakeregfile_128x64.sv,2)
	$(call netsim_bad_copy,tests/cases/netlist_bist_stuck_bit.sed,$(NETSIM_TOP_NETLIST),$(NETSIM_BAD)/bist/wre_top.v,1)
	$(call netsim_bad_run,sim-bist-top,NETSIM_TOP_NETLIST=$(NETSIM_BAD)/bist/wre_top.v \
	    NETSIM_VECTOR_MODEL=$(NETSIM_BAD)/bist/fakeregfile_128x64.sv, \
	    $(NETSIM_DIR)/bist-top-bad/sim.log,BIST_FAIL names the vector bank 13)
	$(call netsim_bad_copy,tests/cases/netlist_reset_lost.sed,$(NETSIM_TILE_NETLIST),$(NETSIM_BAD)/reset/wre_tile.v,1)
	$(call netsim_bad_run,sim-reset-x-tile,NETSIM_TILE_NETLIST=$(NETSIM_BAD)/reset/wre_tile.v, \
	    $(NETSIM_DIR)/reset-x-tile-bad/sim.log,reset-x wre_tile: FAIL$(comma) unknown after reset: err)
	$(call netsim_bad_copy,tests/cases/netlist_spare_renamed.sed,$(NETSIM_TILE_NETLIST),$(NETSIM_BAD)/spare/wre_tile.v,1)
	$(call netsim_bad_run,sim-reset-x-tile,NETSIM_TILE_NETLIST=$(NETSIM_BAD)/spare/wre_tile.v NETSIM_VARIANT=-spare-bad, \
	    $(NETSIM_DIR)/reset-x-tile-spare-bad/spares.log,FAIL$(comma) spare_c900_sdff0 is named as a spare)
	$(call netsim_bad_copy,tests/cases/netlist_reset_lost.sed,$(NETSIM_TOP_NETLIST),$(NETSIM_BAD)/reset/wre_top.v,1)
	$(call netsim_bad_run,sim-reset-x-top,NETSIM_TOP_NETLIST=$(NETSIM_BAD)/reset/wre_top.v, \
	    $(NETSIM_DIR)/reset-x-top-both-bad/sim.log,reset-x wre_top: FAIL$(comma) unknown after reset: ld_ready)
	@echo "test-netlist-sims: PASS, every simulation failed on its bad input"
