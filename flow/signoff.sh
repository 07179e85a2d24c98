#!/usr/bin/env bash
# Runs the steps of make signoff, keeps going past a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
summary=$(mktemp -d)
mkdir -p build

# MEMORY
# The memory in use every 30 s, for the record of a release run.
memory_log=build/signoff-memory.tsv
( while true; do echo "$SECONDS $(free -m | awk '/^Mem:/ {print $3}')"; sleep 30; done ) > "$memory_log" &
sampler=$!
trap 'kill "$sampler" 2> /dev/null; rm -rf "$summary"' EXIT

# $1 is the lane's summary file, $2 the make options, the rest its steps in order.
lane() {
    local record=$1 options=$2
    shift 2
    for step in "$@"; do
        local start=$SECONDS verdict=passed
        # shellcheck disable=SC2086
        $make_command --no-print-directory $options KEEP_OLD="$options" "$step" || verdict=FAILED
        printf '%-24s %-7s %6d s\n' "$step" "$verdict" $((SECONDS - start)) >> "$record"
    done
}

# SLICE LAYOUTS
# Every revision of the slice, with its views, before anything that reads them.
lane "$summary/1" -k $LANE_SLICE_LAYOUTS

# SLICE SIGN-OFF BESIDE THE TOP'S LAYOUTS
# The top's stages read only the slice's files, which are done by now, so the slice's sign-off runs go
# side by side with them. The sign-off runs themselves still go one at a time.
lane "$summary/2" "$LANE_KEEP" $LANE_SLICE_CONFIGS &
slice_lane=$!
lane "$summary/3" -k $LANE_TOP_LAYOUTS
wait "$slice_lane"

# TOP SIGN-OFF AND OWN CHECKS
lane "$summary/4" "$LANE_KEEP" $LANE_TOP_CONFIGS $LANE_OWN_CHECKS

echo
echo "sign-off steps"
cat "$summary"/1 "$summary"/3 "$summary"/2 "$summary"/4
passed=$(cat "$summary"/* | grep -c ' passed ')
failed=$(cat "$summary"/* | grep -c ' FAILED ')
echo "signoff: $passed passed, $failed failed"
echo "memory: at most $(sort -k2 -n "$memory_log" | tail -1 | cut -d' ' -f2) MB in use (every 30 s in $memory_log)"
[ "$failed" -eq 0 ]
