# Supply feed points at the bumps: every crossing of the bump's own supply's M8 and M9 straps
# under its 20 um pad.
# Written by flow/top/floorplan.py; the sign-off configuration includes the committed copy.
[power]
sources.VDD = [["M9", 23.785, 4.825], ["M9", 23.785, 11.075], ["M9", 23.785, 17.325], ["M9", 30.035, 4.825], ["M9", 30.035, 11.075], ["M9", 30.035, 17.325], ["M9", 36.285, 4.825], ["M9", 36.285, 11.075], ["M9", 36.285, 17.325], ["M9", 23.785, 104.825], ["M9", 23.785, 111.075], ["M9", 23.785, 117.325], ["M9", 30.035, 104.825], ["M9", 30.035, 111.075], ["M9", 30.035, 117.325], ["M9", 36.285, 104.825], ["M9", 36.285, 111.075], ["M9", 36.285, 117.325], ["M9", 23.785, 204.825], ["M9", 23.785, 211.075], ["M9", 23.785, 217.325], ["M9", 30.035, 204.825], ["M9", 30.035, 211.075], ["M9", 30.035, 217.325], ["M9", 36.285, 204.825], ["M9", 36.285, 211.075], ["M9", 36.285, 217.325], ["M9", 23.785, 304.825], ["M9", 23.785, 311.075], ["M9", 23.785, 317.325], ["M9", 30.035, 304.825], ["M9", 30.035, 311.075], ["M9", 30.035, 317.325], ["M9", 36.285, 304.825], ["M9", 36.285, 311.075], ["M9", 36.285, 317.325], ["M9", 73.785, 54.825], ["M9", 73.785, 61.075], ["M9", 73.785, 67.325], ["M9", 80.035, 54.825], ["M9", 80.035, 61.075], ["M9", 80.035, 67.325], ["M9", 86.285, 54.825], ["M9", 86.285, 61.075], ["M9", 86.285, 67.325], ["M9", 73.785, 154.825], ["M9", 73.785, 161.075], ["M9", 73.785, 167.325], ["M9", 80.035, 154.825], ["M9", 80.035, 161.075], ["M9", 80.035, 167.325], ["M9", 86.285, 154.825], ["M9", 86.285, 161.075], ["M9", 86.285, 167.325], ["M9", 73.785, 254.825], ["M9", 73.785, 261.075], ["M9", 73.785, 267.325], ["M9", 80.035, 254.825], ["M9", 80.035, 261.075], ["M9", 80.035, 267.325], ["M9", 86.285, 254.825], ["M9", 86.285, 261.075], ["M9", 86.285, 267.325], ["M9", 73.785, 354.825], ["M9", 73.785, 361.075], ["M9", 73.785, 367.325], ["M9", 80.035, 354.825], ["M9", 80.035, 361.075], ["M9", 80.035, 367.325], ["M9", 86.285, 354.825], ["M9", 86.285, 361.075], ["M9", 86.285, 367.325], ["M9", 123.785, 4.825], ["M9", 123.785, 11.075], ["M9", 123.785, 17.325], ["M9", 130.035, 4.825], ["M9", 130.035, 11.075], ["M9", 130.035, 17.325], ["M9", 136.285, 4.825], ["M9", 136.285, 11.075], ["M9", 136.285, 17.325], ["M9", 123.785, 104.825], ["M9", 123.785, 111.075], ["M9", 123.785, 117.325], ["M9", 130.035, 104.825], ["M9", 130.035, 111.075], ["M9", 130.035, 117.325], ["M9", 136.285, 104.825], ["M9", 136.285, 111.075], ["M9", 136.285, 117.325], ["M9", 123.785, 204.825], ["M9", 123.785, 211.075], ["M9", 123.785, 217.325], ["M9", 130.035, 204.825], ["M9", 130.035, 211.075], ["M9", 130.035, 217.325], ["M9", 136.285, 204.825], ["M9", 136.285, 211.075], ["M9", 136.285, 217.325], ["M9", 123.785, 304.825], ["M9", 123.785, 311.075], ["M9", 123.785, 317.325], ["M9", 130.035, 304.825], ["M9", 130.035, 311.075], ["M9", 130.035, 317.325], ["M9", 136.285, 304.825], ["M9", 136.285, 311.075], ["M9", 136.285, 317.325], ["M9", 173.785, 54.825], ["M9", 173.785, 61.075], ["M9", 173.785, 67.325], ["M9", 180.035, 54.825], ["M9", 180.035, 61.075], ["M9", 180.035, 67.325], ["M9", 186.285, 54.825], ["M9", 186.285, 61.075], ["M9", 186.285, 67.325], ["M9", 173.785, 154.825], ["M9", 173.785, 161.075], ["M9", 173.785, 167.325], ["M9", 180.035, 154.825], ["M9", 180.035, 161.075], ["M9", 180.035, 167.325], ["M9", 186.285, 154.825], ["M9", 186.285, 161.075], ["M9", 186.285, 167.325], ["M9", 173.785, 254.825], ["M9", 173.785, 261.075], ["M9", 173.785, 267.325], ["M9", 180.035, 254.825], ["M9", 180.035, 261.075], ["M9", 180.035, 267.325], ["M9", 186.285, 254.825], ["M9", 186.285, 261.075], ["M9", 186.285, 267.325], ["M9", 173.785, 354.825], ["M9", 173.785, 361.075], ["M9", 173.785, 367.325], ["M9", 180.035, 354.825], ["M9", 180.035, 361.075], ["M9", 180.035, 367.325], ["M9", 186.285, 354.825], ["M9", 186.285, 361.075], ["M9", 186.285, 367.325], ["M9", 223.785, 4.825], ["M9", 223.785, 11.075], ["M9", 223.785, 17.325], ["M9", 230.035, 4.825], ["M9", 230.035, 11.075], ["M9", 230.035, 17.325], ["M9", 236.285, 4.825], ["M9", 236.285, 11.075], ["M9", 236.285, 17.325], ["M9", 223.785, 104.825], ["M9", 223.785, 111.075], ["M9", 223.785, 117.325], ["M9", 230.035, 104.825], ["M9", 230.035, 111.075], ["M9", 230.035, 117.325], ["M9", 236.285, 104.825], ["M9", 236.285, 111.075], ["M9", 236.285, 117.325], ["M9", 223.785, 204.825], ["M9", 223.785, 211.075], ["M9", 223.785, 217.325], ["M9", 230.035, 204.825], ["M9", 230.035, 211.075], ["M9", 230.035, 217.325], ["M9", 236.285, 204.825], ["M9", 236.285, 211.075], ["M9", 236.285, 217.325], ["M9", 223.785, 304.825], ["M9", 223.785, 311.075], ["M9", 223.785, 317.325], ["M9", 230.035, 304.825], ["M9", 230.035, 311.075], ["M9", 230.035, 317.325], ["M9", 236.285, 304.825], ["M9", 236.285, 311.075], ["M9", 236.285, 317.325], ["M9", 273.785, 54.825], ["M9", 273.785, 61.075], ["M9", 273.785, 67.325], ["M9", 280.035, 54.825], ["M9", 280.035, 61.075], ["M9", 280.035, 67.325], ["M9", 286.285, 54.825], ["M9", 286.285, 61.075], ["M9", 286.285, 67.325], ["M9", 273.785, 154.825], ["M9", 273.785, 161.075], ["M9", 273.785, 167.325], ["M9", 280.035, 154.825], ["M9", 280.035, 161.075], ["M9", 280.035, 167.325], ["M9", 286.285, 154.825], ["M9", 286.285, 161.075], ["M9", 286.285, 167.325], ["M9", 273.785, 254.825], ["M9", 273.785, 261.075], ["M9", 273.785, 267.325], ["M9", 280.035, 254.825], ["M9", 280.035, 261.075], ["M9", 280.035, 267.325], ["M9", 286.285, 254.825], ["M9", 286.285, 261.075], ["M9", 286.285, 267.325], ["M9", 273.785, 354.825], ["M9", 273.785, 361.075], ["M9", 273.785, 367.325], ["M9", 280.035, 354.825], ["M9", 280.035, 361.075], ["M9", 280.035, 367.325], ["M9", 286.285, 354.825], ["M9", 286.285, 361.075], ["M9", 286.285, 367.325], ["M9", 323.785, 4.825], ["M9", 323.785, 11.075], ["M9", 323.785, 17.325], ["M9", 330.035, 4.825], ["M9", 330.035, 11.075], ["M9", 330.035, 17.325], ["M9", 336.285, 4.825], ["M9", 336.285, 11.075], ["M9", 336.285, 17.325], ["M9", 323.785, 104.825], ["M9", 323.785, 111.075], ["M9", 323.785, 117.325], ["M9", 330.035, 104.825], ["M9", 330.035, 111.075], ["M9", 330.035, 117.325], ["M9", 336.285, 104.825], ["M9", 336.285, 111.075], ["M9", 336.285, 117.325], ["M9", 323.785, 204.825], ["M9", 323.785, 211.075], ["M9", 323.785, 217.325], ["M9", 330.035, 204.825], ["M9", 330.035, 211.075], ["M9", 330.035, 217.325], ["M9", 336.285, 204.825], ["M9", 336.285, 211.075], ["M9", 336.285, 217.325], ["M9", 323.785, 304.825], ["M9", 323.785, 311.075], ["M9", 323.785, 317.325], ["M9", 330.035, 304.825], ["M9", 330.035, 311.075], ["M9", 330.035, 317.325], ["M9", 336.285, 304.825], ["M9", 336.285, 311.075], ["M9", 336.285, 317.325], ["M9", 373.785, 54.825], ["M9", 373.785, 61.075], ["M9", 373.785, 67.325], ["M9", 380.035, 54.825], ["M9", 380.035, 61.075], ["M9", 380.035, 67.325], ["M9", 386.285, 54.825], ["M9", 386.285, 61.075], ["M9", 386.285, 67.325], ["M9", 373.785, 154.825], ["M9", 373.785, 161.075], ["M9", 373.785, 167.325], ["M9", 380.035, 154.825], ["M9", 380.035, 161.075], ["M9", 380.035, 167.325], ["M9", 386.285, 154.825], ["M9", 386.285, 161.075], ["M9", 386.285, 167.325], ["M9", 373.785, 254.825], ["M9", 373.785, 261.075], ["M9", 373.785, 267.325], ["M9", 380.035, 254.825], ["M9", 380.035, 261.075], ["M9", 380.035, 267.325], ["M9", 386.285, 254.825], ["M9", 386.285, 261.075], ["M9", 386.285, 267.325], ["M9", 373.785, 354.825], ["M9", 373.785, 361.075], ["M9", 373.785, 367.325], ["M9", 380.035, 354.825], ["M9", 380.035, 361.075], ["M9", 380.035, 367.325], ["M9", 386.285, 354.825], ["M9", 386.285, 361.075], ["M9", 386.285, 367.325], ["M9", 423.785, 4.825], ["M9", 423.785, 11.075], ["M9", 423.785, 17.325], ["M9", 430.035, 4.825], ["M9", 430.035, 11.075], ["M9", 430.035, 17.325], ["M9", 436.285, 4.825], ["M9", 436.285, 11.075], ["M9", 436.285, 17.325], ["M9", 423.785, 104.825], ["M9", 423.785, 111.075], ["M9", 423.785, 117.325], ["M9", 430.035, 104.825], ["M9", 430.035, 111.075], ["M9", 430.035, 117.325], ["M9", 436.285, 104.825], ["M9", 436.285, 111.075], ["M9", 436.285, 117.325], ["M9", 423.785, 204.825], ["M9", 423.785, 211.075], ["M9", 423.785, 217.325], ["M9", 430.035, 204.825], ["M9", 430.035, 211.075], ["M9", 430.035, 217.325], ["M9", 436.285, 204.825], ["M9", 436.285, 211.075], ["M9", 436.285, 217.325], ["M9", 423.785, 304.825], ["M9", 423.785, 311.075], ["M9", 423.785, 317.325], ["M9", 430.035, 304.825], ["M9", 430.035, 311.075], ["M9", 430.035, 317.325], ["M9", 436.285, 304.825], ["M9", 436.285, 311.075], ["M9", 436.285, 317.325], ["M9", 473.785, 54.825], ["M9", 473.785, 61.075], ["M9", 473.785, 67.325], ["M9", 480.035, 54.825], ["M9", 480.035, 61.075], ["M9", 480.035, 67.325], ["M9", 486.285, 54.825], ["M9", 486.285, 61.075], ["M9", 486.285, 67.325], ["M9", 473.785, 154.825], ["M9", 473.785, 161.075], ["M9", 473.785, 167.325], ["M9", 480.035, 154.825], ["M9", 480.035, 161.075], ["M9", 480.035, 167.325], ["M9", 486.285, 154.825], ["M9", 486.285, 161.075], ["M9", 486.285, 167.325], ["M9", 473.785, 254.825], ["M9", 473.785, 261.075], ["M9", 473.785, 267.325], ["M9", 480.035, 254.825], ["M9", 480.035, 261.075], ["M9", 480.035, 267.325], ["M9", 486.285, 254.825], ["M9", 486.285, 261.075], ["M9", 486.285, 267.325], ["M9", 473.785, 354.825], ["M9", 473.785, 361.075], ["M9", 473.785, 367.325], ["M9", 480.035, 354.825], ["M9", 480.035, 361.075], ["M9", 480.035, 367.325], ["M9", 486.285, 354.825], ["M9", 486.285, 361.075], ["M9", 486.285, 367.325], ["M9", 523.785, 4.825], ["M9", 523.785, 11.075], ["M9", 523.785, 17.325], ["M9", 530.035, 4.825], ["M9", 530.035, 11.075], ["M9", 530.035, 17.325], ["M9", 536.285, 4.825], ["M9", 536.285, 11.075], ["M9", 536.285, 17.325], ["M9", 523.785, 104.825], ["M9", 523.785, 111.075], ["M9", 523.785, 117.325], ["M9", 530.035, 104.825], ["M9", 530.035, 111.075], ["M9", 530.035, 117.325], ["M9", 536.285, 104.825], ["M9", 536.285, 111.075], ["M9", 536.285, 117.325], ["M9", 523.785, 204.825], ["M9", 523.785, 211.075], ["M9", 523.785, 217.325], ["M9", 530.035, 204.825], ["M9", 530.035, 211.075], ["M9", 530.035, 217.325], ["M9", 536.285, 204.825], ["M9", 536.285, 211.075], ["M9", 536.285, 217.325], ["M9", 523.785, 304.825], ["M9", 523.785, 311.075], ["M9", 523.785, 317.325], ["M9", 530.035, 304.825], ["M9", 530.035, 311.075], ["M9", 530.035, 317.325], ["M9", 536.285, 304.825], ["M9", 536.285, 311.075], ["M9", 536.285, 317.325]]
sources.VSS = [["M9", 26.910, 57.950], ["M9", 26.910, 64.200], ["M9", 26.910, 70.450], ["M9", 33.160, 57.950], ["M9", 33.160, 64.200], ["M9", 33.160, 70.450], ["M9", 39.410, 57.950], ["M9", 39.410, 64.200], ["M9", 39.410, 70.450], ["M9", 26.910, 157.950], ["M9", 26.910, 164.200], ["M9", 26.910, 170.450], ["M9", 33.160, 157.950], ["M9", 33.160, 164.200], ["M9", 33.160, 170.450], ["M9", 39.410, 157.950], ["M9", 39.410, 164.200], ["M9", 39.410, 170.450], ["M9", 26.910, 257.950], ["M9", 26.910, 264.200], ["M9", 26.910, 270.450], ["M9", 33.160, 257.950], ["M9", 33.160, 264.200], ["M9", 33.160, 270.450], ["M9", 39.410, 257.950], ["M9", 39.410, 264.200], ["M9", 39.410, 270.450], ["M9", 26.910, 357.950], ["M9", 26.910, 364.200], ["M9", 26.910, 370.450], ["M9", 33.160, 357.950], ["M9", 33.160, 364.200], ["M9", 33.160, 370.450], ["M9", 39.410, 357.950], ["M9", 39.410, 364.200], ["M9", 39.410, 370.450], ["M9", 76.910, 7.950], ["M9", 76.910, 14.200], ["M9", 76.910, 20.450], ["M9", 83.160, 7.950], ["M9", 83.160, 14.200], ["M9", 83.160, 20.450], ["M9", 89.410, 7.950], ["M9", 89.410, 14.200], ["M9", 89.410, 20.450], ["M9", 76.910, 107.950], ["M9", 76.910, 114.200], ["M9", 76.910, 120.450], ["M9", 83.160, 107.950], ["M9", 83.160, 114.200], ["M9", 83.160, 120.450], ["M9", 89.410, 107.950], ["M9", 89.410, 114.200], ["M9", 89.410, 120.450], ["M9", 76.910, 207.950], ["M9", 76.910, 214.200], ["M9", 76.910, 220.450], ["M9", 83.160, 207.950], ["M9", 83.160, 214.200], ["M9", 83.160, 220.450], ["M9", 89.410, 207.950], ["M9", 89.410, 214.200], ["M9", 89.410, 220.450], ["M9", 76.910, 307.950], ["M9", 76.910, 314.200], ["M9", 76.910, 320.450], ["M9", 83.160, 307.950], ["M9", 83.160, 314.200], ["M9", 83.160, 320.450], ["M9", 89.410, 307.950], ["M9", 89.410, 314.200], ["M9", 89.410, 320.450], ["M9", 126.910, 57.950], ["M9", 126.910, 64.200], ["M9", 126.910, 70.450], ["M9", 133.160, 57.950], ["M9", 133.160, 64.200], ["M9", 133.160, 70.450], ["M9", 139.410, 57.950], ["M9", 139.410, 64.200], ["M9", 139.410, 70.450], ["M9", 126.910, 157.950], ["M9", 126.910, 164.200], ["M9", 126.910, 170.450], ["M9", 133.160, 157.950], ["M9", 133.160, 164.200], ["M9", 133.160, 170.450], ["M9", 139.410, 157.950], ["M9", 139.410, 164.200], ["M9", 139.410, 170.450], ["M9", 126.910, 257.950], ["M9", 126.910, 264.200], ["M9", 126.910, 270.450], ["M9", 133.160, 257.950], ["M9", 133.160, 264.200], ["M9", 133.160, 270.450], ["M9", 139.410, 257.950], ["M9", 139.410, 264.200], ["M9", 139.410, 270.450], ["M9", 126.910, 357.950], ["M9", 126.910, 364.200], ["M9", 126.910, 370.450], ["M9", 133.160, 357.950], ["M9", 133.160, 364.200], ["M9", 133.160, 370.450], ["M9", 139.410, 357.950], ["M9", 139.410, 364.200], ["M9", 139.410, 370.450], ["M9", 176.910, 7.950], ["M9", 176.910, 14.200], ["M9", 176.910, 20.450], ["M9", 183.160, 7.950], ["M9", 183.160, 14.200], ["M9", 183.160, 20.450], ["M9", 189.410, 7.950], ["M9", 189.410, 14.200], ["M9", 189.410, 20.450], ["M9", 176.910, 107.950], ["M9", 176.910, 114.200], ["M9", 176.910, 120.450], ["M9", 183.160, 107.950], ["M9", 183.160, 114.200], ["M9", 183.160, 120.450], ["M9", 189.410, 107.950], ["M9", 189.410, 114.200], ["M9", 189.410, 120.450], ["M9", 176.910, 207.950], ["M9", 176.910, 214.200], ["M9", 176.910, 220.450], ["M9", 183.160, 207.950], ["M9", 183.160, 214.200], ["M9", 183.160, 220.450], ["M9", 189.410, 207.950], ["M9", 189.410, 214.200], ["M9", 189.410, 220.450], ["M9", 176.910, 307.950], ["M9", 176.910, 314.200], ["M9", 176.910, 320.450], ["M9", 183.160, 307.950], ["M9", 183.160, 314.200], ["M9", 183.160, 320.450], ["M9", 189.410, 307.950], ["M9", 189.410, 314.200], ["M9", 189.410, 320.450], ["M9", 226.910, 57.950], ["M9", 226.910, 64.200], ["M9", 226.910, 70.450], ["M9", 233.160, 57.950], ["M9", 233.160, 64.200], ["M9", 233.160, 70.450], ["M9", 239.410, 57.950], ["M9", 239.410, 64.200], ["M9", 239.410, 70.450], ["M9", 226.910, 157.950], ["M9", 226.910, 164.200], ["M9", 226.910, 170.450], ["M9", 233.160, 157.950], ["M9", 233.160, 164.200], ["M9", 233.160, 170.450], ["M9", 239.410, 157.950], ["M9", 239.410, 164.200], ["M9", 239.410, 170.450], ["M9", 226.910, 257.950], ["M9", 226.910, 264.200], ["M9", 226.910, 270.450], ["M9", 233.160, 257.950], ["M9", 233.160, 264.200], ["M9", 233.160, 270.450], ["M9", 239.410, 257.950], ["M9", 239.410, 264.200], ["M9", 239.410, 270.450], ["M9", 226.910, 357.950], ["M9", 226.910, 364.200], ["M9", 226.910, 370.450], ["M9", 233.160, 357.950], ["M9", 233.160, 364.200], ["M9", 233.160, 370.450], ["M9", 239.410, 357.950], ["M9", 239.410, 364.200], ["M9", 239.410, 370.450], ["M9", 276.910, 7.950], ["M9", 276.910, 14.200], ["M9", 276.910, 20.450], ["M9", 283.160, 7.950], ["M9", 283.160, 14.200], ["M9", 283.160, 20.450], ["M9", 289.410, 7.950], ["M9", 289.410, 14.200], ["M9", 289.410, 20.450], ["M9", 276.910, 107.950], ["M9", 276.910, 114.200], ["M9", 276.910, 120.450], ["M9", 283.160, 107.950], ["M9", 283.160, 114.200], ["M9", 283.160, 120.450], ["M9", 289.410, 107.950], ["M9", 289.410, 114.200], ["M9", 289.410, 120.450], ["M9", 276.910, 207.950], ["M9", 276.910, 214.200], ["M9", 276.910, 220.450], ["M9", 283.160, 207.950], ["M9", 283.160, 214.200], ["M9", 283.160, 220.450], ["M9", 289.410, 207.950], ["M9", 289.410, 214.200], ["M9", 289.410, 220.450], ["M9", 276.910, 307.950], ["M9", 276.910, 314.200], ["M9", 276.910, 320.450], ["M9", 283.160, 307.950], ["M9", 283.160, 314.200], ["M9", 283.160, 320.450], ["M9", 289.410, 307.950], ["M9", 289.410, 314.200], ["M9", 289.410, 320.450], ["M9", 326.910, 57.950], ["M9", 326.910, 64.200], ["M9", 326.910, 70.450], ["M9", 333.160, 57.950], ["M9", 333.160, 64.200], ["M9", 333.160, 70.450], ["M9", 339.410, 57.950], ["M9", 339.410, 64.200], ["M9", 339.410, 70.450], ["M9", 326.910, 157.950], ["M9", 326.910, 164.200], ["M9", 326.910, 170.450], ["M9", 333.160, 157.950], ["M9", 333.160, 164.200], ["M9", 333.160, 170.450], ["M9", 339.410, 157.950], ["M9", 339.410, 164.200], ["M9", 339.410, 170.450], ["M9", 326.910, 257.950], ["M9", 326.910, 264.200], ["M9", 326.910, 270.450], ["M9", 333.160, 257.950], ["M9", 333.160, 264.200], ["M9", 333.160, 270.450], ["M9", 339.410, 257.950], ["M9", 339.410, 264.200], ["M9", 339.410, 270.450], ["M9", 326.910, 357.950], ["M9", 326.910, 364.200], ["M9", 326.910, 370.450], ["M9", 333.160, 357.950], ["M9", 333.160, 364.200], ["M9", 333.160, 370.450], ["M9", 339.410, 357.950], ["M9", 339.410, 364.200], ["M9", 339.410, 370.450], ["M9", 376.910, 7.950], ["M9", 376.910, 14.200], ["M9", 376.910, 20.450], ["M9", 383.160, 7.950], ["M9", 383.160, 14.200], ["M9", 383.160, 20.450], ["M9", 389.410, 7.950], ["M9", 389.410, 14.200], ["M9", 389.410, 20.450], ["M9", 376.910, 107.950], ["M9", 376.910, 114.200], ["M9", 376.910, 120.450], ["M9", 383.160, 107.950], ["M9", 383.160, 114.200], ["M9", 383.160, 120.450], ["M9", 389.410, 107.950], ["M9", 389.410, 114.200], ["M9", 389.410, 120.450], ["M9", 376.910, 207.950], ["M9", 376.910, 214.200], ["M9", 376.910, 220.450], ["M9", 383.160, 207.950], ["M9", 383.160, 214.200], ["M9", 383.160, 220.450], ["M9", 389.410, 207.950], ["M9", 389.410, 214.200], ["M9", 389.410, 220.450], ["M9", 376.910, 307.950], ["M9", 376.910, 314.200], ["M9", 376.910, 320.450], ["M9", 383.160, 307.950], ["M9", 383.160, 314.200], ["M9", 383.160, 320.450], ["M9", 389.410, 307.950], ["M9", 389.410, 314.200], ["M9", 389.410, 320.450], ["M9", 426.910, 57.950], ["M9", 426.910, 64.200], ["M9", 426.910, 70.450], ["M9", 433.160, 57.950], ["M9", 433.160, 64.200], ["M9", 433.160, 70.450], ["M9", 439.410, 57.950], ["M9", 439.410, 64.200], ["M9", 439.410, 70.450], ["M9", 426.910, 157.950], ["M9", 426.910, 164.200], ["M9", 426.910, 170.450], ["M9", 433.160, 157.950], ["M9", 433.160, 164.200], ["M9", 433.160, 170.450], ["M9", 439.410, 157.950], ["M9", 439.410, 164.200], ["M9", 439.410, 170.450], ["M9", 426.910, 257.950], ["M9", 426.910, 264.200], ["M9", 426.910, 270.450], ["M9", 433.160, 257.950], ["M9", 433.160, 264.200], ["M9", 433.160, 270.450], ["M9", 439.410, 257.950], ["M9", 439.410, 264.200], ["M9", 439.410, 270.450], ["M9", 426.910, 357.950], ["M9", 426.910, 364.200], ["M9", 426.910, 370.450], ["M9", 433.160, 357.950], ["M9", 433.160, 364.200], ["M9", 433.160, 370.450], ["M9", 439.410, 357.950], ["M9", 439.410, 364.200], ["M9", 439.410, 370.450], ["M9", 476.910, 7.950], ["M9", 476.910, 14.200], ["M9", 476.910, 20.450], ["M9", 483.160, 7.950], ["M9", 483.160, 14.200], ["M9", 483.160, 20.450], ["M9", 489.410, 7.950], ["M9", 489.410, 14.200], ["M9", 489.410, 20.450], ["M9", 476.910, 107.950], ["M9", 476.910, 114.200], ["M9", 476.910, 120.450], ["M9", 483.160, 107.950], ["M9", 483.160, 114.200], ["M9", 483.160, 120.450], ["M9", 489.410, 107.950], ["M9", 489.410, 114.200], ["M9", 489.410, 120.450], ["M9", 476.910, 207.950], ["M9", 476.910, 214.200], ["M9", 476.910, 220.450], ["M9", 483.160, 207.950], ["M9", 483.160, 214.200], ["M9", 483.160, 220.450], ["M9", 489.410, 207.950], ["M9", 489.410, 214.200], ["M9", 489.410, 220.450], ["M9", 476.910, 307.950], ["M9", 476.910, 314.200], ["M9", 476.910, 320.450], ["M9", 483.160, 307.950], ["M9", 483.160, 314.200], ["M9", 483.160, 320.450], ["M9", 489.410, 307.950], ["M9", 489.410, 314.200], ["M9", 489.410, 320.450], ["M9", 526.910, 57.950], ["M9", 526.910, 64.200], ["M9", 526.910, 70.450], ["M9", 533.160, 57.950], ["M9", 533.160, 64.200], ["M9", 533.160, 70.450], ["M9", 539.410, 57.950], ["M9", 539.410, 64.200], ["M9", 539.410, 70.450], ["M9", 526.910, 157.950], ["M9", 526.910, 164.200], ["M9", 526.910, 170.450], ["M9", 533.160, 157.950], ["M9", 533.160, 164.200], ["M9", 533.160, 170.450], ["M9", 539.410, 157.950], ["M9", 539.410, 164.200], ["M9", 539.410, 170.450], ["M9", 526.910, 257.950], ["M9", 526.910, 264.200], ["M9", 526.910, 270.450], ["M9", 533.160, 257.950], ["M9", 533.160, 264.200], ["M9", 533.160, 270.450], ["M9", 539.410, 257.950], ["M9", 539.410, 264.200], ["M9", 539.410, 270.450], ["M9", 526.910, 357.950], ["M9", 526.910, 364.200], ["M9", 526.910, 370.450], ["M9", 533.160, 357.950], ["M9", 533.160, 364.200], ["M9", 533.160, 370.450], ["M9", 539.410, 357.950], ["M9", 539.410, 364.200], ["M9", 539.410, 370.450]]
