# PARTITION GRID
# Rails on M1 and M2, straps on M5 and M6 every 5.4 um, and the M6 straps are
# the partition's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro, tied to the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
