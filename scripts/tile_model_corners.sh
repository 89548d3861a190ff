#!/bin/sh
set -u

out=$CORNERS_OUT

# INPUTS
for file in "$TOP_NETLIST" "$TOP_SPEF" "$TILE_NETLIST" "$TILE_SPEF" "$TOP_SDC" \
    "$TILE_SS_LIB" "$TILE_TT_LIB" "$TILE_FF_LIB"; do
  [ -f "$file" ] || { echo "FAIL: tile model corners input $file is missing"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt

# SESSIONS
# Hold at SS, setup at FF and both at TT, the cases that check-flat-timing leaves out.
# Each view is timed at its own corner. The model sessions take a minute and run
# first, so that a bad view fails before the flat sessions, which take about 11 minutes
# and 9 GB each and so run one after the other.
session() {
  view=$1
  corner=$2
  checks=$3
  case $corner in
    ss) lib=$TILE_SS_LIB ;;
    tt) lib=$TILE_TT_LIB ;;
    ff) lib=$TILE_FF_LIB ;;
  esac
  log=$out/${view}_$corner.log
  VIEW=$view CORNER=$corner CHECKS=$checks TILE_LIB=$lib OUT_DIR=$out \
    timeout "$TIMING_TIMEOUT" taskset -c "$TIMING_CPUS" \
    sta -no_init -no_splash -threads "$TIMING_THREADS" -exit scripts/tile_model_corners.tcl \
    > "$log" 2>&1
  grep -E '^(note|FAIL)' "$log"
  if ! grep -q "^tile model corners $view $corner session complete, 0 failures" "$log"; then
    echo "FAIL: the $view $corner session stopped early or failed, see $log"
    exit 1
  fi

  # OpenSTA links a cell that no Liberty file holds as an empty black box, and only warns.
  if grep -q '^Warning 198:' "$log"; then
    echo "FAIL: the $view $corner session linked cells without a model, see $log"
    exit 1
  fi
}

cases="ss:hold ff:setup tt:setup tt:hold"
for view in model flat; do
  session $view ss hold
  session $view ff setup
  session $view tt "setup hold"
done

# TABLE
# A class whose model slack is above its flat slack is marked optimistic, since a design
# timed with the view would then see more margin than the assembled design has.
for view in model flat; do
  for pair in $cases; do
    corner=${pair%:*}
    check=${pair#*:}
    file=$out/tile_pins_${view}_${corner}_$check.rpt
    if [ ! -f "$file" ]; then
      echo "FAIL: $file is missing"
      exit 1
    fi
    sed "s/^/$corner /" "$file"
  done > "$out/tile_pins_$view.rpt"
done

table=$out/tile_model_corners.rpt
awk -v cases="$cases" '
  FNR == 1 { view++ }
  NF < 8 || $4 !~ /^-?[0-9]+\.[0-9]$/ { print "FAIL: unparsed line in " FILENAME ": " $0; bad = 1; next }
  { key = $1 " " $3 " " $2 }
  view == 1 { model[key] = $4; order[++count] = key; rows[$1 " " $3]++ }
  view == 2 { flat[key] = $4; flat_count++ }
  END {
    printf "%-6s %-5s %-17s %9s %9s %10s\n", "corner", "check", "tile pin class", "model ps", "flat ps", "model-flat"
    for (i = 1; i <= count; i++) {
      key = order[i]
      if (!(key in flat)) { print "FAIL: no flat figure for " key; bad = 1; continue }
      split(key, part, " ")
      difference = model[key] - flat[key]
      note = difference > 0 ? "  optimistic" : ""
      printf "%-6s %-5s %-17s %9.1f %9.1f %+10.1f%s\n", part[1], part[2], part[3], model[key], flat[key], difference, note
      case_key = part[1] " " part[2]
      if (!(case_key in worst) || difference > worst[case_key]) {
        worst[case_key] = difference
        worst_class[case_key] = part[3]
      }
    }
    print ""
    total = split(cases, list, " ")
    for (i = 1; i <= total; i++) {
      split(list[i], part, ":")
      case_key = part[1] " " part[2]
      if (rows[case_key] != 6) { print "FAIL: " rows[case_key] + 0 " of 6 class figures from the model for " case_key; bad = 1 }
      if (case_key in worst) {
        printf "%s %s: largest model-flat %+.1f ps (%s)\n", part[1], part[2], worst[case_key], worst_class[case_key]
      }
    }
    if (count != 6 * total || flat_count != 6 * total) {
      print "FAIL: " count " model and " flat_count " flat class figures, " 6 * total " each expected"; bad = 1
    }
    exit bad
  }' "$out/tile_pins_model.rpt" "$out/tile_pins_flat.rpt" > "$table"
status=$?
sed 's/^/tile model corners: /; s/^tile model corners: FAIL/FAIL/' "$table"
exit $status
