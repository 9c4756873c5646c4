#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_stage_kill.sh
# Slice stages killed by SIGKILL and run again by make
# -----------------------------------------------------------------------------
# Usage: tests/checks/test_stage_kill.sh [BUILD]
#
# Two stages of the slice are killed: the floorplan, whose one output is its
# database, and the slow timing view, which writes its Liberty model and,
# seconds later, the mean register insertion beside it. The view is made from
# the pins database (VIEW_DB), so that no routing is needed. The slice's
# synthesis comes from BUILD (build by default) and is made there first when
# it is out of date. The test works in a folder of its own inside BUILD.
#
# Each stage is first run without a stop in two build folders. One is the
# reference. In the other the stage's hash is touched, so that the stage is
# due, make is started in a process group of its own, and SIGKILL goes to
# the whole group at one of two moments:
#
#   running   3 s after an openroad process appears in the group, and only
#             if no file named after the target has been written by then
#   writing   as soon as a file whose name starts with the target's name
#             appears, polled every 10 ms; write_db opens NAME.odb.1 and
#             write_timing_model the model itself
#
# After each kill the target must be the one from before, and make run again
# must run the stage. Every output must then be newer than the kill, because
# the earlier run left outputs equal to the reference, and byte for byte
# equal to the reference, made at the same thread count.
#
# Against the flow before the staging folders (main at 2584d4b) the floorplan
# part passed, because write_db itself writes NAME.odb.1 and renames it over
# the target. The view killed while writing failed: its model is written in
# place, so the model newer than its hash (8,191 and 221,782 of 221,782 bytes
# in two runs) made make take the stage as done, and the insertion file was
# the earlier run's. The first run failed four checks, the second three,
# since a whole model equals the reference.
set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project" || exit 2
build=${1:-build}
threads=${THREADS:-4}
level=spgemm_slice
runs=0
failures=0

mkdir -p "$build" || exit 2
work=$(mktemp -d "$build/stage_kill.XXXXXX") || exit 2
group=""

cleanup() {
    if [ -n "$group" ]; then
        kill -KILL -- "-$group" 2> /dev/null
        wait "$group" 2> /dev/null
    fi
    rm -rf "$work"
}
trap cleanup EXIT
trap 'exit 2' INT TERM

# check LABEL COMMAND...
check() {
    local label=$1
    shift
    runs=$((runs + 1))
    if "$@"; then
        echo "pass  $label"
    else
        echo "FAIL  $label"
        failures=$((failures + 1))
    fi
}

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------

if ! make NUM_CORES="$threads" "$build/$level/1_synth.odb" > "$work/synth.log" 2>&1; then
    echo "FAIL  the slice's synthesis could not be made"
    tail -n 10 "$work/synth.log"
    exit 2
fi

# The synthesis files keep their dates, so make takes them as made.
fresh_build() {
    mkdir -p "$1/$level"
    cp -p "$build/$level/1_synth.hash" "$build/$level/1_synth.odb" "$build/$level/1_synth.v" \
        "$build/$level/synth_stat.txt" "$1/$level/"
}

# stage_make FOLDER: the stage's target in one build folder
stage_make() {
    make NUM_CORES="$threads" CRITICAL_CORES="$threads" BUILD="$1" ${settings[@]+"${settings[@]}"} \
        "$1/$level/$target"
}

# ------------------------------------------------------------------------------
# Moments
# ------------------------------------------------------------------------------

# make alive, and not yet a zombie
running() {
    local state
    state=$(ps -o stat= -p "$group") && [ "${state#Z}" = "$state" ]
}

# A file named after the target, written since make started
written() {
    find "$folder/$level" -name "$target*" -newer "$marker" -print -quit
}

while_running() {
    local start=$SECONDS
    until pgrep -g "$group" openroad > /dev/null; do
        running && [ $((SECONDS - start)) -lt 600 ] || return 1
        sleep 0.1
    done
    sleep 3
    [ -z "$(written)" ]
}

while_writing() {
    local start=$SECONDS
    until [ -n "$(written)" ]; do
        running && [ $((SECONDS - start)) -lt 600 ] || return 1
        sleep 0.01
    done
}

# ------------------------------------------------------------------------------
# Kill and run again
# ------------------------------------------------------------------------------

# ran_again STATUS LOG
ran_again() {
    [ "$1" = 0 ] && grep -q "$script" "$2"
}

# kill_round MOMENT
kill_round() {
    local moment=$1 label="$name, killed while $1"
    local before caught size log=$work/${target}_$1
    marker=$log.start

    touch "$folder/$level/$hash"
    before=$(stat -c '%i %y' "$folder/$level/$target")
    touch "$marker"
    setsid make NUM_CORES="$threads" CRITICAL_CORES="$threads" BUILD="$folder" ${settings[@]+"${settings[@]}"} \
        "$folder/$level/$target" > "$log.log" 2>&1 &
    group=$!
    if [ "$(ps -o pgid= -p "$group" | tr -d ' ')" != "$group" ]; then
        echo "FAIL  $label: make has no process group of its own"
        exit 2
    fi

    if ! "while_$moment"; then
        runs=$((runs + 1))
        failures=$((failures + 1))
        echo "FAIL  $label: the moment was not found before make ended or wrote the target"
        { kill -KILL -- "-$group"; wait "$group"; } 2> /dev/null
        group=""
        return
    fi
    # The shell reports the killed job as soon as it sees it end.
    {
        kill -KILL -- "-$group"
        touch "$log.killed"
        caught=$(written)
        wait "$group"
    } 2> /dev/null
    group=""
    if [ -n "$caught" ]; then
        size=$(stat -c %s "$caught")
        echo "info  $label: ${caught#"$folder/"} held $size of $(stat -c %s "$reference/$level/$target") bytes"
    fi

    check "$label: target kept from before the kill" \
        test "$(stat -c '%i %y' "$folder/$level/$target")" = "$before"
    stage_make "$folder" > "$log.again.log" 2>&1
    check "$label: make ran the stage again" ran_again $? "$log.again.log"
    local output same=0 fresh=0
    for output in "${outputs[@]}"; do
        cmp -s "$folder/$level/$output" "$reference/$level/$output" || same=1
        [ "$folder/$level/$output" -nt "$log.killed" ] || fresh=1
    done
    check "$label: every output written after the kill" test "$fresh" = 0
    check "$label: outputs equal to the run without a stop" test "$same" = 0
    check "$label: no staging folder left" test -z "$(find "$folder" -name '*.staging')"
}

# stage_test NAME TARGET HASH SCRIPT "OUTPUTS" [SETTING...]
stage_test() {
    name=$1
    target=$2
    hash=$3
    script=$4
    read -r -a outputs <<< "$5"
    shift 5
    settings=("$@")

    # Stage hashes name the build folder, so the build to be killed is made
    # on its own rather than copied from the reference.
    reference=$work/${target%%.*}_reference
    folder=$work/${target%%.*}_killed
    local build_folder
    for build_folder in "$reference" "$folder"; do
        fresh_build "$build_folder"
        if ! stage_make "$build_folder" > "$build_folder.log" 2>&1; then
            echo "FAIL  $name: the run without a stop failed in $build_folder"
            tail -n 10 "$build_folder.log"
            exit 2
        fi
    done

    kill_round running
    kill_round writing
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

stage_test "floorplan" 2_1_floorplan.odb 2_1_floorplan.hash flow/spgemm_slice/floorplan.tcl \
    "2_1_floorplan.odb"

# Make expands the setting in each build folder.
stage_test "slow timing view" spgemm_slice_ss.lib views.hash flow/views.tcl \
    "spgemm_slice_ss.lib spgemm_slice_insertion_ss.txt" 'VIEW_DB=$(SLICE)/2_2_pins.odb'

echo "tests: $runs run, $failures failed"
[ "$failures" = 0 ]
