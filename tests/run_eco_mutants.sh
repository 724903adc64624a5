#!/bin/bash
# Deliberate bugs in version 1.1's ALERT_BIN logic against the testbench. Each patch in
# eco/alert_bin/mutants goes onto a fresh copy of the patched sources, and every run of
# eco/alert_bin/design.json is simulated in Verilator. The unchanged copy must pass every
# run, and each mutant must fail or hang in at least one.
# Usage: tests/run_eco_mutants.sh [NAME ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tests/eco_mutants}
jobs=${JOBS:-4}
run_seconds=${RUN_SECONDS:-120}
cd "$root"

design=eco/alert_bin/design.json
prefix=build/kandy_sse_alert_bin/source
if [ $# -gt 0 ]; then
  names=("$@")
else
  mapfile -t names < <(ls eco/alert_bin/mutants/*.patch 2>/dev/null | xargs -n 1 basename | sed 's/\.patch$//')
fi
if [ ${#names[@]} -eq 0 ]; then
  echo "ECO MUTANTS FAIL: no mutant in eco/alert_bin/mutants"
  exit 1
fi

mkdir -p "$build"
if ! make -s eco-source > "$build/make.log" 2>&1; then
  cat "$build/make.log"
  echo "ECO MUTANTS FAIL: make eco-source"
  exit 1
fi

rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") || exit 1
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
if [ ${#runs[@]} -eq 0 ]; then
  echo "ECO MUTANTS FAIL: no runs in $design"
  exit 1
fi

# One run of a built bench: prints its name if it did not pass
run_one() {
  local binary=$1 log=$2 plusargs=$3 name
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$binary" +verilator+seed+1 $plusargs +period_ns=1.0 > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || grep -q "BENCH FAIL\|%Error" "$log" \
     || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "$name"
  fi
}
export -f run_one
export run_seconds

# Builds one copy, runs every run, and sets failed_runs
failed_runs=""
simulate() {
  local name=$1 copy=$2 dir=$3 files="" file
  for file in $rtl $bench; do files="$files $copy/${file#"$prefix"/}"; done
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module kandy_tb --Mdir "$dir/obj" $copy/tb/cells/ICGx2_ASAP7_75t_L.v $files \
       > "$dir/build.log" 2>&1; then
    grep -E "%Error" "$dir/build.log" | head -5
    echo "$name: build failed, see $dir/build.log"
    return 1
  fi
  failed_runs=$(for index in "${!runs[@]}"; do printf '%s\0%s\0%s\0' "$dir/obj/Vkandy_tb" "$dir/run_$index.log" "${runs[$index]}"; done \
    | xargs -0 -n 3 -P "$jobs" bash -c 'run_one "$0" "$1" "$2"' | sort | paste -sd ' ')
}

status=0

# Unchanged copy
dir=$build/unchanged
rm -rf "$dir"
mkdir -p "$dir"
cp -r "$prefix" "$dir/source"
if ! simulate unchanged "$dir/source" "$dir"; then
  echo "ECO MUTANTS FAIL: the unchanged copy does not build"
  exit 1
fi
if [ -n "$failed_runs" ]; then
  echo "unchanged copy fails: $failed_runs"
  echo "ECO MUTANTS FAIL: the unchanged copy must pass every run"
  exit 1
fi
echo "unchanged copy passes all ${#runs[@]} runs"

# Mutants
printf '%-30s %s\n' mutant "failing runs"
for name in "${names[@]}"; do
  patch_file=eco/alert_bin/mutants/$name.patch
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$prefix" "$dir/source"
  if ! head -n 1 "$patch_file" | grep -q "^deliberate test bug"; then
    printf '%-30s %s\n' "$name" "NOT A MUTANT: first line must say deliberate test bug"
    status=1
    continue
  fi
  if ! patch -p1 -s -d "$dir/source" < "$patch_file" > "$dir/patch.log" 2>&1; then
    printf '%-30s %s\n' "$name" "DOES NOT APPLY, see $dir/patch.log"
    status=1
    continue
  fi
  if ! simulate "$name" "$dir/source" "$dir"; then
    status=1
    continue
  fi
  if [ -z "$failed_runs" ]; then
    printf '%-30s %s\n' "$name" "SURVIVED"
    status=1
  else
    printf '%-30s %s\n' "$name" "$failed_runs"
  fi
done

if [ $status -eq 0 ]; then echo "ECO MUTANTS PASS: ${#names[@]} of ${#names[@]} caught"; else echo "ECO MUTANTS FAIL"; fi
exit $status
