#!/bin/bash
# Sign-off's DRC alone, once for each seed given, on the built GDS. Sign-off checks a
# sample of the die's windows in each run and --seed draws another; the union of the
# draws is counted by flow/drc_windows.py. Fails unless every run passes drc, and the
# count runs. DRC_PARALLEL runs go side by side, each on THREADS cores, and write under
# DRC_OUT, which is emptied first.
#     DRC_SEEDS="2 3 4" DRC_PARALLEL=2 THREADS=3 bash flow/drc_draws.sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${DRC_OUT:-build/kandy_sse/drc_draws}
export threads=${THREADS:-3}
seeds=${DRC_SEEDS:?set DRC_SEEDS}
parallel=${DRC_PARALLEL:-2}
rm -rf "$out"
mkdir -p "$out"
export out
printf '%s\n' $seeds | xargs -P "$parallel" -I{} bash -c \
  'signoff run signoff/kandy_sse.toml --only drc --seed {} -j "$threads" --out "$out/seed{}" > "$out/seed{}.log" 2>&1' || true
failed=0
folders=()
for seed in $seeds; do
  log=$out/seed$seed.log
  if grep -q '^PASS  drc' "$log" && grep -q '^SIGNOFF PARTIAL' "$log"; then
    echo "seed $seed: drc pass; $(grep -o 'the deck ran on [0-9]* of the die.s [0-9]* windows' "$log")"
  else
    echo "seed $seed: drc FAIL ($log)"
    failed=1
  fi
  folders+=("$out/seed$seed/drc")
done
"${PYTHON_EXE:-python3}" flow/drc_windows.py "${folders[@]}" || failed=1
exit $failed
