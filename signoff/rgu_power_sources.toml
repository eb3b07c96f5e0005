# Supply feed points at the bumps, one on the M9 strap beside each bump.
# Written by flow/top/floorplan.py; the sign-off configuration includes the committed copy.
[power]
sources.VDD = [["M9", 29.20, 12.64], ["M9", 29.20, 112.64], ["M9", 29.20, 212.64], ["M9", 29.20, 312.64], ["M9", 79.20, 62.64], ["M9", 79.20, 162.64], ["M9", 79.20, 262.64], ["M9", 79.20, 362.64], ["M9", 129.20, 12.64], ["M9", 129.20, 112.64], ["M9", 129.20, 212.64], ["M9", 129.20, 312.64], ["M9", 179.20, 62.64], ["M9", 179.20, 162.64], ["M9", 179.20, 262.64], ["M9", 179.20, 362.64], ["M9", 229.20, 12.64], ["M9", 229.20, 112.64], ["M9", 229.20, 212.64], ["M9", 229.20, 312.64], ["M9", 279.20, 62.64], ["M9", 279.20, 162.64], ["M9", 279.20, 262.64], ["M9", 279.20, 362.64], ["M9", 329.20, 12.64], ["M9", 329.20, 112.64], ["M9", 329.20, 212.64], ["M9", 329.20, 312.64], ["M9", 379.20, 62.64], ["M9", 379.20, 162.64], ["M9", 379.20, 262.64], ["M9", 379.20, 362.64], ["M9", 429.20, 12.64], ["M9", 429.20, 112.64], ["M9", 429.20, 212.64], ["M9", 429.20, 312.64], ["M9", 479.20, 62.64], ["M9", 479.20, 162.64], ["M9", 479.20, 262.64], ["M9", 479.20, 362.64], ["M9", 529.20, 12.64], ["M9", 529.20, 112.64], ["M9", 529.20, 212.64], ["M9", 529.20, 312.64]]
sources.VSS = [["M9", 34.00, 62.64], ["M9", 34.00, 162.64], ["M9", 34.00, 262.64], ["M9", 34.00, 362.64], ["M9", 84.00, 12.64], ["M9", 84.00, 112.64], ["M9", 84.00, 212.64], ["M9", 84.00, 312.64], ["M9", 134.00, 62.64], ["M9", 134.00, 162.64], ["M9", 134.00, 262.64], ["M9", 134.00, 362.64], ["M9", 184.00, 12.64], ["M9", 184.00, 112.64], ["M9", 184.00, 212.64], ["M9", 184.00, 312.64], ["M9", 234.00, 62.64], ["M9", 234.00, 162.64], ["M9", 234.00, 262.64], ["M9", 234.00, 362.64], ["M9", 284.00, 12.64], ["M9", 284.00, 112.64], ["M9", 284.00, 212.64], ["M9", 284.00, 312.64], ["M9", 334.00, 62.64], ["M9", 334.00, 162.64], ["M9", 334.00, 262.64], ["M9", 334.00, 362.64], ["M9", 384.00, 12.64], ["M9", 384.00, 112.64], ["M9", 384.00, 212.64], ["M9", 384.00, 312.64], ["M9", 434.00, 62.64], ["M9", 434.00, 162.64], ["M9", 434.00, 262.64], ["M9", 434.00, 362.64], ["M9", 484.00, 12.64], ["M9", 484.00, 112.64], ["M9", 484.00, 212.64], ["M9", 484.00, 312.64], ["M9", 534.00, 62.64], ["M9", 534.00, 162.64], ["M9", 534.00, 262.64], ["M9", 534.00, 362.64]]
