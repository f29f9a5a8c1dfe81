#!/usr/bin/env bash
set -uo pipefail

# THREAD BUDGET
# CI_JOBS is the budget of the whole run, and the two benches that run side
# by side share it. The top bench gets two thirds and the partition bench one
# third, because the top's bench, coverage and mutants take about twice the
# partition's processor time. The flow steps keep the flow's own counts
# (PORT_THREADS 8, TOP_THREADS 4), because a different count changes the
# stamps and would rebuild a working tree's partition. They follow on the
# threads of the bench that ends before them, or after both benches if those
# threads are too few.
JOBS="${CI_JOBS:-12}"
CORES=$(nproc)
if [ "$JOBS" -gt "$CORES" ]; then
    JOBS=$CORES
fi
TOP_BENCH_JOBS=$((2 * JOBS / 3))
if [ "$TOP_BENCH_JOBS" -lt 1 ]; then
    TOP_BENCH_JOBS=1
fi
PORT_BENCH_JOBS=$((JOBS - TOP_BENCH_JOBS))
if [ "$PORT_BENCH_JOBS" -lt 1 ]; then
    PORT_BENCH_JOBS=1
fi
PORT_FLOW_THREADS=8
EARLY_CHECK_THREADS=4
if [ "$TOP_BENCH_JOBS" -ge "$PORT_FLOW_THREADS" ] && [ "$PORT_BENCH_JOBS" -ge "$EARLY_CHECK_THREADS" ]; then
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

# LOCK, SOURCES, THE SRAM CLOCK GATES AND THE BENCH'S FAILING CASES
sources() {
    step lock signoff lock
    step configs bash -c 'for config in signoff/tsu_port.toml signoff/tsu_top.toml; do \
        signoff validate "$config" || exit 1; done'
    step model-selftest python3 -m model.tsu_model --selftest
    step gate-count make gate-count
    step gate-count-bad make gate-count-bad
    step ring-write-mutant make ring-write-mutant
    step bench-cases-bad make bench-cases-bad
}

# FUNCTION (bench, coverage and mutants, both levels)
top_bench() {
    signoff_step bench-top "$TOP_BENCH_JOBS" signoff/tsu_top.toml build/ci/signoff-bench-top
}

port_bench() {
    signoff_step bench-port "$PORT_BENCH_JOBS" signoff/tsu_port.toml build/ci/signoff-bench-port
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

# LANES
# Each lane runs its bench, then flow steps on its threads: the partition's
# flow after the top bench, and the early checks of the top after the
# partition bench.
top_lane() {
    top_bench
    if [ "$FLOW_FOLLOWS" = yes ]; then
        port_flow
    fi
}

port_lane() {
    port_bench
    if [ "$FLOW_FOLLOWS" = yes ]; then
        top_flow
    fi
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
