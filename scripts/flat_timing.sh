#!/bin/sh
set -u

# INPUTS
for file in "$TOP_NETLIST" "$TOP_SPEF" "$TILE_NETLIST" "$TILE_SPEF" "$TOP_SDC"; do
  [ -f "$file" ] || { echo "FAIL: flat timing input $file is missing"; exit 1; }
done

out=$FLAT_TIMING_OUT
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt

# SESSIONS
# Each corner has a session of its own, as in sign-off. Setup and the register file ports
# are timed at SS and hold at FF. The sessions run one after the other, because each
# holds about 10 GB.
for corner in ss ff; do
  CORNER=$corner OUT_DIR=$out timeout "$TIMING_TIMEOUT" taskset -c "$TIMING_CPUS" \
    sta -no_init -no_splash -threads "$TIMING_THREADS" -exit scripts/flat_timing.tcl \
    > "$out/$corner.log" 2>&1
done

# VERDICT
report=$out/flat_timing.rpt
for corner in ss ff; do
  grep -E '^(setup|hold|register file|note|FAIL)' "$out/$corner.log" >> "$report"
  if ! grep -q "^flat timing $corner session complete" "$out/$corner.log"; then
    echo "FAIL: the $corner session stopped early, see $out/$corner.log" >> "$report"
  fi
  # OpenSTA links a cell that no Liberty file holds as an empty black box, and only warns.
  if grep -q '^Warning 198:' "$out/$corner.log"; then
    echo "FAIL: the $corner session linked cells without a model, see $out/$corner.log" >> "$report"
  fi
done

# TILE MODEL
# The same paths across tile pins on the top with the tile's Liberty views, beside the flat figures.
scripts/tile_model_compare.sh >> "$report" 2>&1 || echo "FAIL: tile model comparison, see $out" >> "$report"

cat "$report"
if grep -q '^FAIL' "$report"; then
  exit 1
fi
echo "PASS: flat timing" | tee -a "$report"
