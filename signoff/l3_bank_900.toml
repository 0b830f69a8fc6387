include = "signoff/l3_bank_900.limits.toml"
design = "designs/l3_bank_900.json"
patience = 3

# The grade implements the production function, the frozen RTL with the second promotion rule,
# from the patched sources that the ECO builds, as a new layout of the bank.
[files]
synth = "build/grade_900/l3_bank/1_synth.v"
def = "build/grade_900/l3_bank/6_final.def"
gds = "build/grade_900/l3_bank/6_final.gds"

# bank ports, from the partition budget at 900 MHz
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan shift keeps the functional budgets at its slower clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/l3_bank_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l3_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/sram/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The bank bench's random spine traffic at full rate, with lookups, installs, evicts and reads
# in every set, stands for the bank's workload.
[power]
workload = "test=traffic"
