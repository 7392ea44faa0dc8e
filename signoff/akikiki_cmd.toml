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
# The layout uses run-time copies of the SRAM LEFs that add antenna gate areas to the input pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# No cell drives 0.04 ns into these pins; the SDC's 0.75 ns limit holds there instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM views give the address and mask pins a 0.04 ns transition limit that no standard cell meets"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# In shift mode scan_mode passes both reset pins straight through the synchronizers, so the
# tester holds them inactive while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizers; both resets are held inactive during shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "s_axi_aresetn"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through the two-flop synchronizer of their own domain"

# Every bus access completes with OKAY, so both response codes are constant
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register file answers every access with OKAY, unmapped addresses included"

# Registers are word-aligned
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits select nothing"

