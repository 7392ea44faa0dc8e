# Akikiki-CMD revision A1: metal-only change of A0 through spare cells
include = "signoff/akikiki_cmd.limits.toml"
name = "akikiki_cmd_a1"
design = "build/a1/design.json"
patience = 4

related_clocks = [["clk_core", "s_axi_aclk"]]

[files]
# A0's synthesized netlist with A1's changes made as the layout stages make them (make a1_reference)
synth = "build/a1/reference/akikiki_cmd.v"
def = "build/a1/final/akikiki_cmd.def"
gds = "build/a1/final/akikiki_cmd.gds"

# A1 keeps every cell, the clock tree and all layers through li1 of A0
[frozen]
start = "build/flow/final/akikiki_cmd.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
reason = "revision A1 changes met1 and above only, using spare cells placed in A0"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM views give the address and mask pins a 0.04 ns transition limit that no standard cell meets"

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
