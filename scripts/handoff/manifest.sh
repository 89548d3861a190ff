#!/bin/sh
set -eu

folder=$1
shift
manifest=$folder/MANIFEST.txt

fail() {
  echo "handoff: $*"
  rm -f "$manifest"
  exit 1
}

describe() {
  case $1 in
    cgra_tile/cgra_tile.gds)
      what="layout of the hardened tile (top cell cgra_tile), with the kit's standard cells merged in"
      writer="flow/tile/gds.py on the routed DEF, stage 11_gds (make tile-gds)" ;;
    cgra_tile/cgra_tile.lef)
      what="abstract of the tile: outline, signal pins on M3 and M4, supply pins on M6, obstructions on M1 to M6"
      writer="write_abstract_lef in flow/tile/12_abstract.tcl, SS session (make tile-abstract)" ;;
    cgra_tile/cgra_tile_ss.lib)
      what="timing model of the tile at SS (0.63 V, 100 C), library cgra_tile_ss"
      writer="write_timing_model in flow/tile/12_abstract.tcl, a session with SS alone (make tile-abstract)" ;;
    cgra_tile/cgra_tile_tt.lib)
      what="timing model of the tile at TT (0.70 V, 25 C), library cgra_tile_tt"
      writer="write_timing_model in flow/tile/12_abstract.tcl, a session with TT alone (make tile-abstract)" ;;
    cgra_tile/cgra_tile_ff.lib)
      what="timing model of the tile at FF (0.77 V, 0 C), library cgra_tile_ff"
      writer="write_timing_model in flow/tile/12_abstract.tcl, a session with FF alone (make tile-abstract)" ;;
    cgra_tile/cgra_tile.v)
      what="final netlist of the tile, without taps and fill"
      writer="write_verilog in flow/tile/11_final.tcl, stage 11_final (make tile-final)" ;;
    cgra_tile/cgra_tile.spef)
      what="parasitics of the routed tile, for SS, TT and FF alike (see Parasitics)"
      writer="extract_parasitics and write_spef in flow/tile/11_final.tcl, stage 11_final (make tile-final)" ;;
    cgra_tile/cgra_tile.func.sdc)
      what="tile constraints, functional mode, from constraints/cgra_tile.func.sdc"
      writer="scripts/handoff/write_sdc.tcl (make handoff)" ;;
    cgra_tile/cgra_tile.shift.sdc)
      what="tile constraints, scan shift mode, from constraints/cgra_tile.shift.sdc"
      writer="scripts/handoff/write_sdc.tcl (make handoff)" ;;
    cgra_top/cgra_top.gds)
      what="layout of the top (top cell cgra_top), with the tile's GDS and the kit's standard cells merged in"
      writer="flow/top/gds.py on the routed DEF, stage 10_gds (make top-gds)" ;;
    cgra_top/cgra_top.lef)
      what="abstract of the top: the L's bounding box as its size, obstructions on every layer over the L only (the notch is free), signal pins on M4 and M5, supply pins on M1, M2 and M8 where the grid meets the box and on the M9 straps where the bumps land"
      writer="write_abstract_lef in flow/top/10_final.tcl, stage 10_final (make top-final)" ;;
    cgra_top/cgra_top.v)
      what="final netlist of the top, 16 instances of cgra_tile, without taps, decaps and fill"
      writer="write_verilog in flow/top/10_final.tcl, stage 10_final (make top-final)" ;;
    cgra_top/cgra_top.spef)
      what="parasitics of the top's own nets up to the tile pins, for SS, TT and FF alike (see Parasitics)"
      writer="extract_parasitics and write_spef in flow/top/10_final.tcl, stage 10_final (make top-final)" ;;
    cgra_top/cgra_top.func.sdc)
      what="top constraints, functional mode, from constraints/cgra_top.func.sdc"
      writer="scripts/handoff/write_sdc.tcl (make handoff)" ;;
    cgra_top/cgra_top.shift.sdc)
      what="top constraints, scan shift mode, from constraints/cgra_top.shift.sdc"
      writer="scripts/handoff/write_sdc.tcl (make handoff)" ;;
    *)
      return 1 ;;
  esac

  # Release 1.1 is the RELU ECO on release 1.0's routed layout at both levels.
  if [ "${HANDOFF_RELEASE:-1.1}" = 1.1 ]; then
    case $1 in
      cgra_tile/cgra_tile.gds)
        writer="flow/tile/gds.py on the ECO tile's routed DEF, stage 11_gds of flow/relu/relu.mk (make relu-tile)" ;;
      cgra_tile/cgra_tile.lef)
        writer="write_abstract_lef in flow/relu/tile_views.tcl, SS session (make relu-tile); equal to release 1.0's" ;;
      cgra_tile/cgra_tile_*.lib)
        writer="flow/relu/tile_views.tcl, a session with one corner alone: check arcs from derated path searches (make relu-tile)" ;;
      cgra_tile/cgra_tile.v|cgra_tile/cgra_tile.spef)
        writer="flow/tile/11_final.tcl on the ECO tile (flow/relu/tile_eco.tcl, then the released repair stage), stage 11_final of flow/relu/relu.mk (make relu-tile-final)" ;;
      cgra_top/cgra_top.gds)
        writer="flow/top/gds.py on the ECO top's routed DEF with the ECO tile's GDS, stage 10_gds of flow/relu/relu.mk (make relu-top)" ;;
      cgra_top/cgra_top.lef|cgra_top/cgra_top.v|cgra_top/cgra_top.spef)
        writer="flow/top/10_final.tcl on the ECO top (flow/relu/top_eco.tcl), stage 10_final of flow/relu/relu.mk (make relu-top)" ;;
    esac
  fi
}

# DESIGN NAME IN EACH VIEW
check_design() {
  file=$1
  design=$(basename "$(dirname "$file")")
  case $file in
    *.lef) grep -q "^MACRO $design\$" "$file" ;;
    *.lib) head -1 "$file" | grep -q "^library (${design}_\(ss\|tt\|ff\)) {" ;;
    *.v) grep -q "^module $design " "$file" ;;
    *.spef) sed -n 2p "$file" | grep -q "^\*DESIGN \"$design\"" ;;
    *.sdc) grep -q "^current_design $design\$" "$file" ;;
    *.gds)
      tops=$(timeout 600 "$PYTHON_EXE" -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); print(" ".join(cell.name for cell in layout.top_cells()))' "$file") ||
        fail "KLayout could not read $file"
      [ "$tops" = "$design" ] ;;
    *) false ;;
  esac || fail "$file does not hold the design $design"
}

# ENTRIES
listed=""
for entry in "$@"; do
  name=${entry%%=*}
  [ -s "$folder/$name" ] || fail "$folder/$name is missing or empty"
  describe "$name" || fail "no description of $name in $0"
  check_design "$folder/$name"
  listed="$listed $name"
done

for file in $(cd "$folder" && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort); do
  case " $listed " in
    *" $file "*) ;;
    *) fail "$folder/$file is not a hand-off view; remove it" ;;
  esac
done

# MANIFEST
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  tree="with uncommitted changes"
else
  tree="clean"
fi

{
  echo "Medlar-CGRA hand-off views, release ${HANDOFF_RELEASE:-1.1}"
  echo
  echo "Collected by make handoff on $(date -u '+%Y-%m-%d %H:%M UTC') from commit $commit ($tree)."
  echo "make brings every source up to date with this checkout before it is collected, unless"
  echo "it was told to keep one as it stood (make -o), so each source is listed with its time."
  echo "Pins, budgets, power, clocks, resets and scan: Medlar-CGRA integration notes."
  echo
  echo "Parasitics"
  echo "  The kit's extraction rules (platforms/asap7/rcx_patterns.rules of OpenROAD-flow-scripts)"
  echo "  hold one model, so each level has one SPEF, which serves SS, TT and FF. The corners"
  echo "  differ only in the cells' Liberty. The SPEF is in ns and pF."
  echo
  echo "Constraints"
  echo "  Each SDC is the committed mode SDC as read on the final database with its clock tree"
  echo "  and parasitics, written back by write_sdc. Times are in ps and capacitances in fF."
  echo "  Port delays count from the register nearest the mean clock arrival (-reference_pin)."
  echo "  The reason for each exception is given in the committed SDC."
  echo
  echo "Open sign-off items at collection (signoff/pending)"
  if grep -q '[^[:space:]]' signoff/pending; then
    sed -n 's/^\([^ ]*\) .*/  \1/p' signoff/pending
  else
    echo "  none"
  fi
  echo
  echo "Files"
  for entry in "$@"; do
    name=${entry%%=*}
    source=${entry#*=}
    describe "$name"
    echo
    echo "$name"
    echo "  what:    $what"
    echo "  written: $writer"
    echo "  from:    $source, written $(date -u -r "$source" '+%Y-%m-%d %H:%M UTC')"
    echo "  size:    $(wc -c < "$folder/$name") bytes"
    echo "  sha256:  $(sha256sum "$folder/$name" | cut -d' ' -f1)"
  done
} > "$manifest.partial"
mv "$manifest.partial" "$manifest"
echo "handoff: $(echo "$listed" | wc -w) views and MANIFEST.txt in $folder"
