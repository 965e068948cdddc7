include = "signoff/mpt.limits.toml"
design = "design.json"

[vars]
base = "build/flow/results/ihp-sg13g2/mpt/base"
results = "build/flow/results/ihp-sg13g2/mpt/eco3"
fill = "build/flow/results/ihp-sg13g2/mpt/fill"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$fill/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpt_shift.sdc"]

# Memories
# The covariance banks simulate the kit's core behind a model that stops the
# run on a same-row access of ports A and B, which the macro leaves undefined.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/bank_macro_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and are stitched into chains after global placement, and the RTL ties scan_out low until then"

# Unused write data
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "weights are 24 bits wide and no register field lies above bit 23, so write data bits 31 to 24 are ignored, as the interface specification states"

# Unused address bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and memory word is 32 bits wide and the interface specification ignores the two low address bits, so nothing reads them"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n is asserted and released through the clk domain's two-flop reset synchronizer, and presetn is asserted asynchronously and released through the pclk domain's"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset pin directly"

[[crossing]]
scheme = "synchroniser"
from = ["*host_request", "*host_acknowledge", "*core_up", "*core_idle"]
reason = "handshake request and acknowledge levels and the core status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*host_write", "*host_address", "*host_write_data", "*host_read_data_held", "*host_error"]
reason = "handshake payload, held stable while the request or the acknowledge is up and sampled only after that level is synchronized"

# Density rules, on the stream with filler
[decks]
density = true

# Layers
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
