#!/usr/bin/env bash
set -uo pipefail

# THREAD BUDGET
# CI_JOBS is the budget of the whole run, and the steps that run side by side
# share it. A top bench gets a third and a partition bench a sixth, because
# the top's bench, coverage and mutants take about twice the partition's
# processor time. The flow steps keep the flow's own counts (PORT_THREADS 8,
# TOP_THREADS and ECO_THREADS 4), because a different count changes the
# stamps and would rebuild a working tree's partition. They follow on the
# threads of the benches that end before them, or after all benches if those
# threads are too few.
JOBS="${CI_JOBS:-12}"
CORES=$(nproc)
if [ "$JOBS" -gt "$CORES" ]; then
    JOBS=$CORES
fi
TOP_BENCH_JOBS=$((JOBS / 3))
if [ "$TOP_BENCH_JOBS" -lt 1 ]; then
    TOP_BENCH_JOBS=1
fi
PORT_BENCH_JOBS=$(((JOBS - 2 * TOP_BENCH_JOBS) / 2))
if [ "$PORT_BENCH_JOBS" -lt 1 ]; then
    PORT_BENCH_JOBS=1
fi
PORT_FLOW_THREADS=8
EARLY_CHECK_THREADS=4
if [ $((2 * TOP_BENCH_JOBS)) -ge "$PORT_FLOW_THREADS" ] && [ $((2 * PORT_BENCH_JOBS)) -ge "$EARLY_CHECK_THREADS" ]; then
    FLOW_FOLLOWS=yes
else
    FLOW_FOLLOWS=no
fi

RESULTS=build/ci/results
mkdir -p build/ci
: > "$RESULTS"
lanes_lost=0
run_start=$SECONDS

# A step keeps going after a failure and always returns 0, so that a lane
# that ends otherwise was killed. Each line is written at once, because the
# lanes print to the same output.
step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS $name" >> "$RESULTS"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$RESULTS"
        printf 'FAIL %s (%d s); last lines of %s:\n%s\n' "$name" $((SECONDS - start)) "$log" \
          "$(tail -n 25 "$log" | sed 's/^/    /')"
    fi
    return 0
}

# signoff_step NAME THREADS CONFIGURATION OUT
signoff_step() {
    step "$1" signoff run "$3" --only lock,design,bench,coverage,mutants --out "$4" -j "$2"
}

# Runs two parts of a lane side by side and waits for both.
side_by_side() {
    local lost=0
    "$1" &
    local first=$!
    "$2" &
    local second=$!
    wait "$first" || lost=1
    wait "$second" || lost=1
    return $lost
}

# Runs a lane and prints its time. A lane that returns nonzero lost a step
# that it started in the background.
lane() {
    local name=$1
    local start=$SECONDS
    "$2"
    local status=$?
    echo "LANE $name ($((SECONDS - start)) s)"
    return $status
}

# LOCK AND SOURCES
# One after the other: the patched copy takes model/ with the bytecode that
# the self-test writes.
sources() {
    step lock signoff lock
    step configs bash -c 'for config in signoff/tsu_port.toml signoff/tsu_top.toml signoff/tsu_port_eco.toml \
        signoff/tsu_top_eco.toml signoff/tsu_top_eco2.toml; do signoff validate "$config" || exit 1; done'
    step model-selftest python3 -m model.tsu_model --selftest
    step eco-src make eco-src
    step eco-model-selftest bash -c "cd build/eco/src && python3 -m model.tsu_model --selftest"
}

# FUNCTION (bench, coverage and mutants, release and ECO 1, both levels)
top_bench() {
    signoff_step bench-top "$TOP_BENCH_JOBS" signoff/tsu_top.toml build/ci/signoff-bench-top
}

eco_top_bench() {
    signoff_step eco-bench-top "$TOP_BENCH_JOBS" signoff/tsu_top_eco.toml build/ci/signoff-eco-bench-top
}

port_bench() {
    signoff_step bench-port "$PORT_BENCH_JOBS" signoff/tsu_port.toml build/ci/signoff-bench-port
}

eco_port_bench() {
    signoff_step eco-bench-port "$PORT_BENCH_JOBS" signoff/tsu_port_eco.toml build/ci/signoff-eco-bench-port
}

# FLOW
# The partition's steps stay in one lane, since each make call rehashes the
# same stamps under build/port.
port_flow() {
    step place-port make place-port
    step check-floorplan-port make check-floorplan-port
    step bad-inputs-port make bad-inputs-port
    step equiv-port make equiv-port
    step early-port make early-port
}

top_flow() {
    step synth-top-ci make synth-top-ci
    step early-top-ci make early-top-ci
}

# Both steps remake the patched sources, so they never run side by side.
eco_flow() {
    step eco-early-port make eco-early-port
    step eco-early-top-ci make eco-early-top-ci
}

# LANES
# Each lane runs its release and ECO benches side by side, then flow steps on
# their threads: the partition's flow after the top benches, and the early
# checks of the ECO and of the top after the partition benches.
top_lane() {
    side_by_side top_bench eco_top_bench
    local lost=$?
    if [ "$FLOW_FOLLOWS" = yes ]; then
        port_flow
    fi
    return $lost
}

port_lane() {
    side_by_side port_bench eco_port_bench
    local lost=$?
    if [ "$FLOW_FOLLOWS" = yes ]; then
        eco_flow
        top_flow
    fi
    return $lost
}

lane sources sources
lane top top_lane &
top_pid=$!
lane port port_lane &
port_pid=$!
wait "$top_pid" || lanes_lost=$((lanes_lost + 1))
wait "$port_pid" || lanes_lost=$((lanes_lost + 1))
if [ "$FLOW_FOLLOWS" = no ]; then
    lane flow port_flow
    lane eco-flow eco_flow
    lane top-flow top_flow
fi

passed=$(grep -c '^PASS ' "$RESULTS")
failed=$(grep -c '^FAIL ' "$RESULTS")
echo "CI_JOBS $JOBS: $TOP_BENCH_JOBS threads a top bench, $PORT_BENCH_JOBS a partition bench, $((SECONDS - run_start)) s in all"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: $(grep '^FAIL ' "$RESULTS" | cut -d' ' -f2 | paste -sd' ')"
fi
if [ "$lanes_lost" -ne 0 ]; then
    echo "$lanes_lost lanes ended before their last step"
fi
if [ "$failed" -ne 0 ] || [ "$lanes_lost" -ne 0 ]; then
    exit 1
fi
