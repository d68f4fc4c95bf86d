# Written by flow/power_sources.py from the routed DEF; do not edit.
# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps.
[power]
sources.VDD = [["TopMetal1", 68.68, 86.94], ["TopMetal1", 68.68, 238.14], ["TopMetal1", 68.68, 389.34], ["TopMetal1", 68.68, 540.54], ["TopMetal1", 68.68, 691.74], ["TopMetal1", 68.68, 842.94], ["TopMetal1", 68.68, 994.14], ["TopMetal1", 68.68, 1145.34], ["TopMetal1", 68.68, 1296.54], ["TopMetal1", 68.68, 1447.74], ["TopMetal1", 68.68, 1598.94], ["TopMetal1", 144.28, 86.94], ["TopMetal1", 144.28, 238.14], ["TopMetal1", 144.28, 389.34], ["TopMetal1", 144.28, 540.54], ["TopMetal1", 144.28, 691.74], ["TopMetal1", 144.28, 842.94], ["TopMetal1", 144.28, 994.14], ["TopMetal1", 144.28, 1145.34], ["TopMetal1", 144.28, 1296.54], ["TopMetal1", 144.28, 1447.74], ["TopMetal1", 144.28, 1598.94], ["TopMetal1", 219.88, 86.94], ["TopMetal1", 219.88, 238.14], ["TopMetal1", 219.88, 389.34], ["TopMetal1", 219.88, 540.54], ["TopMetal1", 219.88, 691.74], ["TopMetal1", 219.88, 842.94], ["TopMetal1", 219.88, 994.14], ["TopMetal1", 219.88, 1145.34], ["TopMetal1", 219.88, 1296.54], ["TopMetal1", 219.88, 1447.74], ["TopMetal1", 219.88, 1598.94], ["TopMetal1", 295.48, 86.94], ["TopMetal1", 295.48, 238.14], ["TopMetal1", 295.48, 389.34], ["TopMetal1", 295.48, 540.54], ["TopMetal1", 295.48, 691.74], ["TopMetal1", 295.48, 842.94], ["TopMetal1", 295.48, 994.14], ["TopMetal1", 295.48, 1145.34], ["TopMetal1", 295.48, 1296.54], ["TopMetal1", 295.48, 1447.74], ["TopMetal1", 295.48, 1598.94], ["TopMetal1", 371.08, 86.94], ["TopMetal1", 371.08, 238.14], ["TopMetal1", 371.08, 389.34], ["TopMetal1", 371.08, 540.54], ["TopMetal1", 371.08, 691.74], ["TopMetal1", 371.08, 842.94], ["TopMetal1", 371.08, 994.14], ["TopMetal1", 371.08, 1145.34], ["TopMetal1", 371.08, 1296.54], ["TopMetal1", 371.08, 1447.74], ["TopMetal1", 371.08, 1598.94], ["TopMetal1", 446.68, 86.94], ["TopMetal1", 446.68, 238.14], ["TopMetal1", 446.68, 389.34], ["TopMetal1", 446.68, 540.54], ["TopMetal1", 446.68, 691.74], ["TopMetal1", 446.68, 842.94], ["TopMetal1", 446.68, 994.14], ["TopMetal1", 446.68, 1145.34], ["TopMetal1", 446.68, 1296.54], ["TopMetal1", 446.68, 1447.74], ["TopMetal1", 446.68, 1598.94], ["TopMetal1", 522.28, 86.94], ["TopMetal1", 522.28, 238.14], ["TopMetal1", 522.28, 389.34], ["TopMetal1", 522.28, 540.54], ["TopMetal1", 522.28, 691.74], ["TopMetal1", 522.28, 842.94], ["TopMetal1", 522.28, 994.14], ["TopMetal1", 522.28, 1145.34], ["TopMetal1", 522.28, 1296.54], ["TopMetal1", 522.28, 1447.74], ["TopMetal1", 522.28, 1598.94], ["TopMetal1", 597.88, 86.94], ["TopMetal1", 597.88, 238.14], ["TopMetal1", 597.88, 389.34], ["TopMetal1", 597.88, 540.54], ["TopMetal1", 597.88, 691.74], ["TopMetal1", 597.88, 842.94], ["TopMetal1", 597.88, 994.14], ["TopMetal1", 597.88, 1145.34], ["TopMetal1", 597.88, 1296.54], ["TopMetal1", 597.88, 1447.74], ["TopMetal1", 597.88, 1598.94], ["TopMetal1", 673.48, 86.94], ["TopMetal1", 673.48, 238.14], ["TopMetal1", 673.48, 389.34], ["TopMetal1", 673.48, 540.54], ["TopMetal1", 673.48, 691.74], ["TopMetal1", 673.48, 842.94], ["TopMetal1", 673.48, 994.14], ["TopMetal1", 673.48, 1145.34], ["TopMetal1", 673.48, 1296.54], ["TopMetal1", 673.48, 1447.74], ["TopMetal1", 673.48, 1598.94], ["TopMetal1", 749.08, 86.94], ["TopMetal1", 749.08, 238.14], ["TopMetal1", 749.08, 389.34], ["TopMetal1", 749.08, 540.54], ["TopMetal1", 749.08, 691.74], ["TopMetal1", 749.08, 842.94], ["TopMetal1", 749.08, 994.14], ["TopMetal1", 749.08, 1145.34], ["TopMetal1", 749.08, 1296.54], ["TopMetal1", 749.08, 1447.74], ["TopMetal1", 749.08, 1598.94], ["TopMetal1", 824.68, 86.94], ["TopMetal1", 824.68, 238.14], ["TopMetal1", 824.68, 389.34], ["TopMetal1", 824.68, 540.54], ["TopMetal1", 824.68, 691.74], ["TopMetal1", 824.68, 842.94], ["TopMetal1", 824.68, 994.14], ["TopMetal1", 824.68, 1145.34], ["TopMetal1", 824.68, 1296.54], ["TopMetal1", 824.68, 1447.74], ["TopMetal1", 824.68, 1598.94], ["TopMetal1", 900.28, 86.94], ["TopMetal1", 900.28, 238.14], ["TopMetal1", 900.28, 389.34], ["TopMetal1", 900.28, 540.54], ["TopMetal1", 900.28, 691.74], ["TopMetal1", 900.28, 842.94], ["TopMetal1", 900.28, 994.14], ["TopMetal1", 900.28, 1145.34], ["TopMetal1", 900.28, 1296.54], ["TopMetal1", 900.28, 1447.74], ["TopMetal1", 900.28, 1598.94], ["TopMetal1", 975.88, 86.94], ["TopMetal1", 975.88, 238.14], ["TopMetal1", 975.88, 389.34], ["TopMetal1", 975.88, 540.54], ["TopMetal1", 975.88, 691.74], ["TopMetal1", 975.88, 842.94], ["TopMetal1", 975.88, 994.14], ["TopMetal1", 975.88, 1145.34], ["TopMetal1", 975.88, 1296.54], ["TopMetal1", 975.88, 1447.74], ["TopMetal1", 975.88, 1598.94], ["TopMetal1", 1051.48, 86.94], ["TopMetal1", 1051.48, 238.14], ["TopMetal1", 1051.48, 389.34], ["TopMetal1", 1051.48, 540.54], ["TopMetal1", 1051.48, 691.74], ["TopMetal1", 1051.48, 842.94], ["TopMetal1", 1051.48, 994.14], ["TopMetal1", 1051.48, 1145.34], ["TopMetal1", 1051.48, 1296.54], ["TopMetal1", 1051.48, 1447.74], ["TopMetal1", 1051.48, 1598.94], ["TopMetal1", 1127.08, 86.94], ["TopMetal1", 1127.08, 238.14], ["TopMetal1", 1127.08, 389.34], ["TopMetal1", 1127.08, 540.54], ["TopMetal1", 1127.08, 691.74], ["TopMetal1", 1127.08, 842.94], ["TopMetal1", 1127.08, 994.14], ["TopMetal1", 1127.08, 1145.34], ["TopMetal1", 1127.08, 1296.54], ["TopMetal1", 1127.08, 1447.74], ["TopMetal1", 1127.08, 1598.94], ["TopMetal1", 1202.68, 86.94], ["TopMetal1", 1202.68, 238.14], ["TopMetal1", 1202.68, 389.34], ["TopMetal1", 1202.68, 540.54], ["TopMetal1", 1202.68, 691.74], ["TopMetal1", 1202.68, 842.94], ["TopMetal1", 1202.68, 994.14], ["TopMetal1", 1202.68, 1145.34], ["TopMetal1", 1202.68, 1296.54], ["TopMetal1", 1202.68, 1447.74], ["TopMetal1", 1202.68, 1598.94], ["TopMetal1", 1278.28, 86.94], ["TopMetal1", 1278.28, 238.14], ["TopMetal1", 1278.28, 389.34], ["TopMetal1", 1278.28, 540.54], ["TopMetal1", 1278.28, 691.74], ["TopMetal1", 1278.28, 842.94], ["TopMetal1", 1278.28, 994.14], ["TopMetal1", 1278.28, 1145.34], ["TopMetal1", 1278.28, 1296.54], ["TopMetal1", 1278.28, 1447.74], ["TopMetal1", 1278.28, 1598.94], ["TopMetal1", 1353.88, 86.94], ["TopMetal1", 1353.88, 238.14], ["TopMetal1", 1353.88, 389.34], ["TopMetal1", 1353.88, 540.54], ["TopMetal1", 1353.88, 691.74], ["TopMetal1", 1353.88, 842.94], ["TopMetal1", 1353.88, 994.14], ["TopMetal1", 1353.88, 1145.34], ["TopMetal1", 1353.88, 1296.54], ["TopMetal1", 1353.88, 1447.74], ["TopMetal1", 1353.88, 1598.94], ["TopMetal1", 1429.48, 86.94], ["TopMetal1", 1429.48, 238.14], ["TopMetal1", 1429.48, 389.34], ["TopMetal1", 1429.48, 540.54], ["TopMetal1", 1429.48, 691.74], ["TopMetal1", 1429.48, 842.94], ["TopMetal1", 1429.48, 994.14], ["TopMetal1", 1429.48, 1145.34], ["TopMetal1", 1429.48, 1296.54], ["TopMetal1", 1429.48, 1447.74], ["TopMetal1", 1429.48, 1598.94], ["TopMetal1", 1505.08, 86.94], ["TopMetal1", 1505.08, 238.14], ["TopMetal1", 1505.08, 389.34], ["TopMetal1", 1505.08, 540.54], ["TopMetal1", 1505.08, 691.74], ["TopMetal1", 1505.08, 842.94], ["TopMetal1", 1505.08, 994.14], ["TopMetal1", 1505.08, 1145.34], ["TopMetal1", 1505.08, 1296.54], ["TopMetal1", 1505.08, 1447.74], ["TopMetal1", 1505.08, 1598.94], ["TopMetal1", 1580.68, 86.94], ["TopMetal1", 1580.68, 238.14], ["TopMetal1", 1580.68, 389.34], ["TopMetal1", 1580.68, 540.54], ["TopMetal1", 1580.68, 691.74], ["TopMetal1", 1580.68, 842.94], ["TopMetal1", 1580.68, 994.14], ["TopMetal1", 1580.68, 1145.34], ["TopMetal1", 1580.68, 1296.54], ["TopMetal1", 1580.68, 1447.74], ["TopMetal1", 1580.68, 1598.94], ["TopMetal1", 1656.28, 86.94], ["TopMetal1", 1656.28, 238.14], ["TopMetal1", 1656.28, 389.34], ["TopMetal1", 1656.28, 540.54], ["TopMetal1", 1656.28, 691.74], ["TopMetal1", 1656.28, 842.94], ["TopMetal1", 1656.28, 994.14], ["TopMetal1", 1656.28, 1145.34], ["TopMetal1", 1656.28, 1296.54], ["TopMetal1", 1656.28, 1447.74], ["TopMetal1", 1656.28, 1598.94], ["TopMetal1", 1731.88, 86.94], ["TopMetal1", 1731.88, 238.14], ["TopMetal1", 1731.88, 389.34], ["TopMetal1", 1731.88, 540.54], ["TopMetal1", 1731.88, 691.74], ["TopMetal1", 1731.88, 842.94], ["TopMetal1", 1731.88, 994.14], ["TopMetal1", 1731.88, 1145.34], ["TopMetal1", 1731.88, 1296.54], ["TopMetal1", 1731.88, 1447.74], ["TopMetal1", 1731.88, 1598.94], ["TopMetal1", 1807.48, 86.94], ["TopMetal1", 1807.48, 238.14], ["TopMetal1", 1807.48, 389.34], ["TopMetal1", 1807.48, 540.54], ["TopMetal1", 1807.48, 691.74], ["TopMetal1", 1807.48, 842.94], ["TopMetal1", 1807.48, 994.14], ["TopMetal1", 1807.48, 1145.34], ["TopMetal1", 1807.48, 1296.54], ["TopMetal1", 1807.48, 1447.74], ["TopMetal1", 1807.48, 1598.94], ["TopMetal1", 1883.08, 86.94], ["TopMetal1", 1883.08, 238.14], ["TopMetal1", 1883.08, 389.34], ["TopMetal1", 1883.08, 540.54], ["TopMetal1", 1883.08, 691.74], ["TopMetal1", 1883.08, 842.94], ["TopMetal1", 1883.08, 994.14], ["TopMetal1", 1883.08, 1145.34], ["TopMetal1", 1883.08, 1296.54], ["TopMetal1", 1883.08, 1447.74], ["TopMetal1", 1883.08, 1598.94], ["TopMetal1", 1958.68, 86.94], ["TopMetal1", 1958.68, 238.14], ["TopMetal1", 1958.68, 389.34], ["TopMetal1", 1958.68, 540.54], ["TopMetal1", 1958.68, 691.74], ["TopMetal1", 1958.68, 842.94], ["TopMetal1", 1958.68, 994.14], ["TopMetal1", 1958.68, 1145.34], ["TopMetal1", 1958.68, 1296.54], ["TopMetal1", 1958.68, 1447.74], ["TopMetal1", 1958.68, 1598.94], ["TopMetal1", 2034.28, 86.94], ["TopMetal1", 2034.28, 238.14], ["TopMetal1", 2034.28, 389.34], ["TopMetal1", 2034.28, 540.54], ["TopMetal1", 2034.28, 691.74], ["TopMetal1", 2034.28, 842.94], ["TopMetal1", 2034.28, 994.14], ["TopMetal1", 2034.28, 1145.34], ["TopMetal1", 2034.28, 1296.54], ["TopMetal1", 2034.28, 1447.74], ["TopMetal1", 2034.28, 1598.94], ["TopMetal1", 2109.88, 86.94], ["TopMetal1", 2109.88, 238.14], ["TopMetal1", 2109.88, 389.34], ["TopMetal1", 2109.88, 540.54], ["TopMetal1", 2109.88, 691.74], ["TopMetal1", 2109.88, 842.94], ["TopMetal1", 2109.88, 994.14], ["TopMetal1", 2109.88, 1145.34], ["TopMetal1", 2109.88, 1296.54], ["TopMetal1", 2109.88, 1447.74], ["TopMetal1", 2109.88, 1598.94], ["TopMetal1", 2185.48, 86.94], ["TopMetal1", 2185.48, 238.14], ["TopMetal1", 2185.48, 389.34], ["TopMetal1", 2185.48, 540.54], ["TopMetal1", 2185.48, 691.74], ["TopMetal1", 2185.48, 842.94], ["TopMetal1", 2185.48, 994.14], ["TopMetal1", 2185.48, 1145.34], ["TopMetal1", 2185.48, 1296.54], ["TopMetal1", 2185.48, 1447.74], ["TopMetal1", 2185.48, 1598.94], ["TopMetal1", 2261.08, 86.94], ["TopMetal1", 2261.08, 238.14], ["TopMetal1", 2261.08, 389.34], ["TopMetal1", 2261.08, 540.54], ["TopMetal1", 2261.08, 691.74], ["TopMetal1", 2261.08, 842.94], ["TopMetal1", 2261.08, 994.14], ["TopMetal1", 2261.08, 1145.34], ["TopMetal1", 2261.08, 1296.54], ["TopMetal1", 2261.08, 1447.74], ["TopMetal1", 2261.08, 1598.94], ["TopMetal1", 2336.68, 86.94], ["TopMetal1", 2336.68, 238.14], ["TopMetal1", 2336.68, 389.34], ["TopMetal1", 2336.68, 540.54], ["TopMetal1", 2336.68, 691.74], ["TopMetal1", 2336.68, 842.94], ["TopMetal1", 2336.68, 994.14], ["TopMetal1", 2336.68, 1145.34], ["TopMetal1", 2336.68, 1296.54], ["TopMetal1", 2336.68, 1447.74], ["TopMetal1", 2336.68, 1598.94], ["TopMetal1", 2412.28, 86.94], ["TopMetal1", 2412.28, 238.14], ["TopMetal1", 2412.28, 389.34], ["TopMetal1", 2412.28, 540.54], ["TopMetal1", 2412.28, 691.74], ["TopMetal1", 2412.28, 842.94], ["TopMetal1", 2412.28, 994.14], ["TopMetal1", 2412.28, 1145.34], ["TopMetal1", 2412.28, 1296.54], ["TopMetal1", 2412.28, 1447.74], ["TopMetal1", 2412.28, 1598.94], ["TopMetal1", 2487.88, 86.94], ["TopMetal1", 2487.88, 238.14], ["TopMetal1", 2487.88, 389.34], ["TopMetal1", 2487.88, 540.54], ["TopMetal1", 2487.88, 691.74], ["TopMetal1", 2487.88, 842.94], ["TopMetal1", 2487.88, 994.14], ["TopMetal1", 2487.88, 1145.34], ["TopMetal1", 2487.88, 1296.54], ["TopMetal1", 2487.88, 1447.74], ["TopMetal1", 2487.88, 1598.94], ["TopMetal1", 2563.48, 86.94], ["TopMetal1", 2563.48, 238.14], ["TopMetal1", 2563.48, 389.34], ["TopMetal1", 2563.48, 540.54], ["TopMetal1", 2563.48, 691.74], ["TopMetal1", 2563.48, 842.94], ["TopMetal1", 2563.48, 994.14], ["TopMetal1", 2563.48, 1145.34], ["TopMetal1", 2563.48, 1296.54], ["TopMetal1", 2563.48, 1447.74], ["TopMetal1", 2563.48, 1598.94]]
sources.VSS = [["TopMetal1", 30.88, 162.54], ["TopMetal1", 30.88, 313.74], ["TopMetal1", 30.88, 464.94], ["TopMetal1", 30.88, 616.14], ["TopMetal1", 30.88, 767.34], ["TopMetal1", 30.88, 918.54], ["TopMetal1", 30.88, 1069.74], ["TopMetal1", 30.88, 1220.94], ["TopMetal1", 30.88, 1372.14], ["TopMetal1", 30.88, 1523.34], ["TopMetal1", 30.88, 1674.54], ["TopMetal1", 106.48, 162.54], ["TopMetal1", 106.48, 313.74], ["TopMetal1", 106.48, 464.94], ["TopMetal1", 106.48, 616.14], ["TopMetal1", 106.48, 767.34], ["TopMetal1", 106.48, 918.54], ["TopMetal1", 106.48, 1069.74], ["TopMetal1", 106.48, 1220.94], ["TopMetal1", 106.48, 1372.14], ["TopMetal1", 106.48, 1523.34], ["TopMetal1", 106.48, 1674.54], ["TopMetal1", 182.08, 162.54], ["TopMetal1", 182.08, 313.74], ["TopMetal1", 182.08, 464.94], ["TopMetal1", 182.08, 616.14], ["TopMetal1", 182.08, 767.34], ["TopMetal1", 182.08, 918.54], ["TopMetal1", 182.08, 1069.74], ["TopMetal1", 182.08, 1220.94], ["TopMetal1", 182.08, 1372.14], ["TopMetal1", 182.08, 1523.34], ["TopMetal1", 182.08, 1674.54], ["TopMetal1", 257.68, 162.54], ["TopMetal1", 257.68, 313.74], ["TopMetal1", 257.68, 464.94], ["TopMetal1", 257.68, 616.14], ["TopMetal1", 257.68, 767.34], ["TopMetal1", 257.68, 918.54], ["TopMetal1", 257.68, 1069.74], ["TopMetal1", 257.68, 1220.94], ["TopMetal1", 257.68, 1372.14], ["TopMetal1", 257.68, 1523.34], ["TopMetal1", 257.68, 1674.54], ["TopMetal1", 333.28, 162.54], ["TopMetal1", 333.28, 313.74], ["TopMetal1", 333.28, 464.94], ["TopMetal1", 333.28, 616.14], ["TopMetal1", 333.28, 767.34], ["TopMetal1", 333.28, 918.54], ["TopMetal1", 333.28, 1069.74], ["TopMetal1", 333.28, 1220.94], ["TopMetal1", 333.28, 1372.14], ["TopMetal1", 333.28, 1523.34], ["TopMetal1", 333.28, 1674.54], ["TopMetal1", 408.88, 162.54], ["TopMetal1", 408.88, 313.74], ["TopMetal1", 408.88, 464.94], ["TopMetal1", 408.88, 616.14], ["TopMetal1", 408.88, 767.34], ["TopMetal1", 408.88, 918.54], ["TopMetal1", 408.88, 1069.74], ["TopMetal1", 408.88, 1220.94], ["TopMetal1", 408.88, 1372.14], ["TopMetal1", 408.88, 1523.34], ["TopMetal1", 408.88, 1674.54], ["TopMetal1", 484.48, 162.54], ["TopMetal1", 484.48, 313.74], ["TopMetal1", 484.48, 464.94], ["TopMetal1", 484.48, 616.14], ["TopMetal1", 484.48, 767.34], ["TopMetal1", 484.48, 918.54], ["TopMetal1", 484.48, 1069.74], ["TopMetal1", 484.48, 1220.94], ["TopMetal1", 484.48, 1372.14], ["TopMetal1", 484.48, 1523.34], ["TopMetal1", 484.48, 1674.54], ["TopMetal1", 560.08, 162.54], ["TopMetal1", 560.08, 313.74], ["TopMetal1", 560.08, 464.94], ["TopMetal1", 560.08, 616.14], ["TopMetal1", 560.08, 767.34], ["TopMetal1", 560.08, 918.54], ["TopMetal1", 560.08, 1069.74], ["TopMetal1", 560.08, 1220.94], ["TopMetal1", 560.08, 1372.14], ["TopMetal1", 560.08, 1523.34], ["TopMetal1", 560.08, 1674.54], ["TopMetal1", 635.68, 162.54], ["TopMetal1", 635.68, 313.74], ["TopMetal1", 635.68, 464.94], ["TopMetal1", 635.68, 616.14], ["TopMetal1", 635.68, 767.34], ["TopMetal1", 635.68, 918.54], ["TopMetal1", 635.68, 1069.74], ["TopMetal1", 635.68, 1220.94], ["TopMetal1", 635.68, 1372.14], ["TopMetal1", 635.68, 1523.34], ["TopMetal1", 635.68, 1674.54], ["TopMetal1", 711.28, 162.54], ["TopMetal1", 711.28, 313.74], ["TopMetal1", 711.28, 464.94], ["TopMetal1", 711.28, 616.14], ["TopMetal1", 711.28, 767.34], ["TopMetal1", 711.28, 918.54], ["TopMetal1", 711.28, 1069.74], ["TopMetal1", 711.28, 1220.94], ["TopMetal1", 711.28, 1372.14], ["TopMetal1", 711.28, 1523.34], ["TopMetal1", 711.28, 1674.54], ["TopMetal1", 786.88, 162.54], ["TopMetal1", 786.88, 313.74], ["TopMetal1", 786.88, 464.94], ["TopMetal1", 786.88, 616.14], ["TopMetal1", 786.88, 767.34], ["TopMetal1", 786.88, 918.54], ["TopMetal1", 786.88, 1069.74], ["TopMetal1", 786.88, 1220.94], ["TopMetal1", 786.88, 1372.14], ["TopMetal1", 786.88, 1523.34], ["TopMetal1", 786.88, 1674.54], ["TopMetal1", 862.48, 162.54], ["TopMetal1", 862.48, 313.74], ["TopMetal1", 862.48, 464.94], ["TopMetal1", 862.48, 616.14], ["TopMetal1", 862.48, 767.34], ["TopMetal1", 862.48, 918.54], ["TopMetal1", 862.48, 1069.74], ["TopMetal1", 862.48, 1220.94], ["TopMetal1", 862.48, 1372.14], ["TopMetal1", 862.48, 1523.34], ["TopMetal1", 862.48, 1674.54], ["TopMetal1", 938.08, 162.54], ["TopMetal1", 938.08, 313.74], ["TopMetal1", 938.08, 464.94], ["TopMetal1", 938.08, 616.14], ["TopMetal1", 938.08, 767.34], ["TopMetal1", 938.08, 918.54], ["TopMetal1", 938.08, 1069.74], ["TopMetal1", 938.08, 1220.94], ["TopMetal1", 938.08, 1372.14], ["TopMetal1", 938.08, 1523.34], ["TopMetal1", 938.08, 1674.54], ["TopMetal1", 1013.68, 162.54], ["TopMetal1", 1013.68, 313.74], ["TopMetal1", 1013.68, 464.94], ["TopMetal1", 1013.68, 616.14], ["TopMetal1", 1013.68, 767.34], ["TopMetal1", 1013.68, 918.54], ["TopMetal1", 1013.68, 1069.74], ["TopMetal1", 1013.68, 1220.94], ["TopMetal1", 1013.68, 1372.14], ["TopMetal1", 1013.68, 1523.34], ["TopMetal1", 1013.68, 1674.54], ["TopMetal1", 1089.28, 162.54], ["TopMetal1", 1089.28, 313.74], ["TopMetal1", 1089.28, 464.94], ["TopMetal1", 1089.28, 616.14], ["TopMetal1", 1089.28, 767.34], ["TopMetal1", 1089.28, 918.54], ["TopMetal1", 1089.28, 1069.74], ["TopMetal1", 1089.28, 1220.94], ["TopMetal1", 1089.28, 1372.14], ["TopMetal1", 1089.28, 1523.34], ["TopMetal1", 1089.28, 1674.54], ["TopMetal1", 1164.88, 162.54], ["TopMetal1", 1164.88, 313.74], ["TopMetal1", 1164.88, 464.94], ["TopMetal1", 1164.88, 616.14], ["TopMetal1", 1164.88, 767.34], ["TopMetal1", 1164.88, 918.54], ["TopMetal1", 1164.88, 1069.74], ["TopMetal1", 1164.88, 1220.94], ["TopMetal1", 1164.88, 1372.14], ["TopMetal1", 1164.88, 1523.34], ["TopMetal1", 1164.88, 1674.54], ["TopMetal1", 1240.48, 162.54], ["TopMetal1", 1240.48, 313.74], ["TopMetal1", 1240.48, 464.94], ["TopMetal1", 1240.48, 616.14], ["TopMetal1", 1240.48, 767.34], ["TopMetal1", 1240.48, 918.54], ["TopMetal1", 1240.48, 1069.74], ["TopMetal1", 1240.48, 1220.94], ["TopMetal1", 1240.48, 1372.14], ["TopMetal1", 1240.48, 1523.34], ["TopMetal1", 1240.48, 1674.54], ["TopMetal1", 1316.08, 162.54], ["TopMetal1", 1316.08, 313.74], ["TopMetal1", 1316.08, 464.94], ["TopMetal1", 1316.08, 616.14], ["TopMetal1", 1316.08, 767.34], ["TopMetal1", 1316.08, 918.54], ["TopMetal1", 1316.08, 1069.74], ["TopMetal1", 1316.08, 1220.94], ["TopMetal1", 1316.08, 1372.14], ["TopMetal1", 1316.08, 1523.34], ["TopMetal1", 1316.08, 1674.54], ["TopMetal1", 1391.68, 162.54], ["TopMetal1", 1391.68, 313.74], ["TopMetal1", 1391.68, 464.94], ["TopMetal1", 1391.68, 616.14], ["TopMetal1", 1391.68, 767.34], ["TopMetal1", 1391.68, 918.54], ["TopMetal1", 1391.68, 1069.74], ["TopMetal1", 1391.68, 1220.94], ["TopMetal1", 1391.68, 1372.14], ["TopMetal1", 1391.68, 1523.34], ["TopMetal1", 1391.68, 1674.54], ["TopMetal1", 1467.28, 162.54], ["TopMetal1", 1467.28, 313.74], ["TopMetal1", 1467.28, 464.94], ["TopMetal1", 1467.28, 616.14], ["TopMetal1", 1467.28, 767.34], ["TopMetal1", 1467.28, 918.54], ["TopMetal1", 1467.28, 1069.74], ["TopMetal1", 1467.28, 1220.94], ["TopMetal1", 1467.28, 1372.14], ["TopMetal1", 1467.28, 1523.34], ["TopMetal1", 1467.28, 1674.54], ["TopMetal1", 1542.88, 162.54], ["TopMetal1", 1542.88, 313.74], ["TopMetal1", 1542.88, 464.94], ["TopMetal1", 1542.88, 616.14], ["TopMetal1", 1542.88, 767.34], ["TopMetal1", 1542.88, 918.54], ["TopMetal1", 1542.88, 1069.74], ["TopMetal1", 1542.88, 1220.94], ["TopMetal1", 1542.88, 1372.14], ["TopMetal1", 1542.88, 1523.34], ["TopMetal1", 1542.88, 1674.54], ["TopMetal1", 1618.48, 162.54], ["TopMetal1", 1618.48, 313.74], ["TopMetal1", 1618.48, 464.94], ["TopMetal1", 1618.48, 616.14], ["TopMetal1", 1618.48, 767.34], ["TopMetal1", 1618.48, 918.54], ["TopMetal1", 1618.48, 1069.74], ["TopMetal1", 1618.48, 1220.94], ["TopMetal1", 1618.48, 1372.14], ["TopMetal1", 1618.48, 1523.34], ["TopMetal1", 1618.48, 1674.54], ["TopMetal1", 1694.08, 162.54], ["TopMetal1", 1694.08, 313.74], ["TopMetal1", 1694.08, 464.94], ["TopMetal1", 1694.08, 616.14], ["TopMetal1", 1694.08, 767.34], ["TopMetal1", 1694.08, 918.54], ["TopMetal1", 1694.08, 1069.74], ["TopMetal1", 1694.08, 1220.94], ["TopMetal1", 1694.08, 1372.14], ["TopMetal1", 1694.08, 1523.34], ["TopMetal1", 1694.08, 1674.54], ["TopMetal1", 1769.68, 162.54], ["TopMetal1", 1769.68, 313.74], ["TopMetal1", 1769.68, 464.94], ["TopMetal1", 1769.68, 616.14], ["TopMetal1", 1769.68, 767.34], ["TopMetal1", 1769.68, 918.54], ["TopMetal1", 1769.68, 1069.74], ["TopMetal1", 1769.68, 1220.94], ["TopMetal1", 1769.68, 1372.14], ["TopMetal1", 1769.68, 1523.34], ["TopMetal1", 1769.68, 1674.54], ["TopMetal1", 1845.28, 162.54], ["TopMetal1", 1845.28, 313.74], ["TopMetal1", 1845.28, 464.94], ["TopMetal1", 1845.28, 616.14], ["TopMetal1", 1845.28, 767.34], ["TopMetal1", 1845.28, 918.54], ["TopMetal1", 1845.28, 1069.74], ["TopMetal1", 1845.28, 1220.94], ["TopMetal1", 1845.28, 1372.14], ["TopMetal1", 1845.28, 1523.34], ["TopMetal1", 1845.28, 1674.54], ["TopMetal1", 1920.88, 162.54], ["TopMetal1", 1920.88, 313.74], ["TopMetal1", 1920.88, 464.94], ["TopMetal1", 1920.88, 616.14], ["TopMetal1", 1920.88, 767.34], ["TopMetal1", 1920.88, 918.54], ["TopMetal1", 1920.88, 1069.74], ["TopMetal1", 1920.88, 1220.94], ["TopMetal1", 1920.88, 1372.14], ["TopMetal1", 1920.88, 1523.34], ["TopMetal1", 1920.88, 1674.54], ["TopMetal1", 1996.48, 162.54], ["TopMetal1", 1996.48, 313.74], ["TopMetal1", 1996.48, 464.94], ["TopMetal1", 1996.48, 616.14], ["TopMetal1", 1996.48, 767.34], ["TopMetal1", 1996.48, 918.54], ["TopMetal1", 1996.48, 1069.74], ["TopMetal1", 1996.48, 1220.94], ["TopMetal1", 1996.48, 1372.14], ["TopMetal1", 1996.48, 1523.34], ["TopMetal1", 1996.48, 1674.54], ["TopMetal1", 2072.08, 162.54], ["TopMetal1", 2072.08, 313.74], ["TopMetal1", 2072.08, 464.94], ["TopMetal1", 2072.08, 616.14], ["TopMetal1", 2072.08, 767.34], ["TopMetal1", 2072.08, 918.54], ["TopMetal1", 2072.08, 1069.74], ["TopMetal1", 2072.08, 1220.94], ["TopMetal1", 2072.08, 1372.14], ["TopMetal1", 2072.08, 1523.34], ["TopMetal1", 2072.08, 1674.54], ["TopMetal1", 2147.68, 162.54], ["TopMetal1", 2147.68, 313.74], ["TopMetal1", 2147.68, 464.94], ["TopMetal1", 2147.68, 616.14], ["TopMetal1", 2147.68, 767.34], ["TopMetal1", 2147.68, 918.54], ["TopMetal1", 2147.68, 1069.74], ["TopMetal1", 2147.68, 1220.94], ["TopMetal1", 2147.68, 1372.14], ["TopMetal1", 2147.68, 1523.34], ["TopMetal1", 2147.68, 1674.54], ["TopMetal1", 2223.28, 162.54], ["TopMetal1", 2223.28, 313.74], ["TopMetal1", 2223.28, 464.94], ["TopMetal1", 2223.28, 616.14], ["TopMetal1", 2223.28, 767.34], ["TopMetal1", 2223.28, 918.54], ["TopMetal1", 2223.28, 1069.74], ["TopMetal1", 2223.28, 1220.94], ["TopMetal1", 2223.28, 1372.14], ["TopMetal1", 2223.28, 1523.34], ["TopMetal1", 2223.28, 1674.54], ["TopMetal1", 2298.88, 162.54], ["TopMetal1", 2298.88, 313.74], ["TopMetal1", 2298.88, 464.94], ["TopMetal1", 2298.88, 616.14], ["TopMetal1", 2298.88, 767.34], ["TopMetal1", 2298.88, 918.54], ["TopMetal1", 2298.88, 1069.74], ["TopMetal1", 2298.88, 1220.94], ["TopMetal1", 2298.88, 1372.14], ["TopMetal1", 2298.88, 1523.34], ["TopMetal1", 2298.88, 1674.54], ["TopMetal1", 2374.48, 162.54], ["TopMetal1", 2374.48, 313.74], ["TopMetal1", 2374.48, 464.94], ["TopMetal1", 2374.48, 616.14], ["TopMetal1", 2374.48, 767.34], ["TopMetal1", 2374.48, 918.54], ["TopMetal1", 2374.48, 1069.74], ["TopMetal1", 2374.48, 1220.94], ["TopMetal1", 2374.48, 1372.14], ["TopMetal1", 2374.48, 1523.34], ["TopMetal1", 2374.48, 1674.54], ["TopMetal1", 2450.08, 162.54], ["TopMetal1", 2450.08, 313.74], ["TopMetal1", 2450.08, 464.94], ["TopMetal1", 2450.08, 616.14], ["TopMetal1", 2450.08, 767.34], ["TopMetal1", 2450.08, 918.54], ["TopMetal1", 2450.08, 1069.74], ["TopMetal1", 2450.08, 1220.94], ["TopMetal1", 2450.08, 1372.14], ["TopMetal1", 2450.08, 1523.34], ["TopMetal1", 2450.08, 1674.54], ["TopMetal1", 2525.68, 162.54], ["TopMetal1", 2525.68, 313.74], ["TopMetal1", 2525.68, 464.94], ["TopMetal1", 2525.68, 616.14], ["TopMetal1", 2525.68, 767.34], ["TopMetal1", 2525.68, 918.54], ["TopMetal1", 2525.68, 1069.74], ["TopMetal1", 2525.68, 1220.94], ["TopMetal1", 2525.68, 1372.14], ["TopMetal1", 2525.68, 1523.34], ["TopMetal1", 2525.68, 1674.54]]
