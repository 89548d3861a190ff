#!/bin/sh
# Runs the four-state reset check in Icarus and fails unless it prints XCHECK PASS.
set -eu

out=${1:-build/checks/reset_xcheck}
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  tests/cases/icg_model.v rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv tests/cases/reset_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; exit 1; }
grep XCHECK "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
