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

# The tile keeps 30% of the period on each side of a link hop, so the outside of every
# port, in the top's channel and the neighbor tile, takes the other 70%.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
