yosys -import

set top $::env(LEVEL)
set out $::env(OUT)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# Flops, ties and the clock gate come from RVT, and ABC may also take the other flavours listed.
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}
foreach block_ports [split [string trim [expr {[info exists ::env(BLOCK_PORTS)] ? $::env(BLOCK_PORTS) : ""}]]] {
  read_verilog -lib $block_ports
}

# Scan flops are added by the scan swap, and flops with a Q output have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set parameters {}
foreach parameter [split [string trim [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]]] {
  lappend parameters -G $parameter
}
read_slang --threads 1 --ignore-assertions --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# KEPT DUPLICATES
# Registers marked keep in the RTL are copies placed near their own loads (reset copies, read selects, stall copies),
# so opt_merge must not join them. The mark is moved from the wire to the flop behind it: on the wire it stops no
# merge, and it would keep the inverted output of the mapped flop as a net that ABC cannot fold into the logic.
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i
setattr -unset keep w:*

# Nets marked ready_term are terms formed from flops for each value of a late input, and stay nets, so that ABC keeps
# the late input as the last select behind them instead of merging it into their logic.
setattr -set keep 1 w:* a:ready_term %i

# REQUEST QUEUE
# The queue is mapped one entry at a time, because the memory pass of synth
# would join its 32 entries into wider words and the flops would no longer
# carry the RTL's register names.
if {$top eq "ivf_engine"} {
  memory -nowiden
}

# GENERIC SYNTHESIS
# Carries use a Kogge-Stone prefix tree, since the default ripple carry of a
# 34-bit sum alone takes more than a clock period at the slow corner.
# State machines keep the RTL's encoding, so their registers pair by name with the RTL's.
synth -top $top -flatten -booth -nofsm -run :fine
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# CLOCK GATES
# SE is tied low here and moved to test_mode by the scan swap.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# REGISTER NAMES
# Flops are named after the wires they drive, so equivalence can match them by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLOP MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC MAPPING
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
setundef -zero
abc -D 909 -constr $constraints {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -o $out/reports/1_synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $cell_libs {
  lappend stat_libs -liberty $lib
}
foreach macro $::env(MACROS) {
  lappend stat_libs -liberty $platform/lib/NLDM/$macro.lib
}
tee -o $out/reports/1_synth_cells.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
