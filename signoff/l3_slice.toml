include = "signoff/l3_slice.limits.toml"
design = "designs/l3_slice.json"
patience = 4

[files]
synth = "build/l3_slice/1_synth.v"
def = "build/l3_slice/6_final.def"
gds = "build/l3_slice/6_final.gds"

# scan ports, the project's own budget (the specification gives none)
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "miss_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/l3_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l3_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "l3_bank"
lef = "build/l3_bank/views/l3_bank.lef"
gds = "build/l3_bank/6_final.gds"
lib = { slow = "build/l3_bank/views/l3_bank_slow.lib", typical = "build/l3_bank/views/l3_bank_typical.lib", fast = "build/l3_bank/views/l3_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
