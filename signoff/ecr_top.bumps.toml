# Bump feed points of the top grid, written by scripts/bump_sources.py
# from build/ecr_top/floorplan.def: a 50 um checkerboard of VDD and VSS bumps,
# three points on each M9 strap under a 16 um pad
[power]
sources.VDD = [["M9", 18.165, 18.000], ["M9", 18.165, 25.000], ["M9", 18.165, 32.000], ["M9", 24.415, 18.000], ["M9", 24.415, 25.000], ["M9", 24.415, 32.000], ["M9", 30.665, 18.000], ["M9", 30.665, 25.000], ["M9", 30.665, 32.000], ["M9", 68.165, 68.000], ["M9", 68.165, 75.000], ["M9", 68.165, 82.000], ["M9", 74.415, 68.000], ["M9", 74.415, 75.000], ["M9", 74.415, 82.000], ["M9", 80.665, 68.000], ["M9", 80.665, 75.000], ["M9", 80.665, 82.000], ["M9", 118.165, 18.000], ["M9", 118.165, 25.000], ["M9", 118.165, 32.000], ["M9", 124.415, 18.000], ["M9", 124.415, 25.000], ["M9", 124.415, 32.000], ["M9", 130.665, 18.000], ["M9", 130.665, 25.000], ["M9", 130.665, 32.000], ["M9", 168.165, 68.000], ["M9", 168.165, 75.000], ["M9", 168.165, 82.000], ["M9", 174.415, 68.000], ["M9", 174.415, 75.000], ["M9", 174.415, 82.000], ["M9", 180.665, 68.000], ["M9", 180.665, 75.000], ["M9", 180.665, 82.000], ["M9", 218.165, 18.000], ["M9", 218.165, 25.000], ["M9", 218.165, 32.000], ["M9", 224.415, 18.000], ["M9", 224.415, 25.000], ["M9", 224.415, 32.000], ["M9", 230.665, 18.000], ["M9", 230.665, 25.000], ["M9", 230.665, 32.000], ["M9", 268.165, 68.000], ["M9", 268.165, 75.000], ["M9", 268.165, 82.000], ["M9", 274.415, 68.000], ["M9", 274.415, 75.000], ["M9", 274.415, 82.000], ["M9", 280.665, 68.000], ["M9", 280.665, 75.000], ["M9", 280.665, 82.000], ["M9", 318.165, 18.000], ["M9", 318.165, 25.000], ["M9", 318.165, 32.000], ["M9", 324.415, 18.000], ["M9", 324.415, 25.000], ["M9", 324.415, 32.000], ["M9", 330.665, 18.000], ["M9", 330.665, 25.000], ["M9", 330.665, 32.000], ["M9", 368.165, 68.000], ["M9", 368.165, 75.000], ["M9", 368.165, 82.000], ["M9", 374.415, 68.000], ["M9", 374.415, 75.000], ["M9", 374.415, 82.000], ["M9", 380.665, 68.000], ["M9", 380.665, 75.000], ["M9", 380.665, 82.000], ["M9", 418.165, 18.000], ["M9", 418.165, 25.000], ["M9", 418.165, 32.000], ["M9", 424.415, 18.000], ["M9", 424.415, 25.000], ["M9", 424.415, 32.000], ["M9", 430.665, 18.000], ["M9", 430.665, 25.000], ["M9", 430.665, 32.000], ["M9", 468.165, 68.000], ["M9", 468.165, 75.000], ["M9", 468.165, 82.000], ["M9", 474.415, 68.000], ["M9", 474.415, 75.000], ["M9", 474.415, 82.000], ["M9", 480.665, 68.000], ["M9", 480.665, 75.000], ["M9", 480.665, 82.000], ["M9", 518.165, 18.000], ["M9", 518.165, 25.000], ["M9", 518.165, 32.000], ["M9", 524.415, 18.000], ["M9", 524.415, 25.000], ["M9", 524.415, 32.000], ["M9", 530.665, 18.000], ["M9", 530.665, 25.000], ["M9", 530.665, 32.000]]
sources.VSS = [["M9", 21.290, 68.000], ["M9", 21.290, 75.000], ["M9", 21.290, 82.000], ["M9", 27.540, 68.000], ["M9", 27.540, 75.000], ["M9", 27.540, 82.000], ["M9", 71.290, 18.000], ["M9", 71.290, 25.000], ["M9", 71.290, 32.000], ["M9", 77.540, 18.000], ["M9", 77.540, 25.000], ["M9", 77.540, 32.000], ["M9", 121.290, 68.000], ["M9", 121.290, 75.000], ["M9", 121.290, 82.000], ["M9", 127.540, 68.000], ["M9", 127.540, 75.000], ["M9", 127.540, 82.000], ["M9", 171.290, 18.000], ["M9", 171.290, 25.000], ["M9", 171.290, 32.000], ["M9", 177.540, 18.000], ["M9", 177.540, 25.000], ["M9", 177.540, 32.000], ["M9", 221.290, 68.000], ["M9", 221.290, 75.000], ["M9", 221.290, 82.000], ["M9", 227.540, 68.000], ["M9", 227.540, 75.000], ["M9", 227.540, 82.000], ["M9", 271.290, 18.000], ["M9", 271.290, 25.000], ["M9", 271.290, 32.000], ["M9", 277.540, 18.000], ["M9", 277.540, 25.000], ["M9", 277.540, 32.000], ["M9", 321.290, 68.000], ["M9", 321.290, 75.000], ["M9", 321.290, 82.000], ["M9", 327.540, 68.000], ["M9", 327.540, 75.000], ["M9", 327.540, 82.000], ["M9", 371.290, 18.000], ["M9", 371.290, 25.000], ["M9", 371.290, 32.000], ["M9", 377.540, 18.000], ["M9", 377.540, 25.000], ["M9", 377.540, 32.000], ["M9", 421.290, 68.000], ["M9", 421.290, 75.000], ["M9", 421.290, 82.000], ["M9", 427.540, 68.000], ["M9", 427.540, 75.000], ["M9", 427.540, 82.000], ["M9", 471.290, 18.000], ["M9", 471.290, 25.000], ["M9", 471.290, 32.000], ["M9", 477.540, 18.000], ["M9", 477.540, 25.000], ["M9", 477.540, 32.000], ["M9", 521.290, 68.000], ["M9", 521.290, 75.000], ["M9", 521.290, 82.000], ["M9", 527.540, 68.000], ["M9", 527.540, 75.000], ["M9", 527.540, 82.000]]
