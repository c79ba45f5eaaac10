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

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ivf_probe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivf_probe_shift.sdc"]

[[timing.port]]
name = ["rst", "queue_room", "slot_free"]
input_pct = [0, 40]

[[timing.port]]
name = ["enable"]
input_pct = [0, 50]

[[timing.port]]
name = ["qry_valid"]
input_pct = [0, 51]

[[timing.port]]
name = ["qry_data", "qry_tag", "qry_ready"]
input_pct = [0, 46]
output_pct = [0, 46]

[[timing.port]]
name = ["idx_valid"]
input_pct = [0, 56]

[[timing.port]]
name = ["idx_data", "idx_addr", "idx_ready"]
input_pct = [0, 51]
output_pct = [0, 51]

[[timing.port]]
name = ["res_valid", "res_list", "res_dist", "res_tag", "res_slot", "busy", "query_beat", "index_beat"]
output_pct = [0, 55]

[[timing.port]]
name = ["wr_en", "wr_kind", "wr_addr", "wr_data"]
output_pct = [0, 45]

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

[[allow]]
what = "unread_input"
names = ["idx_addr[12]", "idx_addr[13]"]
reason = "the index address map (Interface, section Index address map) names no use of bits 12 and 13, which are ignored"
