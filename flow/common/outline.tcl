# Outline of the recorder, from the measured areas (doc/floorplan.rst)

# Tiles at 58% of their core, 341 rows high, leaving a 16.2 um strip above them
set tile_rows 341
set tile_utilization 0.58

# Top die of 599.99 x 119.88 um (5:1), core inset by two rows. At 552 x 110
# the writer spread along the strip and the global route overflowed there
# (runs/012-top-route.rst), so the hub and the strip were widened.
set top_rows 440
set top_sites 11091
set core_margin 0.54

# Channels between neighbouring tiles and between the tiles and the hub
set channel 4.0

# Logic column between the two SRAMs of each face-to-face pair
set store_column 18.0

# Keep-out around every macro
set macro_halo 2.0
