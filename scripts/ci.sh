#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Run one step, log it, and write its result. A failing step whose name stands as a row of signoff/pending is a
# listed miss, with its row printed; any other failure fails the run.
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "ci: $name: started $(date +%T)"
    if "$@" >"$out/$name.log" 2>&1; then
        echo passed >"$out/$name.result"
        echo "ci: $name: passed $(date +%T), $(( $(date +%s) - start )) s"
        return
    fi
    echo "ci: $name: failed $(date +%T), $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
    local row
    row=$(grep -E "^${name}[[:space:]]" signoff/pending 2>/dev/null || true)
    if [ -n "$row" ]; then
        echo listed >"$out/$name.result"
        echo "ci: $name: listed in signoff/pending: $row"
    else
        echo failed >"$out/$name.result"
    fi
}

# Cores are shared out on the 15 of the machine. The layout flows keep their default THREADS (8), which also
# stands in their synthesis stamp: another value in any one make call would rebuild that level from synthesis.
# Every sign-off run gets its own -j, since it takes all cores by default.
LAYOUT_GROUPS=corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna
FUNCTION_GROUPS=lock,design,bench,coverage,mutants

# SRAM Liberty without placeholder power, which every sign-off configuration names
make macro-views

# Function checks of both levels, beside all of the layout
step function-tile signoff run signoff/wre_tile.toml -j 2 --only "$FUNCTION_GROUPS" --out "$out/so-function-tile" &
function_tile=$!
(
    sleep 30
    step function-top signoff run signoff/wre_top.toml -j 3 --only "$FUNCTION_GROUPS" --out "$out/so-function-top"
) &
function_top=$!

# Layout of the tile through detailed routing, its views and its checks
step flow-tile make tile
step spares-tile make check-spares-tile
step measure-tile make measure-tile
step check-tile make report-clock-tile

# The tile's remaining checks run beside the top's layout. They only read the tile's results, and no make call
# among them refreshes a level's stamps, which the top's layout does for the tile's views.
(
    step check-scripts make test-check-floorplan test-measure test-equiv-bad test-flat-timing check-gate-hold-checks \
        test-gate-hold-checks test-check-spares test-prove-release prove-load-select test-prove-load-select test-handoff
    step prove-release make prove-release
    step metastability make sim-metastability test-metastability
    step reset-overlap make sim-reset-overlap test-reset-overlap
    step equivalence-tile make equiv-tile
    step early-tile signoff run signoff/wre_tile.toml -j 2 --early build/wre_tile/placed.def --out "$out/so-early-tile"
) &
tile_checks=$!
step layout-tile signoff run signoff/wre_tile.toml -j 3 --only "$LAYOUT_GROUPS" --out "$out/so-layout-tile" &
layout_tile=$!

# Layout of the top through detailed routing, with the tile's views
step flow-top make top

# The top's checks run beside its sign-off layout groups. The make calls that refresh the top's stamps stay in one
# sequence. check-top's own rule would run the top's reports and feed points again, which flow-top has just done,
# so its two checks are called by name.
(
    step check-top make report-clock-top check-final-top
    step spares-top make check-spares-top
    step measure-top make measure-top
    step equivalence_top make equiv-top
) &
top_checks=$!
(
    step early-top signoff run signoff/wre_top.toml -j 2 --early build/wre_top/placed.def --out "$out/so-early-top"
    step netlist-simulations make sim-netlists test-netlist-sims
) &
top_simulations=$!
step layout-top signoff run signoff/wre_top.toml -j 8 --only "$LAYOUT_GROUPS" --out "$out/so-layout-top"

wait "$function_tile" "$function_top" "$tile_checks" "$layout_tile" "$top_checks" "$top_simulations"

# Tally; a step that left no result failed
for name in function-tile function-top flow-tile spares-tile check-scripts prove-release measure-tile check-tile early-tile \
    equivalence-tile layout-tile flow-top check-top spares-top measure-top early-top layout-top netlist-simulations \
    equivalence_top metastability reset-overlap; do
    [ -f "$out/$name.result" ] || echo failed >"$out/$name.result"
done
passed=$(grep -l "^passed" "$out"/*.result | wc -l)
listed=$(grep -l "^listed" "$out"/*.result | wc -l)
failed=$(grep -l "^failed" "$out"/*.result | wc -l)
echo
echo "ci: listed misses: $(grep -l "^listed" "$out"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "ci: failed steps: $(grep -l "^failed" "$out"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "ci: $listed steps failed on misses that signoff/pending lists"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
