include = ["signoff/ivf_engine.limits.toml", "signoff/ivf_engine_bumps.toml"]
design = "designs/ivf_engine.json"
patience = 4

[files]
synth = "build/ivf_engine/1_synth.v"
odb = "build/ivf_engine/6_final.odb"
gds = "build/ivf_engine/6_final.gds"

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

[[macro]]
name = "ivf_bank"
lef = "build/ivf_bank/ivf_bank.lef"
gds = "build/ivf_bank/6_final.gds"
lib = { slow = "build/ivf_bank/ivf_bank_ss.lib", typical = "build/ivf_bank/ivf_bank_tt.lib", fast = "build/ivf_bank/ivf_bank_ff.lib" }

[[macro]]
name = "ivf_probe"
lef = "build/ivf_probe/ivf_probe.lef"
gds = "build/ivf_probe/6_final.gds"
lib = { slow = "build/ivf_probe/ivf_probe_ss.lib", typical = "build/ivf_probe/ivf_probe_tt.lib", fast = "build/ivf_probe/ivf_probe_ff.lib" }

[[allow]]
what = "constant_output"
names = ["lf_data[7]", "lf_data[18]", "lf_data[19]", "lf_data[24]", "lf_data[25]", "lf_data[26]", "lf_data[27]", "lf_data[28]", "lf_data[29]", "lf_data[30]", "lf_data[31]", "lf_data[32]", "lf_data[33]", "lf_data[34]", "lf_data[35]", "lf_data[36]", "lf_data[37]", "lf_data[38]", "lf_data[39]", "lf_data[40]", "lf_data[41]", "lf_data[42]", "lf_data[43]", "lf_data[44]", "lf_data[45]", "lf_data[46]", "lf_data[47]", "lf_data[48]", "lf_data[49]", "lf_data[50]", "lf_data[51]", "lf_data[52]", "lf_data[53]", "lf_data[54]", "lf_data[55]", "lf_data[56]", "lf_data[57]", "lf_data[58]", "lf_data[59]", "lf_data[60]", "lf_data[61]", "lf_data[62]", "lf_data[63]"]
reason = "the list-fetch request (Interface, section List-fetch request) fixes bits 7, 19:18 and 63:24 of lf_data at 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is sampled on htrans[1] alone (Interface, section AHB-Lite registers), so SEQ and NONSEQ are served alike"

[[allow]]
what = "unread_input"
names = ["hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CTRL is the only writable register and holds bits 0 and 7:4 (Interface, section AHB-Lite registers); a write to a bit that reads 0 is ignored"

# CLOCK-DOMAIN CROSSINGS
# Every crossing between clk and hclk lies in the AHB slave and its crossing (Specification, section Clocking).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_reset_sync.meta_n", "u_reset_tree.u_reset_sync.sync_n"]
reason = "the core reset asserts asynchronously into its two-flop reset synchronizer only (Specification, section Resets)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_slave.u_reset_sync.meta_n", "u_ahb_slave.u_reset_sync.sync_n"]
reason = "the fabric reset asserts asynchronously into its own two-flop reset synchronizer only (Specification, section Resets)"

# The held address phase of design review C1 is cleared by hresetn itself: a synchronous clear of one flop, whose
# next value is low on both sides of the release edge because the bus is idle while hresetn rises. It is no
# synchronizer, so it is listed as other, and the bench's reset_fabric case checks the transfer taken in the
# release (Specification, section Top, AHB-Lite slave).
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.held_valid"]
reason = "the raw fabric reset clears the held address phase synchronously, and its input is low on both sides of the release edge since the bus is idle then (Specification, section Top, AHB-Lite slave; design review C1)"

[[crossing]]
scheme = "synchroniser"
from = ["req", "ack"]
reason = "the request and acknowledge of the AHB crossing each enter the other domain through a two-flop synchronizer (Specification, section Clocking)"

[[crossing]]
scheme = "synchroniser"
from = ["core_alive", "fabric_reset"]
reason = "each domain's reset state enters the other through a two-flop synchronizer (Specification, section Resets)"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_index", "req_wdata"]
reason = "the fabric holds the request's fields while req is high, and the core loads them only when its synchronized copy of req takes the request (Specification, section Clocking)"

[[crossing]]
scheme = "qualified"
from = ["ack_data"]
reason = "the core holds the read data while ack is high, and the fabric loads hrdata only when its synchronized copy of ack is seen (Specification, section Clocking)"

[[mode]]
name = "func"
sdc = ["constraints/ivf_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivf_engine_shift.sdc"]

[[timing.port]]
name = ["qry_*", "lf_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["idx_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["tbl0_*", "tbl1_*", "tbl2_*", "tbl3_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 5]
output_pct = [0, 5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
