# OUTLINE
# Six macros (6,671 um2) and about 4,900 um2 of cells after scan and repair
# fill 56% of this core. The macro columns are 210 um tall.
set core_width 94.0
set core_height 220.0
set core_margin 1.08

# KEEP-OUTS
set macro_halo_x 2.16
set macro_halo_y 1.08
