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

# IR drop
# The slice is fed at its bump sites, 16 um bumps on a 50 um pitch for each rail, each on the
# M9 strap of its rail under the bump: VSS straps stand at x = 6.0 + 25k um and VDD straps at
# 18.5 + 25k um, and the two rails' rows of bumps are staggered by 25 um.
[power]
# The bank's timing view carries no power, so each bank counts as its macros: eight data macros
# at 5 mW and the check and tag macros at 3 mW (49 mW, the plan's estimate for IR analysis).
macro_mw.l3_bank = 49.0
sources.VDD = [
  ["M9", 43.5, 38.52], ["M9", 93.5, 38.52], ["M9", 143.5, 38.52], ["M9", 193.5, 38.52], ["M9", 243.5, 38.52], ["M9", 293.5, 38.52],
  ["M9", 43.5, 88.52], ["M9", 93.5, 88.52], ["M9", 143.5, 88.52], ["M9", 193.5, 88.52], ["M9", 243.5, 88.52], ["M9", 293.5, 88.52],
  ["M9", 43.5, 138.52], ["M9", 93.5, 138.52], ["M9", 143.5, 138.52], ["M9", 193.5, 138.52], ["M9", 243.5, 138.52], ["M9", 293.5, 138.52],
  ["M9", 43.5, 188.52], ["M9", 93.5, 188.52], ["M9", 143.5, 188.52], ["M9", 193.5, 188.52], ["M9", 243.5, 188.52], ["M9", 293.5, 188.52],
  ["M9", 43.5, 238.52], ["M9", 93.5, 238.52], ["M9", 143.5, 238.52], ["M9", 193.5, 238.52], ["M9", 243.5, 238.52], ["M9", 293.5, 238.52],
  ["M9", 43.5, 288.52], ["M9", 93.5, 288.52], ["M9", 143.5, 288.52], ["M9", 193.5, 288.52], ["M9", 243.5, 288.52], ["M9", 293.5, 288.52],
  ["M9", 43.5, 338.52], ["M9", 93.5, 338.52], ["M9", 143.5, 338.52], ["M9", 193.5, 338.52], ["M9", 243.5, 338.52], ["M9", 293.5, 338.52],
  ["M9", 43.5, 388.52], ["M9", 93.5, 388.52], ["M9", 143.5, 388.52], ["M9", 193.5, 388.52], ["M9", 243.5, 388.52], ["M9", 293.5, 388.52],
  ["M9", 43.5, 438.52], ["M9", 93.5, 438.52], ["M9", 143.5, 438.52], ["M9", 193.5, 438.52], ["M9", 243.5, 438.52], ["M9", 293.5, 438.52],
  ["M9", 43.5, 488.52], ["M9", 93.5, 488.52], ["M9", 143.5, 488.52], ["M9", 193.5, 488.52], ["M9", 243.5, 488.52], ["M9", 293.5, 488.52],
]
sources.VSS = [
  ["M9", 31.0, 13.52], ["M9", 81.0, 13.52], ["M9", 131.0, 13.52], ["M9", 181.0, 13.52], ["M9", 231.0, 13.52], ["M9", 281.0, 13.52],
  ["M9", 31.0, 63.52], ["M9", 81.0, 63.52], ["M9", 131.0, 63.52], ["M9", 181.0, 63.52], ["M9", 231.0, 63.52], ["M9", 281.0, 63.52],
  ["M9", 31.0, 113.52], ["M9", 81.0, 113.52], ["M9", 131.0, 113.52], ["M9", 181.0, 113.52], ["M9", 231.0, 113.52], ["M9", 281.0, 113.52],
  ["M9", 31.0, 163.52], ["M9", 81.0, 163.52], ["M9", 131.0, 163.52], ["M9", 181.0, 163.52], ["M9", 231.0, 163.52], ["M9", 281.0, 163.52],
  ["M9", 31.0, 213.52], ["M9", 81.0, 213.52], ["M9", 131.0, 213.52], ["M9", 181.0, 213.52], ["M9", 231.0, 213.52], ["M9", 281.0, 213.52],
  ["M9", 31.0, 263.52], ["M9", 81.0, 263.52], ["M9", 131.0, 263.52], ["M9", 181.0, 263.52], ["M9", 231.0, 263.52], ["M9", 281.0, 263.52],
  ["M9", 31.0, 313.52], ["M9", 81.0, 313.52], ["M9", 131.0, 313.52], ["M9", 181.0, 313.52], ["M9", 231.0, 313.52], ["M9", 281.0, 313.52],
  ["M9", 31.0, 363.52], ["M9", 81.0, 363.52], ["M9", 131.0, 363.52], ["M9", 181.0, 363.52], ["M9", 231.0, 363.52], ["M9", 281.0, 363.52],
  ["M9", 31.0, 413.52], ["M9", 81.0, 413.52], ["M9", 131.0, 413.52], ["M9", 181.0, 413.52], ["M9", 231.0, 413.52], ["M9", 281.0, 413.52],
  ["M9", 31.0, 463.52], ["M9", 81.0, 463.52], ["M9", 131.0, 463.52], ["M9", 181.0, 463.52], ["M9", 231.0, 463.52], ["M9", 281.0, 463.52],
  ["M9", 31.0, 513.52], ["M9", 81.0, 513.52], ["M9", 131.0, 513.52], ["M9", 181.0, 513.52], ["M9", 231.0, 513.52], ["M9", 281.0, 513.52],
]
