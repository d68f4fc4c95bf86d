# Written by flow/power_sources.py from the routed DEF; do not edit.
# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps.
[power]
sources.VDD = [["TopMetal1", 61.48, 86.94], ["TopMetal1", 61.48, 238.14], ["TopMetal1", 61.48, 389.34], ["TopMetal1", 61.48, 540.54], ["TopMetal1", 61.48, 691.74], ["TopMetal1", 61.48, 842.94], ["TopMetal1", 61.48, 994.14], ["TopMetal1", 61.48, 1145.34], ["TopMetal1", 61.48, 1296.54], ["TopMetal1", 61.48, 1447.74], ["TopMetal1", 61.48, 1598.94], ["TopMetal1", 61.48, 1750.14], ["TopMetal1", 137.08, 86.94], ["TopMetal1", 137.08, 238.14], ["TopMetal1", 137.08, 389.34], ["TopMetal1", 137.08, 540.54], ["TopMetal1", 137.08, 691.74], ["TopMetal1", 137.08, 842.94], ["TopMetal1", 137.08, 994.14], ["TopMetal1", 137.08, 1145.34], ["TopMetal1", 137.08, 1296.54], ["TopMetal1", 137.08, 1447.74], ["TopMetal1", 137.08, 1598.94], ["TopMetal1", 137.08, 1750.14], ["TopMetal1", 212.68, 86.94], ["TopMetal1", 212.68, 238.14], ["TopMetal1", 212.68, 389.34], ["TopMetal1", 212.68, 540.54], ["TopMetal1", 212.68, 691.74], ["TopMetal1", 212.68, 842.94], ["TopMetal1", 212.68, 994.14], ["TopMetal1", 212.68, 1145.34], ["TopMetal1", 212.68, 1296.54], ["TopMetal1", 212.68, 1447.74], ["TopMetal1", 212.68, 1598.94], ["TopMetal1", 212.68, 1750.14], ["TopMetal1", 288.28, 86.94], ["TopMetal1", 288.28, 238.14], ["TopMetal1", 288.28, 389.34], ["TopMetal1", 288.28, 540.54], ["TopMetal1", 288.28, 691.74], ["TopMetal1", 288.28, 842.94], ["TopMetal1", 288.28, 994.14], ["TopMetal1", 288.28, 1145.34], ["TopMetal1", 288.28, 1296.54], ["TopMetal1", 288.28, 1447.74], ["TopMetal1", 288.28, 1598.94], ["TopMetal1", 288.28, 1750.14], ["TopMetal1", 363.88, 86.94], ["TopMetal1", 363.88, 238.14], ["TopMetal1", 363.88, 389.34], ["TopMetal1", 363.88, 540.54], ["TopMetal1", 363.88, 691.74], ["TopMetal1", 363.88, 842.94], ["TopMetal1", 363.88, 994.14], ["TopMetal1", 363.88, 1145.34], ["TopMetal1", 363.88, 1296.54], ["TopMetal1", 363.88, 1447.74], ["TopMetal1", 363.88, 1598.94], ["TopMetal1", 363.88, 1750.14], ["TopMetal1", 439.48, 86.94], ["TopMetal1", 439.48, 238.14], ["TopMetal1", 439.48, 389.34], ["TopMetal1", 439.48, 540.54], ["TopMetal1", 439.48, 691.74], ["TopMetal1", 439.48, 842.94], ["TopMetal1", 439.48, 994.14], ["TopMetal1", 439.48, 1145.34], ["TopMetal1", 439.48, 1296.54], ["TopMetal1", 439.48, 1447.74], ["TopMetal1", 439.48, 1598.94], ["TopMetal1", 439.48, 1750.14], ["TopMetal1", 515.08, 86.94], ["TopMetal1", 515.08, 238.14], ["TopMetal1", 515.08, 389.34], ["TopMetal1", 515.08, 540.54], ["TopMetal1", 515.08, 691.74], ["TopMetal1", 515.08, 842.94], ["TopMetal1", 515.08, 994.14], ["TopMetal1", 515.08, 1145.34], ["TopMetal1", 515.08, 1296.54], ["TopMetal1", 515.08, 1447.74], ["TopMetal1", 515.08, 1598.94], ["TopMetal1", 515.08, 1750.14], ["TopMetal1", 590.68, 86.94], ["TopMetal1", 590.68, 238.14], ["TopMetal1", 590.68, 389.34], ["TopMetal1", 590.68, 540.54], ["TopMetal1", 590.68, 691.74], ["TopMetal1", 590.68, 842.94], ["TopMetal1", 590.68, 994.14], ["TopMetal1", 590.68, 1145.34], ["TopMetal1", 590.68, 1296.54], ["TopMetal1", 590.68, 1447.74], ["TopMetal1", 590.68, 1598.94], ["TopMetal1", 590.68, 1750.14], ["TopMetal1", 666.28, 86.94], ["TopMetal1", 666.28, 238.14], ["TopMetal1", 666.28, 389.34], ["TopMetal1", 666.28, 540.54], ["TopMetal1", 666.28, 691.74], ["TopMetal1", 666.28, 842.94], ["TopMetal1", 666.28, 994.14], ["TopMetal1", 666.28, 1145.34], ["TopMetal1", 666.28, 1296.54], ["TopMetal1", 666.28, 1447.74], ["TopMetal1", 666.28, 1598.94], ["TopMetal1", 666.28, 1750.14], ["TopMetal1", 741.88, 86.94], ["TopMetal1", 741.88, 238.14], ["TopMetal1", 741.88, 389.34], ["TopMetal1", 741.88, 540.54], ["TopMetal1", 741.88, 691.74], ["TopMetal1", 741.88, 842.94], ["TopMetal1", 741.88, 994.14], ["TopMetal1", 741.88, 1145.34], ["TopMetal1", 741.88, 1296.54], ["TopMetal1", 741.88, 1447.74], ["TopMetal1", 741.88, 1598.94], ["TopMetal1", 741.88, 1750.14], ["TopMetal1", 817.48, 86.94], ["TopMetal1", 817.48, 238.14], ["TopMetal1", 817.48, 389.34], ["TopMetal1", 817.48, 540.54], ["TopMetal1", 817.48, 691.74], ["TopMetal1", 817.48, 842.94], ["TopMetal1", 817.48, 994.14], ["TopMetal1", 817.48, 1145.34], ["TopMetal1", 817.48, 1296.54], ["TopMetal1", 817.48, 1447.74], ["TopMetal1", 817.48, 1598.94], ["TopMetal1", 817.48, 1750.14], ["TopMetal1", 893.08, 86.94], ["TopMetal1", 893.08, 238.14], ["TopMetal1", 893.08, 389.34], ["TopMetal1", 893.08, 540.54], ["TopMetal1", 893.08, 691.74], ["TopMetal1", 893.08, 842.94], ["TopMetal1", 893.08, 994.14], ["TopMetal1", 893.08, 1145.34], ["TopMetal1", 893.08, 1296.54], ["TopMetal1", 893.08, 1447.74], ["TopMetal1", 893.08, 1598.94], ["TopMetal1", 893.08, 1750.14], ["TopMetal1", 968.68, 86.94], ["TopMetal1", 968.68, 238.14], ["TopMetal1", 968.68, 389.34], ["TopMetal1", 968.68, 540.54], ["TopMetal1", 968.68, 691.74], ["TopMetal1", 968.68, 842.94], ["TopMetal1", 968.68, 994.14], ["TopMetal1", 968.68, 1145.34], ["TopMetal1", 968.68, 1296.54], ["TopMetal1", 968.68, 1447.74], ["TopMetal1", 968.68, 1598.94], ["TopMetal1", 968.68, 1750.14], ["TopMetal1", 1044.28, 86.94], ["TopMetal1", 1044.28, 238.14], ["TopMetal1", 1044.28, 389.34], ["TopMetal1", 1044.28, 540.54], ["TopMetal1", 1044.28, 691.74], ["TopMetal1", 1044.28, 842.94], ["TopMetal1", 1044.28, 994.14], ["TopMetal1", 1044.28, 1145.34], ["TopMetal1", 1044.28, 1296.54], ["TopMetal1", 1044.28, 1447.74], ["TopMetal1", 1044.28, 1598.94], ["TopMetal1", 1044.28, 1750.14], ["TopMetal1", 1119.88, 86.94], ["TopMetal1", 1119.88, 238.14], ["TopMetal1", 1119.88, 389.34], ["TopMetal1", 1119.88, 540.54], ["TopMetal1", 1119.88, 691.74], ["TopMetal1", 1119.88, 842.94], ["TopMetal1", 1119.88, 994.14], ["TopMetal1", 1119.88, 1145.34], ["TopMetal1", 1119.88, 1296.54], ["TopMetal1", 1119.88, 1447.74], ["TopMetal1", 1119.88, 1598.94], ["TopMetal1", 1119.88, 1750.14], ["TopMetal1", 1195.48, 86.94], ["TopMetal1", 1195.48, 238.14], ["TopMetal1", 1195.48, 389.34], ["TopMetal1", 1195.48, 540.54], ["TopMetal1", 1195.48, 691.74], ["TopMetal1", 1195.48, 842.94], ["TopMetal1", 1195.48, 994.14], ["TopMetal1", 1195.48, 1145.34], ["TopMetal1", 1195.48, 1296.54], ["TopMetal1", 1195.48, 1447.74], ["TopMetal1", 1195.48, 1598.94], ["TopMetal1", 1195.48, 1750.14], ["TopMetal1", 1271.08, 86.94], ["TopMetal1", 1271.08, 238.14], ["TopMetal1", 1271.08, 389.34], ["TopMetal1", 1271.08, 540.54], ["TopMetal1", 1271.08, 691.74], ["TopMetal1", 1271.08, 842.94], ["TopMetal1", 1271.08, 994.14], ["TopMetal1", 1271.08, 1145.34], ["TopMetal1", 1271.08, 1296.54], ["TopMetal1", 1271.08, 1447.74], ["TopMetal1", 1271.08, 1598.94], ["TopMetal1", 1271.08, 1750.14], ["TopMetal1", 1346.68, 86.94], ["TopMetal1", 1346.68, 238.14], ["TopMetal1", 1346.68, 389.34], ["TopMetal1", 1346.68, 540.54], ["TopMetal1", 1346.68, 691.74], ["TopMetal1", 1346.68, 842.94], ["TopMetal1", 1346.68, 994.14], ["TopMetal1", 1346.68, 1145.34], ["TopMetal1", 1346.68, 1296.54], ["TopMetal1", 1346.68, 1447.74], ["TopMetal1", 1346.68, 1598.94], ["TopMetal1", 1346.68, 1750.14], ["TopMetal1", 1422.28, 86.94], ["TopMetal1", 1422.28, 238.14], ["TopMetal1", 1422.28, 389.34], ["TopMetal1", 1422.28, 540.54], ["TopMetal1", 1422.28, 691.74], ["TopMetal1", 1422.28, 842.94], ["TopMetal1", 1422.28, 994.14], ["TopMetal1", 1422.28, 1145.34], ["TopMetal1", 1422.28, 1296.54], ["TopMetal1", 1422.28, 1447.74], ["TopMetal1", 1422.28, 1598.94], ["TopMetal1", 1422.28, 1750.14], ["TopMetal1", 1497.88, 86.94], ["TopMetal1", 1497.88, 238.14], ["TopMetal1", 1497.88, 389.34], ["TopMetal1", 1497.88, 540.54], ["TopMetal1", 1497.88, 691.74], ["TopMetal1", 1497.88, 842.94], ["TopMetal1", 1497.88, 994.14], ["TopMetal1", 1497.88, 1145.34], ["TopMetal1", 1497.88, 1296.54], ["TopMetal1", 1497.88, 1447.74], ["TopMetal1", 1497.88, 1598.94], ["TopMetal1", 1497.88, 1750.14], ["TopMetal1", 1573.48, 86.94], ["TopMetal1", 1573.48, 238.14], ["TopMetal1", 1573.48, 389.34], ["TopMetal1", 1573.48, 540.54], ["TopMetal1", 1573.48, 691.74], ["TopMetal1", 1573.48, 842.94], ["TopMetal1", 1573.48, 994.14], ["TopMetal1", 1573.48, 1145.34], ["TopMetal1", 1573.48, 1296.54], ["TopMetal1", 1573.48, 1447.74], ["TopMetal1", 1573.48, 1598.94], ["TopMetal1", 1573.48, 1750.14], ["TopMetal1", 1649.08, 86.94], ["TopMetal1", 1649.08, 238.14], ["TopMetal1", 1649.08, 389.34], ["TopMetal1", 1649.08, 540.54], ["TopMetal1", 1649.08, 691.74], ["TopMetal1", 1649.08, 842.94], ["TopMetal1", 1649.08, 994.14], ["TopMetal1", 1649.08, 1145.34], ["TopMetal1", 1649.08, 1296.54], ["TopMetal1", 1649.08, 1447.74], ["TopMetal1", 1649.08, 1598.94], ["TopMetal1", 1649.08, 1750.14], ["TopMetal1", 1724.68, 86.94], ["TopMetal1", 1724.68, 238.14], ["TopMetal1", 1724.68, 389.34], ["TopMetal1", 1724.68, 540.54], ["TopMetal1", 1724.68, 691.74], ["TopMetal1", 1724.68, 842.94], ["TopMetal1", 1724.68, 994.14], ["TopMetal1", 1724.68, 1145.34], ["TopMetal1", 1724.68, 1296.54], ["TopMetal1", 1724.68, 1447.74], ["TopMetal1", 1724.68, 1598.94], ["TopMetal1", 1724.68, 1750.14], ["TopMetal1", 1800.28, 86.94], ["TopMetal1", 1800.28, 238.14], ["TopMetal1", 1800.28, 389.34], ["TopMetal1", 1800.28, 540.54], ["TopMetal1", 1800.28, 691.74], ["TopMetal1", 1800.28, 842.94], ["TopMetal1", 1800.28, 994.14], ["TopMetal1", 1800.28, 1145.34], ["TopMetal1", 1800.28, 1296.54], ["TopMetal1", 1800.28, 1447.74], ["TopMetal1", 1800.28, 1598.94], ["TopMetal1", 1800.28, 1750.14], ["TopMetal1", 1875.88, 86.94], ["TopMetal1", 1875.88, 238.14], ["TopMetal1", 1875.88, 389.34], ["TopMetal1", 1875.88, 540.54], ["TopMetal1", 1875.88, 691.74], ["TopMetal1", 1875.88, 842.94], ["TopMetal1", 1875.88, 994.14], ["TopMetal1", 1875.88, 1145.34], ["TopMetal1", 1875.88, 1296.54], ["TopMetal1", 1875.88, 1447.74], ["TopMetal1", 1875.88, 1598.94], ["TopMetal1", 1875.88, 1750.14], ["TopMetal1", 1951.48, 86.94], ["TopMetal1", 1951.48, 238.14], ["TopMetal1", 1951.48, 389.34], ["TopMetal1", 1951.48, 540.54], ["TopMetal1", 1951.48, 691.74], ["TopMetal1", 1951.48, 842.94], ["TopMetal1", 1951.48, 994.14], ["TopMetal1", 1951.48, 1145.34], ["TopMetal1", 1951.48, 1296.54], ["TopMetal1", 1951.48, 1447.74], ["TopMetal1", 1951.48, 1598.94], ["TopMetal1", 1951.48, 1750.14], ["TopMetal1", 2027.08, 86.94], ["TopMetal1", 2027.08, 238.14], ["TopMetal1", 2027.08, 389.34], ["TopMetal1", 2027.08, 540.54], ["TopMetal1", 2027.08, 691.74], ["TopMetal1", 2027.08, 842.94], ["TopMetal1", 2027.08, 994.14], ["TopMetal1", 2027.08, 1145.34], ["TopMetal1", 2027.08, 1296.54], ["TopMetal1", 2027.08, 1447.74], ["TopMetal1", 2027.08, 1598.94], ["TopMetal1", 2027.08, 1750.14], ["TopMetal1", 2102.68, 86.94], ["TopMetal1", 2102.68, 238.14], ["TopMetal1", 2102.68, 389.34], ["TopMetal1", 2102.68, 540.54], ["TopMetal1", 2102.68, 691.74], ["TopMetal1", 2102.68, 842.94], ["TopMetal1", 2102.68, 994.14], ["TopMetal1", 2102.68, 1145.34], ["TopMetal1", 2102.68, 1296.54], ["TopMetal1", 2102.68, 1447.74], ["TopMetal1", 2102.68, 1598.94], ["TopMetal1", 2102.68, 1750.14], ["TopMetal1", 2178.28, 86.94], ["TopMetal1", 2178.28, 238.14], ["TopMetal1", 2178.28, 389.34], ["TopMetal1", 2178.28, 540.54], ["TopMetal1", 2178.28, 691.74], ["TopMetal1", 2178.28, 842.94], ["TopMetal1", 2178.28, 994.14], ["TopMetal1", 2178.28, 1145.34], ["TopMetal1", 2178.28, 1296.54], ["TopMetal1", 2178.28, 1447.74], ["TopMetal1", 2178.28, 1598.94], ["TopMetal1", 2178.28, 1750.14], ["TopMetal1", 2253.88, 86.94], ["TopMetal1", 2253.88, 238.14], ["TopMetal1", 2253.88, 389.34], ["TopMetal1", 2253.88, 540.54], ["TopMetal1", 2253.88, 691.74], ["TopMetal1", 2253.88, 842.94], ["TopMetal1", 2253.88, 994.14], ["TopMetal1", 2253.88, 1145.34], ["TopMetal1", 2253.88, 1296.54], ["TopMetal1", 2253.88, 1447.74], ["TopMetal1", 2253.88, 1598.94], ["TopMetal1", 2253.88, 1750.14], ["TopMetal1", 2329.48, 86.94], ["TopMetal1", 2329.48, 238.14], ["TopMetal1", 2329.48, 389.34], ["TopMetal1", 2329.48, 540.54], ["TopMetal1", 2329.48, 691.74], ["TopMetal1", 2329.48, 842.94], ["TopMetal1", 2329.48, 994.14], ["TopMetal1", 2329.48, 1145.34], ["TopMetal1", 2329.48, 1296.54], ["TopMetal1", 2329.48, 1447.74], ["TopMetal1", 2329.48, 1598.94], ["TopMetal1", 2329.48, 1750.14], ["TopMetal1", 2405.08, 86.94], ["TopMetal1", 2405.08, 238.14], ["TopMetal1", 2405.08, 389.34], ["TopMetal1", 2405.08, 540.54], ["TopMetal1", 2405.08, 691.74], ["TopMetal1", 2405.08, 842.94], ["TopMetal1", 2405.08, 994.14], ["TopMetal1", 2405.08, 1145.34], ["TopMetal1", 2405.08, 1296.54], ["TopMetal1", 2405.08, 1447.74], ["TopMetal1", 2405.08, 1598.94], ["TopMetal1", 2405.08, 1750.14], ["TopMetal1", 2480.68, 86.94], ["TopMetal1", 2480.68, 238.14], ["TopMetal1", 2480.68, 389.34], ["TopMetal1", 2480.68, 540.54], ["TopMetal1", 2480.68, 691.74], ["TopMetal1", 2480.68, 842.94], ["TopMetal1", 2480.68, 994.14], ["TopMetal1", 2480.68, 1145.34], ["TopMetal1", 2480.68, 1296.54], ["TopMetal1", 2480.68, 1447.74], ["TopMetal1", 2480.68, 1598.94], ["TopMetal1", 2480.68, 1750.14], ["TopMetal1", 2556.28, 86.94], ["TopMetal1", 2556.28, 238.14], ["TopMetal1", 2556.28, 389.34], ["TopMetal1", 2556.28, 540.54], ["TopMetal1", 2556.28, 691.74], ["TopMetal1", 2556.28, 842.94], ["TopMetal1", 2556.28, 994.14], ["TopMetal1", 2556.28, 1145.34], ["TopMetal1", 2556.28, 1296.54], ["TopMetal1", 2556.28, 1447.74], ["TopMetal1", 2556.28, 1598.94], ["TopMetal1", 2556.28, 1750.14], ["TopMetal1", 2631.88, 86.94], ["TopMetal1", 2631.88, 238.14], ["TopMetal1", 2631.88, 389.34], ["TopMetal1", 2631.88, 540.54], ["TopMetal1", 2631.88, 691.74], ["TopMetal1", 2631.88, 842.94], ["TopMetal1", 2631.88, 994.14], ["TopMetal1", 2631.88, 1145.34], ["TopMetal1", 2631.88, 1296.54], ["TopMetal1", 2631.88, 1447.74], ["TopMetal1", 2631.88, 1598.94], ["TopMetal1", 2631.88, 1750.14]]
sources.VSS = [["TopMetal1", 23.68, 162.54], ["TopMetal1", 23.68, 313.74], ["TopMetal1", 23.68, 464.94], ["TopMetal1", 23.68, 616.14], ["TopMetal1", 23.68, 767.34], ["TopMetal1", 23.68, 918.54], ["TopMetal1", 23.68, 1069.74], ["TopMetal1", 23.68, 1220.94], ["TopMetal1", 23.68, 1372.14], ["TopMetal1", 23.68, 1523.34], ["TopMetal1", 23.68, 1674.54], ["TopMetal1", 99.28, 162.54], ["TopMetal1", 99.28, 313.74], ["TopMetal1", 99.28, 464.94], ["TopMetal1", 99.28, 616.14], ["TopMetal1", 99.28, 767.34], ["TopMetal1", 99.28, 918.54], ["TopMetal1", 99.28, 1069.74], ["TopMetal1", 99.28, 1220.94], ["TopMetal1", 99.28, 1372.14], ["TopMetal1", 99.28, 1523.34], ["TopMetal1", 99.28, 1674.54], ["TopMetal1", 174.88, 162.54], ["TopMetal1", 174.88, 313.74], ["TopMetal1", 174.88, 464.94], ["TopMetal1", 174.88, 616.14], ["TopMetal1", 174.88, 767.34], ["TopMetal1", 174.88, 918.54], ["TopMetal1", 174.88, 1069.74], ["TopMetal1", 174.88, 1220.94], ["TopMetal1", 174.88, 1372.14], ["TopMetal1", 174.88, 1523.34], ["TopMetal1", 174.88, 1674.54], ["TopMetal1", 250.48, 162.54], ["TopMetal1", 250.48, 313.74], ["TopMetal1", 250.48, 464.94], ["TopMetal1", 250.48, 616.14], ["TopMetal1", 250.48, 767.34], ["TopMetal1", 250.48, 918.54], ["TopMetal1", 250.48, 1069.74], ["TopMetal1", 250.48, 1220.94], ["TopMetal1", 250.48, 1372.14], ["TopMetal1", 250.48, 1523.34], ["TopMetal1", 250.48, 1674.54], ["TopMetal1", 326.08, 162.54], ["TopMetal1", 326.08, 313.74], ["TopMetal1", 326.08, 464.94], ["TopMetal1", 326.08, 616.14], ["TopMetal1", 326.08, 767.34], ["TopMetal1", 326.08, 918.54], ["TopMetal1", 326.08, 1069.74], ["TopMetal1", 326.08, 1220.94], ["TopMetal1", 326.08, 1372.14], ["TopMetal1", 326.08, 1523.34], ["TopMetal1", 326.08, 1674.54], ["TopMetal1", 401.68, 162.54], ["TopMetal1", 401.68, 313.74], ["TopMetal1", 401.68, 464.94], ["TopMetal1", 401.68, 616.14], ["TopMetal1", 401.68, 767.34], ["TopMetal1", 401.68, 918.54], ["TopMetal1", 401.68, 1069.74], ["TopMetal1", 401.68, 1220.94], ["TopMetal1", 401.68, 1372.14], ["TopMetal1", 401.68, 1523.34], ["TopMetal1", 401.68, 1674.54], ["TopMetal1", 477.28, 162.54], ["TopMetal1", 477.28, 313.74], ["TopMetal1", 477.28, 464.94], ["TopMetal1", 477.28, 616.14], ["TopMetal1", 477.28, 767.34], ["TopMetal1", 477.28, 918.54], ["TopMetal1", 477.28, 1069.74], ["TopMetal1", 477.28, 1220.94], ["TopMetal1", 477.28, 1372.14], ["TopMetal1", 477.28, 1523.34], ["TopMetal1", 477.28, 1674.54], ["TopMetal1", 552.88, 162.54], ["TopMetal1", 552.88, 313.74], ["TopMetal1", 552.88, 464.94], ["TopMetal1", 552.88, 616.14], ["TopMetal1", 552.88, 767.34], ["TopMetal1", 552.88, 918.54], ["TopMetal1", 552.88, 1069.74], ["TopMetal1", 552.88, 1220.94], ["TopMetal1", 552.88, 1372.14], ["TopMetal1", 552.88, 1523.34], ["TopMetal1", 552.88, 1674.54], ["TopMetal1", 628.48, 162.54], ["TopMetal1", 628.48, 313.74], ["TopMetal1", 628.48, 464.94], ["TopMetal1", 628.48, 616.14], ["TopMetal1", 628.48, 767.34], ["TopMetal1", 628.48, 918.54], ["TopMetal1", 628.48, 1069.74], ["TopMetal1", 628.48, 1220.94], ["TopMetal1", 628.48, 1372.14], ["TopMetal1", 628.48, 1523.34], ["TopMetal1", 628.48, 1674.54], ["TopMetal1", 704.08, 162.54], ["TopMetal1", 704.08, 313.74], ["TopMetal1", 704.08, 464.94], ["TopMetal1", 704.08, 616.14], ["TopMetal1", 704.08, 767.34], ["TopMetal1", 704.08, 918.54], ["TopMetal1", 704.08, 1069.74], ["TopMetal1", 704.08, 1220.94], ["TopMetal1", 704.08, 1372.14], ["TopMetal1", 704.08, 1523.34], ["TopMetal1", 704.08, 1674.54], ["TopMetal1", 779.68, 162.54], ["TopMetal1", 779.68, 313.74], ["TopMetal1", 779.68, 464.94], ["TopMetal1", 779.68, 616.14], ["TopMetal1", 779.68, 767.34], ["TopMetal1", 779.68, 918.54], ["TopMetal1", 779.68, 1069.74], ["TopMetal1", 779.68, 1220.94], ["TopMetal1", 779.68, 1372.14], ["TopMetal1", 779.68, 1523.34], ["TopMetal1", 779.68, 1674.54], ["TopMetal1", 855.28, 162.54], ["TopMetal1", 855.28, 313.74], ["TopMetal1", 855.28, 464.94], ["TopMetal1", 855.28, 616.14], ["TopMetal1", 855.28, 767.34], ["TopMetal1", 855.28, 918.54], ["TopMetal1", 855.28, 1069.74], ["TopMetal1", 855.28, 1220.94], ["TopMetal1", 855.28, 1372.14], ["TopMetal1", 855.28, 1523.34], ["TopMetal1", 855.28, 1674.54], ["TopMetal1", 930.88, 162.54], ["TopMetal1", 930.88, 313.74], ["TopMetal1", 930.88, 464.94], ["TopMetal1", 930.88, 616.14], ["TopMetal1", 930.88, 767.34], ["TopMetal1", 930.88, 918.54], ["TopMetal1", 930.88, 1069.74], ["TopMetal1", 930.88, 1220.94], ["TopMetal1", 930.88, 1372.14], ["TopMetal1", 930.88, 1523.34], ["TopMetal1", 930.88, 1674.54], ["TopMetal1", 1006.48, 162.54], ["TopMetal1", 1006.48, 313.74], ["TopMetal1", 1006.48, 464.94], ["TopMetal1", 1006.48, 616.14], ["TopMetal1", 1006.48, 767.34], ["TopMetal1", 1006.48, 918.54], ["TopMetal1", 1006.48, 1069.74], ["TopMetal1", 1006.48, 1220.94], ["TopMetal1", 1006.48, 1372.14], ["TopMetal1", 1006.48, 1523.34], ["TopMetal1", 1006.48, 1674.54], ["TopMetal1", 1082.08, 162.54], ["TopMetal1", 1082.08, 313.74], ["TopMetal1", 1082.08, 464.94], ["TopMetal1", 1082.08, 616.14], ["TopMetal1", 1082.08, 767.34], ["TopMetal1", 1082.08, 918.54], ["TopMetal1", 1082.08, 1069.74], ["TopMetal1", 1082.08, 1220.94], ["TopMetal1", 1082.08, 1372.14], ["TopMetal1", 1082.08, 1523.34], ["TopMetal1", 1082.08, 1674.54], ["TopMetal1", 1157.68, 162.54], ["TopMetal1", 1157.68, 313.74], ["TopMetal1", 1157.68, 464.94], ["TopMetal1", 1157.68, 616.14], ["TopMetal1", 1157.68, 767.34], ["TopMetal1", 1157.68, 918.54], ["TopMetal1", 1157.68, 1069.74], ["TopMetal1", 1157.68, 1220.94], ["TopMetal1", 1157.68, 1372.14], ["TopMetal1", 1157.68, 1523.34], ["TopMetal1", 1157.68, 1674.54], ["TopMetal1", 1233.28, 162.54], ["TopMetal1", 1233.28, 313.74], ["TopMetal1", 1233.28, 464.94], ["TopMetal1", 1233.28, 616.14], ["TopMetal1", 1233.28, 767.34], ["TopMetal1", 1233.28, 918.54], ["TopMetal1", 1233.28, 1069.74], ["TopMetal1", 1233.28, 1220.94], ["TopMetal1", 1233.28, 1372.14], ["TopMetal1", 1233.28, 1523.34], ["TopMetal1", 1233.28, 1674.54], ["TopMetal1", 1308.88, 162.54], ["TopMetal1", 1308.88, 313.74], ["TopMetal1", 1308.88, 464.94], ["TopMetal1", 1308.88, 616.14], ["TopMetal1", 1308.88, 767.34], ["TopMetal1", 1308.88, 918.54], ["TopMetal1", 1308.88, 1069.74], ["TopMetal1", 1308.88, 1220.94], ["TopMetal1", 1308.88, 1372.14], ["TopMetal1", 1308.88, 1523.34], ["TopMetal1", 1308.88, 1674.54], ["TopMetal1", 1384.48, 162.54], ["TopMetal1", 1384.48, 313.74], ["TopMetal1", 1384.48, 464.94], ["TopMetal1", 1384.48, 616.14], ["TopMetal1", 1384.48, 767.34], ["TopMetal1", 1384.48, 918.54], ["TopMetal1", 1384.48, 1069.74], ["TopMetal1", 1384.48, 1220.94], ["TopMetal1", 1384.48, 1372.14], ["TopMetal1", 1384.48, 1523.34], ["TopMetal1", 1384.48, 1674.54], ["TopMetal1", 1460.08, 162.54], ["TopMetal1", 1460.08, 313.74], ["TopMetal1", 1460.08, 464.94], ["TopMetal1", 1460.08, 616.14], ["TopMetal1", 1460.08, 767.34], ["TopMetal1", 1460.08, 918.54], ["TopMetal1", 1460.08, 1069.74], ["TopMetal1", 1460.08, 1220.94], ["TopMetal1", 1460.08, 1372.14], ["TopMetal1", 1460.08, 1523.34], ["TopMetal1", 1460.08, 1674.54], ["TopMetal1", 1535.68, 162.54], ["TopMetal1", 1535.68, 313.74], ["TopMetal1", 1535.68, 464.94], ["TopMetal1", 1535.68, 616.14], ["TopMetal1", 1535.68, 767.34], ["TopMetal1", 1535.68, 918.54], ["TopMetal1", 1535.68, 1069.74], ["TopMetal1", 1535.68, 1220.94], ["TopMetal1", 1535.68, 1372.14], ["TopMetal1", 1535.68, 1523.34], ["TopMetal1", 1535.68, 1674.54], ["TopMetal1", 1611.28, 162.54], ["TopMetal1", 1611.28, 313.74], ["TopMetal1", 1611.28, 464.94], ["TopMetal1", 1611.28, 616.14], ["TopMetal1", 1611.28, 767.34], ["TopMetal1", 1611.28, 918.54], ["TopMetal1", 1611.28, 1069.74], ["TopMetal1", 1611.28, 1220.94], ["TopMetal1", 1611.28, 1372.14], ["TopMetal1", 1611.28, 1523.34], ["TopMetal1", 1611.28, 1674.54], ["TopMetal1", 1686.88, 162.54], ["TopMetal1", 1686.88, 313.74], ["TopMetal1", 1686.88, 464.94], ["TopMetal1", 1686.88, 616.14], ["TopMetal1", 1686.88, 767.34], ["TopMetal1", 1686.88, 918.54], ["TopMetal1", 1686.88, 1069.74], ["TopMetal1", 1686.88, 1220.94], ["TopMetal1", 1686.88, 1372.14], ["TopMetal1", 1686.88, 1523.34], ["TopMetal1", 1686.88, 1674.54], ["TopMetal1", 1762.48, 162.54], ["TopMetal1", 1762.48, 313.74], ["TopMetal1", 1762.48, 464.94], ["TopMetal1", 1762.48, 616.14], ["TopMetal1", 1762.48, 767.34], ["TopMetal1", 1762.48, 918.54], ["TopMetal1", 1762.48, 1069.74], ["TopMetal1", 1762.48, 1220.94], ["TopMetal1", 1762.48, 1372.14], ["TopMetal1", 1762.48, 1523.34], ["TopMetal1", 1762.48, 1674.54], ["TopMetal1", 1838.08, 162.54], ["TopMetal1", 1838.08, 313.74], ["TopMetal1", 1838.08, 464.94], ["TopMetal1", 1838.08, 616.14], ["TopMetal1", 1838.08, 767.34], ["TopMetal1", 1838.08, 918.54], ["TopMetal1", 1838.08, 1069.74], ["TopMetal1", 1838.08, 1220.94], ["TopMetal1", 1838.08, 1372.14], ["TopMetal1", 1838.08, 1523.34], ["TopMetal1", 1838.08, 1674.54], ["TopMetal1", 1913.68, 162.54], ["TopMetal1", 1913.68, 313.74], ["TopMetal1", 1913.68, 464.94], ["TopMetal1", 1913.68, 616.14], ["TopMetal1", 1913.68, 767.34], ["TopMetal1", 1913.68, 918.54], ["TopMetal1", 1913.68, 1069.74], ["TopMetal1", 1913.68, 1220.94], ["TopMetal1", 1913.68, 1372.14], ["TopMetal1", 1913.68, 1523.34], ["TopMetal1", 1913.68, 1674.54], ["TopMetal1", 1989.28, 162.54], ["TopMetal1", 1989.28, 313.74], ["TopMetal1", 1989.28, 464.94], ["TopMetal1", 1989.28, 616.14], ["TopMetal1", 1989.28, 767.34], ["TopMetal1", 1989.28, 918.54], ["TopMetal1", 1989.28, 1069.74], ["TopMetal1", 1989.28, 1220.94], ["TopMetal1", 1989.28, 1372.14], ["TopMetal1", 1989.28, 1523.34], ["TopMetal1", 1989.28, 1674.54], ["TopMetal1", 2064.88, 162.54], ["TopMetal1", 2064.88, 313.74], ["TopMetal1", 2064.88, 464.94], ["TopMetal1", 2064.88, 616.14], ["TopMetal1", 2064.88, 767.34], ["TopMetal1", 2064.88, 918.54], ["TopMetal1", 2064.88, 1069.74], ["TopMetal1", 2064.88, 1220.94], ["TopMetal1", 2064.88, 1372.14], ["TopMetal1", 2064.88, 1523.34], ["TopMetal1", 2064.88, 1674.54], ["TopMetal1", 2140.48, 162.54], ["TopMetal1", 2140.48, 313.74], ["TopMetal1", 2140.48, 464.94], ["TopMetal1", 2140.48, 616.14], ["TopMetal1", 2140.48, 767.34], ["TopMetal1", 2140.48, 918.54], ["TopMetal1", 2140.48, 1069.74], ["TopMetal1", 2140.48, 1220.94], ["TopMetal1", 2140.48, 1372.14], ["TopMetal1", 2140.48, 1523.34], ["TopMetal1", 2140.48, 1674.54], ["TopMetal1", 2216.08, 162.54], ["TopMetal1", 2216.08, 313.74], ["TopMetal1", 2216.08, 464.94], ["TopMetal1", 2216.08, 616.14], ["TopMetal1", 2216.08, 767.34], ["TopMetal1", 2216.08, 918.54], ["TopMetal1", 2216.08, 1069.74], ["TopMetal1", 2216.08, 1220.94], ["TopMetal1", 2216.08, 1372.14], ["TopMetal1", 2216.08, 1523.34], ["TopMetal1", 2216.08, 1674.54], ["TopMetal1", 2291.68, 162.54], ["TopMetal1", 2291.68, 313.74], ["TopMetal1", 2291.68, 464.94], ["TopMetal1", 2291.68, 616.14], ["TopMetal1", 2291.68, 767.34], ["TopMetal1", 2291.68, 918.54], ["TopMetal1", 2291.68, 1069.74], ["TopMetal1", 2291.68, 1220.94], ["TopMetal1", 2291.68, 1372.14], ["TopMetal1", 2291.68, 1523.34], ["TopMetal1", 2291.68, 1674.54], ["TopMetal1", 2367.28, 162.54], ["TopMetal1", 2367.28, 313.74], ["TopMetal1", 2367.28, 464.94], ["TopMetal1", 2367.28, 616.14], ["TopMetal1", 2367.28, 767.34], ["TopMetal1", 2367.28, 918.54], ["TopMetal1", 2367.28, 1069.74], ["TopMetal1", 2367.28, 1220.94], ["TopMetal1", 2367.28, 1372.14], ["TopMetal1", 2367.28, 1523.34], ["TopMetal1", 2367.28, 1674.54], ["TopMetal1", 2442.88, 162.54], ["TopMetal1", 2442.88, 313.74], ["TopMetal1", 2442.88, 464.94], ["TopMetal1", 2442.88, 616.14], ["TopMetal1", 2442.88, 767.34], ["TopMetal1", 2442.88, 918.54], ["TopMetal1", 2442.88, 1069.74], ["TopMetal1", 2442.88, 1220.94], ["TopMetal1", 2442.88, 1372.14], ["TopMetal1", 2442.88, 1523.34], ["TopMetal1", 2442.88, 1674.54], ["TopMetal1", 2518.48, 162.54], ["TopMetal1", 2518.48, 313.74], ["TopMetal1", 2518.48, 464.94], ["TopMetal1", 2518.48, 616.14], ["TopMetal1", 2518.48, 767.34], ["TopMetal1", 2518.48, 918.54], ["TopMetal1", 2518.48, 1069.74], ["TopMetal1", 2518.48, 1220.94], ["TopMetal1", 2518.48, 1372.14], ["TopMetal1", 2518.48, 1523.34], ["TopMetal1", 2518.48, 1674.54], ["TopMetal1", 2594.08, 162.54], ["TopMetal1", 2594.08, 313.74], ["TopMetal1", 2594.08, 464.94], ["TopMetal1", 2594.08, 616.14], ["TopMetal1", 2594.08, 767.34], ["TopMetal1", 2594.08, 918.54], ["TopMetal1", 2594.08, 1069.74], ["TopMetal1", 2594.08, 1220.94], ["TopMetal1", 2594.08, 1372.14], ["TopMetal1", 2594.08, 1523.34], ["TopMetal1", 2594.08, 1674.54]]
