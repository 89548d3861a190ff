#!/bin/sh
set -u

# INPUTS
for file in "$TILE_NETLIST" "$TILE_SPEF" "$TILE_SDC" "$TOP_NETLIST" "$TOP_SPEF" "$TOP_SDC" "$TILE_LIB"; do
  [ -f "$file" ] || { echo "FAIL: clock skew input $file is missing"; exit 1; }
done

out=${CLOCK_SKEW_OUT:-build/checks/clock_skew}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.rpt

# SESSIONS
# The flat session takes far longer than the other two, which run one after the other beside it.
run_level() {
  LEVEL=$1 OUT_DIR=$out timeout "$TIMING_TIMEOUT" taskset -c "$TIMING_CPUS" \
    sta -no_init -no_splash -threads "$TIMING_THREADS" -exit scripts/clock_skew.tcl > "$out/$1.log" 2>&1
}
run_level flat &
run_level tile
run_level top
wait

# REPORT
report=$out/clock_skew.rpt
{
  echo "Clock arrivals at SS in ps: late rise arrival from the clock port, with the SDC's derate."
  echo "No limit is applied, because the specification sets none for these spreads."
  echo "The flat rows read the top's SPEF and each tile's SPEF by instance, as flat timing does."
  echo "The top rows read the tiles by their Liberty model."
  for level in tile top flat; do
    echo
    cat "$out/$level.txt" 2>/dev/null
    grep '^FAIL' "$out/$level.log"
    grep -q "^clock skew $level session complete" "$out/$level.log" ||
      echo "FAIL: the $level session stopped early, see $out/$level.log"
    # OpenSTA links a cell that no Liberty file holds as an empty black box, and only warns.
    ! grep -q '^Warning 198:' "$out/$level.log" ||
      echo "FAIL: the $level session linked cells without a model, see $out/$level.log"
  done
} > "$report"
cat "$report"
if grep -q '^FAIL' "$report"; then
  exit 1
fi
echo "PASS: clock skew figures recorded in $report"
