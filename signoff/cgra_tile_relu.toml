include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile_relu.json"

# Release 1.1: the RELU ECO on the released routed tile (flow/relu/tile_eco.tcl), with
# the released repair and final stages run on its result.
[files]
synth = "build/relu/cgra_tile/1_synth.v"
odb = "build/relu/cgra_tile/11_final.odb"
gds = "build/relu/cgra_tile/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.shift.sdc"]

# The ECO adds cells into free sites and routes again only the nets it touched, so no
# start cell moves and the pins and outline stay as released. Fill is removed and placed
# again around the new cells, which the check does not count as a change.
[frozen]
start = "build/cgra_tile/11_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released routed tile, whose pins and outline the top's layout depends on"

# ECO TARGETS
# The change itself is 23 cells (three flops, their three reset gates, the keep gate and
# 16 clamp gates on the result bits), and its repair may add as many again. Only new
# cells are legalized, so no start cell moves or is removed. Resizing is limited to Vt
# swaps on the paths through the clamp and the new scan links, within 1% of the tile's
# 32,409 cells. Nets routed again are the change's 42 nets, the repair's and the
# scan-enable nets that each repair stage of the flow routes again, within 1% of the
# tile's 32,326 nets.
[[goal]]
figure = "cells_added"
max = 46

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 324

[[goal]]
figure = "nets_rerouted"
max = 323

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

# MUTANTS
# The ECO changes the shifter, the context and the tile alone. The other modules are as
# released, and the release's own runs drew their mutants, so these runs draw from the
# changed modules only.
[[mutants.keep]]
module = "cgra_clock_gate"
reason = "unchanged since release 1.0, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "cgra_alu"
reason = "unchanged since release 1.0, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "cgra_crossbar"
reason = "unchanged since release 1.0, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "cgra_link_register"
reason = "unchanged since release 1.0, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "cgra_mac"
reason = "unchanged since release 1.0, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "cgra_memory"
reason = "unchanged since release 1.0, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "cgra_regfile"
reason = "unchanged since release 1.0, whose sign-off drew mutants from it"
