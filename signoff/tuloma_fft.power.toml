[power]
mode = "func"
# The chip feeds each rail through bumps about 50 um apart, over every other M9 strap of the rail and five times
# along the block's height. A bump's 16 um pad lands on the strap under it, so each bump is three points along
# that strap, 7.5 um apart.
sources.VDD = [["M9", 10.76, 17.99], ["M9", 10.76, 25.49], ["M9", 10.76, 32.99], ["M9", 53.96, 17.99], ["M9", 53.96, 25.49], ["M9", 53.96, 32.99], ["M9", 97.16, 17.99], ["M9", 97.16, 25.49], ["M9", 97.16, 32.99], ["M9", 140.36, 17.99], ["M9", 140.36, 25.49], ["M9", 140.36, 32.99], ["M9", 10.76, 68.96], ["M9", 10.76, 76.46], ["M9", 10.76, 83.96], ["M9", 53.96, 68.96], ["M9", 53.96, 76.46], ["M9", 53.96, 83.96], ["M9", 97.16, 68.96], ["M9", 97.16, 76.46], ["M9", 97.16, 83.96], ["M9", 140.36, 68.96], ["M9", 140.36, 76.46], ["M9", 140.36, 83.96], ["M9", 10.76, 119.94], ["M9", 10.76, 127.44], ["M9", 10.76, 134.94], ["M9", 53.96, 119.94], ["M9", 53.96, 127.44], ["M9", 53.96, 134.94], ["M9", 97.16, 119.94], ["M9", 97.16, 127.44], ["M9", 97.16, 134.94], ["M9", 140.36, 119.94], ["M9", 140.36, 127.44], ["M9", 140.36, 134.94], ["M9", 10.76, 170.92], ["M9", 10.76, 178.42], ["M9", 10.76, 185.92], ["M9", 53.96, 170.92], ["M9", 53.96, 178.42], ["M9", 53.96, 185.92], ["M9", 97.16, 170.92], ["M9", 97.16, 178.42], ["M9", 97.16, 185.92], ["M9", 140.36, 170.92], ["M9", 140.36, 178.42], ["M9", 140.36, 185.92], ["M9", 10.76, 221.89], ["M9", 10.76, 229.39], ["M9", 10.76, 236.89], ["M9", 53.96, 221.89], ["M9", 53.96, 229.39], ["M9", 53.96, 236.89], ["M9", 97.16, 221.89], ["M9", 97.16, 229.39], ["M9", 97.16, 236.89], ["M9", 140.36, 221.89], ["M9", 140.36, 229.39], ["M9", 140.36, 236.89]]
sources.VSS = [["M9", 7.56, 17.99], ["M9", 7.56, 25.49], ["M9", 7.56, 32.99], ["M9", 50.76, 17.99], ["M9", 50.76, 25.49], ["M9", 50.76, 32.99], ["M9", 93.96, 17.99], ["M9", 93.96, 25.49], ["M9", 93.96, 32.99], ["M9", 137.16, 17.99], ["M9", 137.16, 25.49], ["M9", 137.16, 32.99], ["M9", 7.56, 68.96], ["M9", 7.56, 76.46], ["M9", 7.56, 83.96], ["M9", 50.76, 68.96], ["M9", 50.76, 76.46], ["M9", 50.76, 83.96], ["M9", 93.96, 68.96], ["M9", 93.96, 76.46], ["M9", 93.96, 83.96], ["M9", 137.16, 68.96], ["M9", 137.16, 76.46], ["M9", 137.16, 83.96], ["M9", 7.56, 119.94], ["M9", 7.56, 127.44], ["M9", 7.56, 134.94], ["M9", 50.76, 119.94], ["M9", 50.76, 127.44], ["M9", 50.76, 134.94], ["M9", 93.96, 119.94], ["M9", 93.96, 127.44], ["M9", 93.96, 134.94], ["M9", 137.16, 119.94], ["M9", 137.16, 127.44], ["M9", 137.16, 134.94], ["M9", 7.56, 170.92], ["M9", 7.56, 178.42], ["M9", 7.56, 185.92], ["M9", 50.76, 170.92], ["M9", 50.76, 178.42], ["M9", 50.76, 185.92], ["M9", 93.96, 170.92], ["M9", 93.96, 178.42], ["M9", 93.96, 185.92], ["M9", 137.16, 170.92], ["M9", 137.16, 178.42], ["M9", 137.16, 185.92], ["M9", 7.56, 221.89], ["M9", 7.56, 229.39], ["M9", 7.56, 236.89], ["M9", 50.76, 221.89], ["M9", 50.76, 229.39], ["M9", 50.76, 236.89], ["M9", 93.96, 221.89], ["M9", 93.96, 229.39], ["M9", 93.96, 236.89], ["M9", 137.16, 221.89], ["M9", 137.16, 229.39], ["M9", 137.16, 236.89]]
