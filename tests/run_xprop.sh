#!/bin/bash
# Four-state simulation of kandy_sse in Icarus Verilog: no control output may be
# unknown after both resets. A second run floats radar_alert on purpose and must fail.
# Usage: tests/run_xprop.sh [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/ and tb/, such as version 1.1's patched copy in
# build/kandy_sse_alert_bin/source. The default is the checkout's release 1.0 sources.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${1:-$root}" && pwd) || { echo "XPROP CHECK FAIL: no source root ${1:-}"; exit 1; }
if [ "$sources" = "$root" ]; then
  build=${BUILD_DIR:-$root/build/tests/xprop}
else
  build=${BUILD_DIR:-$root/build/tests/xprop_$(basename "$(dirname "$sources")")}
fi
mkdir -p "$build"
cd "$root"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
files=""
for file in $rtl; do
  if [ ! -f "$sources/$file" ]; then
    echo "XPROP CHECK FAIL: $sources/$file missing"
    exit 1
  fi
  files="$files $sources/$file"
done

# The ALERT_BIN registers of version 1.1 are checked where the sources have them
defines=""
if grep -q "alert_bin" "$sources/rtl/kandy_report.sv"; then
  defines="-DALERT_BIN_REGISTERS"
fi

# Icarus has no default timescale option, so a one-line file goes first
printf '`timescale 1ns/1ps\n' > "$build/timescale.v"

# shellcheck disable=SC2086
if ! iverilog -g2012 $defines -o "$build/kandy_xprop.vvp" -s kandy_xprop_tb "$build/timescale.v" \
     "$sources/tb/kandy_sram_monitor_pkg.sv" "$sources/tb/fakeregfile_128x64.sv" \
     "$sources/tb/cells/ICGx2_ASAP7_75t_L.v" $files tests/kandy_xprop_tb.sv > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "XPROP CHECK FAIL: compile"
  exit 1
fi

vvp -n "$build/kandy_xprop.vvp" > "$build/run.log" 2>&1
vvp -n "$build/kandy_xprop.vvp" +inject_undriven > "$build/inject.log" 2>&1

status=0
if ! grep -q "^XPROP PASS" "$build/run.log"; then
  grep -E "ERROR|XPROP" "$build/run.log" | head -20
  echo "XPROP CHECK FAIL: unknown control output, see $build/run.log"
  status=1
fi
if ! grep -q "^XPROP FAIL" "$build/inject.log"; then
  echo "XPROP CHECK FAIL: a floating radar_alert was not caught, see $build/inject.log"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "sources: $sources${defines:+, with the ALERT_BIN registers}"
  grep "^checked" "$build/run.log"
  echo "XPROP CHECK PASS"
fi
exit $status
