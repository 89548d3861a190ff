include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile.json"

[files]
synth = "build/cgra_tile/1_synth.v"
odb = "build/cgra_tile/11_final.odb"
gds = "build/cgra_tile/11_final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch (DLLx1, transparent while the clock is low) before its scan_out, so that the next tile's first flop can't take the data at the same edge"

# The tile keeps 30% of the period on each side of a link hop, so the outside of every
# port, in the top's channel and the neighbor tile, takes the other 70%.
# scan_out leaves a lockup latch half a period after the edge, so its outside share is
# taken from the second half of the period.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.353]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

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
