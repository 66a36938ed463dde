# Bump feed points of the top, written by scripts/bump_sources.py from
# the top's floorplan: one 50 um array centred on the die, VDD and VSS in
# a checkerboard, each pad's points on its own net's M9 strap.
[power.sources]
VDD = [
  ["M9", 13.756, 8.140],
  ["M9", 13.756, 11.340],
  ["M9", 13.756, 14.540],
  ["M9", 13.756, 17.740],
  ["M9", 13.756, 20.940],
  ["M9", 113.756, 8.140],
  ["M9", 113.756, 11.340],
  ["M9", 113.756, 14.540],
  ["M9", 113.756, 17.740],
  ["M9", 113.756, 20.940],
  ["M9", 213.756, 8.140],
  ["M9", 213.756, 11.340],
  ["M9", 213.756, 14.540],
  ["M9", 213.756, 17.740],
  ["M9", 213.756, 20.940],
  ["M9", 313.756, 8.140],
  ["M9", 313.756, 11.340],
  ["M9", 313.756, 14.540],
  ["M9", 313.756, 17.740],
  ["M9", 313.756, 20.940],
  ["M9", 413.756, 8.140],
  ["M9", 413.756, 11.340],
  ["M9", 413.756, 14.540],
  ["M9", 413.756, 17.740],
  ["M9", 413.756, 20.940],
  ["M9", 63.756, 58.140],
  ["M9", 63.756, 61.340],
  ["M9", 63.756, 64.540],
  ["M9", 63.756, 67.740],
  ["M9", 63.756, 70.940],
  ["M9", 163.756, 58.140],
  ["M9", 163.756, 61.340],
  ["M9", 163.756, 64.540],
  ["M9", 163.756, 67.740],
  ["M9", 163.756, 70.940],
  ["M9", 263.756, 58.140],
  ["M9", 263.756, 61.340],
  ["M9", 263.756, 64.540],
  ["M9", 263.756, 67.740],
  ["M9", 263.756, 70.940],
  ["M9", 363.756, 58.140],
  ["M9", 363.756, 61.340],
  ["M9", 363.756, 64.540],
  ["M9", 363.756, 67.740],
  ["M9", 363.756, 70.940],
  ["M9", 13.756, 108.140],
  ["M9", 13.756, 111.340],
  ["M9", 13.756, 114.540],
  ["M9", 13.756, 117.740],
  ["M9", 13.756, 120.940],
  ["M9", 113.756, 108.140],
  ["M9", 113.756, 111.340],
  ["M9", 113.756, 114.540],
  ["M9", 113.756, 117.740],
  ["M9", 113.756, 120.940],
  ["M9", 213.756, 108.140],
  ["M9", 213.756, 111.340],
  ["M9", 213.756, 114.540],
  ["M9", 213.756, 117.740],
  ["M9", 213.756, 120.940],
  ["M9", 313.756, 108.140],
  ["M9", 313.756, 111.340],
  ["M9", 313.756, 114.540],
  ["M9", 313.756, 117.740],
  ["M9", 313.756, 120.940],
  ["M9", 413.756, 108.140],
  ["M9", 413.756, 111.340],
  ["M9", 413.756, 114.540],
  ["M9", 413.756, 117.740],
  ["M9", 413.756, 120.940],
  ["M9", 63.756, 158.140],
  ["M9", 63.756, 161.340],
  ["M9", 63.756, 164.540],
  ["M9", 63.756, 167.740],
  ["M9", 63.756, 170.940],
  ["M9", 163.756, 158.140],
  ["M9", 163.756, 161.340],
  ["M9", 163.756, 164.540],
  ["M9", 163.756, 167.740],
  ["M9", 163.756, 170.940],
  ["M9", 263.756, 158.140],
  ["M9", 263.756, 161.340],
  ["M9", 263.756, 164.540],
  ["M9", 263.756, 167.740],
  ["M9", 263.756, 170.940],
  ["M9", 363.756, 158.140],
  ["M9", 363.756, 161.340],
  ["M9", 363.756, 164.540],
  ["M9", 363.756, 167.740],
  ["M9", 363.756, 170.940],
  ["M9", 13.756, 208.140],
  ["M9", 13.756, 211.340],
  ["M9", 13.756, 214.540],
  ["M9", 13.756, 217.740],
  ["M9", 13.756, 220.940],
  ["M9", 113.756, 208.140],
  ["M9", 113.756, 211.340],
  ["M9", 113.756, 214.540],
  ["M9", 113.756, 217.740],
  ["M9", 113.756, 220.940],
  ["M9", 213.756, 208.140],
  ["M9", 213.756, 211.340],
  ["M9", 213.756, 214.540],
  ["M9", 213.756, 217.740],
  ["M9", 213.756, 220.940],
  ["M9", 313.756, 208.140],
  ["M9", 313.756, 211.340],
  ["M9", 313.756, 214.540],
  ["M9", 313.756, 217.740],
  ["M9", 313.756, 220.940],
  ["M9", 413.756, 208.140],
  ["M9", 413.756, 211.340],
  ["M9", 413.756, 214.540],
  ["M9", 413.756, 217.740],
  ["M9", 413.756, 220.940],
  ["M9", 63.756, 258.140],
  ["M9", 63.756, 261.340],
  ["M9", 63.756, 264.540],
  ["M9", 63.756, 267.740],
  ["M9", 63.756, 270.940],
  ["M9", 163.756, 258.140],
  ["M9", 163.756, 261.340],
  ["M9", 163.756, 264.540],
  ["M9", 163.756, 267.740],
  ["M9", 163.756, 270.940],
  ["M9", 263.756, 258.140],
  ["M9", 263.756, 261.340],
  ["M9", 263.756, 264.540],
  ["M9", 263.756, 267.740],
  ["M9", 263.756, 270.940],
  ["M9", 363.756, 258.140],
  ["M9", 363.756, 261.340],
  ["M9", 363.756, 264.540],
  ["M9", 363.756, 267.740],
  ["M9", 363.756, 270.940],
  ["M9", 13.756, 308.140],
  ["M9", 13.756, 311.340],
  ["M9", 13.756, 314.540],
  ["M9", 13.756, 317.740],
  ["M9", 13.756, 320.940],
  ["M9", 113.756, 308.140],
  ["M9", 113.756, 311.340],
  ["M9", 113.756, 314.540],
  ["M9", 113.756, 317.740],
  ["M9", 113.756, 320.940],
  ["M9", 213.756, 308.140],
  ["M9", 213.756, 311.340],
  ["M9", 213.756, 314.540],
  ["M9", 213.756, 317.740],
  ["M9", 213.756, 320.940],
  ["M9", 313.756, 308.140],
  ["M9", 313.756, 311.340],
  ["M9", 313.756, 314.540],
  ["M9", 313.756, 317.740],
  ["M9", 313.756, 320.940],
  ["M9", 413.756, 308.140],
  ["M9", 413.756, 311.340],
  ["M9", 413.756, 314.540],
  ["M9", 413.756, 317.740],
  ["M9", 413.756, 320.940],
  ["M9", 63.756, 358.140],
  ["M9", 63.756, 361.340],
  ["M9", 63.756, 364.540],
  ["M9", 63.756, 367.740],
  ["M9", 63.756, 370.940],
  ["M9", 163.756, 358.140],
  ["M9", 163.756, 361.340],
  ["M9", 163.756, 364.540],
  ["M9", 163.756, 367.740],
  ["M9", 163.756, 370.940],
  ["M9", 263.756, 358.140],
  ["M9", 263.756, 361.340],
  ["M9", 263.756, 364.540],
  ["M9", 263.756, 367.740],
  ["M9", 263.756, 370.940],
  ["M9", 363.756, 358.140],
  ["M9", 363.756, 361.340],
  ["M9", 363.756, 364.540],
  ["M9", 363.756, 367.740],
  ["M9", 363.756, 370.940],
]
VSS = [
  ["M9", 60.631, 8.140],
  ["M9", 60.631, 11.340],
  ["M9", 60.631, 14.540],
  ["M9", 60.631, 17.740],
  ["M9", 60.631, 20.940],
  ["M9", 160.631, 8.140],
  ["M9", 160.631, 11.340],
  ["M9", 160.631, 14.540],
  ["M9", 160.631, 17.740],
  ["M9", 160.631, 20.940],
  ["M9", 260.631, 8.140],
  ["M9", 260.631, 11.340],
  ["M9", 260.631, 14.540],
  ["M9", 260.631, 17.740],
  ["M9", 260.631, 20.940],
  ["M9", 360.631, 8.140],
  ["M9", 360.631, 11.340],
  ["M9", 360.631, 14.540],
  ["M9", 360.631, 17.740],
  ["M9", 360.631, 20.940],
  ["M9", 10.631, 58.140],
  ["M9", 10.631, 61.340],
  ["M9", 10.631, 64.540],
  ["M9", 10.631, 67.740],
  ["M9", 10.631, 70.940],
  ["M9", 110.631, 58.140],
  ["M9", 110.631, 61.340],
  ["M9", 110.631, 64.540],
  ["M9", 110.631, 67.740],
  ["M9", 110.631, 70.940],
  ["M9", 210.631, 58.140],
  ["M9", 210.631, 61.340],
  ["M9", 210.631, 64.540],
  ["M9", 210.631, 67.740],
  ["M9", 210.631, 70.940],
  ["M9", 310.631, 58.140],
  ["M9", 310.631, 61.340],
  ["M9", 310.631, 64.540],
  ["M9", 310.631, 67.740],
  ["M9", 310.631, 70.940],
  ["M9", 410.631, 58.140],
  ["M9", 410.631, 61.340],
  ["M9", 410.631, 64.540],
  ["M9", 410.631, 67.740],
  ["M9", 410.631, 70.940],
  ["M9", 60.631, 108.140],
  ["M9", 60.631, 111.340],
  ["M9", 60.631, 114.540],
  ["M9", 60.631, 117.740],
  ["M9", 60.631, 120.940],
  ["M9", 160.631, 108.140],
  ["M9", 160.631, 111.340],
  ["M9", 160.631, 114.540],
  ["M9", 160.631, 117.740],
  ["M9", 160.631, 120.940],
  ["M9", 260.631, 108.140],
  ["M9", 260.631, 111.340],
  ["M9", 260.631, 114.540],
  ["M9", 260.631, 117.740],
  ["M9", 260.631, 120.940],
  ["M9", 360.631, 108.140],
  ["M9", 360.631, 111.340],
  ["M9", 360.631, 114.540],
  ["M9", 360.631, 117.740],
  ["M9", 360.631, 120.940],
  ["M9", 10.631, 158.140],
  ["M9", 10.631, 161.340],
  ["M9", 10.631, 164.540],
  ["M9", 10.631, 167.740],
  ["M9", 10.631, 170.940],
  ["M9", 110.631, 158.140],
  ["M9", 110.631, 161.340],
  ["M9", 110.631, 164.540],
  ["M9", 110.631, 167.740],
  ["M9", 110.631, 170.940],
  ["M9", 210.631, 158.140],
  ["M9", 210.631, 161.340],
  ["M9", 210.631, 164.540],
  ["M9", 210.631, 167.740],
  ["M9", 210.631, 170.940],
  ["M9", 310.631, 158.140],
  ["M9", 310.631, 161.340],
  ["M9", 310.631, 164.540],
  ["M9", 310.631, 167.740],
  ["M9", 310.631, 170.940],
  ["M9", 410.631, 158.140],
  ["M9", 410.631, 161.340],
  ["M9", 410.631, 164.540],
  ["M9", 410.631, 167.740],
  ["M9", 410.631, 170.940],
  ["M9", 60.631, 208.140],
  ["M9", 60.631, 211.340],
  ["M9", 60.631, 214.540],
  ["M9", 60.631, 217.740],
  ["M9", 60.631, 220.940],
  ["M9", 160.631, 208.140],
  ["M9", 160.631, 211.340],
  ["M9", 160.631, 214.540],
  ["M9", 160.631, 217.740],
  ["M9", 160.631, 220.940],
  ["M9", 260.631, 208.140],
  ["M9", 260.631, 211.340],
  ["M9", 260.631, 214.540],
  ["M9", 260.631, 217.740],
  ["M9", 260.631, 220.940],
  ["M9", 360.631, 208.140],
  ["M9", 360.631, 211.340],
  ["M9", 360.631, 214.540],
  ["M9", 360.631, 217.740],
  ["M9", 360.631, 220.940],
  ["M9", 10.631, 258.140],
  ["M9", 10.631, 261.340],
  ["M9", 10.631, 264.540],
  ["M9", 10.631, 267.740],
  ["M9", 10.631, 270.940],
  ["M9", 110.631, 258.140],
  ["M9", 110.631, 261.340],
  ["M9", 110.631, 264.540],
  ["M9", 110.631, 267.740],
  ["M9", 110.631, 270.940],
  ["M9", 210.631, 258.140],
  ["M9", 210.631, 261.340],
  ["M9", 210.631, 264.540],
  ["M9", 210.631, 267.740],
  ["M9", 210.631, 270.940],
  ["M9", 310.631, 258.140],
  ["M9", 310.631, 261.340],
  ["M9", 310.631, 264.540],
  ["M9", 310.631, 267.740],
  ["M9", 310.631, 270.940],
  ["M9", 410.631, 258.140],
  ["M9", 410.631, 261.340],
  ["M9", 410.631, 264.540],
  ["M9", 410.631, 267.740],
  ["M9", 410.631, 270.940],
  ["M9", 60.631, 308.140],
  ["M9", 60.631, 311.340],
  ["M9", 60.631, 314.540],
  ["M9", 60.631, 317.740],
  ["M9", 60.631, 320.940],
  ["M9", 160.631, 308.140],
  ["M9", 160.631, 311.340],
  ["M9", 160.631, 314.540],
  ["M9", 160.631, 317.740],
  ["M9", 160.631, 320.940],
  ["M9", 260.631, 308.140],
  ["M9", 260.631, 311.340],
  ["M9", 260.631, 314.540],
  ["M9", 260.631, 317.740],
  ["M9", 260.631, 320.940],
  ["M9", 360.631, 308.140],
  ["M9", 360.631, 311.340],
  ["M9", 360.631, 314.540],
  ["M9", 360.631, 317.740],
  ["M9", 360.631, 320.940],
  ["M9", 10.631, 358.140],
  ["M9", 10.631, 361.340],
  ["M9", 10.631, 364.540],
  ["M9", 10.631, 367.740],
  ["M9", 10.631, 370.940],
  ["M9", 110.631, 358.140],
  ["M9", 110.631, 361.340],
  ["M9", 110.631, 364.540],
  ["M9", 110.631, 367.740],
  ["M9", 110.631, 370.940],
  ["M9", 210.631, 358.140],
  ["M9", 210.631, 361.340],
  ["M9", 210.631, 364.540],
  ["M9", 210.631, 367.740],
  ["M9", 210.631, 370.940],
  ["M9", 310.631, 358.140],
  ["M9", 310.631, 361.340],
  ["M9", 310.631, 364.540],
  ["M9", 310.631, 367.740],
  ["M9", 310.631, 370.940],
  ["M9", 410.631, 358.140],
  ["M9", 410.631, 361.340],
  ["M9", 410.631, 364.540],
  ["M9", 410.631, 367.740],
  ["M9", 410.631, 370.940],
]
