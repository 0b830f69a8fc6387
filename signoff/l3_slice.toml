include = "signoff/l3_slice.limits.toml"
design = "designs/l3_slice.json"
patience = 4

[files]
synth = "build/l3_slice/1_synth.v"
def = "build/l3_slice/6_final.def"
gds = "build/l3_slice/6_final.gds"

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
