# ----------------------------------------------------------------------------
# galago_pea.sources.toml : feed points of the top's power grid
# ----------------------------------------------------------------------------
# Feed points on the M9 straps under each rail's bump pads, 16 um wide at a
# 50 um pitch, for both speed grades, which share the outline and the grid.
# The two lists are generated: make power-sources writes them from
# build/galago_pea/power_sources.toml, which flow/galago_pea/pdn.tcl writes
# for this outline, and the build stops where the two differ.
[power]
# VDD: 567 points
sources.VDD = [
  ["M9", 19.980, 4.300], ["M9", 19.980, 10.300], ["M9", 19.980, 16.300], ["M9", 9.180, 4.300],
  ["M9", 9.180, 10.300], ["M9", 9.180, 16.300], ["M9", 19.980, 54.300], ["M9", 19.980, 60.300],
  ["M9", 19.980, 66.300], ["M9", 9.180, 54.300], ["M9", 9.180, 60.300], ["M9", 9.180, 66.300],
  ["M9", 19.980, 104.300], ["M9", 19.980, 110.300], ["M9", 19.980, 116.300], ["M9", 9.180, 104.300],
  ["M9", 9.180, 110.300], ["M9", 9.180, 116.300], ["M9", 19.980, 154.300], ["M9", 19.980, 160.300],
  ["M9", 19.980, 166.300], ["M9", 9.180, 154.300], ["M9", 9.180, 160.300], ["M9", 9.180, 166.300],
  ["M9", 19.980, 204.300], ["M9", 19.980, 210.300], ["M9", 19.980, 216.300], ["M9", 9.180, 204.300],
  ["M9", 9.180, 210.300], ["M9", 9.180, 216.300], ["M9", 19.980, 254.300], ["M9", 19.980, 260.300],
  ["M9", 19.980, 266.300], ["M9", 9.180, 254.300], ["M9", 9.180, 260.300], ["M9", 9.180, 266.300],
  ["M9", 19.980, 304.300], ["M9", 19.980, 310.300], ["M9", 19.980, 316.300], ["M9", 9.180, 304.300],
  ["M9", 9.180, 310.300], ["M9", 9.180, 316.300], ["M9", 41.580, 29.300], ["M9", 41.580, 35.300],
  ["M9", 41.580, 41.300], ["M9", 41.580, 79.300], ["M9", 41.580, 85.300], ["M9", 41.580, 91.300],
  ["M9", 41.580, 129.300], ["M9", 41.580, 135.300], ["M9", 41.580, 141.300], ["M9", 41.580, 179.300],
  ["M9", 41.580, 185.300], ["M9", 41.580, 191.300], ["M9", 41.580, 229.300], ["M9", 41.580, 235.300],
  ["M9", 41.580, 241.300], ["M9", 41.580, 279.300], ["M9", 41.580, 285.300], ["M9", 41.580, 291.300],
  ["M9", 41.580, 329.300], ["M9", 41.580, 335.300], ["M9", 41.580, 341.300], ["M9", 63.180, 4.300],
  ["M9", 63.180, 10.300], ["M9", 63.180, 16.300], ["M9", 63.180, 54.300], ["M9", 63.180, 60.300],
  ["M9", 63.180, 66.300], ["M9", 63.180, 104.300], ["M9", 63.180, 110.300], ["M9", 63.180, 116.300],
  ["M9", 63.180, 154.300], ["M9", 63.180, 160.300], ["M9", 63.180, 166.300], ["M9", 63.180, 204.300],
  ["M9", 63.180, 210.300], ["M9", 63.180, 216.300], ["M9", 63.180, 254.300], ["M9", 63.180, 260.300],
  ["M9", 63.180, 266.300], ["M9", 63.180, 304.300], ["M9", 63.180, 310.300], ["M9", 63.180, 316.300],
  ["M9", 95.580, 29.300], ["M9", 95.580, 35.300], ["M9", 95.580, 41.300], ["M9", 84.780, 29.300],
  ["M9", 84.780, 35.300], ["M9", 84.780, 41.300], ["M9", 95.580, 79.300], ["M9", 95.580, 85.300],
  ["M9", 95.580, 91.300], ["M9", 84.780, 79.300], ["M9", 84.780, 85.300], ["M9", 84.780, 91.300],
  ["M9", 95.580, 129.300], ["M9", 95.580, 135.300], ["M9", 95.580, 141.300], ["M9", 84.780, 129.300],
  ["M9", 84.780, 135.300], ["M9", 84.780, 141.300], ["M9", 95.580, 179.300], ["M9", 95.580, 185.300],
  ["M9", 95.580, 191.300], ["M9", 84.780, 179.300], ["M9", 84.780, 185.300], ["M9", 84.780, 191.300],
  ["M9", 95.580, 229.300], ["M9", 95.580, 235.300], ["M9", 95.580, 241.300], ["M9", 84.780, 229.300],
  ["M9", 84.780, 235.300], ["M9", 84.780, 241.300], ["M9", 95.580, 279.300], ["M9", 95.580, 285.300],
  ["M9", 95.580, 291.300], ["M9", 84.780, 279.300], ["M9", 84.780, 285.300], ["M9", 84.780, 291.300],
  ["M9", 95.580, 329.300], ["M9", 95.580, 335.300], ["M9", 95.580, 341.300], ["M9", 84.780, 329.300],
  ["M9", 84.780, 335.300], ["M9", 84.780, 341.300], ["M9", 117.180, 4.300], ["M9", 117.180, 10.300],
  ["M9", 117.180, 16.300], ["M9", 106.380, 4.300], ["M9", 106.380, 10.300], ["M9", 106.380, 16.300],
  ["M9", 117.180, 54.300], ["M9", 117.180, 60.300], ["M9", 117.180, 66.300], ["M9", 106.380, 54.300],
  ["M9", 106.380, 60.300], ["M9", 106.380, 66.300], ["M9", 117.180, 104.300], ["M9", 117.180, 110.300],
  ["M9", 117.180, 116.300], ["M9", 106.380, 104.300], ["M9", 106.380, 110.300], ["M9", 106.380, 116.300],
  ["M9", 117.180, 154.300], ["M9", 117.180, 160.300], ["M9", 117.180, 166.300], ["M9", 106.380, 154.300],
  ["M9", 106.380, 160.300], ["M9", 106.380, 166.300], ["M9", 117.180, 204.300], ["M9", 117.180, 210.300],
  ["M9", 117.180, 216.300], ["M9", 106.380, 204.300], ["M9", 106.380, 210.300], ["M9", 106.380, 216.300],
  ["M9", 117.180, 254.300], ["M9", 117.180, 260.300], ["M9", 117.180, 266.300], ["M9", 106.380, 254.300],
  ["M9", 106.380, 260.300], ["M9", 106.380, 266.300], ["M9", 117.180, 304.300], ["M9", 117.180, 310.300],
  ["M9", 117.180, 316.300], ["M9", 106.380, 304.300], ["M9", 106.380, 310.300], ["M9", 106.380, 316.300],
  ["M9", 138.780, 29.300], ["M9", 138.780, 35.300], ["M9", 138.780, 41.300], ["M9", 138.780, 79.300],
  ["M9", 138.780, 85.300], ["M9", 138.780, 91.300], ["M9", 138.780, 129.300], ["M9", 138.780, 135.300],
  ["M9", 138.780, 141.300], ["M9", 138.780, 179.300], ["M9", 138.780, 185.300], ["M9", 138.780, 191.300],
  ["M9", 138.780, 229.300], ["M9", 138.780, 235.300], ["M9", 138.780, 241.300], ["M9", 138.780, 279.300],
  ["M9", 138.780, 285.300], ["M9", 138.780, 291.300], ["M9", 138.780, 329.300], ["M9", 138.780, 335.300],
  ["M9", 138.780, 341.300], ["M9", 171.180, 4.300], ["M9", 171.180, 10.300], ["M9", 171.180, 16.300],
  ["M9", 160.380, 4.300], ["M9", 160.380, 10.300], ["M9", 160.380, 16.300], ["M9", 171.180, 54.300],
  ["M9", 171.180, 60.300], ["M9", 171.180, 66.300], ["M9", 160.380, 54.300], ["M9", 160.380, 60.300],
  ["M9", 160.380, 66.300], ["M9", 171.180, 104.300], ["M9", 171.180, 110.300], ["M9", 171.180, 116.300],
  ["M9", 160.380, 104.300], ["M9", 160.380, 110.300], ["M9", 160.380, 116.300], ["M9", 171.180, 154.300],
  ["M9", 171.180, 160.300], ["M9", 171.180, 166.300], ["M9", 160.380, 154.300], ["M9", 160.380, 160.300],
  ["M9", 160.380, 166.300], ["M9", 171.180, 204.300], ["M9", 171.180, 210.300], ["M9", 171.180, 216.300],
  ["M9", 160.380, 204.300], ["M9", 160.380, 210.300], ["M9", 160.380, 216.300], ["M9", 171.180, 254.300],
  ["M9", 171.180, 260.300], ["M9", 171.180, 266.300], ["M9", 160.380, 254.300], ["M9", 160.380, 260.300],
  ["M9", 160.380, 266.300], ["M9", 171.180, 304.300], ["M9", 171.180, 310.300], ["M9", 171.180, 316.300],
  ["M9", 160.380, 304.300], ["M9", 160.380, 310.300], ["M9", 160.380, 316.300], ["M9", 192.780, 29.300],
  ["M9", 192.780, 35.300], ["M9", 192.780, 41.300], ["M9", 181.980, 29.300], ["M9", 181.980, 35.300],
  ["M9", 181.980, 41.300], ["M9", 192.780, 79.300], ["M9", 192.780, 85.300], ["M9", 192.780, 91.300],
  ["M9", 181.980, 79.300], ["M9", 181.980, 85.300], ["M9", 181.980, 91.300], ["M9", 192.780, 129.300],
  ["M9", 192.780, 135.300], ["M9", 192.780, 141.300], ["M9", 181.980, 129.300], ["M9", 181.980, 135.300],
  ["M9", 181.980, 141.300], ["M9", 192.780, 179.300], ["M9", 192.780, 185.300], ["M9", 192.780, 191.300],
  ["M9", 181.980, 179.300], ["M9", 181.980, 185.300], ["M9", 181.980, 191.300], ["M9", 192.780, 229.300],
  ["M9", 192.780, 235.300], ["M9", 192.780, 241.300], ["M9", 181.980, 229.300], ["M9", 181.980, 235.300],
  ["M9", 181.980, 241.300], ["M9", 192.780, 279.300], ["M9", 192.780, 285.300], ["M9", 192.780, 291.300],
  ["M9", 181.980, 279.300], ["M9", 181.980, 285.300], ["M9", 181.980, 291.300], ["M9", 192.780, 329.300],
  ["M9", 192.780, 335.300], ["M9", 192.780, 341.300], ["M9", 181.980, 329.300], ["M9", 181.980, 335.300],
  ["M9", 181.980, 341.300], ["M9", 214.380, 4.300], ["M9", 214.380, 10.300], ["M9", 214.380, 16.300],
  ["M9", 214.380, 54.300], ["M9", 214.380, 60.300], ["M9", 214.380, 66.300], ["M9", 214.380, 104.300],
  ["M9", 214.380, 110.300], ["M9", 214.380, 116.300], ["M9", 214.380, 154.300], ["M9", 214.380, 160.300],
  ["M9", 214.380, 166.300], ["M9", 214.380, 204.300], ["M9", 214.380, 210.300], ["M9", 214.380, 216.300],
  ["M9", 214.380, 254.300], ["M9", 214.380, 260.300], ["M9", 214.380, 266.300], ["M9", 214.380, 304.300],
  ["M9", 214.380, 310.300], ["M9", 214.380, 316.300], ["M9", 246.780, 29.300], ["M9", 246.780, 35.300],
  ["M9", 246.780, 41.300], ["M9", 235.980, 29.300], ["M9", 235.980, 35.300], ["M9", 235.980, 41.300],
  ["M9", 246.780, 79.300], ["M9", 246.780, 85.300], ["M9", 246.780, 91.300], ["M9", 235.980, 79.300],
  ["M9", 235.980, 85.300], ["M9", 235.980, 91.300], ["M9", 246.780, 129.300], ["M9", 246.780, 135.300],
  ["M9", 246.780, 141.300], ["M9", 235.980, 129.300], ["M9", 235.980, 135.300], ["M9", 235.980, 141.300],
  ["M9", 246.780, 179.300], ["M9", 246.780, 185.300], ["M9", 246.780, 191.300], ["M9", 235.980, 179.300],
  ["M9", 235.980, 185.300], ["M9", 235.980, 191.300], ["M9", 246.780, 229.300], ["M9", 246.780, 235.300],
  ["M9", 246.780, 241.300], ["M9", 235.980, 229.300], ["M9", 235.980, 235.300], ["M9", 235.980, 241.300],
  ["M9", 246.780, 279.300], ["M9", 246.780, 285.300], ["M9", 246.780, 291.300], ["M9", 235.980, 279.300],
  ["M9", 235.980, 285.300], ["M9", 235.980, 291.300], ["M9", 246.780, 329.300], ["M9", 246.780, 335.300],
  ["M9", 246.780, 341.300], ["M9", 235.980, 329.300], ["M9", 235.980, 335.300], ["M9", 235.980, 341.300],
  ["M9", 268.380, 4.300], ["M9", 268.380, 10.300], ["M9", 268.380, 16.300], ["M9", 257.580, 4.300],
  ["M9", 257.580, 10.300], ["M9", 257.580, 16.300], ["M9", 268.380, 54.300], ["M9", 268.380, 60.300],
  ["M9", 268.380, 66.300], ["M9", 257.580, 54.300], ["M9", 257.580, 60.300], ["M9", 257.580, 66.300],
  ["M9", 268.380, 104.300], ["M9", 268.380, 110.300], ["M9", 268.380, 116.300], ["M9", 257.580, 104.300],
  ["M9", 257.580, 110.300], ["M9", 257.580, 116.300], ["M9", 268.380, 154.300], ["M9", 268.380, 160.300],
  ["M9", 268.380, 166.300], ["M9", 257.580, 154.300], ["M9", 257.580, 160.300], ["M9", 257.580, 166.300],
  ["M9", 268.380, 204.300], ["M9", 268.380, 210.300], ["M9", 268.380, 216.300], ["M9", 257.580, 204.300],
  ["M9", 257.580, 210.300], ["M9", 257.580, 216.300], ["M9", 268.380, 254.300], ["M9", 268.380, 260.300],
  ["M9", 268.380, 266.300], ["M9", 257.580, 254.300], ["M9", 257.580, 260.300], ["M9", 257.580, 266.300],
  ["M9", 268.380, 304.300], ["M9", 268.380, 310.300], ["M9", 268.380, 316.300], ["M9", 257.580, 304.300],
  ["M9", 257.580, 310.300], ["M9", 257.580, 316.300], ["M9", 289.980, 29.300], ["M9", 289.980, 35.300],
  ["M9", 289.980, 41.300], ["M9", 289.980, 79.300], ["M9", 289.980, 85.300], ["M9", 289.980, 91.300],
  ["M9", 289.980, 129.300], ["M9", 289.980, 135.300], ["M9", 289.980, 141.300], ["M9", 289.980, 179.300],
  ["M9", 289.980, 185.300], ["M9", 289.980, 191.300], ["M9", 289.980, 229.300], ["M9", 289.980, 235.300],
  ["M9", 289.980, 241.300], ["M9", 289.980, 279.300], ["M9", 289.980, 285.300], ["M9", 289.980, 291.300],
  ["M9", 289.980, 329.300], ["M9", 289.980, 335.300], ["M9", 289.980, 341.300], ["M9", 311.580, 4.300],
  ["M9", 311.580, 10.300], ["M9", 311.580, 16.300], ["M9", 311.580, 54.300], ["M9", 311.580, 60.300],
  ["M9", 311.580, 66.300], ["M9", 311.580, 104.300], ["M9", 311.580, 110.300], ["M9", 311.580, 116.300],
  ["M9", 311.580, 154.300], ["M9", 311.580, 160.300], ["M9", 311.580, 166.300], ["M9", 311.580, 204.300],
  ["M9", 311.580, 210.300], ["M9", 311.580, 216.300], ["M9", 311.580, 254.300], ["M9", 311.580, 260.300],
  ["M9", 311.580, 266.300], ["M9", 311.580, 304.300], ["M9", 311.580, 310.300], ["M9", 311.580, 316.300],
  ["M9", 343.980, 29.300], ["M9", 343.980, 35.300], ["M9", 343.980, 41.300], ["M9", 333.180, 29.300],
  ["M9", 333.180, 35.300], ["M9", 333.180, 41.300], ["M9", 343.980, 79.300], ["M9", 343.980, 85.300],
  ["M9", 343.980, 91.300], ["M9", 333.180, 79.300], ["M9", 333.180, 85.300], ["M9", 333.180, 91.300],
  ["M9", 343.980, 129.300], ["M9", 343.980, 135.300], ["M9", 343.980, 141.300], ["M9", 333.180, 129.300],
  ["M9", 333.180, 135.300], ["M9", 333.180, 141.300], ["M9", 343.980, 179.300], ["M9", 343.980, 185.300],
  ["M9", 343.980, 191.300], ["M9", 333.180, 179.300], ["M9", 333.180, 185.300], ["M9", 333.180, 191.300],
  ["M9", 343.980, 229.300], ["M9", 343.980, 235.300], ["M9", 343.980, 241.300], ["M9", 333.180, 229.300],
  ["M9", 333.180, 235.300], ["M9", 333.180, 241.300], ["M9", 343.980, 279.300], ["M9", 343.980, 285.300],
  ["M9", 343.980, 291.300], ["M9", 333.180, 279.300], ["M9", 333.180, 285.300], ["M9", 333.180, 291.300],
  ["M9", 343.980, 329.300], ["M9", 343.980, 335.300], ["M9", 343.980, 341.300], ["M9", 333.180, 329.300],
  ["M9", 333.180, 335.300], ["M9", 333.180, 341.300], ["M9", 365.580, 4.300], ["M9", 365.580, 10.300],
  ["M9", 365.580, 16.300], ["M9", 365.580, 54.300], ["M9", 365.580, 60.300], ["M9", 365.580, 66.300],
  ["M9", 365.580, 104.300], ["M9", 365.580, 110.300], ["M9", 365.580, 116.300], ["M9", 365.580, 154.300],
  ["M9", 365.580, 160.300], ["M9", 365.580, 166.300], ["M9", 365.580, 204.300], ["M9", 365.580, 210.300],
  ["M9", 365.580, 216.300], ["M9", 365.580, 254.300], ["M9", 365.580, 260.300], ["M9", 365.580, 266.300],
  ["M9", 365.580, 304.300], ["M9", 365.580, 310.300], ["M9", 365.580, 316.300], ["M9", 387.180, 29.300],
  ["M9", 387.180, 35.300], ["M9", 387.180, 41.300], ["M9", 387.180, 79.300], ["M9", 387.180, 85.300],
  ["M9", 387.180, 91.300], ["M9", 387.180, 129.300], ["M9", 387.180, 135.300], ["M9", 387.180, 141.300],
  ["M9", 387.180, 179.300], ["M9", 387.180, 185.300], ["M9", 387.180, 191.300], ["M9", 387.180, 229.300],
  ["M9", 387.180, 235.300], ["M9", 387.180, 241.300], ["M9", 387.180, 279.300], ["M9", 387.180, 285.300],
  ["M9", 387.180, 291.300], ["M9", 387.180, 329.300], ["M9", 387.180, 335.300], ["M9", 387.180, 341.300],
  ["M9", 419.580, 4.300], ["M9", 419.580, 10.300], ["M9", 419.580, 16.300], ["M9", 408.780, 4.300],
  ["M9", 408.780, 10.300], ["M9", 408.780, 16.300], ["M9", 419.580, 54.300], ["M9", 419.580, 60.300],
  ["M9", 419.580, 66.300], ["M9", 408.780, 54.300], ["M9", 408.780, 60.300], ["M9", 408.780, 66.300],
  ["M9", 419.580, 104.300], ["M9", 419.580, 110.300], ["M9", 419.580, 116.300], ["M9", 408.780, 104.300],
  ["M9", 408.780, 110.300], ["M9", 408.780, 116.300], ["M9", 419.580, 154.300], ["M9", 419.580, 160.300],
  ["M9", 419.580, 166.300], ["M9", 408.780, 154.300], ["M9", 408.780, 160.300], ["M9", 408.780, 166.300],
  ["M9", 419.580, 204.300], ["M9", 419.580, 210.300], ["M9", 419.580, 216.300], ["M9", 408.780, 204.300],
  ["M9", 408.780, 210.300], ["M9", 408.780, 216.300], ["M9", 419.580, 254.300], ["M9", 419.580, 260.300],
  ["M9", 419.580, 266.300], ["M9", 408.780, 254.300], ["M9", 408.780, 260.300], ["M9", 408.780, 266.300],
  ["M9", 419.580, 304.300], ["M9", 419.580, 310.300], ["M9", 419.580, 316.300], ["M9", 408.780, 304.300],
  ["M9", 408.780, 310.300], ["M9", 408.780, 316.300], ["M9", 441.180, 29.300], ["M9", 441.180, 35.300],
  ["M9", 441.180, 41.300], ["M9", 441.180, 79.300], ["M9", 441.180, 85.300], ["M9", 441.180, 91.300],
  ["M9", 441.180, 129.300], ["M9", 441.180, 135.300], ["M9", 441.180, 141.300], ["M9", 441.180, 179.300],
  ["M9", 441.180, 185.300], ["M9", 441.180, 191.300], ["M9", 441.180, 229.300], ["M9", 441.180, 235.300],
  ["M9", 441.180, 241.300], ["M9", 441.180, 279.300], ["M9", 441.180, 285.300], ["M9", 441.180, 291.300],
  ["M9", 441.180, 329.300], ["M9", 441.180, 335.300], ["M9", 441.180, 341.300]
]
# VSS: 546 points
sources.VSS = [
  ["M9", 14.580, 29.300], ["M9", 14.580, 35.300], ["M9", 14.580, 41.300], ["M9", 14.580, 79.300],
  ["M9", 14.580, 85.300], ["M9", 14.580, 91.300], ["M9", 14.580, 129.300], ["M9", 14.580, 135.300],
  ["M9", 14.580, 141.300], ["M9", 14.580, 179.300], ["M9", 14.580, 185.300], ["M9", 14.580, 191.300],
  ["M9", 14.580, 229.300], ["M9", 14.580, 235.300], ["M9", 14.580, 241.300], ["M9", 14.580, 279.300],
  ["M9", 14.580, 285.300], ["M9", 14.580, 291.300], ["M9", 14.580, 329.300], ["M9", 14.580, 335.300],
  ["M9", 14.580, 341.300], ["M9", 46.980, 4.300], ["M9", 46.980, 10.300], ["M9", 46.980, 16.300],
  ["M9", 36.180, 4.300], ["M9", 36.180, 10.300], ["M9", 36.180, 16.300], ["M9", 46.980, 54.300],
  ["M9", 46.980, 60.300], ["M9", 46.980, 66.300], ["M9", 36.180, 54.300], ["M9", 36.180, 60.300],
  ["M9", 36.180, 66.300], ["M9", 46.980, 104.300], ["M9", 46.980, 110.300], ["M9", 46.980, 116.300],
  ["M9", 36.180, 104.300], ["M9", 36.180, 110.300], ["M9", 36.180, 116.300], ["M9", 46.980, 154.300],
  ["M9", 46.980, 160.300], ["M9", 46.980, 166.300], ["M9", 36.180, 154.300], ["M9", 36.180, 160.300],
  ["M9", 36.180, 166.300], ["M9", 46.980, 204.300], ["M9", 46.980, 210.300], ["M9", 46.980, 216.300],
  ["M9", 36.180, 204.300], ["M9", 36.180, 210.300], ["M9", 36.180, 216.300], ["M9", 46.980, 254.300],
  ["M9", 46.980, 260.300], ["M9", 46.980, 266.300], ["M9", 36.180, 254.300], ["M9", 36.180, 260.300],
  ["M9", 36.180, 266.300], ["M9", 46.980, 304.300], ["M9", 46.980, 310.300], ["M9", 46.980, 316.300],
  ["M9", 36.180, 304.300], ["M9", 36.180, 310.300], ["M9", 36.180, 316.300], ["M9", 68.580, 29.300],
  ["M9", 68.580, 35.300], ["M9", 68.580, 41.300], ["M9", 57.780, 29.300], ["M9", 57.780, 35.300],
  ["M9", 57.780, 41.300], ["M9", 68.580, 79.300], ["M9", 68.580, 85.300], ["M9", 68.580, 91.300],
  ["M9", 57.780, 79.300], ["M9", 57.780, 85.300], ["M9", 57.780, 91.300], ["M9", 68.580, 129.300],
  ["M9", 68.580, 135.300], ["M9", 68.580, 141.300], ["M9", 57.780, 129.300], ["M9", 57.780, 135.300],
  ["M9", 57.780, 141.300], ["M9", 68.580, 179.300], ["M9", 68.580, 185.300], ["M9", 68.580, 191.300],
  ["M9", 57.780, 179.300], ["M9", 57.780, 185.300], ["M9", 57.780, 191.300], ["M9", 68.580, 229.300],
  ["M9", 68.580, 235.300], ["M9", 68.580, 241.300], ["M9", 57.780, 229.300], ["M9", 57.780, 235.300],
  ["M9", 57.780, 241.300], ["M9", 68.580, 279.300], ["M9", 68.580, 285.300], ["M9", 68.580, 291.300],
  ["M9", 57.780, 279.300], ["M9", 57.780, 285.300], ["M9", 57.780, 291.300], ["M9", 68.580, 329.300],
  ["M9", 68.580, 335.300], ["M9", 68.580, 341.300], ["M9", 57.780, 329.300], ["M9", 57.780, 335.300],
  ["M9", 57.780, 341.300], ["M9", 90.180, 4.300], ["M9", 90.180, 10.300], ["M9", 90.180, 16.300],
  ["M9", 90.180, 54.300], ["M9", 90.180, 60.300], ["M9", 90.180, 66.300], ["M9", 90.180, 104.300],
  ["M9", 90.180, 110.300], ["M9", 90.180, 116.300], ["M9", 90.180, 154.300], ["M9", 90.180, 160.300],
  ["M9", 90.180, 166.300], ["M9", 90.180, 204.300], ["M9", 90.180, 210.300], ["M9", 90.180, 216.300],
  ["M9", 90.180, 254.300], ["M9", 90.180, 260.300], ["M9", 90.180, 266.300], ["M9", 90.180, 304.300],
  ["M9", 90.180, 310.300], ["M9", 90.180, 316.300], ["M9", 111.780, 29.300], ["M9", 111.780, 35.300],
  ["M9", 111.780, 41.300], ["M9", 111.780, 79.300], ["M9", 111.780, 85.300], ["M9", 111.780, 91.300],
  ["M9", 111.780, 129.300], ["M9", 111.780, 135.300], ["M9", 111.780, 141.300], ["M9", 111.780, 179.300],
  ["M9", 111.780, 185.300], ["M9", 111.780, 191.300], ["M9", 111.780, 229.300], ["M9", 111.780, 235.300],
  ["M9", 111.780, 241.300], ["M9", 111.780, 279.300], ["M9", 111.780, 285.300], ["M9", 111.780, 291.300],
  ["M9", 111.780, 329.300], ["M9", 111.780, 335.300], ["M9", 111.780, 341.300], ["M9", 144.180, 4.300],
  ["M9", 144.180, 10.300], ["M9", 144.180, 16.300], ["M9", 133.380, 4.300], ["M9", 133.380, 10.300],
  ["M9", 133.380, 16.300], ["M9", 144.180, 54.300], ["M9", 144.180, 60.300], ["M9", 144.180, 66.300],
  ["M9", 133.380, 54.300], ["M9", 133.380, 60.300], ["M9", 133.380, 66.300], ["M9", 144.180, 104.300],
  ["M9", 144.180, 110.300], ["M9", 144.180, 116.300], ["M9", 133.380, 104.300], ["M9", 133.380, 110.300],
  ["M9", 133.380, 116.300], ["M9", 144.180, 154.300], ["M9", 144.180, 160.300], ["M9", 144.180, 166.300],
  ["M9", 133.380, 154.300], ["M9", 133.380, 160.300], ["M9", 133.380, 166.300], ["M9", 144.180, 204.300],
  ["M9", 144.180, 210.300], ["M9", 144.180, 216.300], ["M9", 133.380, 204.300], ["M9", 133.380, 210.300],
  ["M9", 133.380, 216.300], ["M9", 144.180, 254.300], ["M9", 144.180, 260.300], ["M9", 144.180, 266.300],
  ["M9", 133.380, 254.300], ["M9", 133.380, 260.300], ["M9", 133.380, 266.300], ["M9", 144.180, 304.300],
  ["M9", 144.180, 310.300], ["M9", 144.180, 316.300], ["M9", 133.380, 304.300], ["M9", 133.380, 310.300],
  ["M9", 133.380, 316.300], ["M9", 165.780, 29.300], ["M9", 165.780, 35.300], ["M9", 165.780, 41.300],
  ["M9", 165.780, 79.300], ["M9", 165.780, 85.300], ["M9", 165.780, 91.300], ["M9", 165.780, 129.300],
  ["M9", 165.780, 135.300], ["M9", 165.780, 141.300], ["M9", 165.780, 179.300], ["M9", 165.780, 185.300],
  ["M9", 165.780, 191.300], ["M9", 165.780, 229.300], ["M9", 165.780, 235.300], ["M9", 165.780, 241.300],
  ["M9", 165.780, 279.300], ["M9", 165.780, 285.300], ["M9", 165.780, 291.300], ["M9", 165.780, 329.300],
  ["M9", 165.780, 335.300], ["M9", 165.780, 341.300], ["M9", 187.380, 4.300], ["M9", 187.380, 10.300],
  ["M9", 187.380, 16.300], ["M9", 187.380, 54.300], ["M9", 187.380, 60.300], ["M9", 187.380, 66.300],
  ["M9", 187.380, 104.300], ["M9", 187.380, 110.300], ["M9", 187.380, 116.300], ["M9", 187.380, 154.300],
  ["M9", 187.380, 160.300], ["M9", 187.380, 166.300], ["M9", 187.380, 204.300], ["M9", 187.380, 210.300],
  ["M9", 187.380, 216.300], ["M9", 187.380, 254.300], ["M9", 187.380, 260.300], ["M9", 187.380, 266.300],
  ["M9", 187.380, 304.300], ["M9", 187.380, 310.300], ["M9", 187.380, 316.300], ["M9", 219.780, 29.300],
  ["M9", 219.780, 35.300], ["M9", 219.780, 41.300], ["M9", 208.980, 29.300], ["M9", 208.980, 35.300],
  ["M9", 208.980, 41.300], ["M9", 219.780, 79.300], ["M9", 219.780, 85.300], ["M9", 219.780, 91.300],
  ["M9", 208.980, 79.300], ["M9", 208.980, 85.300], ["M9", 208.980, 91.300], ["M9", 219.780, 129.300],
  ["M9", 219.780, 135.300], ["M9", 219.780, 141.300], ["M9", 208.980, 129.300], ["M9", 208.980, 135.300],
  ["M9", 208.980, 141.300], ["M9", 219.780, 179.300], ["M9", 219.780, 185.300], ["M9", 219.780, 191.300],
  ["M9", 208.980, 179.300], ["M9", 208.980, 185.300], ["M9", 208.980, 191.300], ["M9", 219.780, 229.300],
  ["M9", 219.780, 235.300], ["M9", 219.780, 241.300], ["M9", 208.980, 229.300], ["M9", 208.980, 235.300],
  ["M9", 208.980, 241.300], ["M9", 219.780, 279.300], ["M9", 219.780, 285.300], ["M9", 219.780, 291.300],
  ["M9", 208.980, 279.300], ["M9", 208.980, 285.300], ["M9", 208.980, 291.300], ["M9", 219.780, 329.300],
  ["M9", 219.780, 335.300], ["M9", 219.780, 341.300], ["M9", 208.980, 329.300], ["M9", 208.980, 335.300],
  ["M9", 208.980, 341.300], ["M9", 241.380, 4.300], ["M9", 241.380, 10.300], ["M9", 241.380, 16.300],
  ["M9", 241.380, 54.300], ["M9", 241.380, 60.300], ["M9", 241.380, 66.300], ["M9", 241.380, 104.300],
  ["M9", 241.380, 110.300], ["M9", 241.380, 116.300], ["M9", 241.380, 154.300], ["M9", 241.380, 160.300],
  ["M9", 241.380, 166.300], ["M9", 241.380, 204.300], ["M9", 241.380, 210.300], ["M9", 241.380, 216.300],
  ["M9", 241.380, 254.300], ["M9", 241.380, 260.300], ["M9", 241.380, 266.300], ["M9", 241.380, 304.300],
  ["M9", 241.380, 310.300], ["M9", 241.380, 316.300], ["M9", 262.980, 29.300], ["M9", 262.980, 35.300],
  ["M9", 262.980, 41.300], ["M9", 262.980, 79.300], ["M9", 262.980, 85.300], ["M9", 262.980, 91.300],
  ["M9", 262.980, 129.300], ["M9", 262.980, 135.300], ["M9", 262.980, 141.300], ["M9", 262.980, 179.300],
  ["M9", 262.980, 185.300], ["M9", 262.980, 191.300], ["M9", 262.980, 229.300], ["M9", 262.980, 235.300],
  ["M9", 262.980, 241.300], ["M9", 262.980, 279.300], ["M9", 262.980, 285.300], ["M9", 262.980, 291.300],
  ["M9", 262.980, 329.300], ["M9", 262.980, 335.300], ["M9", 262.980, 341.300], ["M9", 295.380, 4.300],
  ["M9", 295.380, 10.300], ["M9", 295.380, 16.300], ["M9", 284.580, 4.300], ["M9", 284.580, 10.300],
  ["M9", 284.580, 16.300], ["M9", 295.380, 54.300], ["M9", 295.380, 60.300], ["M9", 295.380, 66.300],
  ["M9", 284.580, 54.300], ["M9", 284.580, 60.300], ["M9", 284.580, 66.300], ["M9", 295.380, 104.300],
  ["M9", 295.380, 110.300], ["M9", 295.380, 116.300], ["M9", 284.580, 104.300], ["M9", 284.580, 110.300],
  ["M9", 284.580, 116.300], ["M9", 295.380, 154.300], ["M9", 295.380, 160.300], ["M9", 295.380, 166.300],
  ["M9", 284.580, 154.300], ["M9", 284.580, 160.300], ["M9", 284.580, 166.300], ["M9", 295.380, 204.300],
  ["M9", 295.380, 210.300], ["M9", 295.380, 216.300], ["M9", 284.580, 204.300], ["M9", 284.580, 210.300],
  ["M9", 284.580, 216.300], ["M9", 295.380, 254.300], ["M9", 295.380, 260.300], ["M9", 295.380, 266.300],
  ["M9", 284.580, 254.300], ["M9", 284.580, 260.300], ["M9", 284.580, 266.300], ["M9", 295.380, 304.300],
  ["M9", 295.380, 310.300], ["M9", 295.380, 316.300], ["M9", 284.580, 304.300], ["M9", 284.580, 310.300],
  ["M9", 284.580, 316.300], ["M9", 316.980, 29.300], ["M9", 316.980, 35.300], ["M9", 316.980, 41.300],
  ["M9", 316.980, 79.300], ["M9", 316.980, 85.300], ["M9", 316.980, 91.300], ["M9", 316.980, 129.300],
  ["M9", 316.980, 135.300], ["M9", 316.980, 141.300], ["M9", 316.980, 179.300], ["M9", 316.980, 185.300],
  ["M9", 316.980, 191.300], ["M9", 316.980, 229.300], ["M9", 316.980, 235.300], ["M9", 316.980, 241.300],
  ["M9", 316.980, 279.300], ["M9", 316.980, 285.300], ["M9", 316.980, 291.300], ["M9", 316.980, 329.300],
  ["M9", 316.980, 335.300], ["M9", 316.980, 341.300], ["M9", 338.580, 4.300], ["M9", 338.580, 10.300],
  ["M9", 338.580, 16.300], ["M9", 338.580, 54.300], ["M9", 338.580, 60.300], ["M9", 338.580, 66.300],
  ["M9", 338.580, 104.300], ["M9", 338.580, 110.300], ["M9", 338.580, 116.300], ["M9", 338.580, 154.300],
  ["M9", 338.580, 160.300], ["M9", 338.580, 166.300], ["M9", 338.580, 204.300], ["M9", 338.580, 210.300],
  ["M9", 338.580, 216.300], ["M9", 338.580, 254.300], ["M9", 338.580, 260.300], ["M9", 338.580, 266.300],
  ["M9", 338.580, 304.300], ["M9", 338.580, 310.300], ["M9", 338.580, 316.300], ["M9", 370.980, 29.300],
  ["M9", 370.980, 35.300], ["M9", 370.980, 41.300], ["M9", 360.180, 29.300], ["M9", 360.180, 35.300],
  ["M9", 360.180, 41.300], ["M9", 370.980, 79.300], ["M9", 370.980, 85.300], ["M9", 370.980, 91.300],
  ["M9", 360.180, 79.300], ["M9", 360.180, 85.300], ["M9", 360.180, 91.300], ["M9", 370.980, 129.300],
  ["M9", 370.980, 135.300], ["M9", 370.980, 141.300], ["M9", 360.180, 129.300], ["M9", 360.180, 135.300],
  ["M9", 360.180, 141.300], ["M9", 370.980, 179.300], ["M9", 370.980, 185.300], ["M9", 370.980, 191.300],
  ["M9", 360.180, 179.300], ["M9", 360.180, 185.300], ["M9", 360.180, 191.300], ["M9", 370.980, 229.300],
  ["M9", 370.980, 235.300], ["M9", 370.980, 241.300], ["M9", 360.180, 229.300], ["M9", 360.180, 235.300],
  ["M9", 360.180, 241.300], ["M9", 370.980, 279.300], ["M9", 370.980, 285.300], ["M9", 370.980, 291.300],
  ["M9", 360.180, 279.300], ["M9", 360.180, 285.300], ["M9", 360.180, 291.300], ["M9", 370.980, 329.300],
  ["M9", 370.980, 335.300], ["M9", 370.980, 341.300], ["M9", 360.180, 329.300], ["M9", 360.180, 335.300],
  ["M9", 360.180, 341.300], ["M9", 392.580, 4.300], ["M9", 392.580, 10.300], ["M9", 392.580, 16.300],
  ["M9", 381.780, 4.300], ["M9", 381.780, 10.300], ["M9", 381.780, 16.300], ["M9", 392.580, 54.300],
  ["M9", 392.580, 60.300], ["M9", 392.580, 66.300], ["M9", 381.780, 54.300], ["M9", 381.780, 60.300],
  ["M9", 381.780, 66.300], ["M9", 392.580, 104.300], ["M9", 392.580, 110.300], ["M9", 392.580, 116.300],
  ["M9", 381.780, 104.300], ["M9", 381.780, 110.300], ["M9", 381.780, 116.300], ["M9", 392.580, 154.300],
  ["M9", 392.580, 160.300], ["M9", 392.580, 166.300], ["M9", 381.780, 154.300], ["M9", 381.780, 160.300],
  ["M9", 381.780, 166.300], ["M9", 392.580, 204.300], ["M9", 392.580, 210.300], ["M9", 392.580, 216.300],
  ["M9", 381.780, 204.300], ["M9", 381.780, 210.300], ["M9", 381.780, 216.300], ["M9", 392.580, 254.300],
  ["M9", 392.580, 260.300], ["M9", 392.580, 266.300], ["M9", 381.780, 254.300], ["M9", 381.780, 260.300],
  ["M9", 381.780, 266.300], ["M9", 392.580, 304.300], ["M9", 392.580, 310.300], ["M9", 392.580, 316.300],
  ["M9", 381.780, 304.300], ["M9", 381.780, 310.300], ["M9", 381.780, 316.300], ["M9", 414.180, 29.300],
  ["M9", 414.180, 35.300], ["M9", 414.180, 41.300], ["M9", 414.180, 79.300], ["M9", 414.180, 85.300],
  ["M9", 414.180, 91.300], ["M9", 414.180, 129.300], ["M9", 414.180, 135.300], ["M9", 414.180, 141.300],
  ["M9", 414.180, 179.300], ["M9", 414.180, 185.300], ["M9", 414.180, 191.300], ["M9", 414.180, 229.300],
  ["M9", 414.180, 235.300], ["M9", 414.180, 241.300], ["M9", 414.180, 279.300], ["M9", 414.180, 285.300],
  ["M9", 414.180, 291.300], ["M9", 414.180, 329.300], ["M9", 414.180, 335.300], ["M9", 414.180, 341.300],
  ["M9", 446.580, 4.300], ["M9", 446.580, 10.300], ["M9", 446.580, 16.300], ["M9", 435.780, 4.300],
  ["M9", 435.780, 10.300], ["M9", 435.780, 16.300], ["M9", 446.580, 54.300], ["M9", 446.580, 60.300],
  ["M9", 446.580, 66.300], ["M9", 435.780, 54.300], ["M9", 435.780, 60.300], ["M9", 435.780, 66.300],
  ["M9", 446.580, 104.300], ["M9", 446.580, 110.300], ["M9", 446.580, 116.300], ["M9", 435.780, 104.300],
  ["M9", 435.780, 110.300], ["M9", 435.780, 116.300], ["M9", 446.580, 154.300], ["M9", 446.580, 160.300],
  ["M9", 446.580, 166.300], ["M9", 435.780, 154.300], ["M9", 435.780, 160.300], ["M9", 435.780, 166.300],
  ["M9", 446.580, 204.300], ["M9", 446.580, 210.300], ["M9", 446.580, 216.300], ["M9", 435.780, 204.300],
  ["M9", 435.780, 210.300], ["M9", 435.780, 216.300], ["M9", 446.580, 254.300], ["M9", 446.580, 260.300],
  ["M9", 446.580, 266.300], ["M9", 435.780, 254.300], ["M9", 435.780, 260.300], ["M9", 435.780, 266.300],
  ["M9", 446.580, 304.300], ["M9", 446.580, 310.300], ["M9", 446.580, 316.300], ["M9", 435.780, 304.300],
  ["M9", 435.780, 310.300], ["M9", 435.780, 316.300]
]
