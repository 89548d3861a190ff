#!/bin/sh
set -eu

top_db=${1:-build/cgra_top/10_final.odb}
tile_db=${2:-build/cgra_tile/11_final.odb}
top_report=${3:-build/cgra_top/reports/6_place_scan.rpt}
tile_report=${4:-build/cgra_tile/reports/7_stitch.rpt}
out=${5:-build/checks/scan_top}
mkdir -p "$out"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for file in "$top_db" "$tile_db" "$top_report" "$tile_report" tests/cases/icg_model.v tests/cases/scan_shift_top_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# NETLISTS
write_netlist() {
  rm -f "$out/$1.v"
  cat > "$out/$1.tcl" <<TCL
read_db $2
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$1.v
TCL
  timeout 600 openroad -no_init -no_splash -threads 1 -exit "$out/$1.tcl" > "$out/$1.log" 2>&1 ||
    { tail "$out/$1.log"; fail "no $1 netlist from $2"; }
}
write_netlist top "$top_db"
write_netlist tile "$tile_db"
for file in "$out/top.v" "$out/tile.v"; do
  [ -s "$file" ] || fail "$file is empty"
done

[ "$(grep -c '^module ' "$out/top.v")" -eq 1 ] || fail "the top netlist defines more than cgra_top"
grep -q '^module cgra_tile' "$out/tile.v" || fail "no module cgra_tile in $tile_db"
[ "$(grep -c '^ *cgra_tile u_tile_x' "$out/top.v")" -eq 16 ] || fail "the top does not place 16 tiles"

# CELL MODELS
# The integrated clock gate has no Liberty function, so its model comes from tests/cases.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
{
  for vt in L SL R; do
    case $vt in L) name=LVT ;; SL) name=SLVT ;; R) name=RVT ;; esac
    for group in AO OA SIMPLE; do
      echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib_dir/asap7sc7p5t_${group}_${name}_TT_nldm_211120.lib.gz"
    done
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib_dir/asap7sc7p5t_INVBUF_${name}_TT_nldm_220122.lib.gz"
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib_dir/asap7sc7p5t_SEQ_${name}_TT_nldm_220123.lib"
  done
  echo "delete ICG*"
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
TMPDIR=/tmp timeout 600 yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || { tail "$out/cells.log"; fail "no cell models"; }

# CHAIN LENGTHS
# Chain c runs through the four chains of each of its two tiles and then through the
# top's own flops. The tiles' lockup latches add no shift cycle, and the top has none.
tile_total=$(sed -n 's/^chain [0-3]: \([0-9]*\) flops.*/\1/p' "$tile_report" | awk '{ sum += $1; n++ } END { if (n == 4) print sum }')
[ -n "$tile_total" ] || fail "$tile_report does not give four tile chains"
lengths=$(sed -n 's/^chain \([0-7]\): u_tile_[^,]*, u_tile_[^,]*, *\([0-9]*\) top flops,.*/\1 \2/p' "$top_report" |
  awk -v tile="$tile_total" '{ printf "+length%d=%d ", $1, $2 + 2 * tile }')
chain8=$(sed -n 's/^chain 8: *\([0-9]*\) cfg_clk flops.*/+length8=\1/p' "$top_report")
[ "$(echo "$lengths" | wc -w)" -eq 8 ] && [ -n "$chain8" ] || fail "$top_report does not give nine chains"
lengths="$lengths$chain8"
echo "tile chains $tile_total flops, expected $lengths" > "$out/lengths.txt"

top_latches=$(grep -c '^ *DLL[A-Za-z0-9_]* ' "$out/top.v" || true)
tile_latches=$(grep -c '^ *DLL[A-Za-z0-9_]* scan_lockup_[0-3] ' "$out/tile.v" || true)
[ "$top_latches" -eq 0 ] && [ "$tile_latches" -eq 4 ] ||
  fail "lockup latches: $top_latches in the top, $tile_latches in the tile"

# BUILD
# Icarus takes about 100 s for 1,200 shift cycles of one tile, so the top runs in
# Verilator. Verilator flattens a design, and a flat model of all 16 tiles was still in
# its front end after 14 minutes, so the tile is verilated once as a hierarchical block.
# The C++ is built without optimization, since the run itself takes about a minute, and
# by one job, because two jobs linked the top before the tile's library was archived.
printf '`verilator_config\nhier_block -module "cgra_tile"\n' > "$out/hierarchy.vlt"
rm -rf "$out/obj"
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --hierarchical --threads 1 -j 1 --top-module scan_shift_top_tb --Mdir "$out/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "$out/hierarchy.vlt" \
  "$out/cells.v" tests/cases/icg_model.v "$out/tile.v" "$out/top.v" tests/cases/scan_shift_top_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"; fail "build failed"; }

# SIMULATION
# shellcheck disable=SC2086
timeout 600 "$out/obj/Vscan_shift_top_tb" $lengths > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; fail "simulation stopped"; }
grep SCAN "$out/run.log" || fail "no result in $out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
