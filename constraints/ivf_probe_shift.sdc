# SCAN SHIFT MODE
set clk_period 10000

# Only the scan enable is held. Test mode stays free because an ICG whose test enable is held high passes no
# clock edge in OpenSTA, which would leave every gated register untimed in shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ivf_probe.sdc]
