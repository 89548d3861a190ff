include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile.json"

[files]
synth = "build/cgra_tile/1_synth.v"
odb = "build/cgra_tile/6_final.odb"
gds = "build/cgra_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
