#!/bin/bash
# Four-state simulation of kandy_sse in Icarus Verilog: no control output may be
# unknown after both resets. A second run floats radar_alert on purpose and must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tests/xprop}
mkdir -p "$build"
cd "$root"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1

# Icarus has no default timescale option, so a one-line file goes first
printf '`timescale 1ns/1ps\n' > "$build/timescale.v"

if ! iverilog -g2012 -o "$build/kandy_xprop.vvp" -s kandy_xprop_tb "$build/timescale.v" \
     tb/kandy_sram_monitor_pkg.sv tb/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.v \
     $rtl tests/kandy_xprop_tb.sv > "$build/compile.log" 2>&1; then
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
  grep "^checked" "$build/run.log"
  echo "XPROP CHECK PASS"
fi
exit $status
