# OUTLINE
# The west strip of port buffers, the probe column, two bank columns, and the
# east strip. The banks stand flush with the north and south core edges, so
# the band between them is what the die height leaves. Channels between
# partitions stay plain.
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_bank] getWidth]]
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_bank] getHeight]]
set probe_width [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_probe] getWidth]]
set probe_height [ord::dbu_to_microns [[[ord::get_db] findMaster ivf_probe] getHeight]]

# KEEP-OUTS
# The keep-out beside each block is as wide as the channels between blocks,
# so those channels keep no rows.
set macro_halo_x 5.4
set macro_halo_y 1.08

# The west strip holds one buffer for each query and index port, between its
# pin and the probe pin that it feeds. Its 30 sites take a tap at each end and
# five buffers, where a row has to take fewer than one port.
set channel $macro_halo_x
set west_strip 1.62
set strip_width [expr {50.0 - $west_strip}]
set core_margin 1.08
set core_width [expr {$west_strip + $probe_width + 2 * $bank_width + 2 * $channel + $strip_width}]
set core_height [expr {450.0 - 2 * $core_margin}]
