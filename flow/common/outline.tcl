# Outline of the recorder, from the measured areas (doc/floorplan.rst)

# Tiles at 58% of their core, 326 rows high, leaving a 16.2 um strip above them
set tile_rows 326
set tile_utilization 0.58

# Top die of 552.15 x 110.43 um (5:1, 60,974 um2), core inset by two rows
set top_rows 405
set top_sites 10205
set core_margin 0.54

# Channels between neighbouring tiles and between the tiles and the hub
set channel 2.0

# Logic column between the two SRAMs of each face-to-face pair
set store_column 10.0

# Keep-out around every macro
set macro_halo 2.0
