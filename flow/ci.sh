#!/usr/bin/env bash
# Runs every landing check, keeps going past a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

# A sign-off run passes with PASS, OPEN (every miss listed) or PARTIAL; FAIL and ERROR exit non-zero.
function_checks() {
    signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j 6 --out "$logs/signoff_$1"
}

# FUNCTION
# The testbench, coverage and mutants run beside the layout flow, and then the forced freeze revision's
# patched testbench on its patched RTL, whose copy is made first.
step freeze-sources make freeze-sources
(
    function_checks xeng_top > "$logs/function_top.log" 2>&1
    echo $? > "$logs/function_top.rc"
    signoff run signoff/xeng_top-freeze709.toml --only lock,design,bench -j 6 --out "$logs/signoff_freeze709" \
        > "$logs/function_freeze.log" 2>&1
    echo $? > "$logs/function_freeze.rc"
) &
function_job=$!

# SIGN-OFF INPUTS
# make signoff builds every file that a sign-off configuration reads before the run that reads it.
step signoff-inputs make check-signoff-inputs

# FLOW AT FULL SIZE
step synthesis make THREADS="$threads" synth
step layout-slice make THREADS="$threads" layout-slice final-slice gds-slice views-slice
step layout-top make THREADS="$threads" layout-top final-top gds-top
# The base revision's top is the engine mend's round on the routed top, proved equal to rtl/.
step mend-top make THREADS="$threads" build/xeng_top/mend735.gds engine-synth
step slack make checks-slack
step routing make checks-route
step ir-drop make checks-ir
step early-slice make early-slice
step early-top make early-top
step equivalence make THREADS="$threads" equiv \
    EQUIV_NETLIST_xeng_slice=build/xeng_slice/final_proof.v EQUIV_NETLIST_xeng_top=build/xeng_top/final_proof.v
step mend-equivalence make THREADS="$threads" build/engine/equiv_mend735.pass
step mend-except make check-mend-except MEND_PATCHES=mend735
step layout-checks make checks
step checks-on-bad-inputs make checks-fail
step scan-shift make scan-shift
step scan-shift-on-bad-input make scan-shift-fail
step flat-timing make flat-timing
step flat-timing-on-bad-input make flat-timing-fail
step four-state-reset make xcheck
step four-state-reset-on-bad-input make xcheck-fail
step latency-assertions make assertions
step latency-assertions-on-bad-input make assertions-fail
step freeze-four-state-reset make freeze-xcheck
step freeze-latency-assertions make freeze-assertions
step freeze-latency-assertions-on-bad-input make freeze-assertions-fail
step freeze-steady-reports-on-bad-input make freeze-steady-fail

wait "$function_job"
for job in top freeze; do
    cp "$logs/function_$job.log" "$logs/function-$job.log"
    echo "== function-$job"
    if [ "$(cat "$logs/function_$job.rc")" = 0 ]; then
        passed=$((passed + 1))
        echo "   passed"
    else
        failed=$((failed + 1))
        failures+=("function-$job")
        echo "   FAILED, last lines of $logs/function_$job.log:"
        tail -15 "$logs/function_$job.log" | sed 's/^/   | /'
    fi
done
step function-slice function_checks xeng_slice

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
