#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# step runner
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL with a zero exit status.
verdict() {
    local log=$1
    shift
    signoff "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && [ "$status" -eq 0 ]
}

# checks
step lock signoff lock
step model python3 model/test_model.py
step cases bash -c "python3 model/make_cases.py $out/cases && diff -r $out/cases tests/cases"
step function verdict "$out/function.txt" run signoff/plrx.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j "$threads"
step wrappers bash tests/wrapper/run.sh
step eco_bench make --no-print-directory eco-bench THREADS="$threads"
step flow make --no-print-directory ci-flow THREADS="$threads"
step early verdict "$out/early.txt" run signoff/plrx.toml --early build/plrx-ci/global.odb --out build/signoff/ci-early
step ihp_synth make --no-print-directory ihp-synth THREADS="$threads"
step ihp_early verdict "$out/ihp_early.txt" run signoff/plrx_ihp.toml --early build/plrx_ihp/synth.v \
    --out build/signoff/ci-ihp-early
step wrapper_only python3 scripts/check_builds.py
step reset_x bash tests/reset_x/run.sh build/plrx/synth.v
step scan_shift bash tests/scan/run.sh build/plrx-ci/global.odb build/plrx-ci/scan_chains.tcl

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
