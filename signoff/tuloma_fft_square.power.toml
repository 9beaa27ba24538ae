[power]
mode = "func"
# written by scripts/power_sources.py from the floorplan of tuloma_fft_square: a bump over every other M9 strap of each rail,
# 4 along the 196.56 um height, each three points 7.5 um apart
sources.VDD = [["M9", 10.76, 17.07], ["M9", 10.76, 24.57], ["M9", 10.76, 32.07], ["M9", 53.96, 17.07], ["M9", 53.96, 24.57], ["M9", 53.96, 32.07], ["M9", 97.16, 17.07], ["M9", 97.16, 24.57], ["M9", 97.16, 32.07], ["M9", 140.36, 17.07], ["M9", 140.36, 24.57], ["M9", 140.36, 32.07], ["M9", 183.56, 17.07], ["M9", 183.56, 24.57], ["M9", 183.56, 32.07], ["M9", 10.76, 66.21], ["M9", 10.76, 73.71], ["M9", 10.76, 81.21], ["M9", 53.96, 66.21], ["M9", 53.96, 73.71], ["M9", 53.96, 81.21], ["M9", 97.16, 66.21], ["M9", 97.16, 73.71], ["M9", 97.16, 81.21], ["M9", 140.36, 66.21], ["M9", 140.36, 73.71], ["M9", 140.36, 81.21], ["M9", 183.56, 66.21], ["M9", 183.56, 73.71], ["M9", 183.56, 81.21], ["M9", 10.76, 115.35], ["M9", 10.76, 122.85], ["M9", 10.76, 130.35], ["M9", 53.96, 115.35], ["M9", 53.96, 122.85], ["M9", 53.96, 130.35], ["M9", 97.16, 115.35], ["M9", 97.16, 122.85], ["M9", 97.16, 130.35], ["M9", 140.36, 115.35], ["M9", 140.36, 122.85], ["M9", 140.36, 130.35], ["M9", 183.56, 115.35], ["M9", 183.56, 122.85], ["M9", 183.56, 130.35], ["M9", 10.76, 164.49], ["M9", 10.76, 171.99], ["M9", 10.76, 179.49], ["M9", 53.96, 164.49], ["M9", 53.96, 171.99], ["M9", 53.96, 179.49], ["M9", 97.16, 164.49], ["M9", 97.16, 171.99], ["M9", 97.16, 179.49], ["M9", 140.36, 164.49], ["M9", 140.36, 171.99], ["M9", 140.36, 179.49], ["M9", 183.56, 164.49], ["M9", 183.56, 171.99], ["M9", 183.56, 179.49]]
sources.VSS = [["M9", 7.56, 17.07], ["M9", 7.56, 24.57], ["M9", 7.56, 32.07], ["M9", 50.76, 17.07], ["M9", 50.76, 24.57], ["M9", 50.76, 32.07], ["M9", 93.96, 17.07], ["M9", 93.96, 24.57], ["M9", 93.96, 32.07], ["M9", 137.16, 17.07], ["M9", 137.16, 24.57], ["M9", 137.16, 32.07], ["M9", 180.36, 17.07], ["M9", 180.36, 24.57], ["M9", 180.36, 32.07], ["M9", 7.56, 66.21], ["M9", 7.56, 73.71], ["M9", 7.56, 81.21], ["M9", 50.76, 66.21], ["M9", 50.76, 73.71], ["M9", 50.76, 81.21], ["M9", 93.96, 66.21], ["M9", 93.96, 73.71], ["M9", 93.96, 81.21], ["M9", 137.16, 66.21], ["M9", 137.16, 73.71], ["M9", 137.16, 81.21], ["M9", 180.36, 66.21], ["M9", 180.36, 73.71], ["M9", 180.36, 81.21], ["M9", 7.56, 115.35], ["M9", 7.56, 122.85], ["M9", 7.56, 130.35], ["M9", 50.76, 115.35], ["M9", 50.76, 122.85], ["M9", 50.76, 130.35], ["M9", 93.96, 115.35], ["M9", 93.96, 122.85], ["M9", 93.96, 130.35], ["M9", 137.16, 115.35], ["M9", 137.16, 122.85], ["M9", 137.16, 130.35], ["M9", 180.36, 115.35], ["M9", 180.36, 122.85], ["M9", 180.36, 130.35], ["M9", 7.56, 164.49], ["M9", 7.56, 171.99], ["M9", 7.56, 179.49], ["M9", 50.76, 164.49], ["M9", 50.76, 171.99], ["M9", 50.76, 179.49], ["M9", 93.96, 164.49], ["M9", 93.96, 171.99], ["M9", 93.96, 179.49], ["M9", 137.16, 164.49], ["M9", 137.16, 171.99], ["M9", 137.16, 179.49], ["M9", 180.36, 164.49], ["M9", 180.36, 171.99], ["M9", 180.36, 179.49]]
