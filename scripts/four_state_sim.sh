#!/bin/bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

# Exit with 1 for an unknown output and with 2 when the run itself fails,
# so that a broken bad case cannot pass for a caught one
if [ $# -lt 2 ]; then
  echo "four_state: FAIL usage: $0 DESIGN FILE..."
  exit 2
fi
design=$1
shift
harness=tests/cases/four_state_top.sv
work=build/scripts/four_state/$design

# Check the tools and inputs
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "four_state: FAIL $tool is not on PATH"
    exit 2
  fi
done
for file in "$harness" "$@"; do
  if [ ! -f "$file" ]; then
    echo "four_state: FAIL missing file $file"
    exit 2
  fi
done

# Compile the harness around the design
mkdir -p "$work"
echo "four_state: compiling $design from $# files"
iverilog -g2012 -DFOUR_STATE_DESIGN="$design" -s four_state_top \
  -o "$work/sim.vvp" "$harness" "$@" > "$work/compile.log" 2>&1
status=$?
cat "$work/compile.log"
if [ $status -ne 0 ]; then
  echo "four_state: FAIL iverilog stopped with status $status"
  exit 2
fi

# Refuse a build in which Icarus skipped a construct
if grep -qi "sorry" "$work/compile.log"; then
  echo "four_state: FAIL iverilog did not support every construct"
  exit 2
fi

# Run and judge by the harness's own verdict line
echo "four_state: simulating $design"
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if grep -q "^four_state: FAIL" "$work/sim.log"; then
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^four_state: PASS" "$work/sim.log"; then
  echo "four_state: FAIL the simulation ended without a verdict (status $status)"
  exit 2
fi
