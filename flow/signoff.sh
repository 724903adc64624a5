#!/bin/bash
# Sign-off of a routed kandy_sse, release 1.0, the ECO or version 1.2: the signoff
# command, then the project's own scripts
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
config=${SIGNOFF_CONFIG:-signoff/kandy_sse.toml}
build=${SIGNOFF_BUILD:-build/kandy_sse}
config_name=$(basename "$config" .toml)
reports=$build/reports
logs=$build/logs
summary=$reports/signoff_summary.txt
threads=${THREADS:-8}
mkdir -p "$reports" "$logs"
: > "$summary"
failed=0

# Each step's output goes to its own log. A step passes only on a zero exit status.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$logs/signoff_$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  tail -n 3 "$logs/signoff_$name.log" | sed 's/^/    /'
  printf '%-14s %-5s %5d s  %s\n' "$name" "$result" $((SECONDS - start)) "$logs/signoff_$name.log" | tee -a "$summary"
}

# The command exits 0 on an open verdict too, so the verdict is read from its report.
# SIGNOFF_RECORD=1 adds the run's figures to runs/signoff.csv.
signoff_run() {
  local record=()
  [ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
  signoff run "$config" -j "$threads" "${record[@]}"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$config_name/report.json"
}

# Clock tree figures come from the routing stage's report on extracted parasitics, and
# the map of early and late sinks from flow/clock_map.tcl. The step fails if a clock or
# corner is missing.
clock_figures() {
  local report=$reports/6_final_clock.txt
  [ -s "$report" ] || { echo "no clock report at $report"; return 1; }
  local missing=0
  for clock in clk pclk; do
    for corner in slow fast; do
      grep -E "^$clock $corner: [0-9]+ sinks, insertion" "$report" || { echo "no line for $clock $corner"; missing=1; }
    done
  done
  BUILD_DIR="$build" openroad -no_init -threads "$threads" -exit flow/clock_map.tcl || missing=1
  hold_buffers || missing=1
  return $missing
}

# Hold buffers by cell, counted in the routed DEF. A build that sets an aim
# (HOLD_BUFFER_AIM) fails above it.
hold_buffers() {
  local def=$build/6_final.def
  [ -s "$def" ] || { echo "no DEF at $def"; return 1; }
  local counts
  counts=$(awk '$1 == "-" && $2 ~ /^hold[0-9]+$/ {print $3}' "$def" | sort | uniq -c)
  local total
  total=$(echo "$counts" | awk '{sum += $1} END {print sum + 0}')
  echo "hold buffers: $total${HOLD_BUFFER_AIM:+ (aim $HOLD_BUFFER_AIM or fewer)}"
  echo "$counts"
  [ -z "${HOLD_BUFFER_AIM:-}" ] || [ "$total" -le "$HOLD_BUFFER_AIM" ]
}

# The constraints set no transition limit on clock paths, so there is no clock-path slew
# to measure. Should one be added, this step fails until a measurement stands here.
clock_slew_limit() {
  if grep -n -- '-clock_path' constraints/*.sdc; then
    echo "the SDC limits clock-path slew, and no measurement of it is built"
    return 1
  fi
  echo "no set_max_transition -clock_path in constraints/*.sdc"
}

# The steps call the tools directly rather than make, so that they judge the build as it
# stands and never start a stage again.
step signoff signoff_run
step scan_shift env BUILD_DIR="$build/tests/scan_shift" \
  bash tests/run_scan_shift.sh "$build/6_final.odb" "$build/4_scan_chains.tsv"
step xprop env BUILD_DIR="$build/tests/xprop" bash tests/run_xprop.sh ${XPROP_SOURCE:+"$XPROP_SOURCE"}
step reserved_m7 openroad -python -no_init -exit flow/check_m7.py --odb "$build/6_final.odb" \
  --gds "$build/6_final.gds" --lef "$build/views/kandy_sse.lef"
step slvt env CHECK_ODB="$build/6_final.odb" openroad -no_init -threads "$threads" -exit flow/check_vt.tcl
step floorplan env BUILD_DIR="$build" CHECK_ODB="$build/6_final.odb" FLOORPLAN_ODB="${FLOORPLAN_ODB:-$build/2_floorplan.odb}" \
  openroad -no_init -threads "$threads" -exit flow/check_floorplan.tcl
step clock_tree clock_figures
step coupling env BUILD_DIR="$build" openroad -no_init -threads "$threads" -exit flow/coupling.tcl
step clock_slew clock_slew_limit
step views env BUILD_DIR="$build" THREADS="$threads" bash flow/check_views.sh

echo "$failed of $(wc -l < "$summary") sign-off steps failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
