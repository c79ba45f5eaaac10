# OUTLINE
# The outline is fixed at 101.5 x 222.3 um. Six macros (6,671 um2) and the
# cells, taps and repair of run P7 filled 59.2% of a 94 um core, which is 56%
# of this one. The macro columns are 210 um tall.
set core_width 99.4
set core_height 220.0
set core_margin 1.08

# KEEP-OUTS
set macro_halo_x 2.16
set macro_halo_y 1.08
