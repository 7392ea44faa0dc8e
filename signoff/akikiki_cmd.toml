# Akikiki-CMD revision A0, flat block
include = "signoff/akikiki_cmd.limits.toml"
design = "design.json"
patience = 4

# clk_core and s_axi_aclk come from one converter clock, s_axi_aclk rising on every other clk_core edge
related_clocks = [["clk_core", "s_axi_aclk"]]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final/akikiki_cmd.def"
gds = "build/flow/final/akikiki_cmd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM models in the kit print every access; ours are quiet and behave alike.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "s_axi_aresetn"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through the two-flop synchronizer of their own domain"
