#!/usr/bin/env bash
# Sign-off of every level

set -u
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build}
failed=()

# Run one step, note a failure and go on.
step() {
    local name=$1
    shift
    echo "==== $name: $*"
    if "$@"; then
        echo "==== $name: done"
    else
        echo "==== $name: FAILED"
        failed+=("$name")
    fi
}

# Layout of both levels
step tile make tile BUILD_DIR="$BUILD_DIR"
step check-tile make check-tile BUILD_DIR="$BUILD_DIR"
step top make top BUILD_DIR="$BUILD_DIR"
step check-top make check-top BUILD_DIR="$BUILD_DIR"

# Sign-off of each level, then its shift and idle variants
for level in wre_tile wre_top; do
    step "$level" signoff run signoff/$level.toml
    step "$level-shift" signoff run signoff/$level.toml --only power,ir --out "$BUILD_DIR/signoff/$level-shift" \
        -D variant=-shift -D run=test=shift -D window=shift -D power_mode=shift
    step "$level-idle" signoff run signoff/$level.toml --only power --out "$BUILD_DIR/signoff/$level-idle" \
        -D variant=-idle -D run=test=idle -D window=idle
done

# The project's own checks
step measure-tile make measure-tile BUILD_DIR="$BUILD_DIR"
step measure-top make measure-top BUILD_DIR="$BUILD_DIR"
step flat-timing make flat-timing BUILD_DIR="$BUILD_DIR"
step netlist-simulations make sim-netlists BUILD_DIR="$BUILD_DIR"
step equivalence make equiv BUILD_DIR="$BUILD_DIR"
# Idle standard-cell power of the whole engine: the top's cells and eight tiles', each from its own run
tiles() {
    for tile in 0 1 2 3 4 5 6 7; do
        echo "$BUILD_DIR/signoff/$1/report.json"
    done
}
step idle-power python3 scripts/measure_power.py \
    --idle "$BUILD_DIR/signoff/wre_top-idle/report.json" $(tiles wre_tile-idle) \
    --full "$BUILD_DIR/signoff/wre_top/report.json" $(tiles wre_tile)

if [ ${#failed[@]} -eq 0 ]; then
    echo "signoff.sh: every step passed"
    exit 0
fi
echo "signoff.sh: ${#failed[@]} steps failed: ${failed[*]}"
exit 1
