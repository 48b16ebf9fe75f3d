# Feed points of the chip's bumps for the top's IR drop, as make top-bumps writes them
# (build/cpe/bump_sources.toml from flow/scripts/top_bumps.tcl). Release 1.0 and its ECO
# share them, since the ECO leaves the grid as released.
# 104 VDD and 84 VSS bumps of 16 um on 50 um lattices, offset by 25 um
[power]
sources.VDD = [
  ["M9", 17.180, 12.455],
  ["M9", 17.180, 16.455],
  ["M9", 17.180, 20.455],
  ["M9", 17.180, 24.455],
  ["M9", 17.180, 62.455],
  ["M9", 17.180, 66.455],
  ["M9", 17.180, 70.455],
  ["M9", 17.180, 74.455],
  ["M9", 17.180, 112.455],
  ["M9", 17.180, 116.455],
  ["M9", 17.180, 120.455],
  ["M9", 17.180, 124.455],
  ["M9", 17.180, 162.455],
  ["M9", 17.180, 166.455],
  ["M9", 17.180, 170.455],
  ["M9", 17.180, 174.455],
  ["M9", 17.180, 212.455],
  ["M9", 17.180, 216.455],
  ["M9", 17.180, 220.455],
  ["M9", 17.180, 224.455],
  ["M9", 17.180, 262.455],
  ["M9", 17.180, 266.455],
  ["M9", 17.180, 270.455],
  ["M9", 17.180, 274.455],
  ["M9", 17.180, 312.455],
  ["M9", 17.180, 316.455],
  ["M9", 17.180, 320.455],
  ["M9", 17.180, 324.455],
  ["M9", 17.180, 362.455],
  ["M9", 17.180, 366.455],
  ["M9", 17.180, 370.455],
  ["M9", 17.180, 374.455],
  ["M9", 71.180, 12.455],
  ["M9", 71.180, 16.455],
  ["M9", 71.180, 20.455],
  ["M9", 71.180, 24.455],
  ["M9", 71.180, 62.455],
  ["M9", 71.180, 66.455],
  ["M9", 71.180, 70.455],
  ["M9", 71.180, 74.455],
  ["M9", 71.180, 112.455],
  ["M9", 71.180, 116.455],
  ["M9", 71.180, 120.455],
  ["M9", 71.180, 124.455],
  ["M9", 71.180, 162.455],
  ["M9", 71.180, 166.455],
  ["M9", 71.180, 170.455],
  ["M9", 71.180, 174.455],
  ["M9", 71.180, 212.455],
  ["M9", 71.180, 216.455],
  ["M9", 71.180, 220.455],
  ["M9", 71.180, 224.455],
  ["M9", 71.180, 262.455],
  ["M9", 71.180, 266.455],
  ["M9", 71.180, 270.455],
  ["M9", 71.180, 274.455],
  ["M9", 71.180, 312.455],
  ["M9", 71.180, 316.455],
  ["M9", 71.180, 320.455],
  ["M9", 71.180, 324.455],
  ["M9", 71.180, 362.455],
  ["M9", 71.180, 366.455],
  ["M9", 71.180, 370.455],
  ["M9", 71.180, 374.455],
  ["M9", 125.180, 12.455],
  ["M9", 125.180, 16.455],
  ["M9", 125.180, 20.455],
  ["M9", 125.180, 24.455],
  ["M9", 114.380, 12.455],
  ["M9", 114.380, 16.455],
  ["M9", 114.380, 20.455],
  ["M9", 114.380, 24.455],
  ["M9", 125.180, 62.455],
  ["M9", 125.180, 66.455],
  ["M9", 125.180, 70.455],
  ["M9", 125.180, 74.455],
  ["M9", 114.380, 62.455],
  ["M9", 114.380, 66.455],
  ["M9", 114.380, 70.455],
  ["M9", 114.380, 74.455],
  ["M9", 125.180, 112.455],
  ["M9", 125.180, 116.455],
  ["M9", 125.180, 120.455],
  ["M9", 125.180, 124.455],
  ["M9", 114.380, 112.455],
  ["M9", 114.380, 116.455],
  ["M9", 114.380, 120.455],
  ["M9", 114.380, 124.455],
  ["M9", 125.180, 162.455],
  ["M9", 125.180, 166.455],
  ["M9", 125.180, 170.455],
  ["M9", 125.180, 174.455],
  ["M9", 114.380, 162.455],
  ["M9", 114.380, 166.455],
  ["M9", 114.380, 170.455],
  ["M9", 114.380, 174.455],
  ["M9", 125.180, 212.455],
  ["M9", 125.180, 216.455],
  ["M9", 125.180, 220.455],
  ["M9", 125.180, 224.455],
  ["M9", 114.380, 212.455],
  ["M9", 114.380, 216.455],
  ["M9", 114.380, 220.455],
  ["M9", 114.380, 224.455],
  ["M9", 125.180, 262.455],
  ["M9", 125.180, 266.455],
  ["M9", 125.180, 270.455],
  ["M9", 125.180, 274.455],
  ["M9", 114.380, 262.455],
  ["M9", 114.380, 266.455],
  ["M9", 114.380, 270.455],
  ["M9", 114.380, 274.455],
  ["M9", 125.180, 312.455],
  ["M9", 125.180, 316.455],
  ["M9", 125.180, 320.455],
  ["M9", 125.180, 324.455],
  ["M9", 114.380, 312.455],
  ["M9", 114.380, 316.455],
  ["M9", 114.380, 320.455],
  ["M9", 114.380, 324.455],
  ["M9", 125.180, 362.455],
  ["M9", 125.180, 366.455],
  ["M9", 125.180, 370.455],
  ["M9", 125.180, 374.455],
  ["M9", 114.380, 362.455],
  ["M9", 114.380, 366.455],
  ["M9", 114.380, 370.455],
  ["M9", 114.380, 374.455],
  ["M9", 168.380, 12.455],
  ["M9", 168.380, 16.455],
  ["M9", 168.380, 20.455],
  ["M9", 168.380, 24.455],
  ["M9", 168.380, 62.455],
  ["M9", 168.380, 66.455],
  ["M9", 168.380, 70.455],
  ["M9", 168.380, 74.455],
  ["M9", 168.380, 112.455],
  ["M9", 168.380, 116.455],
  ["M9", 168.380, 120.455],
  ["M9", 168.380, 124.455],
  ["M9", 168.380, 162.455],
  ["M9", 168.380, 166.455],
  ["M9", 168.380, 170.455],
  ["M9", 168.380, 174.455],
  ["M9", 168.380, 212.455],
  ["M9", 168.380, 216.455],
  ["M9", 168.380, 220.455],
  ["M9", 168.380, 224.455],
  ["M9", 168.380, 262.455],
  ["M9", 168.380, 266.455],
  ["M9", 168.380, 270.455],
  ["M9", 168.380, 274.455],
  ["M9", 168.380, 312.455],
  ["M9", 168.380, 316.455],
  ["M9", 168.380, 320.455],
  ["M9", 168.380, 324.455],
  ["M9", 168.380, 362.455],
  ["M9", 168.380, 366.455],
  ["M9", 168.380, 370.455],
  ["M9", 168.380, 374.455],
  ["M9", 222.380, 12.455],
  ["M9", 222.380, 16.455],
  ["M9", 222.380, 20.455],
  ["M9", 222.380, 24.455],
  ["M9", 211.580, 12.455],
  ["M9", 211.580, 16.455],
  ["M9", 211.580, 20.455],
  ["M9", 211.580, 24.455],
  ["M9", 222.380, 62.455],
  ["M9", 222.380, 66.455],
  ["M9", 222.380, 70.455],
  ["M9", 222.380, 74.455],
  ["M9", 211.580, 62.455],
  ["M9", 211.580, 66.455],
  ["M9", 211.580, 70.455],
  ["M9", 211.580, 74.455],
  ["M9", 222.380, 112.455],
  ["M9", 222.380, 116.455],
  ["M9", 222.380, 120.455],
  ["M9", 222.380, 124.455],
  ["M9", 211.580, 112.455],
  ["M9", 211.580, 116.455],
  ["M9", 211.580, 120.455],
  ["M9", 211.580, 124.455],
  ["M9", 222.380, 162.455],
  ["M9", 222.380, 166.455],
  ["M9", 222.380, 170.455],
  ["M9", 222.380, 174.455],
  ["M9", 211.580, 162.455],
  ["M9", 211.580, 166.455],
  ["M9", 211.580, 170.455],
  ["M9", 211.580, 174.455],
  ["M9", 222.380, 212.455],
  ["M9", 222.380, 216.455],
  ["M9", 222.380, 220.455],
  ["M9", 222.380, 224.455],
  ["M9", 211.580, 212.455],
  ["M9", 211.580, 216.455],
  ["M9", 211.580, 220.455],
  ["M9", 211.580, 224.455],
  ["M9", 222.380, 262.455],
  ["M9", 222.380, 266.455],
  ["M9", 222.380, 270.455],
  ["M9", 222.380, 274.455],
  ["M9", 211.580, 262.455],
  ["M9", 211.580, 266.455],
  ["M9", 211.580, 270.455],
  ["M9", 211.580, 274.455],
  ["M9", 222.380, 312.455],
  ["M9", 222.380, 316.455],
  ["M9", 222.380, 320.455],
  ["M9", 222.380, 324.455],
  ["M9", 211.580, 312.455],
  ["M9", 211.580, 316.455],
  ["M9", 211.580, 320.455],
  ["M9", 211.580, 324.455],
  ["M9", 222.380, 362.455],
  ["M9", 222.380, 366.455],
  ["M9", 222.380, 370.455],
  ["M9", 222.380, 374.455],
  ["M9", 211.580, 362.455],
  ["M9", 211.580, 366.455],
  ["M9", 211.580, 370.455],
  ["M9", 211.580, 374.455],
  ["M9", 276.380, 12.455],
  ["M9", 276.380, 16.455],
  ["M9", 276.380, 20.455],
  ["M9", 276.380, 24.455],
  ["M9", 265.580, 12.455],
  ["M9", 265.580, 16.455],
  ["M9", 265.580, 20.455],
  ["M9", 265.580, 24.455],
  ["M9", 276.380, 62.455],
  ["M9", 276.380, 66.455],
  ["M9", 276.380, 70.455],
  ["M9", 276.380, 74.455],
  ["M9", 265.580, 62.455],
  ["M9", 265.580, 66.455],
  ["M9", 265.580, 70.455],
  ["M9", 265.580, 74.455],
  ["M9", 276.380, 112.455],
  ["M9", 276.380, 116.455],
  ["M9", 276.380, 120.455],
  ["M9", 276.380, 124.455],
  ["M9", 265.580, 112.455],
  ["M9", 265.580, 116.455],
  ["M9", 265.580, 120.455],
  ["M9", 265.580, 124.455],
  ["M9", 276.380, 162.455],
  ["M9", 276.380, 166.455],
  ["M9", 276.380, 170.455],
  ["M9", 276.380, 174.455],
  ["M9", 265.580, 162.455],
  ["M9", 265.580, 166.455],
  ["M9", 265.580, 170.455],
  ["M9", 265.580, 174.455],
  ["M9", 276.380, 212.455],
  ["M9", 276.380, 216.455],
  ["M9", 276.380, 220.455],
  ["M9", 276.380, 224.455],
  ["M9", 265.580, 212.455],
  ["M9", 265.580, 216.455],
  ["M9", 265.580, 220.455],
  ["M9", 265.580, 224.455],
  ["M9", 276.380, 262.455],
  ["M9", 276.380, 266.455],
  ["M9", 276.380, 270.455],
  ["M9", 276.380, 274.455],
  ["M9", 265.580, 262.455],
  ["M9", 265.580, 266.455],
  ["M9", 265.580, 270.455],
  ["M9", 265.580, 274.455],
  ["M9", 276.380, 312.455],
  ["M9", 276.380, 316.455],
  ["M9", 276.380, 320.455],
  ["M9", 276.380, 324.455],
  ["M9", 265.580, 312.455],
  ["M9", 265.580, 316.455],
  ["M9", 265.580, 320.455],
  ["M9", 265.580, 324.455],
  ["M9", 276.380, 362.455],
  ["M9", 276.380, 366.455],
  ["M9", 276.380, 370.455],
  ["M9", 276.380, 374.455],
  ["M9", 265.580, 362.455],
  ["M9", 265.580, 366.455],
  ["M9", 265.580, 370.455],
  ["M9", 265.580, 374.455],
  ["M9", 319.580, 12.455],
  ["M9", 319.580, 16.455],
  ["M9", 319.580, 20.455],
  ["M9", 319.580, 24.455],
  ["M9", 319.580, 62.455],
  ["M9", 319.580, 66.455],
  ["M9", 319.580, 70.455],
  ["M9", 319.580, 74.455],
  ["M9", 319.580, 112.455],
  ["M9", 319.580, 116.455],
  ["M9", 319.580, 120.455],
  ["M9", 319.580, 124.455],
  ["M9", 319.580, 162.455],
  ["M9", 319.580, 166.455],
  ["M9", 319.580, 170.455],
  ["M9", 319.580, 174.455],
  ["M9", 319.580, 212.455],
  ["M9", 319.580, 216.455],
  ["M9", 319.580, 220.455],
  ["M9", 319.580, 224.455],
  ["M9", 319.580, 262.455],
  ["M9", 319.580, 266.455],
  ["M9", 319.580, 270.455],
  ["M9", 319.580, 274.455],
  ["M9", 319.580, 312.455],
  ["M9", 319.580, 316.455],
  ["M9", 319.580, 320.455],
  ["M9", 319.580, 324.455],
  ["M9", 319.580, 362.455],
  ["M9", 319.580, 366.455],
  ["M9", 319.580, 370.455],
  ["M9", 319.580, 374.455],
  ["M9", 373.580, 12.455],
  ["M9", 373.580, 16.455],
  ["M9", 373.580, 20.455],
  ["M9", 373.580, 24.455],
  ["M9", 362.780, 12.455],
  ["M9", 362.780, 16.455],
  ["M9", 362.780, 20.455],
  ["M9", 362.780, 24.455],
  ["M9", 373.580, 62.455],
  ["M9", 373.580, 66.455],
  ["M9", 373.580, 70.455],
  ["M9", 373.580, 74.455],
  ["M9", 362.780, 62.455],
  ["M9", 362.780, 66.455],
  ["M9", 362.780, 70.455],
  ["M9", 362.780, 74.455],
  ["M9", 373.580, 112.455],
  ["M9", 373.580, 116.455],
  ["M9", 373.580, 120.455],
  ["M9", 373.580, 124.455],
  ["M9", 362.780, 112.455],
  ["M9", 362.780, 116.455],
  ["M9", 362.780, 120.455],
  ["M9", 362.780, 124.455],
  ["M9", 373.580, 162.455],
  ["M9", 373.580, 166.455],
  ["M9", 373.580, 170.455],
  ["M9", 373.580, 174.455],
  ["M9", 362.780, 162.455],
  ["M9", 362.780, 166.455],
  ["M9", 362.780, 170.455],
  ["M9", 362.780, 174.455],
  ["M9", 373.580, 212.455],
  ["M9", 373.580, 216.455],
  ["M9", 373.580, 220.455],
  ["M9", 373.580, 224.455],
  ["M9", 362.780, 212.455],
  ["M9", 362.780, 216.455],
  ["M9", 362.780, 220.455],
  ["M9", 362.780, 224.455],
  ["M9", 373.580, 262.455],
  ["M9", 373.580, 266.455],
  ["M9", 373.580, 270.455],
  ["M9", 373.580, 274.455],
  ["M9", 362.780, 262.455],
  ["M9", 362.780, 266.455],
  ["M9", 362.780, 270.455],
  ["M9", 362.780, 274.455],
  ["M9", 373.580, 312.455],
  ["M9", 373.580, 316.455],
  ["M9", 373.580, 320.455],
  ["M9", 373.580, 324.455],
  ["M9", 362.780, 312.455],
  ["M9", 362.780, 316.455],
  ["M9", 362.780, 320.455],
  ["M9", 362.780, 324.455],
  ["M9", 373.580, 362.455],
  ["M9", 373.580, 366.455],
  ["M9", 373.580, 370.455],
  ["M9", 373.580, 374.455],
  ["M9", 362.780, 362.455],
  ["M9", 362.780, 366.455],
  ["M9", 362.780, 370.455],
  ["M9", 362.780, 374.455],
  ["M9", 416.780, 12.455],
  ["M9", 416.780, 16.455],
  ["M9", 416.780, 20.455],
  ["M9", 416.780, 24.455],
  ["M9", 416.780, 62.455],
  ["M9", 416.780, 66.455],
  ["M9", 416.780, 70.455],
  ["M9", 416.780, 74.455],
  ["M9", 416.780, 112.455],
  ["M9", 416.780, 116.455],
  ["M9", 416.780, 120.455],
  ["M9", 416.780, 124.455],
  ["M9", 416.780, 162.455],
  ["M9", 416.780, 166.455],
  ["M9", 416.780, 170.455],
  ["M9", 416.780, 174.455],
  ["M9", 416.780, 212.455],
  ["M9", 416.780, 216.455],
  ["M9", 416.780, 220.455],
  ["M9", 416.780, 224.455],
  ["M9", 416.780, 262.455],
  ["M9", 416.780, 266.455],
  ["M9", 416.780, 270.455],
  ["M9", 416.780, 274.455],
  ["M9", 416.780, 312.455],
  ["M9", 416.780, 316.455],
  ["M9", 416.780, 320.455],
  ["M9", 416.780, 324.455],
  ["M9", 416.780, 362.455],
  ["M9", 416.780, 366.455],
  ["M9", 416.780, 370.455],
  ["M9", 416.780, 374.455],
]
sources.VSS = [
  ["M9", 46.980, 37.455],
  ["M9", 46.980, 41.455],
  ["M9", 46.980, 45.455],
  ["M9", 46.980, 49.455],
  ["M9", 36.180, 37.455],
  ["M9", 36.180, 41.455],
  ["M9", 36.180, 45.455],
  ["M9", 36.180, 49.455],
  ["M9", 46.980, 87.455],
  ["M9", 46.980, 91.455],
  ["M9", 46.980, 95.455],
  ["M9", 46.980, 99.455],
  ["M9", 36.180, 87.455],
  ["M9", 36.180, 91.455],
  ["M9", 36.180, 95.455],
  ["M9", 36.180, 99.455],
  ["M9", 46.980, 137.455],
  ["M9", 46.980, 141.455],
  ["M9", 46.980, 145.455],
  ["M9", 46.980, 149.455],
  ["M9", 36.180, 137.455],
  ["M9", 36.180, 141.455],
  ["M9", 36.180, 145.455],
  ["M9", 36.180, 149.455],
  ["M9", 46.980, 187.455],
  ["M9", 46.980, 191.455],
  ["M9", 46.980, 195.455],
  ["M9", 46.980, 199.455],
  ["M9", 36.180, 187.455],
  ["M9", 36.180, 191.455],
  ["M9", 36.180, 195.455],
  ["M9", 36.180, 199.455],
  ["M9", 46.980, 237.455],
  ["M9", 46.980, 241.455],
  ["M9", 46.980, 245.455],
  ["M9", 46.980, 249.455],
  ["M9", 36.180, 237.455],
  ["M9", 36.180, 241.455],
  ["M9", 36.180, 245.455],
  ["M9", 36.180, 249.455],
  ["M9", 46.980, 287.455],
  ["M9", 46.980, 291.455],
  ["M9", 46.980, 295.455],
  ["M9", 46.980, 299.455],
  ["M9", 36.180, 287.455],
  ["M9", 36.180, 291.455],
  ["M9", 36.180, 295.455],
  ["M9", 36.180, 299.455],
  ["M9", 46.980, 337.455],
  ["M9", 46.980, 341.455],
  ["M9", 46.980, 345.455],
  ["M9", 46.980, 349.455],
  ["M9", 36.180, 337.455],
  ["M9", 36.180, 341.455],
  ["M9", 36.180, 345.455],
  ["M9", 36.180, 349.455],
  ["M9", 100.980, 37.455],
  ["M9", 100.980, 41.455],
  ["M9", 100.980, 45.455],
  ["M9", 100.980, 49.455],
  ["M9", 90.180, 37.455],
  ["M9", 90.180, 41.455],
  ["M9", 90.180, 45.455],
  ["M9", 90.180, 49.455],
  ["M9", 100.980, 87.455],
  ["M9", 100.980, 91.455],
  ["M9", 100.980, 95.455],
  ["M9", 100.980, 99.455],
  ["M9", 90.180, 87.455],
  ["M9", 90.180, 91.455],
  ["M9", 90.180, 95.455],
  ["M9", 90.180, 99.455],
  ["M9", 100.980, 137.455],
  ["M9", 100.980, 141.455],
  ["M9", 100.980, 145.455],
  ["M9", 100.980, 149.455],
  ["M9", 90.180, 137.455],
  ["M9", 90.180, 141.455],
  ["M9", 90.180, 145.455],
  ["M9", 90.180, 149.455],
  ["M9", 100.980, 187.455],
  ["M9", 100.980, 191.455],
  ["M9", 100.980, 195.455],
  ["M9", 100.980, 199.455],
  ["M9", 90.180, 187.455],
  ["M9", 90.180, 191.455],
  ["M9", 90.180, 195.455],
  ["M9", 90.180, 199.455],
  ["M9", 100.980, 237.455],
  ["M9", 100.980, 241.455],
  ["M9", 100.980, 245.455],
  ["M9", 100.980, 249.455],
  ["M9", 90.180, 237.455],
  ["M9", 90.180, 241.455],
  ["M9", 90.180, 245.455],
  ["M9", 90.180, 249.455],
  ["M9", 100.980, 287.455],
  ["M9", 100.980, 291.455],
  ["M9", 100.980, 295.455],
  ["M9", 100.980, 299.455],
  ["M9", 90.180, 287.455],
  ["M9", 90.180, 291.455],
  ["M9", 90.180, 295.455],
  ["M9", 90.180, 299.455],
  ["M9", 100.980, 337.455],
  ["M9", 100.980, 341.455],
  ["M9", 100.980, 345.455],
  ["M9", 100.980, 349.455],
  ["M9", 90.180, 337.455],
  ["M9", 90.180, 341.455],
  ["M9", 90.180, 345.455],
  ["M9", 90.180, 349.455],
  ["M9", 144.180, 37.455],
  ["M9", 144.180, 41.455],
  ["M9", 144.180, 45.455],
  ["M9", 144.180, 49.455],
  ["M9", 144.180, 87.455],
  ["M9", 144.180, 91.455],
  ["M9", 144.180, 95.455],
  ["M9", 144.180, 99.455],
  ["M9", 144.180, 137.455],
  ["M9", 144.180, 141.455],
  ["M9", 144.180, 145.455],
  ["M9", 144.180, 149.455],
  ["M9", 144.180, 187.455],
  ["M9", 144.180, 191.455],
  ["M9", 144.180, 195.455],
  ["M9", 144.180, 199.455],
  ["M9", 144.180, 237.455],
  ["M9", 144.180, 241.455],
  ["M9", 144.180, 245.455],
  ["M9", 144.180, 249.455],
  ["M9", 144.180, 287.455],
  ["M9", 144.180, 291.455],
  ["M9", 144.180, 295.455],
  ["M9", 144.180, 299.455],
  ["M9", 144.180, 337.455],
  ["M9", 144.180, 341.455],
  ["M9", 144.180, 345.455],
  ["M9", 144.180, 349.455],
  ["M9", 198.180, 37.455],
  ["M9", 198.180, 41.455],
  ["M9", 198.180, 45.455],
  ["M9", 198.180, 49.455],
  ["M9", 187.380, 37.455],
  ["M9", 187.380, 41.455],
  ["M9", 187.380, 45.455],
  ["M9", 187.380, 49.455],
  ["M9", 198.180, 87.455],
  ["M9", 198.180, 91.455],
  ["M9", 198.180, 95.455],
  ["M9", 198.180, 99.455],
  ["M9", 187.380, 87.455],
  ["M9", 187.380, 91.455],
  ["M9", 187.380, 95.455],
  ["M9", 187.380, 99.455],
  ["M9", 198.180, 137.455],
  ["M9", 198.180, 141.455],
  ["M9", 198.180, 145.455],
  ["M9", 198.180, 149.455],
  ["M9", 187.380, 137.455],
  ["M9", 187.380, 141.455],
  ["M9", 187.380, 145.455],
  ["M9", 187.380, 149.455],
  ["M9", 198.180, 187.455],
  ["M9", 198.180, 191.455],
  ["M9", 198.180, 195.455],
  ["M9", 198.180, 199.455],
  ["M9", 187.380, 187.455],
  ["M9", 187.380, 191.455],
  ["M9", 187.380, 195.455],
  ["M9", 187.380, 199.455],
  ["M9", 198.180, 237.455],
  ["M9", 198.180, 241.455],
  ["M9", 198.180, 245.455],
  ["M9", 198.180, 249.455],
  ["M9", 187.380, 237.455],
  ["M9", 187.380, 241.455],
  ["M9", 187.380, 245.455],
  ["M9", 187.380, 249.455],
  ["M9", 198.180, 287.455],
  ["M9", 198.180, 291.455],
  ["M9", 198.180, 295.455],
  ["M9", 198.180, 299.455],
  ["M9", 187.380, 287.455],
  ["M9", 187.380, 291.455],
  ["M9", 187.380, 295.455],
  ["M9", 187.380, 299.455],
  ["M9", 198.180, 337.455],
  ["M9", 198.180, 341.455],
  ["M9", 198.180, 345.455],
  ["M9", 198.180, 349.455],
  ["M9", 187.380, 337.455],
  ["M9", 187.380, 341.455],
  ["M9", 187.380, 345.455],
  ["M9", 187.380, 349.455],
  ["M9", 241.380, 37.455],
  ["M9", 241.380, 41.455],
  ["M9", 241.380, 45.455],
  ["M9", 241.380, 49.455],
  ["M9", 241.380, 87.455],
  ["M9", 241.380, 91.455],
  ["M9", 241.380, 95.455],
  ["M9", 241.380, 99.455],
  ["M9", 241.380, 137.455],
  ["M9", 241.380, 141.455],
  ["M9", 241.380, 145.455],
  ["M9", 241.380, 149.455],
  ["M9", 241.380, 187.455],
  ["M9", 241.380, 191.455],
  ["M9", 241.380, 195.455],
  ["M9", 241.380, 199.455],
  ["M9", 241.380, 237.455],
  ["M9", 241.380, 241.455],
  ["M9", 241.380, 245.455],
  ["M9", 241.380, 249.455],
  ["M9", 241.380, 287.455],
  ["M9", 241.380, 291.455],
  ["M9", 241.380, 295.455],
  ["M9", 241.380, 299.455],
  ["M9", 241.380, 337.455],
  ["M9", 241.380, 341.455],
  ["M9", 241.380, 345.455],
  ["M9", 241.380, 349.455],
  ["M9", 295.380, 37.455],
  ["M9", 295.380, 41.455],
  ["M9", 295.380, 45.455],
  ["M9", 295.380, 49.455],
  ["M9", 295.380, 87.455],
  ["M9", 295.380, 91.455],
  ["M9", 295.380, 95.455],
  ["M9", 295.380, 99.455],
  ["M9", 295.380, 137.455],
  ["M9", 295.380, 141.455],
  ["M9", 295.380, 145.455],
  ["M9", 295.380, 149.455],
  ["M9", 295.380, 187.455],
  ["M9", 295.380, 191.455],
  ["M9", 295.380, 195.455],
  ["M9", 295.380, 199.455],
  ["M9", 295.380, 237.455],
  ["M9", 295.380, 241.455],
  ["M9", 295.380, 245.455],
  ["M9", 295.380, 249.455],
  ["M9", 295.380, 287.455],
  ["M9", 295.380, 291.455],
  ["M9", 295.380, 295.455],
  ["M9", 295.380, 299.455],
  ["M9", 295.380, 337.455],
  ["M9", 295.380, 341.455],
  ["M9", 295.380, 345.455],
  ["M9", 295.380, 349.455],
  ["M9", 349.380, 37.455],
  ["M9", 349.380, 41.455],
  ["M9", 349.380, 45.455],
  ["M9", 349.380, 49.455],
  ["M9", 338.580, 37.455],
  ["M9", 338.580, 41.455],
  ["M9", 338.580, 45.455],
  ["M9", 338.580, 49.455],
  ["M9", 349.380, 87.455],
  ["M9", 349.380, 91.455],
  ["M9", 349.380, 95.455],
  ["M9", 349.380, 99.455],
  ["M9", 338.580, 87.455],
  ["M9", 338.580, 91.455],
  ["M9", 338.580, 95.455],
  ["M9", 338.580, 99.455],
  ["M9", 349.380, 137.455],
  ["M9", 349.380, 141.455],
  ["M9", 349.380, 145.455],
  ["M9", 349.380, 149.455],
  ["M9", 338.580, 137.455],
  ["M9", 338.580, 141.455],
  ["M9", 338.580, 145.455],
  ["M9", 338.580, 149.455],
  ["M9", 349.380, 187.455],
  ["M9", 349.380, 191.455],
  ["M9", 349.380, 195.455],
  ["M9", 349.380, 199.455],
  ["M9", 338.580, 187.455],
  ["M9", 338.580, 191.455],
  ["M9", 338.580, 195.455],
  ["M9", 338.580, 199.455],
  ["M9", 349.380, 237.455],
  ["M9", 349.380, 241.455],
  ["M9", 349.380, 245.455],
  ["M9", 349.380, 249.455],
  ["M9", 338.580, 237.455],
  ["M9", 338.580, 241.455],
  ["M9", 338.580, 245.455],
  ["M9", 338.580, 249.455],
  ["M9", 349.380, 287.455],
  ["M9", 349.380, 291.455],
  ["M9", 349.380, 295.455],
  ["M9", 349.380, 299.455],
  ["M9", 338.580, 287.455],
  ["M9", 338.580, 291.455],
  ["M9", 338.580, 295.455],
  ["M9", 338.580, 299.455],
  ["M9", 349.380, 337.455],
  ["M9", 349.380, 341.455],
  ["M9", 349.380, 345.455],
  ["M9", 349.380, 349.455],
  ["M9", 338.580, 337.455],
  ["M9", 338.580, 341.455],
  ["M9", 338.580, 345.455],
  ["M9", 338.580, 349.455],
  ["M9", 392.580, 37.455],
  ["M9", 392.580, 41.455],
  ["M9", 392.580, 45.455],
  ["M9", 392.580, 49.455],
  ["M9", 392.580, 87.455],
  ["M9", 392.580, 91.455],
  ["M9", 392.580, 95.455],
  ["M9", 392.580, 99.455],
  ["M9", 392.580, 137.455],
  ["M9", 392.580, 141.455],
  ["M9", 392.580, 145.455],
  ["M9", 392.580, 149.455],
  ["M9", 392.580, 187.455],
  ["M9", 392.580, 191.455],
  ["M9", 392.580, 195.455],
  ["M9", 392.580, 199.455],
  ["M9", 392.580, 237.455],
  ["M9", 392.580, 241.455],
  ["M9", 392.580, 245.455],
  ["M9", 392.580, 249.455],
  ["M9", 392.580, 287.455],
  ["M9", 392.580, 291.455],
  ["M9", 392.580, 295.455],
  ["M9", 392.580, 299.455],
  ["M9", 392.580, 337.455],
  ["M9", 392.580, 341.455],
  ["M9", 392.580, 345.455],
  ["M9", 392.580, 349.455],
]
