include = "signoff/core.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/core/synth/core.v"
def = "build/flow/core/eco.def"
gds = "build/flow/core/eco.gds"

# macros of the new memory release
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification's port table leaves out
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# chain 15 runs on ring_clk, the others on clk
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 25.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

# functional ports keep their budgets in shift
[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "redirect_*"
modes = ["shift"]
output_ns = [0.0, 3.1]
load_ff = 10

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10

# scan is added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the sixteen chains are stitched by location after global placement"

# decks: the kit's extra rules are left out, as for any block of this size
[decks]
extra_rules = false

# crossings between clk and ring_clk, and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchronizers u_core_reset and u_ring_reset; each clears only flops of its own clock, and the other domain sees its assertion only as data through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so scan drives the resets straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_packet.request"]
gated_by = ["u_ring_reset.stage2"]
reason = "request of the ring-to-core handshake, cleared by the ring reset that drives it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.acknowledge"]
gated_by = ["u_core_reset.stage2"]
reason = "acknowledge of the handshake, cleared by the core reset that drives it"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset is the D of u_core_up_sync, a two-flop synchronizer in ring_clk that only the ring reset clears, so the ring side sees the core reset's assertion and release as data; each handshake synchronizer is cleared only by the reset of the clock that samples it, and the ring reset reaches the clk side only as the fall of request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_packet.request_write", "u_ring.u_packet.request_address", "u_ring.u_packet.request_data"]
reason = "request fields held in ring_clk registers until the acknowledge returns; the core side takes them only when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.acknowledge_ok", "u_ring.u_registers.acknowledge_data"]
reason = "response fields held in clk registers until the request drops (acknowledge_ok also falls after a clk reset while acknowledge is low); the ring side takes them only when its synchronized acknowledge rises"
