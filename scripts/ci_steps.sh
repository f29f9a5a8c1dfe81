#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and ends with a
# count of passed and failed steps. Exit status 1 if any step failed.
set -uo pipefail

JOBS="${CI_JOBS:-12}"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s); last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" -j "$JOBS"
}

# LOCK AND FUNCTION (bench, coverage and mutants at both levels)
step lock signoff lock
step model-selftest python3 -m model.tsu_model --selftest
signoff_step bench-port signoff/tsu_port.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-bench-port
signoff_step bench-top signoff/tsu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-bench-top

# PARTITION THROUGH PLACEMENT
step place-port make place-port
step check-floorplan-port make check-floorplan-port
step bad-inputs-port make bad-inputs-port
step equiv-port make equiv-port
step early-port make early-port

# TOP, SYNTHESIZED WITH THE PARTITIONS AS BLACK BOXES
step synth-top-ci make synth-top-ci
step early-top-ci make early-top-ci

# ECO 1: the patched sources, their function checks and early checks at both levels
step eco-src make eco-src
step eco-model-selftest bash -c "cd build/eco/src && python3 -m model.tsu_model --selftest"
signoff_step eco-bench-port signoff/tsu_port_eco.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff-eco-bench-port
signoff_step eco-bench-top signoff/tsu_top_eco.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff-eco-bench-top
step eco-early-port make eco-early-port
step eco-early-top-ci make eco-early-top-ci

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
