#!/bin/bash
# Scan shift simulation of a stitched kandy_sse database in Verilator.
# Usage: tests/run_scan_shift.sh [DATABASE.odb | NETLIST.v] [CHAIN_TABLE.tsv]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tests/scan_shift}
jobs=${JOBS:-4}
source=$(realpath -m "${1:-$root/build/kandy_sse/4_1_stitch.odb}")
table=$(realpath -m "${2:-$(dirname "$source")/4_scan_chains.tsv}")
mkdir -p "$build"
cd "$root"

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$source" ] || fail "no database or netlist at $source"
[ -f "$table" ] || fail "no chain table at $table"

# Netlist
# A netlist given in place of the database is simulated as it is.
case $source in
  *.v)
    netlist=$source
    ;;
  *)
    netlist=$build/kandy_sse_scan.v
    rm -f "$netlist"
    if ! SCAN_ODB=$source SCAN_NETLIST=$netlist \
         openroad -no_init -threads "$jobs" -exit tests/scan_netlist.tcl > "$build/netlist.log" 2>&1 \
         || [ ! -s "$netlist" ]; then
      tail -5 "$build/netlist.log"
      fail "netlist not written, see $build/netlist.log"
    fi
    ;;
esac

# Cell models
# Yosys builds them from the kit's LVT and SLVT Liberty. The clock gate has no
# function there and is skipped, so the project's own ICGx2 model stands in.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*)
if ! yosys -q -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $build/cells.v" \
     > "$build/cells.log" 2>&1; then
  tail -5 "$build/cells.log"
  fail "cell models not written, see $build/cells.log"
fi

# Chain lengths and inversion from the table
# The last flop's inversions column counts the links before it, and its QN adds one more.
plusargs=$(awk -F'\t' '
  /^#/ || NF < 6 { next }
  { length_of[$1]++; if ($2 + 0 >= last[$1] + 0) { last[$1] = $2; inversions[$1] = $6 } }
  END {
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in length_of)) { print "missing"; exit }
      printf "+length_%d=%d +inverting_%d=%d ", chain, length_of[chain], chain, (inversions[chain] + 1) % 2
    }
    for (chain in length_of) if (chain + 0 < 0 || chain + 0 > 15) { print "extra"; exit }
  }' "$table")
case $plusargs in
  *missing*|*extra*|"") fail "the chain table does not hold exactly chains 0 to 15" ;;
esac

# Every scan flop of the netlist must sit in some chain of the table, but the spare flops
# (spare_*), whose scan inputs are tied low, must sit in none.
spares=$(grep -v '^#' "$table" | awk -F'\t' 'NF >= 6 && $3 ~ /^\\?spare_/ { print $3 }')
[ -z "$spares" ] || fail "the chain table holds spare flops: $(echo "$spares" | head -3 | paste -sd' ')"
in_table=$(grep -v '^#' "$table" | awk -F'\t' 'NF >= 6' | wc -l)
in_netlist=$(grep -E '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | grep -cvE '^ *[^ ]+ \\?spare_')
[ "$in_table" -eq "$in_netlist" ] || fail "the netlist has $in_netlist scan flops besides the spares and the chain table $in_table"

# Build
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     --top-module kandy_scan_tb --Mdir "$build/obj" \
     "$build/cells.v" tb/cells/ICGx2_ASAP7_75t_L.v tb/kandy_sram_monitor_pkg.sv tb/fakeregfile_128x64.sv \
     "$netlist" tests/kandy_scan_tb.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -10
  fail "build failed, see $build/build.log"
fi

# Shift
# shellcheck disable=SC2086
"$build/obj/Vkandy_scan_tb" $plusargs > "$build/run.log" 2>&1
result=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$build/run.log" | tail -n 1)
case $result in
  "SCAN SHIFT PASS"*)
    echo "$result"
    ;;
  "")
    tail -3 "$build/run.log"
    fail "no result from the simulation, see $build/run.log"
    ;;
  *)
    grep -E "^ERROR" "$build/run.log" | head -16
    echo "$result, see $build/run.log"
    exit 1
    ;;
esac
