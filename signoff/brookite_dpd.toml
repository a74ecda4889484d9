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
# the tiles' chains and lockup latches. The stitching rewires the tiles'
# scan inputs, which scan_en = 0 leaves unused, so they are held too.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "brookite_tile/scan_in[0]" = 0, "brookite_tile/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run after synthesis, in the flow"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a scan chain changes clock branch"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "writes ignore wstrb and the prot fields, and the 32-bit registers are decoded by word, without the two byte-address bits"

# In test mode the reset synchronizers are bypassed and the tester drives
# rst_n at the shift rate, so the raw reset reaches every register.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronizers; rst_n is bounded by one shift period in the shift SDC"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_reset_sync.first_stage", "u_cfg_reset_sync.second_stage", "u_clk_reset_sync.first_stage", "u_clk_reset_sync.second_stage"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each clock domain"
