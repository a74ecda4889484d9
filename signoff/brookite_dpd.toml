include = "signoff/brookite_dpd.limits.toml"
design = "designs/brookite_dpd.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 4

[files]
synth = "build/brookite_dpd/1_synth.v"
odb = "build/brookite_dpd/6_final.odb"
gds = "build/brookite_dpd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brookite_dpd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brookite_dpd.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "brookite_tile"
lef = "build/brookite_tile/views/brookite_tile.lef"
gds = "build/brookite_tile/6_final.gds"
lib = { slow = "build/brookite_tile/views/brookite_tile_slow.lib", typical = "build/brookite_tile/views/brookite_tile_typ.lib", fast = "build/brookite_tile/views/brookite_tile_fast.lib" }

# The scan ports carry nothing in functional mode and get the capture
# port's budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# budgets in shift mode follow the functional ones
[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# scan flops replace the RTL's flops and are stitched after placement, with
# the tiles' chains and lockup latches
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run after synthesis, in the flow"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a scan chain changes clock branch"
