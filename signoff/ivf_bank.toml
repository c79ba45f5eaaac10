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

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ivf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivf_bank_shift.sdc"]

[[timing.port]]
name = ["rst"]
input_pct = [0, 40]

[[timing.port]]
name = ["cmd_valid", "cmd_list", "cmd_slot", "cmd_port", "cmd_tag", "cmd_dist"]
input_pct = [0, 35]

[[timing.port]]
name = ["cmd_taken", "read_done", "read_done_slot"]
output_pct = [0, 55]

[[timing.port]]
name = ["wr_en", "wr_kind", "wr_addr", "wr_data"]
input_pct = [0, 40]

[[timing.port]]
name = ["stall"]
input_pct = [0, 25]

[[timing.port]]
name = ["out_valid", "out_last", "out_port", "out_tag", "out_dist", "out_data"]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
