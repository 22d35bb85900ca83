#!/usr/bin/env bash
# Continuous integration: the steps of `make ci`, each a make target with a log of its own
#
#   scripts/ci.sh            the steps in four lanes side by side, which `make ci` runs
#   scripts/ci.sh --serial   one step at a time in the old order, stopping at the first
#                            failure (`make ci-serial`, to measure the steps alone)
#   scripts/ci.sh --signoff  the steps of `make signoff` in four lanes (see below), with
#                            their logs in build/signoff_steps
#
# A lane runs its steps one after another. A step first waits for the steps that
# it reads (deps below), in its lane or another, and is skipped when one of them
# failed or was skipped; the other steps of its lane still run. Threads at any
# moment, at most 15:
#
#   path      4   the partition's synthesis and OpenROAD stages to its abstract, then
#                 the top's floorplan and placement, and check-top
#   top       4   the top's synthesis, the early sign-off runs (signoff -j 4), the
#                 partition's function checks (signoff -j 4), the top bench at
#                 MEMORY_DEPTH 2 (two Verilator builds of 2 threads, then 4 runs at
#                 once) and the checks that read the partition's placement and the
#                 top's floorplan
#   function  6   the top's function checks (signoff -j 6), the longest step of all
#   sim       1   the four simulations of the top and the reference select's proof,
#                 one after another
#
# make signoff (--signoff), at most 15 threads at any moment but for the
# latency probe's few minutes, when 18 can run:
#
#   layout   8   the partition's layout and views, the top's layout, then the
#                top's whole sign-off run (signoff -j 8)
#   path     6   the partition's whole sign-off run (signoff -j 6), once its
#                layout is in, beside the top's layout
#   final    4   scan shift, flat timing (sta -threads 4), targets, the divider
#                phase on the netlists and the hand-off views, once the top's
#                layout is in
#   sim      4   the simulations of the top, the top bench at MEMORY_DEPTH 2,
#                the reference select's proof and the interface's latency probe
#                (up to 4 threads)
#
# Each step's output goes to build/ci/steps/STEP.log, every line led by the
# seconds since CI started, and is printed in one piece when the step ends.
# The table of step times is printed at the end and kept in build/ci/steps/times.txt.
# CI fails when any step fails or is skipped.

set -uo pipefail
cd "$(dirname "$0")/.."

# Python tools print as they go, so that the line times are right
export PYTHONUNBUFFERED=1

mode=${1:-}
tag=ci
dir=build/ci/steps
if [ "$mode" = "--signoff" ]; then
    tag="make signoff"
    dir=build/signoff_steps
fi
rm -rf "$dir"
mkdir -p "$dir"
start=$(date +%s)

# Variables that a step's make command adds
declare -A extra=()
[ "$mode" = "--serial" ] || extra[function-top]="FUNCTION_JOBS=6"
extra[signoff-path]="PATH_SIGNOFF_JOBS=6"
extra[signoff-top]="TOP_SIGNOFF_JOBS=8"
extra[flat-timing]="FLAT_THREADS=4"

SERIAL=(function-path function-top place-path early-path check-path spare-trial-path abstract-path synth-top early-top
        depth2 floorplan-top place-top check-top check-bad fourstate divider-phase gram-end short-reset ref-select-proof)
LANE_PATH=(place-path abstract-path floorplan-top place-top check-top)
LANE_TOP=(synth-top early-top function-path early-path check-path spare-trial-path depth2 check-bad)
LANE_FUNCTION=(function-top)
LANE_SIM=(fourstate divider-phase gram-end short-reset ref-select-proof)

# The steps of make signoff
SIGNOFF_LAYOUT=(layout-path layout-top signoff-top)
SIGNOFF_PATH=(signoff-path)
SIGNOFF_FINAL=(scan-shift flat-timing targets divider-phase-netlist handoff)
SIGNOFF_SIM=(fourstate divider-phase gram-end depth2 short-reset ref-select-proof latency-probe)

# The steps whose results a step reads. The make targets name the same ones as
# prerequisites, which find them up to date here.
declare -A deps=([early-top]="synth-top" [abstract-path]="place-path" [early-path]="place-path"
                 [check-path]="place-path" [spare-trial-path]="place-path" [floorplan-top]="synth-top abstract-path"
                 [place-top]="floorplan-top" [check-top]="place-top" [check-bad]="place-top"
                 [layout-top]="layout-path" [signoff-path]="layout-path" [signoff-top]="layout-top"
                 [scan-shift]="layout-top" [flat-timing]="layout-top" [targets]="layout-top"
                 [divider-phase-netlist]="layout-top" [handoff]="layout-top")

elapsed() { echo $(( $(date +%s) - start )); }

# Print under a lock, so that logs of steps that end together do not mix
say() {
    { flock 9; printf '%s\n' "$@"; } 9>"$dir/print.lock"
}

# Lead every line with the seconds since CI started
stamp() {
    local line now
    while IFS= read -r line || [ -n "$line" ]; do
        printf -v now '%(%s)T' -1
        printf '%5d  %s\n' $(( now - start )) "$line"
    done
}

# Run one step: run_step LANE STEP
run_step() {
    local lane=$1 step=$2 from to code
    from=$(elapsed)
    say "$tag: $step starts at $from s ($lane)"
    make --no-print-directory "$step" ${extra[$step]:-} < /dev/null 2>&1 | stamp > "$dir/$step.log"
    code=${PIPESTATUS[0]}
    to=$(elapsed)
    if [ "$code" -eq 0 ]; then
        echo "$step $lane $from $to pass" > "$dir/$step.ok"
        { flock 9
          echo "==== $tag: $step passed in $(( to - from )) s ($lane, $from to $to s); log $dir/$step.log"
          cat "$dir/$step.log"
        } 9>"$dir/print.lock"
    else
        echo "$step $lane $from $to FAIL" > "$dir/$step.fail"
        { flock 9
          echo "==== $tag: $step FAILED with exit code $code after $(( to - from )) s ($lane, $from to $to s); its log $dir/$step.log:"
          cat "$dir/$step.log"
          echo "==== $tag: end of the log of $step, which failed"
        } 9>"$dir/print.lock"
    fi
    return "$code"
}

skip_step() {  # skip_step LANE STEP REASON
    local at
    at=$(elapsed)
    echo "$2 $1 $at $at skipped" > "$dir/$2.skip"
    say "$tag: $2 skipped ($1): $3"
}

# Wait for a step; fail when it failed or was skipped
wait_for() {
    local step=$1
    while :; do
        [ -e "$dir/$step.ok" ] && return 0
        [ -e "$dir/$step.fail" ] || [ -e "$dir/$step.skip" ] && return 1
        sleep 2
    done
}

# Run a lane: lane NAME STEP...
lane() {
    local name=$1 step need why status=0
    shift
    for step in "$@"; do
        why=""
        for need in ${deps[$step]:-}; do
            wait_for "$need" || why="$why $need"
        done
        if [ -n "$why" ]; then
            skip_step "$name" "$step" "it reads${why}, which did not pass"
            status=1
        else
            run_step "$name" "$step" || status=1
        fi
    done
    return $status
}

# The old order, one step at a time, stopping at the first failure
serial() {
    local step why=""
    for step in "$@"; do
        if [ -n "$why" ]; then
            skip_step serial "$step" "$why"
        else
            run_step serial "$step" || why="$step failed"
        fi
    done
    [ -z "$why" ]
}

load() { uptime | sed 's/.*load average: */load average /'; }
say "$tag: $(nproc) cores, $(load) at the start"
if [ "$mode" = "--serial" ]; then
    steps=("${SERIAL[@]}")
    serial "${SERIAL[@]}"
elif [ "$mode" = "--signoff" ]; then
    steps=("${SIGNOFF_LAYOUT[@]}" "${SIGNOFF_PATH[@]}" "${SIGNOFF_FINAL[@]}" "${SIGNOFF_SIM[@]}")
    trap 'trap "" INT TERM; say "$tag: interrupted, stopping every step"; kill -TERM 0; exit 130' INT TERM
    lane layout "${SIGNOFF_LAYOUT[@]}" &
    lane path "${SIGNOFF_PATH[@]}" &
    lane final "${SIGNOFF_FINAL[@]}" &
    lane sim "${SIGNOFF_SIM[@]}" &
    wait
else
    steps=("${LANE_PATH[@]}" "${LANE_TOP[@]}" "${LANE_FUNCTION[@]}" "${LANE_SIM[@]}")
    # An interrupt stops every step, with the tools under it, and CI
    trap 'trap "" INT TERM; say "$tag: interrupted, stopping every step"; kill -TERM 0; exit 130' INT TERM
    lane path "${LANE_PATH[@]}" &
    lane top "${LANE_TOP[@]}" &
    lane function "${LANE_FUNCTION[@]}" &
    lane sim "${LANE_SIM[@]}" &
    wait
fi

# Table of times, in the order the steps started; a step with no record did not run
{
    printf '%-21s %-9s %6s %6s %8s  %s\n' step lane start end seconds result
    for step in "${steps[@]}"; do
        record=$(cat "$dir/$step".ok "$dir/$step".fail "$dir/$step".skip 2>/dev/null | head -n 1)
        echo "${record:-$step - - - not-run}"
    done | sort -s -n -k3,3 | while read -r step lane from to result; do
        if [ "$from" = - ]; then
            printf '%-21s %-9s %6s %6s %8s  %s\n' "$step" "$lane" - - - "$result"
        else
            printf '%-21s %-9s %6d %6d %8d  %s\n' "$step" "$lane" "$from" "$to" $(( to - from )) "$result"
        fi
    done
    printf 'total wall time %d s\n' "$(elapsed)"
} > "$dir/times.txt"
status=0
for step in "${steps[@]}"; do
    [ -e "$dir/$step.ok" ] || status=1
done
echo "$(load) at the end" >> "$dir/times.txt"
say "==== $tag: step times (seconds since it started)" "$(cat "$dir/times.txt")"
if [ "$status" -eq 0 ]; then
    say "$tag: every step passed"
else
    say "$tag: FAILED: $(cd "$dir" && ls *.fail *.skip 2>/dev/null | tr '\n' ' ')"
fi
exit "$status"
