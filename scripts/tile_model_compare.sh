#!/bin/sh
set -u

out=$FLAT_TIMING_OUT

# INPUTS
for file in "$TOP_NETLIST" "$TOP_SPEF" "$TOP_SDC" "$TILE_SS_LIB" "$TILE_FF_LIB" \
    "$out/tile_pins_flat_ss.rpt" "$out/tile_pins_flat_ff.rpt"; do
  [ -f "$file" ] || { echo "FAIL: tile model input $file is missing"; exit 1; }
done
rm -f "$out"/tile_model_*.log "$out"/tile_pins_model_*.rpt "$out/tile_model.rpt"

# SESSIONS
# Setup at SS with the SS view and hold at FF with the FF view, one session each.
for corner in ss ff; do
  if [ $corner = ss ]; then lib=$TILE_SS_LIB; else lib=$TILE_FF_LIB; fi
  CORNER=$corner OUT_DIR=$out TILE_LIB=$lib timeout "$TIMING_TIMEOUT" taskset -c "$TIMING_CPUS" \
    sta -no_init -no_splash -threads "$TIMING_THREADS" -exit scripts/tile_model_timing.tcl \
    > "$out/tile_model_$corner.log" 2>&1
  grep '^FAIL' "$out/tile_model_$corner.log"
  if ! grep -q "^tile model $corner session complete, 0 failures" "$out/tile_model_$corner.log"; then
    echo "FAIL: the tile model $corner session stopped early or failed, see $out/tile_model_$corner.log"
    exit 1
  fi
done

# TABLE
# A class whose model slack is above its flat slack is marked optimistic, since the top's own
# flow would then see more margin than the assembled design has.
table=$out/tile_model.rpt
cat "$out/tile_pins_model_ss.rpt" "$out/tile_pins_model_ff.rpt" > "$out/tile_pins_model.rpt"
cat "$out/tile_pins_flat_ss.rpt" "$out/tile_pins_flat_ff.rpt" > "$out/tile_pins_flat.rpt"
awk '
  FNR == 1 { view++ }
  NF < 7 || $3 !~ /^-?[0-9]+\.[0-9]$/ { print "FAIL: unparsed line in " FILENAME ": " $0; bad = 1; next }
  view == 1 { model[$1 " " $2] = $3; order[++count] = $1 " " $2 }
  view == 2 { flat[$1 " " $2] = $3 }
  END {
    printf "%-17s %-5s %9s %9s %9s\n", "tile pin class", "check", "model ps", "flat ps", "model-flat"
    for (i = 1; i <= count; i++) {
      key = order[i]
      if (!(key in flat)) { print "FAIL: no flat figure for " key; bad = 1; continue }
      split(key, part, " ")
      difference = model[key] - flat[key]
      note = difference > 0 ? "  optimistic" : ""
      printf "%-17s %-5s %9.1f %9.1f %+9.1f%s\n", part[1], part[2], model[key], flat[key], difference, note
    }
    if (count != 12) { print "FAIL: " count " of 12 class figures from the model"; bad = 1 }
    exit bad
  }' "$out/tile_pins_model.rpt" "$out/tile_pins_flat.rpt" > "$table"
status=$?
sed 's/^/tile model: /; s/^tile model: FAIL/FAIL/' "$table"
exit $status
