# Clock gate hold check in Poppy: every bench run of the top, with a reference copy whose new gates stay open

GATE_HOLD_DIR = $(BUILD_DIR)/gate-hold$(GATE_HOLD_VARIANT)
GATE_HOLD_CHECKS ?= tb/wre_gate_hold_checks.sv
GATE_HOLD_THREADS ?= 4
GATE_HOLD_WALL ?= 1200

# Runs are numbered by their place in the design file's plusargs; GATE_HOLD_RUNS picks some of them.
GATE_HOLD_RUNS ?= all

# A copy of one RTL file in place of the file of the same name, for the bad input
GATE_HOLD_REPLACE ?=
GATE_HOLD_VARIANT ?=

.PHONY: sim-gate-hold test-gate-hold

# List the sources, and the runs one to a line
define gate_hold_lists
	python3 -c 'import json, os, sys; \
	design = json.load(open("designs/wre_top.json")); \
	replace = {os.path.basename(path): path for path in sys.argv[2:]}; \
	rtl = [replace.get(os.path.basename(path), path) for path in design["files"]]; \
	srams = ["-v rtl/macros/fakeram7_256x256.sv", "-v rtl/macros/fakeregfile_128x64.sv"]; \
	open(sys.argv[1] + "/sources.f", "w").write("\n".join(rtl + srams + design["bench"]["files"]) + "\n"); \
	open(sys.argv[1] + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")' \
	    $(GATE_HOLD_DIR) $(GATE_HOLD_REPLACE)
endef

# Each run must end with the bench's pass line and the checker's, and the simulator must exit 0. Registers start
# at 0 in both copies, so that they agree until the first reset, where the check begins. The workload runs twice,
# the second time with its steady window, to give each gate's closed share under the power workload.
sim-gate-hold: $(NETSIM_MODELS)
	@mkdir -p $(GATE_HOLD_DIR)
	@$(gate_hold_lists) || { echo "gate-hold: FAIL, cannot list the sources from designs/wre_top.json"; exit 1; }
	@failed=0; run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); \
	    if [ "$(GATE_HOLD_RUNS)" != all ] && ! echo " $(GATE_HOLD_RUNS) " | grep -q " $$run "; then continue; fi; \
	    log=$(GATE_HOLD_DIR)/run$$run.log; \
	    echo "gate-hold: run $$run ($$plusargs)"; \
	    timeout $(GATE_HOLD_WALL) $(POPPY) sim -f $(NETSIM_MODELS) -f $(GATE_HOLD_DIR)/sources.f $(GATE_HOLD_CHECKS) \
	        --top wre_top_tb --timescale 1ns/1ps --x-initial 0 --threads $(GATE_HOLD_THREADS) --seed 1 $$plusargs \
	        >$$log 2>&1; \
	    simulator=$$?; \
	    if [ $$simulator -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^gate hold: PASS" $$log; then \
	        echo "gate-hold: run $$run: PASS"; \
	    else \
	        grep -m 5 "gate hold: FAIL\|BENCH FAIL" $$log; \
	        echo "gate-hold: run $$run: FAIL (simulator exit $$simulator), log in $$log"; \
	        failed=$$((failed + 1)); \
	        continue; \
	    fi; \
	    case "$$plusargs" in \
	    +test=workload) \
	        start=$$(sed -n 's/^FIGURE steady_start_ns //p' $$log); \
	        end=$$(sed -n 's/^FIGURE steady_end_ns //p' $$log); \
	        if [ -z "$$start" ] || [ -z "$$end" ]; then \
	            echo "gate-hold: FAIL, the workload printed no steady window"; failed=$$((failed + 1)); continue; \
	        fi; \
	        timeout $(GATE_HOLD_WALL) $(POPPY) sim -f $(NETSIM_MODELS) -f $(GATE_HOLD_DIR)/sources.f \
	            $(GATE_HOLD_CHECKS) --top wre_top_tb --timescale 1ns/1ps --x-initial 0 --threads $(GATE_HOLD_THREADS) \
	            --seed 1 $$plusargs +gate_hold_from_ns=$$start +gate_hold_to_ns=$$end >$(GATE_HOLD_DIR)/steady.log 2>&1 \
	            || { echo "gate-hold: FAIL, the workload's second run failed"; failed=$$((failed + 1)); continue; }; \
	        echo "gate-hold: closed shares in the workload's steady window, $$start to $$end ns:"; \
	        grep "flip-flops, closed in" $(GATE_HOLD_DIR)/steady.log | sed 's/^gate hold: /    /';; \
	    esac; \
	done <$(GATE_HOLD_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "sim-gate-hold: FAIL, $$failed runs failed"; exit 1; fi; \
	echo "sim-gate-hold: PASS"

# The checker must fail where a gate's enable misses a cycle: here the load unit's enable loses beat_valid, so
# the framing registers miss the beats of the first packet.
GATE_HOLD_BAD = $(BUILD_DIR)/gate-hold-bad/wre_load.sv

test-gate-hold: $(NETSIM_MODELS)
	@mkdir -p $(dir $(GATE_HOLD_BAD))
	@sed -f tests/cases/gate_hold_beat_valid_missed.sed rtl/wre_load.sv >$(GATE_HOLD_BAD)
	@changed=$$(diff rtl/wre_load.sv $(GATE_HOLD_BAD) | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "test-gate-hold: FAIL, the bad input changed $$changed lines, not 1"; exit 1; fi
	@if $(MAKE) --no-print-directory sim-gate-hold GATE_HOLD_VARIANT=-bad GATE_HOLD_RUNS=1 \
	    GATE_HOLD_REPLACE=$(GATE_HOLD_BAD); then \
	    echo "test-gate-hold: FAIL, the check passed on its bad input"; exit 1; \
	fi
	@grep -q "gate hold: FAIL, a register behind u_load.u_control_gate differs from the reference (gate closed" \
	    $(BUILD_DIR)/gate-hold-bad/run1.log || { echo "test-gate-hold: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-gate-hold: PASS, the check failed on its bad input"
