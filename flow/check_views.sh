#!/bin/bash
# Read-back of the Kandy-SSE hand-off views with the kit's files alone
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export BUILD_DIR=${BUILD_DIR:-build/kandy_sse}
export CHECK_VIEWS=${CHECK_VIEWS:-$BUILD_DIR/views}
logs=$BUILD_DIR/logs/check_views
excerpt=$BUILD_DIR/reports/check_views.txt
threads=${THREADS:-4}
mkdir -p "$logs" "$(dirname "$excerpt")"
rm -f "$logs"/*.log "$logs"/*.warnings "$logs"/*.result

# A step passes on a zero exit status with its own PASS line, and no warning or error
# from the tool.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  local result=pass
  "$@" > "$log" 2>&1 || result=FAIL
  grep -qx "check_views $name: PASS" "$log" || result=FAIL
  if grep -En '^(\[(WARNING|ERROR)|(Warning|Error)\b)' "$log" > "$log.warnings"; then
    result=FAIL
  fi
  printf '%-18s %-5s %4d s  %s\n' "$name" "$result" $((SECONDS - start)) "$log" > "$logs/$name.result"
}

# Every file in the folder is listed, and every listed file has its checksum.
manifest() {
  local manifest=$CHECK_VIEWS/MANIFEST.sha256
  [ -s "$manifest" ] || { echo "PROBLEM no manifest at $manifest"; return 1; }
  local missing=0 file name
  for file in "$CHECK_VIEWS"/*; do
    name=$(basename "$file")
    [ "$name" = MANIFEST.sha256 ] && continue
    grep -q "  $name\$" "$manifest" || { echo "PROBLEM $name is not in the manifest"; missing=1; }
  done
  grep -m 2 '^#' "$manifest" | tail -n 1 | sed 's/^# /RESULT manifest /'
  local failures
  if ! failures=$(cd "$CHECK_VIEWS" && sha256sum --check --strict --quiet MANIFEST.sha256 2>&1); then
    echo "$failures" | sed 's/^/PROBLEM /'
    return 1
  fi
  echo "RESULT manifest $(grep -c '^[0-9a-f]\{64\}  ' "$manifest") files match their checksums"
  [ "$missing" -eq 0 ] && echo "check_views manifest: PASS"
}

step manifest manifest
step abstract openroad -no_init -threads "$threads" -exit flow/check_abstract.tcl
step gds "${PYTHON_EXE:-python3}" flow/check_gds.py "$CHECK_VIEWS/kandy_sse.gds" "$CHECK_VIEWS/kandy_sse.lef"
step liberty "${PYTHON_EXE:-python3}" flow/check_liberty.py "$CHECK_VIEWS"
names="manifest abstract gds liberty timing_func_slow timing_func_fast timing_shift_slow timing_shift_fast"

# From version 1.2 on, the manifest lists the scan chain table, which must match the netlist.
if grep -q '  kandy_sse_scan_chains.tsv$' "$CHECK_VIEWS/MANIFEST.sha256" 2>/dev/null; then
  step chains python3 flow/check_chains.py "$CHECK_VIEWS"
  names="$names chains"
fi

# The four timing sessions share the threads.
timing_threads=$(( threads / 4 > 0 ? threads / 4 : 1 ))
for mode in func shift; do
  for corner in slow fast; do
    step timing_${mode}_$corner env CHECK_MODE=$mode CHECK_CORNER=$corner \
      sta -no_init -no_splash -threads "$timing_threads" -exit flow/check_timing.tcl &
  done
done
wait

# Excerpt for the run record
{
  echo "check-views on $CHECK_VIEWS"
  echo
  for name in $names; do
    cat "$logs/$name.result"
  done
  echo
  for name in $names; do
    grep -h '^RESULT' "$logs/$name.log"
  done
  for name in $names; do
    grep -h '^PROBLEM' "$logs/$name.log" | head -n 20
    sed "s|^|$name.log:|" "$logs/$name.log.warnings" | head -n 20
  done
} > "$excerpt"
cat "$excerpt"

expected=$(echo $names | wc -w)
passed=$(cat "$logs"/*.result | grep -c ' pass ')
echo "$passed of $expected read-back steps passed"
[ "$passed" -eq "$expected" ]
