include = "signoff/l3_bank.limits.toml"
name = "l3_bank_800"
design = "designs/l3_bank_800.json"
patience = 3

[files]
synth = "build/l3_bank_eco/1_synth.v"
def = "build/l3_bank_800/6_final.def"
gds = "build/l3_bank_800/6_final.gds"

# The coupling cures are a second ECO on the late change's routed bank, and both are counted
# from the signed-off bank, whose outline and pins the slice places four times.
[frozen]
start = "build/l3_bank/6_final.def"
keep = ["pins", "outline"]
reason = "the late change and the coupling cures are ECOs on the signed-off bank, placed four times in the slice"

# bank ports, from the plan's partition budget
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
sdc = ["constraints/l3_bank.func.sdc"]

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

# At most 3% of the bank's 11,733 placed cells may change, the late change's 109 included. Cells
# whose connections alone change (spares) are counted by the ECO's own report.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized"
max = 351

# No cell of the signed-off bank moves.
[[goal]]
figure = "cells_moved"
max = 0
