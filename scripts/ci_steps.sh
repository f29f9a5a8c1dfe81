#!/usr/bin/env bash
set -uo pipefail

# THREAD BUDGET
# CI_JOBS is the budget of the whole run, and the steps that run side by side
# share it. Each of the three bench lanes gets a third. The flow steps keep
# the flow's own counts (PORT_THREADS 8, TOP_THREADS and ECO_THREADS 4),
# because a different count changes the stamps and would rebuild a working
# tree's partition. They follow on the threads of the bench lanes that end
# before them, or after all benches if those threads are too few.
JOBS="${CI_JOBS:-12}"
CORES=$(nproc)
if [ "$JOBS" -gt "$CORES" ]; then
    JOBS=$CORES
fi
BENCH_JOBS=$((JOBS / 3))
if [ "$BENCH_JOBS" -lt 1 ]; then
    BENCH_JOBS=1
fi
PORT_FLOW_THREADS=8
ECO_FLOW_THREADS=4
if [ $((2 * BENCH_JOBS)) -ge "$PORT_FLOW_THREADS" ] && [ "$BENCH_JOBS" -ge "$ECO_FLOW_THREADS" ]; then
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

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" -j "$BENCH_JOBS"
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
    step model-selftest python3 -m model.tsu_model --selftest
    step eco-src make eco-src
    step eco-model-selftest bash -c "cd build/eco/src && python3 -m model.tsu_model --selftest"
}

# FUNCTION (bench, coverage and mutants, release and ECO 1, both levels)
top_bench() {
    signoff_step bench-top signoff/tsu_top.toml --only lock,design,bench,coverage,mutants \
      --out build/ci/signoff-bench-top
}

eco_top_bench() {
    signoff_step eco-bench-top signoff/tsu_top_eco.toml --only lock,design,bench,coverage,mutants \
      --out build/ci/signoff-eco-bench-top
}

port_benches() {
    signoff_step bench-port signoff/tsu_port.toml --only lock,design,bench,coverage,mutants \
      --out build/ci/signoff-bench-port
    signoff_step eco-bench-port signoff/tsu_port_eco.toml --only lock,design,bench,coverage,mutants \
      --out build/ci/signoff-eco-bench-port
}

# FLOW
# The partition's steps stay in one lane, since each make call rehashes the
# same stamps under build/port. The top follows on the same threads.
port_flow() {
    step place-port make place-port
    step check-floorplan-port make check-floorplan-port
    step bad-inputs-port make bad-inputs-port
    step equiv-port make equiv-port
    step early-port make early-port
    step synth-top-ci make synth-top-ci
    step early-top-ci make early-top-ci
}

# Both steps remake the patched sources, so they never run side by side.
eco_flow() {
    step eco-early-port make eco-early-port
    step eco-early-top-ci make eco-early-top-ci
}

# LANES
# The release and ECO top benches run side by side, then the partition's
# flow and the top's early checks on their eight threads. The partition
# benches run one after the other, then the ECO's early checks on their four.
top_lane() {
    local lost=0
    top_bench &
    local top=$!
    eco_top_bench &
    local eco_top=$!
    wait "$top" || lost=1
    wait "$eco_top" || lost=1
    if [ "$FLOW_FOLLOWS" = yes ]; then
        port_flow
    fi
    return $lost
}

port_lane() {
    port_benches
    if [ "$FLOW_FOLLOWS" = yes ]; then
        eco_flow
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
    lane eco-flow eco_flow
fi

passed=$(grep -c '^PASS ' "$RESULTS")
failed=$(grep -c '^FAIL ' "$RESULTS")
echo "CI_JOBS $JOBS, $BENCH_JOBS threads a bench lane, $((SECONDS - run_start)) s in all"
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
