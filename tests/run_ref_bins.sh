#!/bin/bash
# Runs the testbench against kandy_sse built at other REF_BINS values in Verilator.
# The testbench instantiates the top without overrides, so each build compiles a
# copy of the top whose REF_BINS default is changed.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tests/ref_bins}
jobs=${JOBS:-4}
values=${VALUES:-"12 24"}
runs=${RUNS:-"test=workload,test=edges,test=censor,test=idle,test=frames,test=errors"}
cd "$root"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1

status=0
for value in $values; do
  dir=$build/ref_bins_$value
  mkdir -p "$dir"

  # Top with another default
  sed -E "s/(parameter +int +REF_BINS *= *)[0-9]+/\1$value/" rtl/kandy_sse.sv > "$dir/kandy_sse.sv"
  if [ "$(grep -cE "parameter +int +REF_BINS *= *$value\b" "$dir/kandy_sse.sv")" != 1 ]; then
    echo "REF_BINS $value: no single REF_BINS default found in rtl/kandy_sse.sv"
    status=1
    continue
  fi
  files=""
  for file in $rtl; do
    if [ "$file" = rtl/kandy_sse.sv ]; then files="$files $dir/kandy_sse.sv"; else files="$files $file"; fi
  done

  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module kandy_tb --Mdir "$dir/obj" $files tb/cells/ICGx2_ASAP7_75t_L.v $bench \
       > "$dir/build.log" 2>&1; then
    grep -E "%Error" "$dir/build.log" | head -10
    echo "REF_BINS $value: build failed, see $dir/build.log"
    status=1
    continue
  fi

  IFS=',' read -ra run_list <<< "$runs"
  for run in "${run_list[@]}"; do
    log=$dir/$(echo "$run" | tr ' =+' '_-_').log
    # shellcheck disable=SC2086
    "$dir/obj/Vkandy_tb" +$run +period_ns=1.0 > "$log" 2>&1
    last=$(grep -v "^- " "$log" | tail -n 1)
    if ! grep -q "REF_BINS $value\$" "$log"; then
      echo "REF_BINS $value, $run: design did not report REF_BINS $value"
      status=1
    elif [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      echo "REF_BINS $value, $run: FAIL"
      grep -E "^ERROR" "$log" | head -3
      status=1
    else
      echo "REF_BINS $value, $run: pass $(grep -E "^FIGURE latency" "$log" | sed 's/FIGURE //')"
    fi
  done
done

if [ $status -eq 0 ]; then echo "REF_BINS CHECK PASS"; else echo "REF_BINS CHECK FAIL"; fi
exit $status
