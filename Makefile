# Katoomba-WRE

SHELL := /bin/bash
BUILD_DIR ?= build
LEVEL_MAKE = $(MAKE) --no-print-directory -f tools/flow.mk BUILD_DIR=$(BUILD_DIR)
STAGES = synth floorplan place cts grt route eco final views power-sources report-place report-cts report-grt report-final report-clock \
    picture picture-routed def check-floorplan check-final

.PHONY: help tile top check-tile check-top signoff measure-top macro-views lane-counts test-check-floorplan test-measure measure-tile ci signoff-function handoff \
    check-spares check-spares-tile check-spares-top test-check-spares \
    gate-hold-checks check-gate-hold-checks test-gate-hold-checks \
    prove-release test-prove-release prove-load-select test-prove-load-select test-handoff \
    $(addsuffix -tile,$(STAGES)) $(addsuffix -top,$(STAGES))

help:
	@echo "Katoomba-WRE build targets (tools and versions: tools/README.rst)"
	@echo
	@echo "Tile (wre_tile), output in build/wre_tile/:"
	@echo "  make synth-tile            synthesis at the slow corner: synth/wre_tile.v, cell counts in synth/counts.txt"
	@echo "  make floorplan-tile        core sizing, scan flip-flops, taps and power grid: 2_floorplan.odb"
	@echo "  make place-tile            scan stitching, pins on the south edge, placement: 3_place.odb and placed.def"
	@echo "  make report-place-tile     placed timing in each mode at both corners, and congestion: reports/"
	@echo "  make picture-tile          pictures of the placed tile: reports/placed.png, reports/congestion.png"
	@echo "  make check-floorplan-tile  placed tile and flow settings against the floorplan targets"
	@echo "  make cts-tile              clock tree behind the root gate, timing repair at both corners: 4_cts.odb"
	@echo "  make grt-tile              global route and repair: 5_1_grt.odb"
	@echo "  make route-tile            detailed route and fill cells: 5_route.odb"
	@echo "  make final-tile            final DEF, GDS, netlist, SPEF and SDC in final/"
	@echo "  make views-tile            LEF abstract and Liberty at the slow, typical and fast corners in views/"
	@echo "                             (VIEWS_STAGE=place or cts writes early views from that database)"
	@echo "  make report-STAGE-tile     timing of place, cts, grt or final in each mode at both corners: reports/"
	@echo "  make report-clock-tile     insertion delay, skew, clock slew and hold-buffer area of the final tile"
	@echo "  make check-tile            the routed tile's clock slew at every corner and mode (fails on a pin over 60 ps)"
	@echo "  make picture-routed-tile   picture of the routed tile: reports/routed.png"
	@echo "  make check-final-tile      routed tile against the floorplan targets"
	@echo "  make tile                  all of the above"
	@echo
	@echo "Top (wre_top), output in build/wre_top/, with the tile's views from build/wre_tile/views/:"
	@echo "  make STAGE-top             the same stages as the tile's (synth, floorplan, place, report-place, ...)"
	@echo "  make top                   synthesis to GDS and views, with reports, pictures, checks and the bumps' feed points"
	@echo
	@echo "Checks:"
	@echo "  make ci                    the continuous-integration run (scripts/ci.sh), the project's test command"
	@echo "  make signoff               both levels to GDS, sign-off of each level and variant, own checks (scripts/signoff.sh)"
	@echo "  make check-top             clock slew, hold buffers and floorplan targets of the routed top"
	@echo "  make measure-top           SLVT share, hold-buffer area, utilization and scan chains of the routed top"
	@echo "  make flat-timing           timing of the top with its eight tiles flat, both modes, SS and FF"
	@echo "  make sim-netlists          chain flush, BIST and four-state reset on the final netlists"
	@echo "  make signoff-function      sign-off of function (bench, coverage, mutants) at both levels"
	@echo "  make sim-gate-hold         every bench run of the top against a copy with its unit clock gates held open"
	@echo "  make gate-hold-checks      the gate hold checker, tb/wre_gate_hold_checks.sv, generated from the RTL"
	@echo "  make check-gate-hold-checks  the committed gate hold checker against the one generated from the RTL"
	@echo "  make sim-metastability     reset runs of the top with metastability injected at each reset fall, against"
	@echo "                             a twin copy; the trace of both resets in build/metastability/trace.txt"
	@echo "  make sim-reset-overlap     the bench's overlapping-reset run of the top, at 4 lanes and at 2"
	@echo "  make measure-tile          SLVT share, hold-buffer area, utilization and scan chains of the routed tile"
	@echo "  make check-spares-tile     spare-cell clusters of the routed tile: mix, ties, unchanged since placement, reach"
	@echo "  make check-spares-top      the same for the routed top"
	@echo "  make check-spares          both levels"
	@echo "  make equiv                 equivalence of each level's last netlist with its RTL"
	@echo "  make prove-release         the units changed since release 1.2 proved equal to its RTL, register by register"
	@echo "  make prove-load-select     proof of the load data isolation's select and data at every bank write"
	@echo
	@echo "Release:"
	@echo "  make handoff               GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and mode SDCs of both levels,"
	@echo "                             with a manifest of commit and checksums, in build/handoff/"
	@echo
	@echo "Studies and tests:"
	@echo "  make lane-counts           tile cell counts at LANES = 2 and 4"
	@echo "  make test-check-floorplan  the floorplan check must reject tests/cases/floorplan_bad.def"
	@echo "  make test-gate-hold        the gate hold check must fail on a load enable without beat_valid"
	@echo "  make test-gate-hold-checks the checker's staleness check must fail on an unlisted load register"
	@echo "  make test-metastability    the injection must fail release 1.5's reset entry, which passes without it"
	@echo "  make test-reset-overlap    the overlapping-reset run must fail release 1.6's core reset, and, under"
	@echo "                             injection, a hold that core_rst does not keep itself"
	@echo "  make test-prove-release    the release proof must fail on a load unit gate without job_start"
	@echo "  make test-prove-load-select the select proof must fail on a stale tile and on a write strobe without reset"
	@echo "  make test-check-spares     the spare check must pass its good case and fail a removed spare,"
	@echo "                             a floating spare input and a cell beyond reach"
	@echo "  make test-handoff          the hand-off's constraint check must reject tests/cases/handoff_sources_missing.sdc"
	@echo
	@echo "A stage runs again only when the content of its inputs or its settings change."
	@echo "Variables: BUILD_DIR (build), THREADS (8), VIEWS_STAGE (final), FORMAL_DIR (build/formal)."

# Tile
$(addsuffix -tile,$(STAGES)): %-tile:
	$(LEVEL_MAKE) LEVEL=wre_tile $*

tile: place-tile report-place-tile picture-tile check-floorplan-tile final-tile views-tile report-final-tile \
    picture-routed-tile check-final-tile

# The routed tile's clock slew at every corner and mode, and its hold buffers
check-tile: tile
	$(LEVEL_MAKE) LEVEL=wre_tile report-clock

lane-counts:
	$(LEVEL_MAKE) LEVEL=wre_tile LANES=2 synth
	$(LEVEL_MAKE) LEVEL=wre_tile LANES=4 synth
	@for lanes in 2 4; do echo "LANES = $$lanes: $$(head -n 2 $(BUILD_DIR)/wre_tile/synth-lanes$$lanes/counts.txt | tr '\n' ' ')"; done

# Top
$(addsuffix -top,$(STAGES)): %-top:
	$(LEVEL_MAKE) LEVEL=wre_top $*

top: views-tile
	$(LEVEL_MAKE) LEVEL=wre_top place report-place picture check-floorplan final views report-final picture-routed \
	    power-sources

# The routed top's own checks: clock slew and hold buffers, and the floorplan targets
check-top: top
	$(LEVEL_MAKE) LEVEL=wre_top report-clock
	$(LEVEL_MAKE) LEVEL=wre_top check-final

# Measurements of the routed tile
TILE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Both measurements run, and either one's failure fails the target.
measure-tile: final-tile
	@status=0; \
	python3 scripts/measure_cells.py --level tile --def $(BUILD_DIR)/wre_tile/final/wre_tile.def --lef $(TILE_LEFS) \
	    --tolerance 2 || status=1; \
	python3 scripts/measure_scan.py --level tile $(BUILD_DIR)/wre_tile/final/wre_tile.def || status=1; \
	exit $$status

# SRAM Liberty without the platform's placeholder power, for sign-off's power and drop analysis
MACRO_VIEWS = $(addprefix $(BUILD_DIR)/macros/,fakeram7_256x256.lib fakeregfile_128x64.lib)

$(BUILD_DIR)/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_macro_power.py
	@mkdir -p $(@D)
	python3 scripts/strip_macro_power.py $< $@

macro-views: $(MACRO_VIEWS)

# Measurements of the routed top
TOP_LEFS = $(TILE_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x256.lef fakeregfile_128x64.lef) \
    $(BUILD_DIR)/wre_tile/views/wre_tile.lef

measure-top: final-top
	@status=0; \
	python3 scripts/measure_cells.py --level top --def $(BUILD_DIR)/wre_top/final/wre_top.def --lef $(TOP_LEFS) \
	    --tolerance 2 || status=1; \
	python3 scripts/measure_scan.py --level top --tile-netlist $(BUILD_DIR)/wre_tile/final/wre_tile.v \
	    $(BUILD_DIR)/wre_top/final/wre_top.v || status=1; \
	$(LEVEL_MAKE) LEVEL=wre_top report-hold-buffers || status=1; \
	exit $$status

# Spare-cell clusters of each routed level, against the placed DEF in which they were inserted
SPARES_CHECK = python3 scripts/check_spares.py

check-spares-tile: def-tile final-tile
	@mkdir -p $(BUILD_DIR)/wre_tile/reports
	$(SPARES_CHECK) --level tile --routed $(BUILD_DIR)/wre_tile/final/wre_tile.def \
	    --placed $(BUILD_DIR)/wre_tile/placed.def --lef $(TILE_LEFS) --record $(BUILD_DIR)/wre_tile/reports/spares.txt

check-spares-top: def-top final-top
	@mkdir -p $(BUILD_DIR)/wre_top/reports
	$(SPARES_CHECK) --level top --routed $(BUILD_DIR)/wre_top/final/wre_top.def \
	    --placed $(BUILD_DIR)/wre_top/placed.def --lef $(TOP_LEFS) --record $(BUILD_DIR)/wre_top/reports/spares.txt

# Both levels are checked, and either one's failure fails the target.
check-spares:
	@status=0; \
	$(MAKE) --no-print-directory check-spares-tile || status=1; \
	$(MAKE) --no-print-directory check-spares-top || status=1; \
	exit $$status

# Every level from a clean checkout to GDS, sign-off of each level and variant, and the project's own checks
signoff: macro-views
	scripts/signoff.sh

# Sign-off of function at both levels
signoff-function: macro-views
	signoff run signoff/wre_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-function-tile
	signoff run signoff/wre_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-function-top

# Continuous integration
ci:
	scripts/ci.sh

# Tests
test-check-floorplan:
	$(LEVEL_MAKE) LEVEL=wre_tile test-check-floorplan

# Each measurement script must reject its bad input with the named failure.
test-measure:
	@! python3 scripts/measure_cells.py --level tile --def tests/cases/measure_cells_bad.def --lef $(TILE_LEFS) --tolerance 2 >$(BUILD_DIR)/measure_bad_cells.txt
	@grep -q "^FAIL.*SLVT" $(BUILD_DIR)/measure_bad_cells.txt
	@! python3 scripts/measure_scan.py --level tile tests/cases/measure_scan_broken_chain.def >$(BUILD_DIR)/measure_bad_chain.txt
	@grep -q "^FAIL.*chain" $(BUILD_DIR)/measure_bad_chain.txt
	@! python3 scripts/measure_scan.py --level tile tests/cases/measure_scan_icg_tied.v >$(BUILD_DIR)/measure_bad_icg.txt
	@grep -q "^FAIL.*clock gate" $(BUILD_DIR)/measure_bad_icg.txt
	@! python3 scripts/measure_scan.py --level tile tests/cases/measure_scan_spares.v >$(BUILD_DIR)/measure_bad_spares.txt
	@grep -q "^spare flip-flops off the chains: 4 (1 cluster)" $(BUILD_DIR)/measure_bad_spares.txt
	@grep -q "^FAIL  spare_c001_sdff2 is named as a spare, but its CLK" $(BUILD_DIR)/measure_bad_spares.txt
	@grep -q "^FAIL  spare_c002_dff0 is named as a spare, but its master" $(BUILD_DIR)/measure_bad_spares.txt
	@! python3 scripts/trace_chains.py --level tile --out $(BUILD_DIR)/trace_bad_spares.svh tests/cases/measure_scan_spares.v >$(BUILD_DIR)/trace_bad_spares.txt
	@grep -q "FAIL, spare_c001_sdff2 is named as a spare" $(BUILD_DIR)/trace_bad_spares.txt
	@! python3 scripts/measure_power.py --idle tests/cases/measure_power_idle_high.rpt --full tests/cases/measure_power_full.rpt >$(BUILD_DIR)/measure_bad_power.txt
	@grep -q "^FAIL.*idle" $(BUILD_DIR)/measure_bad_power.txt
	@! python3 scripts/power_breakdown.py --report tests/cases/power_breakdown_small.json --instances tests/cases/power_breakdown_unparsed.tsv --netlist tests/cases/power_breakdown_small.v >$(BUILD_DIR)/power_breakdown_bad.txt
	@grep -q "^FAIL.*cannot parse the row" $(BUILD_DIR)/power_breakdown_bad.txt
	@! python3 scripts/tile_power.py tests/cases/tile_power_no_figure.json $(BUILD_DIR)/tile_power_bad.toml >$(BUILD_DIR)/tile_power_bad.txt
	@grep -q "^tile_power: FAIL.*no positive power_mw" $(BUILD_DIR)/tile_power_bad.txt
	@test ! -e $(BUILD_DIR)/tile_power_bad.toml
	@echo "test-measure: PASS, every bad input was rejected"

# The spare check must pass its good case and fail each bad case with its own failure line.
CHECK_SPARES_TEST = $(BUILD_DIR)/check-spares-test
CHECK_SPARES_CASE = $(SPARES_CHECK) --level tile --placed tests/cases/check_spares_placed.def --lef $(TILE_LEFS) \
    --routed tests/cases/check_spares_
CHECK_SPARES_BAD = removed:"FAIL spare removed: spare_c002_nand1" \
    floating:"FAIL floating input: spare_c001_nor2/B (on no net)" \
    far:"FAIL reach: rebuffer9 at (70.335, 32.535) um"

test-check-spares:
	@mkdir -p $(CHECK_SPARES_TEST)
	@if ! $(CHECK_SPARES_CASE)good.def >$(CHECK_SPARES_TEST)/good.txt; then \
	    grep "^FAIL" $(CHECK_SPARES_TEST)/good.txt; \
	    echo "test-check-spares: FAIL, the check failed on check_spares_good.def"; exit 1; \
	fi
	@echo "check_spares_good.def: $$(tail -n 1 $(CHECK_SPARES_TEST)/good.txt)"
	@for pair in $(CHECK_SPARES_BAD); do \
	    case=$${pair%%:*}; expected=$${pair#*:}; \
	    if $(CHECK_SPARES_CASE)$$case.def >$(CHECK_SPARES_TEST)/$$case.txt; then \
	        echo "test-check-spares: FAIL, the check passed on check_spares_$$case.def"; exit 1; \
	    fi; \
	    found=$$(awk -v line="$$expected" 'index($$0, line) == 1' $(CHECK_SPARES_TEST)/$$case.txt); \
	    if [ -z "$$found" ]; then \
	        grep "^FAIL" $(CHECK_SPARES_TEST)/$$case.txt; \
	        echo "test-check-spares: FAIL, check_spares_$$case.def failed without '$$expected'"; exit 1; \
	    fi; \
	    echo "check_spares_$$case.def: $$found"; \
	done
	@echo "test-check-spares: PASS, the good case passed and every bad case failed with its own failure"

# Clock gate hold checker, generated from the RTL
gate-hold-checks:
	python3 scripts/gate_hold_checks.py --output tb/wre_gate_hold_checks.sv

# The committed checker must be the one that the RTL gives, so that no register behind a gate goes unchecked.
check-gate-hold-checks:
	python3 scripts/gate_hold_checks.py --check tb/wre_gate_hold_checks.sv

# The staleness check must fail on a load unit with one more register behind its control gate.
GATE_HOLD_CHECKS_BAD = $(BUILD_DIR)/gate-hold-checks-bad

test-gate-hold-checks:
	@mkdir -p $(GATE_HOLD_CHECKS_BAD)
	@sed -f tests/cases/gate_hold_checks_extra_register.sed rtl/wre_load.sv >$(GATE_HOLD_CHECKS_BAD)/wre_load.sv
	@changed=$$(diff rtl/wre_load.sv $(GATE_HOLD_CHECKS_BAD)/wre_load.sv | grep -c '^>'); \
	if [ "$$changed" -ne 2 ]; then echo "test-gate-hold-checks: FAIL, the bad input added $$changed lines, not 2"; exit 1; fi
	@if python3 scripts/gate_hold_checks.py --replace $(GATE_HOLD_CHECKS_BAD)/wre_load.sv \
	    --check tb/wre_gate_hold_checks.sv >$(GATE_HOLD_CHECKS_BAD)/check.log; then \
	    echo "test-gate-hold-checks: FAIL, the check passed on its bad input"; exit 1; \
	fi
	@grep "FAIL" $(GATE_HOLD_CHECKS_BAD)/check.log
	@grep -q "FAIL, u_load.write_program is behind u_load.u_control_gate" $(GATE_HOLD_CHECKS_BAD)/check.log || \
	    { echo "test-gate-hold-checks: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-gate-hold-checks: PASS, the check failed on its bad input"

# Formal proofs on the RTL, with the clock gates read as enables
FORMAL_DIR ?= $(BUILD_DIR)/formal
FORMAL_JOBS ?= 4
RELEASE_1_2 = 6557a92c4a394e6cc2e9cd1d72dfe6bb3e3f992f

prove-release:
	python3 scripts/release_equivalence.py --release $(RELEASE_1_2) --work $(FORMAL_DIR)/release --jobs $(FORMAL_JOBS)

prove-load-select:
	python3 scripts/prove_load_select.py --work $(FORMAL_DIR)/load-select

# The release proof must find the difference where the load unit's control gate misses a job start, which clears
# LOAD_ERROR.
RELEASE_BAD = $(FORMAL_DIR)/release-bad

test-prove-release:
	@mkdir -p $(RELEASE_BAD)
	@sed -f tests/cases/release_job_start_missed.sed rtl/wre_load.sv >$(RELEASE_BAD)/wre_load.sv
	@changed=$$(diff rtl/wre_load.sv $(RELEASE_BAD)/wre_load.sv | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "test-prove-release: FAIL, the bad input changed $$changed lines, not 1"; exit 1; fi
	@if python3 scripts/release_equivalence.py --release $(RELEASE_1_2) --work $(RELEASE_BAD)/work --units load \
	    --replace $(RELEASE_BAD)/wre_load.sv >$(RELEASE_BAD)/check.log; then \
	    echo "test-prove-release: FAIL, the proof passed on its bad input"; exit 1; \
	fi
	@grep "FAIL" $(RELEASE_BAD)/check.log
	@grep -q "load: FAIL, differs from release 1.2: assert (new_load_error == old_load_error)" $(RELEASE_BAD)/check.log \
	    || { echo "test-prove-release: FAIL, the proof failed for another reason"; exit 1; }
	@echo "test-prove-release: PASS, the proof failed on its bad input"

# The select proof must fail on a select taken from the previous packet's tile and on a vector write strobe that
# keeps its power-up value through the reset.
SELECT_BAD = $(FORMAL_DIR)/load-select-bad
SELECT_BAD_CASES = load_select_stale_tile:"FAIL  written_tile_is_packet_tile" \
    load_select_reset_missed:"FAIL  write_of_a_data_beat"

test-prove-load-select:
	@for pair in $(SELECT_BAD_CASES); do \
	    case=$${pair%%:*}; expected=$${pair#*:}; \
	    mkdir -p $(SELECT_BAD)/$$case; \
	    sed -f tests/cases/$$case.sed rtl/wre_load.sv >$(SELECT_BAD)/$$case/wre_load.sv; \
	    changed=$$(diff rtl/wre_load.sv $(SELECT_BAD)/$$case/wre_load.sv | grep -c '^[<>]'); \
	    if [ "$$changed" -eq 0 ]; then echo "test-prove-load-select: FAIL, $$case.sed changed nothing"; exit 1; fi; \
	    if python3 scripts/prove_load_select.py --work $(SELECT_BAD)/$$case/work \
	        --replace $(SELECT_BAD)/$$case/wre_load.sv >$(SELECT_BAD)/$$case/check.log; then \
	        echo "test-prove-load-select: FAIL, the proof passed on $$case.sed"; exit 1; \
	    fi; \
	    if ! grep -q "$$expected" $(SELECT_BAD)/$$case/check.log; then \
	        grep "FAIL" $(SELECT_BAD)/$$case/check.log; \
	        echo "test-prove-load-select: FAIL, $$case.sed failed without '$$expected'"; exit 1; \
	    fi; \
	    echo "$$case.sed: $$(grep -m 1 "$$expected" $(SELECT_BAD)/$$case/check.log)"; \
	done
	@echo "test-prove-load-select: PASS, the proof failed on each bad input"

include tools/equivalence.mk
include tools/netlist_sim.mk
include tools/gate_hold.mk
include tools/metastability.mk
include tools/flat_timing.mk
include flow/handoff.mk
