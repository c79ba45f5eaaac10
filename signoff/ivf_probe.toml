include = "signoff/ivf_probe.limits.toml"
design = "designs/ivf_probe.json"

[files]
synth = "build/ivf_probe/1_synth.v"
odb = "build/ivf_probe/6_final.odb"
gds = "build/ivf_probe/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ivf_probe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivf_probe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
