#!/usr/bin/env bash
# Hand-off views of one level

set -u

level=$1
state=$2
results=$3
# The top also names the folder of the slice models that it was built on
slice_views=${4:-}
threads=${HANDOFF_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
here=$(cd "$(dirname "$0")" && pwd)
out=build/handoff/$level/$state

# Exit with status 2 when an input is missing, and 1 when a step fails
say() { echo "handoff $level $state: $*"; }
cannot_run() { say "CANNOT RUN: $*"; exit 2; }

# Check the inputs
database=$results/6_final.odb
inputs=("$database" "$results/6_final.gds")
if [ "$level" = mxs_top ]; then
  [ -n "$slice_views" ] || cannot_run "no slice views folder given for the top"
  for corner in slow typical fast; do
    inputs+=("$slice_views/mxs_slice_$corner.lib")
  done
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || cannot_run "no $file; build that level first, or set ${HANDOFF_VARIABLE:-its make variable} to the folder of its routed database"
done
inputs+=(constraints/$level.common.sdc constraints/$level.func.sdc constraints/$level.scan_shift.sdc
  "$here/build.sh" "$here/views.tcl" "$here/manifest.py")
frozen_lef=build/handoff/$level/frozen/$level.lef
if [ "$state" != frozen ] && [ -f "$frozen_lef" ]; then
  inputs+=("$frozen_lef")
fi

# Skip a hand-off whose inputs are unchanged
mkdir -p "$(dirname "$out")"
sums=$(sha256sum "${inputs[@]}") || cannot_run "cannot read the inputs"
if [ -f "$out/inputs.sha256" ] && [ "$sums" = "$(cat "$out/inputs.sha256")" ] && [ -f "$out/manifest.txt" ]; then
  say "inputs unchanged since $out was built"
  exit 0
fi

# Build in a fresh folder and move it into place once it is complete
work=$out.partial
rm -rf "$work"
mkdir -p "$work/work"
say "from $database into $out"
cp "$results/6_final.gds" "$work/$level.gds"

# Run one OpenROAD session per mode and per corner
for task in func scan_shift SS TT FF; do
  say "session $task"
  log=$work/work/$task.log
  if ! HANDOFF_LEVEL=$level HANDOFF_DATABASE=$database HANDOFF_OUT=$work HANDOFF_TASK=$task \
      HANDOFF_SLICE_VIEWS=$slice_views FLOW_HOME=$flow_home \
      openroad -no_init -no_splash -threads "$threads" -exit "$here/views.tcl" > "$log" 2>&1; then
    tail -20 "$log"
    say "FAIL in $task, log in $log"
    exit 1
  fi
  grep '^handoff: clock' "$log" || true
done
{
  echo "# Clock arrival at the registers, macros aside, midway between early and late as the port budgets count it"
  cat "$work"/work/$level.{SS,TT,FF}.clock.txt
} > "$work/$level.clock.txt"

# Check the views and list them. The ECO keeps each level's outline and pins.
compare=()
if [ "$state" != frozen ]; then
  compare=(--same-shape-as "build/handoff/$level/frozen")
fi
python3 "$here/manifest.py" --level "$level" --state "$state" --database "$database" \
  ${slice_views:+--slice-views "$slice_views"} "${compare[@]}" "$work" || { say "FAIL in the check"; exit 1; }
echo "$sums" > "$work/inputs.sha256"
rm -rf "$out"
mv "$work" "$out"
say "done, $out/manifest.txt"
