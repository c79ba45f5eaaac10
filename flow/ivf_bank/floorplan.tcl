# OUTLINE
# The outline is fixed at 178.1 x 170.2 um. Ten macros (14,348 um2) and about
# 2,200 um2 of cells, taps and repair fill 56% of this core.
set core_width 175.9
set core_height 168.0
set core_margin 1.08

# KEEP-OUTS
# The wider keep-out is on the pin side, where 500 M4 pins need room to escape.
set macro_halo_x 2.16
set macro_halo_y 1.08
