#!/bin/sh
# Shifts a pseudo-random stream through every scan chain of a tile database in Icarus,
# with cell models made from the kit's Liberty, and fails unless each chain returns it
# after exactly the number of flops that the stitching stage reported.
set -eu

db=${1:-build/cgra_tile/7_stitch.odb}
report=${2:-build/cgra_tile/reports/7_stitch.rpt}
out=${3:-build/checks/scan_shift_tile}
mkdir -p "$out"

for file in "$db" "$report"; do
  [ -f "$file" ] || { echo "SCAN FAIL: missing $file"; exit 1; }
done

# NETLIST
cat > "$out/netlist.tcl" <<TCL
read_db $db
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v
TCL
openroad -no_init -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail "$out/netlist.log"; exit 1; }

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
TMPDIR=/tmp yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || { tail "$out/cells.log"; exit 1; }

# SIMULATION
lengths=$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' "$report")
[ -n "$lengths" ] || { echo "SCAN FAIL: no chain lengths in $report"; exit 1; }
iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tile_tb \
  "$out/cells.v" tests/cases/icg_model.v "$out/netlist.v" tests/cases/scan_shift_tile_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
# shellcheck disable=SC2086
timeout 1200 vvp -n "$out/scan.vvp" $lengths > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; exit 1; }
grep SCAN "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
