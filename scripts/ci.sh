#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Run one step, log it, and write its result. A failing step whose name stands as a row of signoff/pending is a
# listed miss, with its row printed; any other failure fails the run.
step() {
    local name=$1
    shift
    echo "ci: $name: started $(date +%T)"
    if "$@" >"$out/$name.log" 2>&1; then
        echo passed >"$out/$name.result"
        echo "ci: $name: passed $(date +%T)"
        return
    fi
    echo "ci: $name: failed $(date +%T), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
    local row
    row=$(grep -E "^$name[[:space:]]" signoff/pending 2>/dev/null || true)
    if [ -n "$row" ]; then
        echo listed >"$out/$name.result"
        echo "ci: $name: listed in signoff/pending: $row"
    else
        echo failed >"$out/$name.result"
    fi
}

# SRAM Liberty without placeholder power, which every sign-off configuration names
make macro-views

# Function checks of both levels run beside the layout.
step function-tile signoff run signoff/wre_tile.toml --only lock,design,bench,coverage,mutants \
    --out "$out/so-function-tile" &
function_tile=$!
sleep 30
step function-top signoff run signoff/wre_top.toml --only lock,design,bench,coverage,mutants \
    --out "$out/so-function-top" &
function_top=$!

# Layout of the tile through detailed routing, its views and its checks
step flow-tile make tile

# Self-tests of the project's checks, which read the tile's netlist
step check-scripts make test-check-floorplan test-measure test-equiv-bad test-flat-timing
step measure-tile make measure-tile
step early-tile signoff run signoff/wre_tile.toml --early build/wre_tile/placed.def --out "$out/so-early-tile" &
early_tile=$!
step equivalence-tile make equiv-tile &
equivalence_tile=$!
LAYOUT_GROUPS=corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna
step layout-tile signoff run signoff/wre_tile.toml --only "$LAYOUT_GROUPS" --out "$out/so-layout-tile"

# Layout of the top through detailed routing, with the tile's views
step flow-top make top
step check-top make check-top
step measure-top make measure-top
step early-top signoff run signoff/wre_top.toml --early build/wre_top/placed.def --out "$out/so-early-top" &
early_top=$!
step layout-top signoff run signoff/wre_top.toml --only "$LAYOUT_GROUPS" --out "$out/so-layout-top"

# Netlist simulations of the final netlists, and their bad inputs
step netlist-simulations make sim-netlists test-netlist-sims

# Equivalence of the top's routed netlist with its RTL
step equivalence_top make equiv-top

wait "$function_tile" "$function_top" "$early_tile" "$equivalence_tile" "$early_top"

# Tally; a step that left no result failed
for name in function-tile function-top flow-tile check-scripts measure-tile early-tile equivalence-tile layout-tile \
    flow-top check-top measure-top early-top layout-top netlist-simulations equivalence_top; do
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
