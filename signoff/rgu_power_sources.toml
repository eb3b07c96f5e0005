# Supply feed points at the bumps, one on the M9 strap beside each bump.
# Written by flow/top/floorplan.py; the sign-off configuration includes the committed copy.
[power]
sources.VDD = [["M9", 25.00, 12.64], ["M9", 25.00, 112.64], ["M9", 25.00, 212.64], ["M9", 25.00, 312.64], ["M9", 75.00, 62.64], ["M9", 75.00, 162.64], ["M9", 75.00, 262.64], ["M9", 75.00, 362.64], ["M9", 125.00, 12.64], ["M9", 125.00, 112.64], ["M9", 125.00, 212.64], ["M9", 125.00, 312.64], ["M9", 175.00, 62.64], ["M9", 175.00, 162.64], ["M9", 175.00, 262.64], ["M9", 175.00, 362.64], ["M9", 225.00, 12.64], ["M9", 225.00, 112.64], ["M9", 225.00, 212.64], ["M9", 225.00, 312.64], ["M9", 275.00, 62.64], ["M9", 275.00, 162.64], ["M9", 275.00, 262.64], ["M9", 275.00, 362.64], ["M9", 325.00, 12.64], ["M9", 325.00, 112.64], ["M9", 325.00, 212.64], ["M9", 325.00, 312.64], ["M9", 375.00, 62.64], ["M9", 375.00, 162.64], ["M9", 375.00, 262.64], ["M9", 375.00, 362.64], ["M9", 425.00, 12.64], ["M9", 425.00, 112.64], ["M9", 425.00, 212.64], ["M9", 425.00, 312.64], ["M9", 475.00, 62.64], ["M9", 475.00, 162.64], ["M9", 475.00, 262.64], ["M9", 475.00, 362.64], ["M9", 525.00, 12.64], ["M9", 525.00, 112.64], ["M9", 525.00, 212.64], ["M9", 525.00, 312.64]]
sources.VSS = [["M9", 38.20, 62.64], ["M9", 38.20, 162.64], ["M9", 38.20, 262.64], ["M9", 38.20, 362.64], ["M9", 88.20, 12.64], ["M9", 88.20, 112.64], ["M9", 88.20, 212.64], ["M9", 88.20, 312.64], ["M9", 138.20, 62.64], ["M9", 138.20, 162.64], ["M9", 138.20, 262.64], ["M9", 138.20, 362.64], ["M9", 188.20, 12.64], ["M9", 188.20, 112.64], ["M9", 188.20, 212.64], ["M9", 188.20, 312.64], ["M9", 238.20, 62.64], ["M9", 238.20, 162.64], ["M9", 238.20, 262.64], ["M9", 238.20, 362.64], ["M9", 288.20, 12.64], ["M9", 288.20, 112.64], ["M9", 288.20, 212.64], ["M9", 288.20, 312.64], ["M9", 338.20, 62.64], ["M9", 338.20, 162.64], ["M9", 338.20, 262.64], ["M9", 338.20, 362.64], ["M9", 388.20, 12.64], ["M9", 388.20, 112.64], ["M9", 388.20, 212.64], ["M9", 388.20, 312.64], ["M9", 438.20, 62.64], ["M9", 438.20, 162.64], ["M9", 438.20, 262.64], ["M9", 438.20, 362.64], ["M9", 488.20, 12.64], ["M9", 488.20, 112.64], ["M9", 488.20, 212.64], ["M9", 488.20, 312.64], ["M9", 538.20, 62.64], ["M9", 538.20, 162.64], ["M9", 538.20, 262.64], ["M9", 538.20, 362.64]]
