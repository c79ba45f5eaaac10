include = "signoff/ivf_bank.limits.toml"
design = "designs/ivf_bank.json"

[files]
synth = "build/ivf_bank/1_synth.v"
odb = "build/ivf_bank/6_final.odb"
gds = "build/ivf_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ivf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivf_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
