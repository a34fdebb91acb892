#!/bin/bash
# Content-based rebuild check
# Usage: tests/rebuild_check.sh [BUILD] [WORK]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath "${1:-build}")
work=$(realpath -m "${2:-$build/rebuild_check}")
copy=$work/checkout
LEVELS="zone_lane zone_trigger zone_trigger_eco1"

# Stages of the three levels, each line the files that one recipe writes. A stage is checked only
# where the build has all of its files.
STAGES="
zone_lane/synth.v
zone_lane/floorplan.odb
zone_lane/place.odb zone_lane/place.def
zone_lane/groute.odb zone_lane/groute.def
zone_lane/clock.odb
zone_lane/route.odb
zone_lane/final.odb zone_lane/final.def zone_lane/final.v zone_lane/final.spef
zone_lane/final.gds
zone_lane/place.png
zone_lane/views.sdc
zone_lane/zone_lane_slow.lib zone_lane/zone_lane.lef
zone_lane/zone_lane_typ.lib
zone_lane/zone_lane_fast.lib
zone_lane/groute.gds
zone_lane/drc/summary.txt
zone_trigger/synth.v
zone_trigger/floorplan.odb
zone_trigger/place.odb zone_trigger/place.def
zone_trigger/clock.odb zone_trigger/clock.def
zone_trigger/repair.odb zone_trigger/repair.def
zone_trigger/groute.odb zone_trigger/groute.def
zone_trigger/route.odb zone_trigger/route.def
zone_trigger/final.odb zone_trigger/final.def zone_trigger/final.v
zone_trigger/final.gds
zone_trigger/place.png
zone_trigger/final.png
zone_trigger/views.sdc
zone_trigger_eco1/src/applied
zone_trigger_eco1/synth.v
zone_trigger_eco1/eco_edits.tcl
zone_trigger_eco1/groute.odb zone_trigger_eco1/groute.def
zone_trigger_eco1/route.odb zone_trigger_eco1/route.def
zone_trigger_eco1/final.odb zone_trigger_eco1/final.def zone_trigger_eco1/final.v
zone_trigger_eco1/final.gds
zone_trigger_eco1/final.png
zone_trigger_eco1/eco_region.png
zone_trigger_eco1/eco_paths.txt
zone_trigger_eco1/views.sdc
"

# Replace every tool by true, so that no stage really runs and make's trace names each recipe that
# would have run. The thread count is pinned.
STAND_INS="SYNTHESIZE=true PNR=true PICTURE=true STREAM=true DRC=true SIGNOFF=true PYTHON_EXE=true CHECK_PYTHON=true"

status=0

# Copy the checkout without its build, then the levels, so that neither the checkout nor BUILD is touched
echo "rebuild_check: copying the checkout and $LEVELS of $build into $copy"
rm -rf "$work" && mkdir -p "$copy/build" || exit 1
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$copy" -xf - || exit 1
for level in $LEVELS; do
    [ -d "$build/$level" ] || { echo "rebuild_check: $build/$level is missing"; exit 1; }
    cp -a "$build/$level" "$copy/build/" || exit 1
done

# Pick the stages that the build holds in full
goals=""
while read -r files; do
    [ -n "$files" ] || continue
    complete=1
    for file in $files; do [ -f "$copy/build/$file" ] || complete=0; done
    [ $complete -eq 1 ] && goals="$goals build/${files%% *}"
done <<< "$STAGES"
echo "rebuild_check: $(echo $goals | wc -w) stages in the build"

# Run make on the stages and list the targets whose recipes ran, stamps left out. A recipe fails when
# its stand-in leaves a log without the lines that it looks for, so errors are ignored, except in the
# stamps' own recipes.
run_make() {
    local log=$work/$1.log
    make -C "$copy" --no-print-directory -i --trace THREADS=2 $STAND_INS $goals > "$log" 2>&1
    local code=$?
    sed -n "s/^[^ ]*:[0-9]*: update target '\(.*\)' due to: .*/\1/p" "$log" | grep -v '\.inputs$' | sort -u > "$work/$1.ran"
    if grep -q '\.inputs\] Error' "$log"; then return 1; fi
    return $code
}

# Compare the targets that ran with those expected: phase, make's exit code, expected targets
judge() {
    local phase=$1 code=$2 expected=$3
    printf '%s\n' $expected | sort -u | grep . > "$work/$phase.expected"
    echo "rebuild_check: $phase: $(wc -l < "$work/$phase.ran") recipes ran, $(wc -l < "$work/$phase.expected") expected"
    sed 's/^/  ran: /' "$work/$phase.ran"
    if [ "$code" -ne 0 ]; then
        grep -h '\.inputs\] Error\|No rule' "$work/$phase.log" | head -5
        echo "rebuild_check: $phase: FAIL, make exited $code (log $work/$phase.log)"
        status=1
    elif ! cmp -s "$work/$phase.ran" "$work/$phase.expected"; then
        comm -3 "$work/$phase.expected" "$work/$phase.ran" | sed 's/^\t/  unexpected: /; s/^\([^ ]\)/  missing: \1/'
        echo "rebuild_check: $phase: FAIL"
        status=1
    else
        echo "rebuild_check: $phase: pass"
    fi
}

# Record the stamps of the copy. The stages that the copy holds out of date run their stand-ins.
echo "rebuild_check: recording the inputs of every stage"
run_make settle || { echo "rebuild_check: FAIL, a stamp could not be written (log $work/settle.log)"; exit 1; }
echo "rebuild_check: settle: $(wc -l < "$work/settle.ran") stages of the copy were out of date"

# Touch every file without changing it, in the reverse order of its date, so that each input is newer
# than everything made from it. The stamps go back before all of them, as a real run would have left
# them, since the stand-ins write no target.
echo "rebuild_check: touching every input of the copy in the reverse order of its date"
python3 - "$copy" <<'EOF'
import os, sys, time
files = []
for folder, _, names in os.walk(sys.argv[1]):
    files += [os.path.join(folder, name) for name in names]
stamps = [path for path in files if path.endswith(".inputs")]
others = sorted((path for path in files if not path.endswith(".inputs")), key=os.path.getmtime, reverse=True)
start = time.time() - 3600
for path in stamps:
    os.utime(path, (start, start))
for number, path in enumerate(others):
    moment = start + 60 + number * 0.001
    os.utime(path, (moment, moment))
print(f"rebuild_check: {len(others)} files touched, {len(stamps)} stamps set back")
EOF
run_make touched
judge touched $? ""

# Change one byte of the stream script: exactly the streams run again
echo "rebuild_check: adding a comment line to flow/stream_gds.py"
echo "#" >> "$copy/flow/stream_gds.py"
run_make stream_changed
judge stream_changed $? "$(printf '%s\n' $goals | grep '\.gds$')"

if [ $status -eq 0 ]; then echo "rebuild_check: PASS"; else echo "rebuild_check: FAIL"; fi
exit $status
