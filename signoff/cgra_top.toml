include = "signoff/cgra_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cgra_top/1_synth.v"
odb = "build/cgra_top/6_final.odb"
gds = "build/cgra_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_top.shift.sdc"]

[[macro]]
name = "cgra_tile"
lef = "build/cgra_tile/abstract/cgra_tile.lef"
gds = "build/cgra_tile/6_final.gds"
lib = { slow = "build/cgra_tile/abstract/cgra_tile_ss.lib", typical = "build/cgra_tile/abstract/cgra_tile_tt.lib", fast = "build/cgra_tile/abstract/cgra_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[fault]]
patch = "tests/faults/link_valid_reset.patch"
command = "scripts/reset_xcheck.sh"
says = "XCHECK FAIL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the top's scan flops and each chain's first tile, open while the clock is low"
