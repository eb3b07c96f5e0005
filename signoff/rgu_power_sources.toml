# Supply feed points at the bumps, one on each M9 strap of the bump's own supply beside it.
# Written by flow/top/floorplan.py; the sign-off configuration includes the committed copy.
[power]
sources.VDD = [["M9", 29.00, 12.64], ["M9", 23.00, 12.64], ["M9", 29.00, 112.64], ["M9", 23.00, 112.64], ["M9", 29.00, 212.64], ["M9", 23.00, 212.64], ["M9", 29.00, 312.64], ["M9", 23.00, 312.64], ["M9", 79.00, 62.64], ["M9", 73.00, 62.64], ["M9", 79.00, 162.64], ["M9", 73.00, 162.64], ["M9", 79.00, 262.64], ["M9", 73.00, 262.64], ["M9", 79.00, 362.64], ["M9", 73.00, 362.64], ["M9", 129.00, 12.64], ["M9", 123.00, 12.64], ["M9", 129.00, 112.64], ["M9", 123.00, 112.64], ["M9", 129.00, 212.64], ["M9", 123.00, 212.64], ["M9", 129.00, 312.64], ["M9", 123.00, 312.64], ["M9", 179.00, 62.64], ["M9", 173.00, 62.64], ["M9", 179.00, 162.64], ["M9", 173.00, 162.64], ["M9", 179.00, 262.64], ["M9", 173.00, 262.64], ["M9", 179.00, 362.64], ["M9", 173.00, 362.64], ["M9", 229.00, 12.64], ["M9", 223.00, 12.64], ["M9", 229.00, 112.64], ["M9", 223.00, 112.64], ["M9", 229.00, 212.64], ["M9", 223.00, 212.64], ["M9", 229.00, 312.64], ["M9", 223.00, 312.64], ["M9", 279.00, 62.64], ["M9", 273.00, 62.64], ["M9", 279.00, 162.64], ["M9", 273.00, 162.64], ["M9", 279.00, 262.64], ["M9", 273.00, 262.64], ["M9", 279.00, 362.64], ["M9", 273.00, 362.64], ["M9", 329.00, 12.64], ["M9", 323.00, 12.64], ["M9", 329.00, 112.64], ["M9", 323.00, 112.64], ["M9", 329.00, 212.64], ["M9", 323.00, 212.64], ["M9", 329.00, 312.64], ["M9", 323.00, 312.64], ["M9", 379.00, 62.64], ["M9", 373.00, 62.64], ["M9", 379.00, 162.64], ["M9", 373.00, 162.64], ["M9", 379.00, 262.64], ["M9", 373.00, 262.64], ["M9", 379.00, 362.64], ["M9", 373.00, 362.64], ["M9", 429.00, 12.64], ["M9", 423.00, 12.64], ["M9", 429.00, 112.64], ["M9", 423.00, 112.64], ["M9", 429.00, 212.64], ["M9", 423.00, 212.64], ["M9", 429.00, 312.64], ["M9", 423.00, 312.64], ["M9", 479.00, 62.64], ["M9", 473.00, 62.64], ["M9", 479.00, 162.64], ["M9", 473.00, 162.64], ["M9", 479.00, 262.64], ["M9", 473.00, 262.64], ["M9", 479.00, 362.64], ["M9", 473.00, 362.64], ["M9", 529.00, 12.64], ["M9", 523.00, 12.64], ["M9", 529.00, 112.64], ["M9", 523.00, 112.64], ["M9", 529.00, 212.64], ["M9", 523.00, 212.64], ["M9", 529.00, 312.64], ["M9", 523.00, 312.64]]
sources.VSS = [["M9", 34.20, 62.64], ["M9", 40.20, 62.64], ["M9", 34.20, 162.64], ["M9", 40.20, 162.64], ["M9", 34.20, 262.64], ["M9", 40.20, 262.64], ["M9", 34.20, 362.64], ["M9", 40.20, 362.64], ["M9", 84.20, 12.64], ["M9", 90.20, 12.64], ["M9", 84.20, 112.64], ["M9", 90.20, 112.64], ["M9", 84.20, 212.64], ["M9", 90.20, 212.64], ["M9", 84.20, 312.64], ["M9", 90.20, 312.64], ["M9", 134.20, 62.64], ["M9", 140.20, 62.64], ["M9", 134.20, 162.64], ["M9", 140.20, 162.64], ["M9", 134.20, 262.64], ["M9", 140.20, 262.64], ["M9", 134.20, 362.64], ["M9", 140.20, 362.64], ["M9", 184.20, 12.64], ["M9", 190.20, 12.64], ["M9", 184.20, 112.64], ["M9", 190.20, 112.64], ["M9", 184.20, 212.64], ["M9", 190.20, 212.64], ["M9", 184.20, 312.64], ["M9", 190.20, 312.64], ["M9", 234.20, 62.64], ["M9", 240.20, 62.64], ["M9", 234.20, 162.64], ["M9", 240.20, 162.64], ["M9", 234.20, 262.64], ["M9", 240.20, 262.64], ["M9", 234.20, 362.64], ["M9", 240.20, 362.64], ["M9", 284.20, 12.64], ["M9", 290.20, 12.64], ["M9", 284.20, 112.64], ["M9", 290.20, 112.64], ["M9", 284.20, 212.64], ["M9", 290.20, 212.64], ["M9", 284.20, 312.64], ["M9", 290.20, 312.64], ["M9", 334.20, 62.64], ["M9", 340.20, 62.64], ["M9", 334.20, 162.64], ["M9", 340.20, 162.64], ["M9", 334.20, 262.64], ["M9", 340.20, 262.64], ["M9", 334.20, 362.64], ["M9", 340.20, 362.64], ["M9", 384.20, 12.64], ["M9", 390.20, 12.64], ["M9", 384.20, 112.64], ["M9", 390.20, 112.64], ["M9", 384.20, 212.64], ["M9", 390.20, 212.64], ["M9", 384.20, 312.64], ["M9", 390.20, 312.64], ["M9", 434.20, 62.64], ["M9", 440.20, 62.64], ["M9", 434.20, 162.64], ["M9", 440.20, 162.64], ["M9", 434.20, 262.64], ["M9", 440.20, 262.64], ["M9", 434.20, 362.64], ["M9", 440.20, 362.64], ["M9", 484.20, 12.64], ["M9", 490.20, 12.64], ["M9", 484.20, 112.64], ["M9", 490.20, 112.64], ["M9", 484.20, 212.64], ["M9", 490.20, 212.64], ["M9", 484.20, 312.64], ["M9", 490.20, 312.64], ["M9", 534.20, 62.64], ["M9", 540.20, 62.64], ["M9", 534.20, 162.64], ["M9", 540.20, 162.64], ["M9", 534.20, 262.64], ["M9", 540.20, 262.64], ["M9", 534.20, 362.64], ["M9", 540.20, 362.64]]
