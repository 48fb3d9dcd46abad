#!/usr/bin/env bash
# Sign-off of every level

set -u
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build}

# Run one step, note a failure and go on. Each step leaves its result in a file, since some run in the background.
results="$BUILD_DIR/signoff-steps"
rm -rf "$results"
mkdir -p "$results"
step() {
    local name=$1
    shift
    echo "==== $name: $*"
    if "$@"; then
        echo "==== $name: done"
        echo passed >"$results/$name"
    else
        echo "==== $name: FAILED"
        echo failed >"$results/$name"
    fi
}

# Whole sign-off of one level, with its shift and idle variants beside it. The variants run only power and drop, each
# into a folder of its own, so the whole run stays the only one at a time.
signoff_level() {
    local level=$1
    local jobs=$2
    local variant_jobs=$3
    shift 3
    step "$level" signoff run signoff/$level.toml -j "$jobs" --record &
    local whole=$!
    step "$level-shift" signoff run signoff/$level.toml -j "$variant_jobs" --only power,ir \
        --out "$BUILD_DIR/signoff/$level-shift" -D variant=-shift -D run=test=shift -D window=shift -D power_mode=shift "$@"
    step "$level-idle" signoff run signoff/$level.toml -j "$variant_jobs" --only power \
        --out "$BUILD_DIR/signoff/$level-idle" -D variant=-idle -D run=test=idle -D window=idle
    wait $whole
}

# Layout of the tile, then its sign-off beside the top's layout, which only reads the tile's views. The top's
# sign-off follows the tile's, whose run judges the tile's GDS for the top's levels check.
step tile make tile BUILD_DIR="$BUILD_DIR"
step check-tile make check-tile BUILD_DIR="$BUILD_DIR"
signoff_level wre_tile 5 2 &
tile_signoff=$!
step top make top BUILD_DIR="$BUILD_DIR"
step check-top make check-top BUILD_DIR="$BUILD_DIR"

# The project's own checks read only the final results of both levels, so they run beside the sign-off runs.
(
    step spares make check-spares BUILD_DIR="$BUILD_DIR"
    step measure-tile make measure-tile BUILD_DIR="$BUILD_DIR"
    step measure-top make measure-top BUILD_DIR="$BUILD_DIR"
    step flat-timing make flat-timing BUILD_DIR="$BUILD_DIR"
    step netlist-simulations make sim-netlists BUILD_DIR="$BUILD_DIR"
    step equivalence make equiv BUILD_DIR="$BUILD_DIR"
    step metastability make sim-metastability test-metastability BUILD_DIR="$BUILD_DIR"
    step reset-overlap make sim-reset-overlap test-reset-overlap BUILD_DIR="$BUILD_DIR"
) &
own_checks=$!
wait $tile_signoff

# The top's shift variant counts each tile at the power of the tile's own shift run.
tile_shift_power="$BUILD_DIR/signoff-settings/wre_top-shift.tile-power.toml"
step tile-shift-power python3 scripts/tile_power.py "$BUILD_DIR/signoff/wre_tile-shift/report.json" "$tile_shift_power"
signoff_level wre_top 10 4 -D tile_power="$tile_shift_power"
wait $own_checks

# Hand-off views of both levels, each mode's constraints loaded alone from the hand-off folder
step handoff make handoff BUILD_DIR="$BUILD_DIR"

# Idle standard-cell power of the whole engine: the top's cells and eight tiles', each from its own run
tiles() {
    for tile in 0 1 2 3 4 5 6 7; do
        echo "$BUILD_DIR/signoff/$1/report.json"
    done
}
step idle-power python3 scripts/measure_power.py \
    --idle "$BUILD_DIR/signoff/wre_top-idle/report.json" $(tiles wre_tile-idle) \
    --full "$BUILD_DIR/signoff/wre_top/report.json" $(tiles wre_tile)

# Every step must have passed; one without a result did not run.
failed=()
for name in tile check-tile top check-top wre_tile wre_tile-shift wre_tile-idle tile-shift-power wre_top wre_top-shift wre_top-idle \
    spares measure-tile measure-top flat-timing netlist-simulations equivalence metastability reset-overlap handoff \
    idle-power; do
    if [ "$(cat "$results/$name" 2>/dev/null)" != passed ]; then
        failed+=("$name")
    fi
done
if [ ${#failed[@]} -eq 0 ]; then
    echo "signoff.sh: every step passed"
    exit 0
fi
echo "signoff.sh: ${#failed[@]} steps failed: ${failed[*]}"
exit 1
