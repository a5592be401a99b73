#!/bin/bash
# Flat timing runner

set -u
start=$PWD
cd "$(dirname "$0")/.."

# Exit with 2 whenever a session cannot run or its report is incomplete,
# and with 1 for negative slack or an insertion delay over the limit
fail() {
  echo "flat: FAIL $*"
  exit 2
}

# Name a file from where the runner was started
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$start/$1" ;;
  esac
}

usage() {
  echo "usage: $0 --top-netlist FILE --slice-netlist FILE" \
    "--top-spef CORNER=FILE... --slice-spef CORNER=FILE..." \
    "[--modes 'func scan_shift'] [--corners 'slow fast typical'] [--extra-sdc FILE] [--out DIR]"
  fail "bad arguments"
}

# Read the arguments
out=$PWD/build/flat
modes="func scan_shift"
corners="slow fast typical"
top_netlist=""
slice_netlist=""
extra_sdc=""
declare -A top_spef slice_spef
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --top-netlist) top_netlist=$(absolute "$2") ;;
    --slice-netlist) slice_netlist=$(absolute "$2") ;;
    --top-spef) top_spef[${2%%=*}]=$(absolute "${2#*=}") ;;
    --slice-spef) slice_spef[${2%%=*}]=$(absolute "${2#*=}") ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --extra-sdc) extra_sdc=$(absolute "$2") ;;
    --out) out=$(absolute "$2") ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$top_netlist" ] && [ -n "$slice_netlist" ] || usage

# Check the tools and every named file before the first session
command -v sta > /dev/null || fail "sta is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$top_netlist" "$slice_netlist" $extra_sdc; do
  [ -r "$file" ] || fail "cannot read $file"
done
for mode in $modes; do
  [ -r "constraints/mxs_top.$mode.sdc" ] || fail "no constraints/mxs_top.$mode.sdc for mode $mode"
done
for corner in $corners; do
  case $corner in
    slow|fast|typical) ;;
    *) fail "unknown corner $corner" ;;
  esac
  [ -n "${top_spef[$corner]:-}" ] || fail "no top SPEF given for the $corner corner"
  [ -n "${slice_spef[$corner]:-}" ] || fail "no slice SPEF given for the $corner corner"
  [ -r "${top_spef[$corner]}" ] || fail "cannot read the $corner top SPEF ${top_spef[$corner]}"
  [ -r "${slice_spef[$corner]}" ] || fail "cannot read the $corner slice SPEF ${slice_spef[$corner]}"
done
mkdir -p "$out" || fail "cannot create $out"

# Take each corner's kit Liberty from the flow's own settings
declare -A kit_corner=([slow]=WC [fast]=BC [typical]=TC)
declare -A liberty
for corner in $corners; do
  variable=${kit_corner[$corner]}_NLDM_LIB_FILES
  line=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/mxs_top/config.mk \
    WORK_HOME="$out/orfs" "print-$variable" 2> /dev/null | grep "^$variable: ")
  liberty[$corner]=${line#*: }
  [ -n "${liberty[$corner]}" ] || fail "the flow gives no $variable"
  echo "flat: $corner corner, $(echo ${liberty[$corner]} | wc -w) kit Liberty files"
done

# Join the slice's parasitics to the top's across the slice pins, one file a
# corner, since a flat session keeps only the half of a crossing net that
# holds its driver
declare -A stitched
for corner in $corners; do
  stitched[$corner]=$out/stitched/$corner.spef
  mkdir -p "$out/stitched"
  python3 scripts/spef_stitch.py --top "${top_spef[$corner]}" --slice "${slice_spef[$corner]}" \
    --out "${stitched[$corner]}" > "$out/stitched/$corner.log" 2>&1 &
done
wait
for corner in $corners; do
  sed 's/^/  /' "$out/stitched/$corner.log"
  grep -q "^stitch: joined [1-9]" "$out/stitched/$corner.log" || fail "the $corner parasitics could not be joined"
done

# Time each mode at each corner in a session of its own
status=0
rows=()
insertion_log=""
for mode in $modes; do
  for corner in $corners; do
    reports=$out/$mode/$corner
    log=$reports/sta.log
    mkdir -p "$reports"
    insertion=0
    if [ "$mode" = func ] && [ "$corner" = slow ]; then
      insertion=1
      insertion_log=$log
    fi
    echo "flat: timing $mode at $corner, log $log"
    env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports FLAT_INSERTION=$insertion \
      FLAT_LIBERTY="${liberty[$corner]}" FLAT_SDC="constraints/mxs_top.$mode.sdc" \
      FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_TOP_SPEF=${stitched[$corner]} FLAT_SLICE_SPEF=${slice_spef[$corner]} \
      ${extra_sdc:+FLAT_EXTRA_SDC=$extra_sdc} \
      TMPDIR=/tmp sta -no_splash -no_init -threads "${FLAT_THREADS:-2}" -exit scripts/flat_timing.tcl \
      < /dev/null > "$log" 2>&1
    session=$?
    grep "^flat: " "$log" | sed 's/^/  /'

    # Judge the session by its own lines, never by its exit code alone
    result=finding
    sections="parasitics setup hold path verdict"
    [ $insertion -eq 1 ] && sections="$sections insertion skew"
    for section in $sections; do
      grep -q "^flat: $section " "$log" || [ "$result" != finding ] || result="no $section report"
    done
    if grep -Eq "^Warning [0-9]+: .*\.spef line" "$log"; then
      result="SPEF does not match the netlist"
    fi
    if grep -q "^flat: FAIL" "$log" || [ "$session" -eq 2 ]; then
      result="could not run"
    fi
    if [ "$result" = finding ] && grep -q "^flat: verdict pass" "$log" && [ "$session" -eq 0 ]; then
      result=pass
    fi
    case $result in
      pass) ;;
      finding) [ $status -eq 0 ] && status=1 ;;
      *) status=2; echo "flat: FAIL $mode at $corner: $result" ;;
    esac

    # Keep one row of figures for the summary
    read -r setup_wns setup_tns setup_fails <<< "$(awk '/^flat: setup /{print $4, $6, $8}' "$log")"
    read -r hold_wns hold_tns hold_fails <<< "$(awk '/^flat: hold /{print $4, $6, $8}' "$log")"
    missing=$(awk '/^flat: parasitics /{print $4 + $6}' "$log")
    rows+=("$(printf "%-11s %-8s %9s %11s %6s %9s %11s %6s %8s  %s" "$mode" "$corner" \
      "${setup_wns:--}" "${setup_tns:--}" "${setup_fails:--}" "${hold_wns:--}" "${hold_tns:--}" \
      "${hold_fails:--}" "${missing:--}" "$result")")
  done
done

# Write the summary beside the per-level sign-off figures
summary=$out/summary.txt
{
  echo "Flat timing of mxs_top with the mxs_slice netlist in all eight instances"
  echo
  echo "Top netlist    $top_netlist"
  echo "Slice netlist  $slice_netlist"
  for corner in $corners; do
    printf "SPEF %-9s top %s, slice %s, joined in %s\n" "$corner" "${top_spef[$corner]}" "${slice_spef[$corner]}" \
      "${stitched[$corner]}"
  done
  [ -n "$extra_sdc" ] && echo "Added SDC      $extra_sdc"
  echo
  echo "Slack in ps, 5% OCV, propagated clocks. Fails counts violating endpoints,"
  echo "and No RC counts drivers whose nets lack parasitics in full or in part."
  echo
  printf "%-11s %-8s %9s %11s %6s %9s %11s %6s %8s  %s\n" Mode Corner "Setup WNS" "Setup TNS" Fails \
    "Hold WNS" "Hold TNS" Fails "No RC" Result
  printf "%s\n" "${rows[@]}"
  echo
  echo "Worst paths (check, slack in ps, startpoint -> endpoint)"
  for mode in $modes; do
    for corner in $corners; do
      grep "^flat: path " "$out/$mode/$corner/sta.log" | sed "s/^flat: path /  $mode $corner /"
    done
  done
  if [ -n "$insertion_log" ]; then
    echo
    echo "Insertion delay from clk at the slow corner, func mode, late derate, ps"
    grep -E "^flat: (insertion|skew) " "$insertion_log" | sed 's/^flat: /  /'
  else
    echo
    echo "Insertion delay not measured, since func at the slow corner was not run"
  fi
} > "$summary"
cat "$summary"
echo "flat: summary in $summary, status $status"
exit $status
