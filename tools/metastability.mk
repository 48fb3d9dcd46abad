# Reset metastability injection in Poppy

METASTABILITY_DIR = $(BUILD_DIR)/metastability$(METASTABILITY_VARIANT)
METASTABILITY_THREADS ?= 4
METASTABILITY_WALL ?= 600
METASTABILITY_INJECTOR = $(METASTABILITY_DIR)/wre_reset_metastability.sv
METASTABILITY_TEST ?= reset_meta

# Runs as test:seed, or test:seed:reset where the run must inject into that reset's registers alone. The seed is
# the simulator's and the bench's.
METASTABILITY_RUNS ?= $(METASTABILITY_TEST):1 $(METASTABILITY_TEST):2 $(METASTABILITY_TEST):3 $(METASTABILITY_TEST):4 \
    reset_core:1:rst_n reset_ahb:1:hresetn reset_cross:3 reset_overlap:1 reset_overlap:2

# Copies of RTL files in place of the files of the same name, for the bad input
METASTABILITY_REPLACE ?=
METASTABILITY_VARIANT ?=

# Without the injector, for the bad input's two-state runs
METASTABILITY_INJECT ?= 1

# Error lines of the simulator and the bench; the bench's notes name the ERROR response as well.
METASTABILITY_ERROR = ^ERROR|^[0-9.]+ ns: ERROR 

.PHONY: sim-metastability test-metastability

# List the sources
define metastability_sources
	python3 -c 'import json, os, sys; \
	design = json.load(open("designs/wre_top.json")); \
	replace = {os.path.basename(path): path for path in sys.argv[2:]}; \
	rtl = [replace.get(os.path.basename(path), path) for path in design["files"]]; \
	srams = ["-v rtl/macros/fakeram7_256x256.sv", "-v rtl/macros/fakeregfile_128x64.sv"]; \
	open(sys.argv[1] + "/sources.f", "w").write("\n".join(rtl + srams + design["bench"]["files"]) + "\n")' \
	    $(METASTABILITY_DIR) $(METASTABILITY_REPLACE)
endef

# Each run must end with the bench's pass line and the injector's, with no error line, and the simulator must exit
# 0. Registers start at 0 in both copies, so that they agree until the first fall.
sim-metastability: $(NETSIM_MODELS)
	@mkdir -p $(METASTABILITY_DIR)
	@rm -f $(METASTABILITY_DIR)/*.log $(METASTABILITY_DIR)/trace.txt $(METASTABILITY_INJECTOR)
	@$(metastability_sources) || { echo "metastability: FAIL, cannot list the sources from designs/wre_top.json"; exit 1; }
	@python3 scripts/reset_trace.py $(if $(METASTABILITY_REPLACE),--replace $(METASTABILITY_REPLACE)) \
	    --work $(METASTABILITY_DIR) --report $(METASTABILITY_DIR)/trace.txt --injector $(METASTABILITY_INJECTOR) \
	    || { echo "sim-metastability: FAIL, the trace or the injector failed"; exit 1; }
	@failed=0; \
	for run in $(METASTABILITY_RUNS); do \
	    test=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); only=$$(echo $$run | cut -d: -f3); \
	    log=$(METASTABILITY_DIR)/$$test-$$seed.log; \
	    plusargs="+test=$$test +seed=$$seed$${only:+ +metastability_only=$$only}"; \
	    echo "metastability: $$plusargs, seed $$seed"; \
	    timeout $(METASTABILITY_WALL) $(POPPY) sim -f $(NETSIM_MODELS) -f $(METASTABILITY_DIR)/sources.f \
	        $(if $(filter 1,$(METASTABILITY_INJECT)),$(METASTABILITY_INJECTOR)) --top wre_top_tb --timescale 1ns/1ps \
	        --x-initial 0 --threads $(METASTABILITY_THREADS) --seed $$seed $$plusargs >$$log 2>&1; \
	    simulator=$$?; \
	    errors=$$(grep -c -E "$(METASTABILITY_ERROR)" $$log); \
	    if [ $$simulator -eq 0 ] && [ $$errors -eq 0 ] && grep -q "^BENCH PASS" $$log && \
	        { [ "$(METASTABILITY_INJECT)" != 1 ] || grep -q "^metastability: PASS" $$log; }; then \
	        grep "^metastability: .* falls" $$log | sed 's/^metastability: /    /'; \
	        echo "metastability: $$test seed $$seed: PASS"; \
	    else \
	        grep -m 5 -E "$(METASTABILITY_ERROR)|^BENCH FAIL" $$log; \
	        echo "metastability: $$test seed $$seed: FAIL (simulator exit $$simulator, $$errors error lines)," \
	            "log in $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "sim-metastability: FAIL, $$failed runs failed"; exit 1; fi; \
	echo "sim-metastability: PASS"

# The injection must break release 1.5's reset entry, where rst_n sets the hclk input synchronizer at once: a core
# write near the fall gets a response that its effect contradicts. Without the injection that RTL passes.
METASTABILITY_BAD = $(BUILD_DIR)/metastability/bad
METASTABILITY_BAD_RTL = $(METASTABILITY_BAD)/rtl/wre_top.sv
METASTABILITY_BAD_RUNS = $(METASTABILITY_TEST):1 $(METASTABILITY_TEST):2 $(METASTABILITY_TEST):3 $(METASTABILITY_TEST):4
METASTABILITY_DISAGREE = rst_n fell: \(OKAY\|ERROR\), but

test-metastability: $(NETSIM_MODELS)
	@mkdir -p $(dir $(METASTABILITY_BAD_RTL))
	@sed -f tests/cases/metastability_reset_unsynchronized.sed rtl/wre_top.sv >$(METASTABILITY_BAD_RTL)
	@removed=$$(diff rtl/wre_top.sv $(METASTABILITY_BAD_RTL) | grep -c '^<'); \
	added=$$(diff rtl/wre_top.sv $(METASTABILITY_BAD_RTL) | grep -c '^>'); \
	if [ "$$removed" -ne 11 ] || [ "$$added" -ne 5 ]; then \
	    echo "test-metastability: FAIL, the bad input took $$removed lines and gave $$added, not 11 and 5"; exit 1; \
	fi
	@echo "test-metastability: two-state runs of the bad input, without the injector"
	@$(MAKE) --no-print-directory sim-metastability METASTABILITY_VARIANT=/bad-plain METASTABILITY_INJECT=0 \
	    METASTABILITY_REPLACE=$(METASTABILITY_BAD_RTL) METASTABILITY_RUNS="$(METASTABILITY_BAD_RUNS)" || \
	    { echo "test-metastability: FAIL, the bad input fails without the injection"; exit 1; }
	@echo "test-metastability: runs of the bad input with the injector"
	@if $(MAKE) --no-print-directory sim-metastability METASTABILITY_VARIANT=/bad \
	    METASTABILITY_REPLACE=$(METASTABILITY_BAD_RTL) METASTABILITY_RUNS="$(METASTABILITY_BAD_RUNS)"; then \
	    echo "test-metastability: FAIL, the injection passed on its bad input"; exit 1; \
	fi
	@for register in error_first write_phase read_phase; do \
	    awk '/^rst_n /, /^$$/' $(METASTABILITY_BAD)/trace.txt | \
	        grep -q "^    b  u_ahb\.$$register  clock ahb_clock  from u_reset_core_input_sync\.stage\[1\]$$" || \
	        { echo "test-metastability: FAIL, the bad input's trace lists no class b target u_ahb.$$register of rst_n"; \
	          exit 1; }; \
	done
	@awk '/^rst_n /, /^$$/' $(METASTABILITY_BAD)/trace.txt | grep "^    b  u_ahb\."
	@for log in $(METASTABILITY_BAD)/$(METASTABILITY_TEST)-*.log; do \
	    grep -q "^metastability: PASS" $$log || \
	        { echo "test-metastability: FAIL, the injector itself failed in $$log"; exit 1; }; \
	done
	@found=$$(grep -l "ERROR.*$(METASTABILITY_DISAGREE)" $(METASTABILITY_BAD)/$(METASTABILITY_TEST)-*.log); \
	if [ -z "$$found" ]; then \
	    echo "test-metastability: FAIL, the injection failed without a core write whose effect contradicts its" \
	        "response"; exit 1; \
	fi; \
	for log in $$found; do grep -m 1 "ERROR.*$(METASTABILITY_DISAGREE)" $$log; done
	@echo "test-metastability: PASS, the injection failed on its bad input, which passes without it"

# Overlapping resets: two-state runs of the bench's reset_overlap test at 4 lanes and at 2, with the runs under
# injection above. At 2 lanes the package is a copy with LANES changed, as the tile's 2-lane trial synthesis has it.
RESET_OVERLAP_RUNS ?= reset_overlap:1 reset_overlap:2
RESET_OVERLAP_LANES2 = $(BUILD_DIR)/metastability/overlap-lanes2-rtl/wre_pkg.sv

.PHONY: sim-reset-overlap test-reset-overlap

sim-reset-overlap: $(NETSIM_MODELS)
	@$(MAKE) --no-print-directory sim-metastability METASTABILITY_VARIANT=/overlap METASTABILITY_INJECT=0 \
	    METASTABILITY_RUNS="$(RESET_OVERLAP_RUNS)" || { echo "sim-reset-overlap: FAIL at 4 lanes"; exit 1; }
	@mkdir -p $(dir $(RESET_OVERLAP_LANES2))
	@sed 's/^  localparam int LANES = 4;$$/  localparam int LANES = 2;/' rtl/wre_pkg.sv >$(RESET_OVERLAP_LANES2)
	@changed=$$(diff rtl/wre_pkg.sv $(RESET_OVERLAP_LANES2) | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "sim-reset-overlap: FAIL, the 2-lane package changed $$changed lines, not 1"; \
	    exit 1; fi
	@$(MAKE) --no-print-directory sim-metastability METASTABILITY_VARIANT=/overlap-lanes2 METASTABILITY_INJECT=0 \
	    METASTABILITY_REPLACE=$(RESET_OVERLAP_LANES2) METASTABILITY_RUNS="reset_overlap:3" || \
	    { echo "sim-reset-overlap: FAIL at 2 lanes"; exit 1; }
	@grep -q "^[0-9.]* ns: test reset_overlap, .* 2 lanes$$" \
	    $(BUILD_DIR)/metastability/overlap-lanes2/reset_overlap-3.log || \
	    { echo "sim-reset-overlap: FAIL, the 2-lane run did not report 2 lanes"; exit 1; }
	@echo "sim-reset-overlap: PASS"

# The run must fail, in two states, on release 1.6's core reset, which has no hold while rst_n is low: ld_ready
# rises between the release of hresetn and the arrival of rst_n's fall, and the packet is lost. Under injection it
# must fail on a hold that core_rst does not keep itself, where the two synchronizers resolve the two edges one clk
# edge apart.
RESET_OVERLAP_BAD = $(BUILD_DIR)/metastability/overlap-bad-rtl

test-reset-overlap: $(NETSIM_MODELS)
	@mkdir -p $(RESET_OVERLAP_BAD)/no-hold $(RESET_OVERLAP_BAD)/no-self-hold
	@sed -f tests/cases/reset_overlap_no_hold.sed rtl/wre_top.sv >$(RESET_OVERLAP_BAD)/no-hold/wre_top.sv
	@sed -f tests/cases/reset_overlap_no_self_hold.sed rtl/wre_top.sv >$(RESET_OVERLAP_BAD)/no-self-hold/wre_top.sv
	@for variant in no-hold:2 no-self-hold:1; do \
	    name=$${variant%%:*}; lines=$${variant##*:}; \
	    changed=$$(diff rtl/wre_top.sv $(RESET_OVERLAP_BAD)/$$name/wre_top.sv | grep -c '^>'); \
	    if [ "$$changed" -ne "$$lines" ]; then \
	        echo "test-reset-overlap: FAIL, the bad input $$name changed $$changed lines, not $$lines"; exit 1; fi; \
	done
	@echo "test-reset-overlap: two-state run of release 1.6's core reset"
	@if $(MAKE) --no-print-directory sim-metastability METASTABILITY_VARIANT=/overlap-no-hold METASTABILITY_INJECT=0 \
	    METASTABILITY_REPLACE=$(RESET_OVERLAP_BAD)/no-hold/wre_top.sv METASTABILITY_RUNS="reset_overlap:1"; then \
	    echo "test-reset-overlap: FAIL, the run passed on release 1.6's core reset"; exit 1; \
	fi
	@log=$(BUILD_DIR)/metastability/overlap-no-hold/reset_overlap-1.log; \
	for message in "ERROR ld_ready high while the core is in reset" \
	    "LOAD_COUNT after the reset (0x030): expected 00000001, seen 00000000" "CORE_RESET read 0 in"; do \
	    grep -m 1 -F "$$message" $$log || { echo "test-reset-overlap: FAIL, no line \"$$message\" in $$log"; exit 1; }; \
	done
	@echo "test-reset-overlap: runs under injection of a hold that core_rst does not keep itself"
	@if $(MAKE) --no-print-directory sim-metastability METASTABILITY_VARIANT=/overlap-no-self-hold \
	    METASTABILITY_REPLACE=$(RESET_OVERLAP_BAD)/no-self-hold/wre_top.sv \
	    METASTABILITY_RUNS="reset_overlap:1 reset_overlap:2"; then \
	    echo "test-reset-overlap: FAIL, the injected runs passed on a hold that core_rst does not keep itself"; exit 1; \
	fi
	@for log in $(BUILD_DIR)/metastability/overlap-no-self-hold/reset_overlap-*.log; do \
	    grep -q "^metastability: PASS" $$log || { echo "test-reset-overlap: FAIL, the injector itself failed in $$log"; \
	        exit 1; }; \
	done
	@found=$$(grep -l -F "CORE_RESET read 0 in" $(BUILD_DIR)/metastability/overlap-no-self-hold/reset_overlap-*.log); \
	if [ -z "$$found" ]; then \
	    echo "test-reset-overlap: FAIL, the injected runs failed without CORE_RESET reading 0 while rst_n was low"; \
	    exit 1; \
	fi; \
	for log in $$found; do grep -m 1 -F "CORE_RESET read 0 in" $$log; done
	@echo "test-reset-overlap: PASS, the run failed on both bad inputs"
