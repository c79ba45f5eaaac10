# OUTLINE
# The probe column on the west, two bank columns, and the east strip. The
# banks stand flush with the north and south core edges, so the band between
# them is what the die height leaves. Channels between partitions stay plain.
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_bank] getWidth]]
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_bank] getHeight]]
set probe_width [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_probe] getWidth]]
set probe_height [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_probe] getHeight]]

# KEEP-OUTS
# The keep-out beside each block is as wide as the channels between blocks,
# so those channels keep no rows.
set macro_halo_x 5.4
set macro_halo_y 1.08

set channel $macro_halo_x
set strip_width 50.0
set core_margin 1.08
set core_width [expr {$probe_width + 2 * $bank_width + 2 * $channel + $strip_width}]
set core_height [expr {450.0 - 2 * $core_margin}]
