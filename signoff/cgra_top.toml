include = "signoff/cgra_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cgra_top/1_synth.v"
odb = "build/cgra_top/10_final.odb"
gds = "build/cgra_top/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_top.shift.sdc"]

[[macro]]
name = "cgra_tile"
lef = "build/cgra_tile/abstract/cgra_tile.lef"
gds = "build/cgra_tile/11_final.gds"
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

# CLOCK CROSSINGS
# The register port crosses between cfg_clk and core_clk by a four-phase handshake
# (Medlar-CGRA interface, Register port).
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cfg.request_flag", "u_csr_core.ack_flag"]
reason = "request and acknowledge flags of the register port's handshake, each taken by a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
reason = "the core reset, synchronized in core_clk, is synchronized again into cfg_clk so that the register port sees the core side in reset"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cfg.request_addr", "u_csr_cfg.request_wdata", "u_csr_cfg.request_we"]
reason = "request fields are loaded before the request flag rises and held until the acknowledge returns, and the core side reads them only after the synchronized flag"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.ack_rdata"]
to = ["u_csr_cfg.csr_rdata"]
reason = "read data is loaded before the acknowledge flag rises and held until the request falls, and the cfg side takes it only after the synchronized acknowledge"
