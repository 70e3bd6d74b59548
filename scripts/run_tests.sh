#!/bin/bash
# Project test suite: model, function checks, flow through placement.
# Each step runs even when an earlier one fails. Exit status is nonzero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
logs=build/test
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), log in $logs/$name.log"
        tail -n 20 "$logs/$name.log"
    fi
}

# The command must print the pattern and nothing that says FAIL
expect_line() {
    local pattern=$1
    shift
    local output
    output=$("$@") || return 1
    echo "$output"
    grep -q -- "$pattern" <<<"$output" && ! grep -q "FAIL" <<<"$output"
}

# The flow takes longest, so it starts first and runs beside the other steps
flow_start=$SECONDS
echo "=== flow (in the background)"
make ci-flow >"$logs/flow.log" 2>&1 &
flow_pid=$!

# lane buffer depth budget
step depth_budget expect_line "DEPTH BUDGET PASS" python3 scripts/depth_budget.py

# reference model at every legal TAPS
model_selftest() {
    mkdir -p build/bench/selftest
    verilator --binary -j 4 -Wno-fatal --top-module model_selftest_tb --Mdir build/bench/selftest \
        tb/gayal_dpc_model_pkg.sv tb/model_selftest_tb.sv
    build/bench/selftest/Vmodel_selftest_tb
}
step model_selftest expect_line "MODEL SELFTEST PASS" model_selftest

# late and early timing models against the flat timer, on a small block
step timing_models expect_line "TIMING_MODEL_SELFTEST PASS" env WORK="$PWD/build/test/timing_models" \
    sta -no_init -no_splash -exit scripts/timing_model_selftest.tcl

# no control output unknown after reset, in four-state simulation
step fourstate expect_line "FOURSTATE PASS" env CHECK_WORK="$PWD/build/test/fourstate" scripts/fourstate_sim.sh

# latency from the buffer read to the DAC port, equal at every lock
step latency expect_line "LATENCY PASS" python3 scripts/latency.py --work "$PWD/build/test/latency"

# lock, design, testbench and mutants
step signoff_function signoff run signoff/gayal_dpc.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/function

# the same on release 1.1, the patched copy of the RTL and bench
lane_fault_function() {
    make --no-print-directory lane-fault-sources &&
        signoff run signoff/gayal_dpc_lane_fault.toml --only design,bench,mutants,coverage \
            --out build/signoff/lane_fault_function
}
step lane_fault_function lane_fault_function

# flow through global placement with its checks, early sign-off and floorplan check
if wait "$flow_pid"; then
    passed=$((passed + 1))
    echo "PASS  flow ($((SECONDS - flow_start)) s)"
else
    failed=$((failed + 1))
    failures+=(flow)
    echo "FAIL  flow ($((SECONDS - flow_start)) s), log in $logs/flow.log"
    tail -n 20 "$logs/flow.log"
fi

echo "$passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
