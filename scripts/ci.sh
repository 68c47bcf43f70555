#!/usr/bin/env bash
# Checks run at every landing. Each step runs even when an earlier one failed,
# and the script fails if any step failed.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-6}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Reference model
step model bash -c 'cd model && python3 -m unittest -v test_mxu_model'

# Function of both levels: lock, design, bench, mutants and, since the RTL
# freeze, coverage. The two runs share the machine, so they go side by side
# with half the cores each.
function_level() {
    local name=$1
    mkdir -p build/ci
    signoff run "signoff/$name.toml" --only lock,design,bench,coverage,mutants \
        --out "build/signoff/ci_$name" -j "$JOBS" > "build/ci/function_$name.log" 2>&1
    echo $? > "build/ci/function_$name.status"
}
function_result() {
    cat "build/ci/function_$1.log"
    [ "$(cat "build/ci/function_$1.status")" = 0 ]
}
function_level mxu &
function_level mxu_tile &
wait
step function-mxu function_result mxu
step function-tile function_result mxu_tile

# Release 1.1's top: its patched RTL and bench, copied and patched by make
step eco-sources make eco-sources
function_level mxu_eco
step function-eco function_result mxu_eco

# The top at tile widths other than four, and the same bench failing on the
# tile's text as released, which kept every tile at four columns
step columns make columns-test
step columns-released make columns-test-released

# Tile flow through global placement, and its netlist against the RTL
step flow make ci-flow
step equivalence make ci-equiv

# Constraints and taps of both levels before routing
step early-tile make early-tile
step early-mxu make early-mxu

# Floorplan and scan targets
step floorplan make check-floorplan

# The 1.1 GHz grade: its limits against the lock, the constraints and taps
# of both levels on their placed layouts, and the floorplan and scan
# targets on its placed tile

# The design check goes with the lock, since a run that judges nothing
# fails where no lock is beside the checkout.
grade_lock() {
    signoff run "signoff/$1.toml" --only lock,design --out "build/signoff/ci_lock_$1"
}
step lock-tile-1100 grade_lock mxu_tile_1100
step lock-mxu-1100 grade_lock mxu_1100
step early-tile-1100 make early-tile-1100
step early-mxu-1100 make early-mxu-1100
step floorplan-1100 make check-floorplan-1100

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
