# Supply feed points at the bumps, one on each M9 strap of the bump's own supply beside it.
# Written by flow/top/floorplan.py; the sign-off configuration includes the committed copy.
[power]
sources.VDD = [["M9", 29.00, 12.64], ["M9", 26.00, 12.64], ["M9", 23.00, 12.64], ["M9", 20.00, 12.64], ["M9", 29.00, 112.64], ["M9", 26.00, 112.64], ["M9", 23.00, 112.64], ["M9", 20.00, 112.64], ["M9", 29.00, 212.64], ["M9", 26.00, 212.64], ["M9", 23.00, 212.64], ["M9", 20.00, 212.64], ["M9", 29.00, 312.64], ["M9", 26.00, 312.64], ["M9", 23.00, 312.64], ["M9", 20.00, 312.64], ["M9", 79.00, 62.64], ["M9", 76.00, 62.64], ["M9", 73.00, 62.64], ["M9", 70.00, 62.64], ["M9", 79.00, 162.64], ["M9", 76.00, 162.64], ["M9", 73.00, 162.64], ["M9", 70.00, 162.64], ["M9", 79.00, 262.64], ["M9", 76.00, 262.64], ["M9", 73.00, 262.64], ["M9", 70.00, 262.64], ["M9", 79.00, 362.64], ["M9", 76.00, 362.64], ["M9", 73.00, 362.64], ["M9", 70.00, 362.64], ["M9", 129.00, 12.64], ["M9", 126.00, 12.64], ["M9", 123.00, 12.64], ["M9", 120.00, 12.64], ["M9", 129.00, 112.64], ["M9", 126.00, 112.64], ["M9", 123.00, 112.64], ["M9", 120.00, 112.64], ["M9", 129.00, 212.64], ["M9", 126.00, 212.64], ["M9", 123.00, 212.64], ["M9", 120.00, 212.64], ["M9", 129.00, 312.64], ["M9", 126.00, 312.64], ["M9", 123.00, 312.64], ["M9", 120.00, 312.64], ["M9", 179.00, 62.64], ["M9", 176.00, 62.64], ["M9", 173.00, 62.64], ["M9", 170.00, 62.64], ["M9", 179.00, 162.64], ["M9", 176.00, 162.64], ["M9", 173.00, 162.64], ["M9", 170.00, 162.64], ["M9", 179.00, 262.64], ["M9", 176.00, 262.64], ["M9", 173.00, 262.64], ["M9", 170.00, 262.64], ["M9", 179.00, 362.64], ["M9", 176.00, 362.64], ["M9", 173.00, 362.64], ["M9", 170.00, 362.64], ["M9", 229.00, 12.64], ["M9", 226.00, 12.64], ["M9", 223.00, 12.64], ["M9", 220.00, 12.64], ["M9", 229.00, 112.64], ["M9", 226.00, 112.64], ["M9", 223.00, 112.64], ["M9", 220.00, 112.64], ["M9", 229.00, 212.64], ["M9", 226.00, 212.64], ["M9", 223.00, 212.64], ["M9", 220.00, 212.64], ["M9", 229.00, 312.64], ["M9", 226.00, 312.64], ["M9", 223.00, 312.64], ["M9", 220.00, 312.64], ["M9", 279.00, 62.64], ["M9", 276.00, 62.64], ["M9", 273.00, 62.64], ["M9", 270.00, 62.64], ["M9", 279.00, 162.64], ["M9", 276.00, 162.64], ["M9", 273.00, 162.64], ["M9", 270.00, 162.64], ["M9", 279.00, 262.64], ["M9", 276.00, 262.64], ["M9", 273.00, 262.64], ["M9", 270.00, 262.64], ["M9", 279.00, 362.64], ["M9", 276.00, 362.64], ["M9", 273.00, 362.64], ["M9", 270.00, 362.64], ["M9", 329.00, 12.64], ["M9", 326.00, 12.64], ["M9", 323.00, 12.64], ["M9", 320.00, 12.64], ["M9", 329.00, 112.64], ["M9", 326.00, 112.64], ["M9", 323.00, 112.64], ["M9", 320.00, 112.64], ["M9", 329.00, 212.64], ["M9", 326.00, 212.64], ["M9", 323.00, 212.64], ["M9", 320.00, 212.64], ["M9", 329.00, 312.64], ["M9", 326.00, 312.64], ["M9", 323.00, 312.64], ["M9", 320.00, 312.64], ["M9", 379.00, 62.64], ["M9", 376.00, 62.64], ["M9", 373.00, 62.64], ["M9", 370.00, 62.64], ["M9", 379.00, 162.64], ["M9", 376.00, 162.64], ["M9", 373.00, 162.64], ["M9", 370.00, 162.64], ["M9", 379.00, 262.64], ["M9", 376.00, 262.64], ["M9", 373.00, 262.64], ["M9", 370.00, 262.64], ["M9", 379.00, 362.64], ["M9", 376.00, 362.64], ["M9", 373.00, 362.64], ["M9", 370.00, 362.64], ["M9", 429.00, 12.64], ["M9", 426.00, 12.64], ["M9", 423.00, 12.64], ["M9", 420.00, 12.64], ["M9", 429.00, 112.64], ["M9", 426.00, 112.64], ["M9", 423.00, 112.64], ["M9", 420.00, 112.64], ["M9", 429.00, 212.64], ["M9", 426.00, 212.64], ["M9", 423.00, 212.64], ["M9", 420.00, 212.64], ["M9", 429.00, 312.64], ["M9", 426.00, 312.64], ["M9", 423.00, 312.64], ["M9", 420.00, 312.64], ["M9", 479.00, 62.64], ["M9", 476.00, 62.64], ["M9", 473.00, 62.64], ["M9", 470.00, 62.64], ["M9", 479.00, 162.64], ["M9", 476.00, 162.64], ["M9", 473.00, 162.64], ["M9", 470.00, 162.64], ["M9", 479.00, 262.64], ["M9", 476.00, 262.64], ["M9", 473.00, 262.64], ["M9", 470.00, 262.64], ["M9", 479.00, 362.64], ["M9", 476.00, 362.64], ["M9", 473.00, 362.64], ["M9", 470.00, 362.64], ["M9", 529.00, 12.64], ["M9", 526.00, 12.64], ["M9", 523.00, 12.64], ["M9", 520.00, 12.64], ["M9", 529.00, 112.64], ["M9", 526.00, 112.64], ["M9", 523.00, 112.64], ["M9", 520.00, 112.64], ["M9", 529.00, 212.64], ["M9", 526.00, 212.64], ["M9", 523.00, 212.64], ["M9", 520.00, 212.64], ["M9", 529.00, 312.64], ["M9", 526.00, 312.64], ["M9", 523.00, 312.64], ["M9", 520.00, 312.64]]
sources.VSS = [["M9", 34.20, 62.64], ["M9", 37.20, 62.64], ["M9", 40.20, 62.64], ["M9", 43.20, 62.64], ["M9", 34.20, 162.64], ["M9", 37.20, 162.64], ["M9", 40.20, 162.64], ["M9", 43.20, 162.64], ["M9", 34.20, 262.64], ["M9", 37.20, 262.64], ["M9", 40.20, 262.64], ["M9", 43.20, 262.64], ["M9", 34.20, 362.64], ["M9", 37.20, 362.64], ["M9", 40.20, 362.64], ["M9", 43.20, 362.64], ["M9", 84.20, 12.64], ["M9", 87.20, 12.64], ["M9", 90.20, 12.64], ["M9", 93.20, 12.64], ["M9", 84.20, 112.64], ["M9", 87.20, 112.64], ["M9", 90.20, 112.64], ["M9", 93.20, 112.64], ["M9", 84.20, 212.64], ["M9", 87.20, 212.64], ["M9", 90.20, 212.64], ["M9", 93.20, 212.64], ["M9", 84.20, 312.64], ["M9", 87.20, 312.64], ["M9", 90.20, 312.64], ["M9", 93.20, 312.64], ["M9", 134.20, 62.64], ["M9", 137.20, 62.64], ["M9", 140.20, 62.64], ["M9", 143.20, 62.64], ["M9", 134.20, 162.64], ["M9", 137.20, 162.64], ["M9", 140.20, 162.64], ["M9", 143.20, 162.64], ["M9", 134.20, 262.64], ["M9", 137.20, 262.64], ["M9", 140.20, 262.64], ["M9", 143.20, 262.64], ["M9", 134.20, 362.64], ["M9", 137.20, 362.64], ["M9", 140.20, 362.64], ["M9", 143.20, 362.64], ["M9", 184.20, 12.64], ["M9", 187.20, 12.64], ["M9", 190.20, 12.64], ["M9", 193.20, 12.64], ["M9", 184.20, 112.64], ["M9", 187.20, 112.64], ["M9", 190.20, 112.64], ["M9", 193.20, 112.64], ["M9", 184.20, 212.64], ["M9", 187.20, 212.64], ["M9", 190.20, 212.64], ["M9", 193.20, 212.64], ["M9", 184.20, 312.64], ["M9", 187.20, 312.64], ["M9", 190.20, 312.64], ["M9", 193.20, 312.64], ["M9", 234.20, 62.64], ["M9", 237.20, 62.64], ["M9", 240.20, 62.64], ["M9", 243.20, 62.64], ["M9", 234.20, 162.64], ["M9", 237.20, 162.64], ["M9", 240.20, 162.64], ["M9", 243.20, 162.64], ["M9", 234.20, 262.64], ["M9", 237.20, 262.64], ["M9", 240.20, 262.64], ["M9", 243.20, 262.64], ["M9", 234.20, 362.64], ["M9", 237.20, 362.64], ["M9", 240.20, 362.64], ["M9", 243.20, 362.64], ["M9", 284.20, 12.64], ["M9", 287.20, 12.64], ["M9", 290.20, 12.64], ["M9", 293.20, 12.64], ["M9", 284.20, 112.64], ["M9", 287.20, 112.64], ["M9", 290.20, 112.64], ["M9", 293.20, 112.64], ["M9", 284.20, 212.64], ["M9", 287.20, 212.64], ["M9", 290.20, 212.64], ["M9", 293.20, 212.64], ["M9", 284.20, 312.64], ["M9", 287.20, 312.64], ["M9", 290.20, 312.64], ["M9", 293.20, 312.64], ["M9", 334.20, 62.64], ["M9", 337.20, 62.64], ["M9", 340.20, 62.64], ["M9", 343.20, 62.64], ["M9", 334.20, 162.64], ["M9", 337.20, 162.64], ["M9", 340.20, 162.64], ["M9", 343.20, 162.64], ["M9", 334.20, 262.64], ["M9", 337.20, 262.64], ["M9", 340.20, 262.64], ["M9", 343.20, 262.64], ["M9", 334.20, 362.64], ["M9", 337.20, 362.64], ["M9", 340.20, 362.64], ["M9", 343.20, 362.64], ["M9", 384.20, 12.64], ["M9", 387.20, 12.64], ["M9", 390.20, 12.64], ["M9", 393.20, 12.64], ["M9", 384.20, 112.64], ["M9", 387.20, 112.64], ["M9", 390.20, 112.64], ["M9", 393.20, 112.64], ["M9", 384.20, 212.64], ["M9", 387.20, 212.64], ["M9", 390.20, 212.64], ["M9", 393.20, 212.64], ["M9", 384.20, 312.64], ["M9", 387.20, 312.64], ["M9", 390.20, 312.64], ["M9", 393.20, 312.64], ["M9", 434.20, 62.64], ["M9", 437.20, 62.64], ["M9", 440.20, 62.64], ["M9", 443.20, 62.64], ["M9", 434.20, 162.64], ["M9", 437.20, 162.64], ["M9", 440.20, 162.64], ["M9", 443.20, 162.64], ["M9", 434.20, 262.64], ["M9", 437.20, 262.64], ["M9", 440.20, 262.64], ["M9", 443.20, 262.64], ["M9", 434.20, 362.64], ["M9", 437.20, 362.64], ["M9", 440.20, 362.64], ["M9", 443.20, 362.64], ["M9", 484.20, 12.64], ["M9", 487.20, 12.64], ["M9", 490.20, 12.64], ["M9", 493.20, 12.64], ["M9", 484.20, 112.64], ["M9", 487.20, 112.64], ["M9", 490.20, 112.64], ["M9", 493.20, 112.64], ["M9", 484.20, 212.64], ["M9", 487.20, 212.64], ["M9", 490.20, 212.64], ["M9", 493.20, 212.64], ["M9", 484.20, 312.64], ["M9", 487.20, 312.64], ["M9", 490.20, 312.64], ["M9", 493.20, 312.64], ["M9", 534.20, 62.64], ["M9", 537.20, 62.64], ["M9", 540.20, 62.64], ["M9", 543.20, 62.64], ["M9", 534.20, 162.64], ["M9", 537.20, 162.64], ["M9", 540.20, 162.64], ["M9", 543.20, 162.64], ["M9", 534.20, 262.64], ["M9", 537.20, 262.64], ["M9", 540.20, 262.64], ["M9", 543.20, 262.64], ["M9", 534.20, 362.64], ["M9", 537.20, 362.64], ["M9", 540.20, 362.64], ["M9", 543.20, 362.64]]
