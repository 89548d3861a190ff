#!/bin/sh
# Runs the four-state reset check in Icarus for each reset alone and both together, and
# fails unless every case prints XCHECK PASS.
set -eu

out=${1:-${CHECKS_DIR:-build/checks}/reset_xcheck}
rtl=${2:-rtl}
mkdir -p "$out"

# Icarus can't parse the RTL's concurrent assertions, which are simulation checks kept
# out of synthesis, so the RTL is read as synthesis reads it.
iverilog -g2012 -DSYNTHESIS -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  tests/cases/icg_model.v "$rtl"/common/*.sv "$rtl"/tile/*.sv "$rtl"/top/*.sv tests/cases/reset_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

status=0
for resets in core cfg both; do
  log="$out/run_$resets.log"
  timeout 600 vvp -n "$out/xcheck.vvp" "+resets=$resets" > "$log" 2>&1 || { tail -20 "$log"; status=1; continue; }
  grep XCHECK "$log" || true
  grep -q "^XCHECK PASS ($resets)" "$log" || status=1
done
exit $status
