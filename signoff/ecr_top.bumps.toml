# Bump feed points of the top grid, written by scripts/bump_sources.py
# from build/ecr_top/floorplan.def: a 50 um checkerboard of VDD and VSS bumps,
# three points on each M9 strap under a 16 um pad
[power]
sources.VDD = [["M9", 23.040, 18.000], ["M9", 23.040, 25.000], ["M9", 23.040, 32.000], ["M9", 73.040, 68.000], ["M9", 73.040, 75.000], ["M9", 73.040, 82.000], ["M9", 123.040, 18.000], ["M9", 123.040, 25.000], ["M9", 123.040, 32.000], ["M9", 173.040, 68.000], ["M9", 173.040, 75.000], ["M9", 173.040, 82.000], ["M9", 223.040, 18.000], ["M9", 223.040, 25.000], ["M9", 223.040, 32.000], ["M9", 273.040, 68.000], ["M9", 273.040, 75.000], ["M9", 273.040, 82.000], ["M9", 323.040, 18.000], ["M9", 323.040, 25.000], ["M9", 323.040, 32.000], ["M9", 373.040, 68.000], ["M9", 373.040, 75.000], ["M9", 373.040, 82.000], ["M9", 423.040, 18.000], ["M9", 423.040, 25.000], ["M9", 423.040, 32.000], ["M9", 473.040, 68.000], ["M9", 473.040, 75.000], ["M9", 473.040, 82.000], ["M9", 523.040, 18.000], ["M9", 523.040, 25.000], ["M9", 523.040, 32.000], ["M9", 573.040, 68.000], ["M9", 573.040, 75.000], ["M9", 573.040, 82.000]]
sources.VSS = [["M9", 17.040, 68.000], ["M9", 17.040, 75.000], ["M9", 17.040, 82.000], ["M9", 29.540, 68.000], ["M9", 29.540, 75.000], ["M9", 29.540, 82.000], ["M9", 67.040, 18.000], ["M9", 67.040, 25.000], ["M9", 67.040, 32.000], ["M9", 79.540, 18.000], ["M9", 79.540, 25.000], ["M9", 79.540, 32.000], ["M9", 117.040, 68.000], ["M9", 117.040, 75.000], ["M9", 117.040, 82.000], ["M9", 129.540, 68.000], ["M9", 129.540, 75.000], ["M9", 129.540, 82.000], ["M9", 167.040, 18.000], ["M9", 167.040, 25.000], ["M9", 167.040, 32.000], ["M9", 179.540, 18.000], ["M9", 179.540, 25.000], ["M9", 179.540, 32.000], ["M9", 217.040, 68.000], ["M9", 217.040, 75.000], ["M9", 217.040, 82.000], ["M9", 229.540, 68.000], ["M9", 229.540, 75.000], ["M9", 229.540, 82.000], ["M9", 267.040, 18.000], ["M9", 267.040, 25.000], ["M9", 267.040, 32.000], ["M9", 279.540, 18.000], ["M9", 279.540, 25.000], ["M9", 279.540, 32.000], ["M9", 317.040, 68.000], ["M9", 317.040, 75.000], ["M9", 317.040, 82.000], ["M9", 329.540, 68.000], ["M9", 329.540, 75.000], ["M9", 329.540, 82.000], ["M9", 367.040, 18.000], ["M9", 367.040, 25.000], ["M9", 367.040, 32.000], ["M9", 379.540, 18.000], ["M9", 379.540, 25.000], ["M9", 379.540, 32.000], ["M9", 417.040, 68.000], ["M9", 417.040, 75.000], ["M9", 417.040, 82.000], ["M9", 429.540, 68.000], ["M9", 429.540, 75.000], ["M9", 429.540, 82.000], ["M9", 467.040, 18.000], ["M9", 467.040, 25.000], ["M9", 467.040, 32.000], ["M9", 479.540, 18.000], ["M9", 479.540, 25.000], ["M9", 479.540, 32.000], ["M9", 517.040, 68.000], ["M9", 517.040, 75.000], ["M9", 517.040, 82.000], ["M9", 529.540, 68.000], ["M9", 529.540, 75.000], ["M9", 529.540, 82.000], ["M9", 567.040, 18.000], ["M9", 567.040, 25.000], ["M9", 567.040, 32.000], ["M9", 579.540, 18.000], ["M9", 579.540, 25.000], ["M9", 579.540, 32.000]]
