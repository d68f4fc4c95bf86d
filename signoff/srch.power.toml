# Written by flow/power_sources.py from the routed DEF; do not edit.
# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps.
[power]
sources.VDD = [["TopMetal1", 71.56, 86.94], ["TopMetal1", 71.56, 238.14], ["TopMetal1", 71.56, 389.34], ["TopMetal1", 71.56, 540.54], ["TopMetal1", 71.56, 691.74], ["TopMetal1", 71.56, 842.94], ["TopMetal1", 71.56, 994.14], ["TopMetal1", 71.56, 1145.34], ["TopMetal1", 71.56, 1296.54], ["TopMetal1", 71.56, 1447.74], ["TopMetal1", 71.56, 1598.94], ["TopMetal1", 147.16, 86.94], ["TopMetal1", 147.16, 238.14], ["TopMetal1", 147.16, 389.34], ["TopMetal1", 147.16, 540.54], ["TopMetal1", 147.16, 691.74], ["TopMetal1", 147.16, 842.94], ["TopMetal1", 147.16, 994.14], ["TopMetal1", 147.16, 1145.34], ["TopMetal1", 147.16, 1296.54], ["TopMetal1", 147.16, 1447.74], ["TopMetal1", 147.16, 1598.94], ["TopMetal1", 222.76, 86.94], ["TopMetal1", 222.76, 238.14], ["TopMetal1", 222.76, 389.34], ["TopMetal1", 222.76, 540.54], ["TopMetal1", 222.76, 691.74], ["TopMetal1", 222.76, 842.94], ["TopMetal1", 222.76, 994.14], ["TopMetal1", 222.76, 1145.34], ["TopMetal1", 222.76, 1296.54], ["TopMetal1", 222.76, 1447.74], ["TopMetal1", 222.76, 1598.94], ["TopMetal1", 298.36, 86.94], ["TopMetal1", 298.36, 238.14], ["TopMetal1", 298.36, 389.34], ["TopMetal1", 298.36, 540.54], ["TopMetal1", 298.36, 691.74], ["TopMetal1", 298.36, 842.94], ["TopMetal1", 298.36, 994.14], ["TopMetal1", 298.36, 1145.34], ["TopMetal1", 298.36, 1296.54], ["TopMetal1", 298.36, 1447.74], ["TopMetal1", 298.36, 1598.94], ["TopMetal1", 373.96, 86.94], ["TopMetal1", 373.96, 238.14], ["TopMetal1", 373.96, 389.34], ["TopMetal1", 373.96, 540.54], ["TopMetal1", 373.96, 691.74], ["TopMetal1", 373.96, 842.94], ["TopMetal1", 373.96, 994.14], ["TopMetal1", 373.96, 1145.34], ["TopMetal1", 373.96, 1296.54], ["TopMetal1", 373.96, 1447.74], ["TopMetal1", 373.96, 1598.94], ["TopMetal1", 449.56, 86.94], ["TopMetal1", 449.56, 238.14], ["TopMetal1", 449.56, 389.34], ["TopMetal1", 449.56, 540.54], ["TopMetal1", 449.56, 691.74], ["TopMetal1", 449.56, 842.94], ["TopMetal1", 449.56, 994.14], ["TopMetal1", 449.56, 1145.34], ["TopMetal1", 449.56, 1296.54], ["TopMetal1", 449.56, 1447.74], ["TopMetal1", 449.56, 1598.94], ["TopMetal1", 525.16, 86.94], ["TopMetal1", 525.16, 238.14], ["TopMetal1", 525.16, 389.34], ["TopMetal1", 525.16, 540.54], ["TopMetal1", 525.16, 691.74], ["TopMetal1", 525.16, 842.94], ["TopMetal1", 525.16, 994.14], ["TopMetal1", 525.16, 1145.34], ["TopMetal1", 525.16, 1296.54], ["TopMetal1", 525.16, 1447.74], ["TopMetal1", 525.16, 1598.94], ["TopMetal1", 600.76, 86.94], ["TopMetal1", 600.76, 238.14], ["TopMetal1", 600.76, 389.34], ["TopMetal1", 600.76, 540.54], ["TopMetal1", 600.76, 691.74], ["TopMetal1", 600.76, 842.94], ["TopMetal1", 600.76, 994.14], ["TopMetal1", 600.76, 1145.34], ["TopMetal1", 600.76, 1296.54], ["TopMetal1", 600.76, 1447.74], ["TopMetal1", 600.76, 1598.94], ["TopMetal1", 676.36, 86.94], ["TopMetal1", 676.36, 238.14], ["TopMetal1", 676.36, 389.34], ["TopMetal1", 676.36, 540.54], ["TopMetal1", 676.36, 691.74], ["TopMetal1", 676.36, 842.94], ["TopMetal1", 676.36, 994.14], ["TopMetal1", 676.36, 1145.34], ["TopMetal1", 676.36, 1296.54], ["TopMetal1", 676.36, 1447.74], ["TopMetal1", 676.36, 1598.94], ["TopMetal1", 751.96, 86.94], ["TopMetal1", 751.96, 238.14], ["TopMetal1", 751.96, 389.34], ["TopMetal1", 751.96, 540.54], ["TopMetal1", 751.96, 691.74], ["TopMetal1", 751.96, 842.94], ["TopMetal1", 751.96, 994.14], ["TopMetal1", 751.96, 1145.34], ["TopMetal1", 751.96, 1296.54], ["TopMetal1", 751.96, 1447.74], ["TopMetal1", 751.96, 1598.94], ["TopMetal1", 827.56, 86.94], ["TopMetal1", 827.56, 238.14], ["TopMetal1", 827.56, 389.34], ["TopMetal1", 827.56, 540.54], ["TopMetal1", 827.56, 691.74], ["TopMetal1", 827.56, 842.94], ["TopMetal1", 827.56, 994.14], ["TopMetal1", 827.56, 1145.34], ["TopMetal1", 827.56, 1296.54], ["TopMetal1", 827.56, 1447.74], ["TopMetal1", 827.56, 1598.94], ["TopMetal1", 903.16, 86.94], ["TopMetal1", 903.16, 238.14], ["TopMetal1", 903.16, 389.34], ["TopMetal1", 903.16, 540.54], ["TopMetal1", 903.16, 691.74], ["TopMetal1", 903.16, 842.94], ["TopMetal1", 903.16, 994.14], ["TopMetal1", 903.16, 1145.34], ["TopMetal1", 903.16, 1296.54], ["TopMetal1", 903.16, 1447.74], ["TopMetal1", 903.16, 1598.94], ["TopMetal1", 978.76, 86.94], ["TopMetal1", 978.76, 238.14], ["TopMetal1", 978.76, 389.34], ["TopMetal1", 978.76, 540.54], ["TopMetal1", 978.76, 691.74], ["TopMetal1", 978.76, 842.94], ["TopMetal1", 978.76, 994.14], ["TopMetal1", 978.76, 1145.34], ["TopMetal1", 978.76, 1296.54], ["TopMetal1", 978.76, 1447.74], ["TopMetal1", 978.76, 1598.94], ["TopMetal1", 1054.36, 86.94], ["TopMetal1", 1054.36, 238.14], ["TopMetal1", 1054.36, 389.34], ["TopMetal1", 1054.36, 540.54], ["TopMetal1", 1054.36, 691.74], ["TopMetal1", 1054.36, 842.94], ["TopMetal1", 1054.36, 994.14], ["TopMetal1", 1054.36, 1145.34], ["TopMetal1", 1054.36, 1296.54], ["TopMetal1", 1054.36, 1447.74], ["TopMetal1", 1054.36, 1598.94], ["TopMetal1", 1129.96, 86.94], ["TopMetal1", 1129.96, 238.14], ["TopMetal1", 1129.96, 389.34], ["TopMetal1", 1129.96, 540.54], ["TopMetal1", 1129.96, 691.74], ["TopMetal1", 1129.96, 842.94], ["TopMetal1", 1129.96, 994.14], ["TopMetal1", 1129.96, 1145.34], ["TopMetal1", 1129.96, 1296.54], ["TopMetal1", 1129.96, 1447.74], ["TopMetal1", 1129.96, 1598.94], ["TopMetal1", 1205.56, 86.94], ["TopMetal1", 1205.56, 238.14], ["TopMetal1", 1205.56, 389.34], ["TopMetal1", 1205.56, 540.54], ["TopMetal1", 1205.56, 691.74], ["TopMetal1", 1205.56, 842.94], ["TopMetal1", 1205.56, 994.14], ["TopMetal1", 1205.56, 1145.34], ["TopMetal1", 1205.56, 1296.54], ["TopMetal1", 1205.56, 1447.74], ["TopMetal1", 1205.56, 1598.94], ["TopMetal1", 1281.16, 86.94], ["TopMetal1", 1281.16, 238.14], ["TopMetal1", 1281.16, 389.34], ["TopMetal1", 1281.16, 540.54], ["TopMetal1", 1281.16, 691.74], ["TopMetal1", 1281.16, 842.94], ["TopMetal1", 1281.16, 994.14], ["TopMetal1", 1281.16, 1145.34], ["TopMetal1", 1281.16, 1296.54], ["TopMetal1", 1281.16, 1447.74], ["TopMetal1", 1281.16, 1598.94], ["TopMetal1", 1356.76, 86.94], ["TopMetal1", 1356.76, 238.14], ["TopMetal1", 1356.76, 389.34], ["TopMetal1", 1356.76, 540.54], ["TopMetal1", 1356.76, 691.74], ["TopMetal1", 1356.76, 842.94], ["TopMetal1", 1356.76, 994.14], ["TopMetal1", 1356.76, 1145.34], ["TopMetal1", 1356.76, 1296.54], ["TopMetal1", 1356.76, 1447.74], ["TopMetal1", 1356.76, 1598.94], ["TopMetal1", 1432.36, 86.94], ["TopMetal1", 1432.36, 238.14], ["TopMetal1", 1432.36, 389.34], ["TopMetal1", 1432.36, 540.54], ["TopMetal1", 1432.36, 691.74], ["TopMetal1", 1432.36, 842.94], ["TopMetal1", 1432.36, 994.14], ["TopMetal1", 1432.36, 1145.34], ["TopMetal1", 1432.36, 1296.54], ["TopMetal1", 1432.36, 1447.74], ["TopMetal1", 1432.36, 1598.94], ["TopMetal1", 1507.96, 86.94], ["TopMetal1", 1507.96, 238.14], ["TopMetal1", 1507.96, 389.34], ["TopMetal1", 1507.96, 540.54], ["TopMetal1", 1507.96, 691.74], ["TopMetal1", 1507.96, 842.94], ["TopMetal1", 1507.96, 994.14], ["TopMetal1", 1507.96, 1145.34], ["TopMetal1", 1507.96, 1296.54], ["TopMetal1", 1507.96, 1447.74], ["TopMetal1", 1507.96, 1598.94], ["TopMetal1", 1583.56, 86.94], ["TopMetal1", 1583.56, 238.14], ["TopMetal1", 1583.56, 389.34], ["TopMetal1", 1583.56, 540.54], ["TopMetal1", 1583.56, 691.74], ["TopMetal1", 1583.56, 842.94], ["TopMetal1", 1583.56, 994.14], ["TopMetal1", 1583.56, 1145.34], ["TopMetal1", 1583.56, 1296.54], ["TopMetal1", 1583.56, 1447.74], ["TopMetal1", 1583.56, 1598.94], ["TopMetal1", 1659.16, 86.94], ["TopMetal1", 1659.16, 238.14], ["TopMetal1", 1659.16, 389.34], ["TopMetal1", 1659.16, 540.54], ["TopMetal1", 1659.16, 691.74], ["TopMetal1", 1659.16, 842.94], ["TopMetal1", 1659.16, 994.14], ["TopMetal1", 1659.16, 1145.34], ["TopMetal1", 1659.16, 1296.54], ["TopMetal1", 1659.16, 1447.74], ["TopMetal1", 1659.16, 1598.94], ["TopMetal1", 1734.76, 86.94], ["TopMetal1", 1734.76, 238.14], ["TopMetal1", 1734.76, 389.34], ["TopMetal1", 1734.76, 540.54], ["TopMetal1", 1734.76, 691.74], ["TopMetal1", 1734.76, 842.94], ["TopMetal1", 1734.76, 994.14], ["TopMetal1", 1734.76, 1145.34], ["TopMetal1", 1734.76, 1296.54], ["TopMetal1", 1734.76, 1447.74], ["TopMetal1", 1734.76, 1598.94], ["TopMetal1", 1810.36, 86.94], ["TopMetal1", 1810.36, 238.14], ["TopMetal1", 1810.36, 389.34], ["TopMetal1", 1810.36, 540.54], ["TopMetal1", 1810.36, 691.74], ["TopMetal1", 1810.36, 842.94], ["TopMetal1", 1810.36, 994.14], ["TopMetal1", 1810.36, 1145.34], ["TopMetal1", 1810.36, 1296.54], ["TopMetal1", 1810.36, 1447.74], ["TopMetal1", 1810.36, 1598.94], ["TopMetal1", 1885.96, 86.94], ["TopMetal1", 1885.96, 238.14], ["TopMetal1", 1885.96, 389.34], ["TopMetal1", 1885.96, 540.54], ["TopMetal1", 1885.96, 691.74], ["TopMetal1", 1885.96, 842.94], ["TopMetal1", 1885.96, 994.14], ["TopMetal1", 1885.96, 1145.34], ["TopMetal1", 1885.96, 1296.54], ["TopMetal1", 1885.96, 1447.74], ["TopMetal1", 1885.96, 1598.94], ["TopMetal1", 1961.56, 86.94], ["TopMetal1", 1961.56, 238.14], ["TopMetal1", 1961.56, 389.34], ["TopMetal1", 1961.56, 540.54], ["TopMetal1", 1961.56, 691.74], ["TopMetal1", 1961.56, 842.94], ["TopMetal1", 1961.56, 994.14], ["TopMetal1", 1961.56, 1145.34], ["TopMetal1", 1961.56, 1296.54], ["TopMetal1", 1961.56, 1447.74], ["TopMetal1", 1961.56, 1598.94], ["TopMetal1", 2037.16, 86.94], ["TopMetal1", 2037.16, 238.14], ["TopMetal1", 2037.16, 389.34], ["TopMetal1", 2037.16, 540.54], ["TopMetal1", 2037.16, 691.74], ["TopMetal1", 2037.16, 842.94], ["TopMetal1", 2037.16, 994.14], ["TopMetal1", 2037.16, 1145.34], ["TopMetal1", 2037.16, 1296.54], ["TopMetal1", 2037.16, 1447.74], ["TopMetal1", 2037.16, 1598.94], ["TopMetal1", 2112.76, 86.94], ["TopMetal1", 2112.76, 238.14], ["TopMetal1", 2112.76, 389.34], ["TopMetal1", 2112.76, 540.54], ["TopMetal1", 2112.76, 691.74], ["TopMetal1", 2112.76, 842.94], ["TopMetal1", 2112.76, 994.14], ["TopMetal1", 2112.76, 1145.34], ["TopMetal1", 2112.76, 1296.54], ["TopMetal1", 2112.76, 1447.74], ["TopMetal1", 2112.76, 1598.94], ["TopMetal1", 2188.36, 86.94], ["TopMetal1", 2188.36, 238.14], ["TopMetal1", 2188.36, 389.34], ["TopMetal1", 2188.36, 540.54], ["TopMetal1", 2188.36, 691.74], ["TopMetal1", 2188.36, 842.94], ["TopMetal1", 2188.36, 994.14], ["TopMetal1", 2188.36, 1145.34], ["TopMetal1", 2188.36, 1296.54], ["TopMetal1", 2188.36, 1447.74], ["TopMetal1", 2188.36, 1598.94], ["TopMetal1", 2263.96, 86.94], ["TopMetal1", 2263.96, 238.14], ["TopMetal1", 2263.96, 389.34], ["TopMetal1", 2263.96, 540.54], ["TopMetal1", 2263.96, 691.74], ["TopMetal1", 2263.96, 842.94], ["TopMetal1", 2263.96, 994.14], ["TopMetal1", 2263.96, 1145.34], ["TopMetal1", 2263.96, 1296.54], ["TopMetal1", 2263.96, 1447.74], ["TopMetal1", 2263.96, 1598.94], ["TopMetal1", 2339.56, 86.94], ["TopMetal1", 2339.56, 238.14], ["TopMetal1", 2339.56, 389.34], ["TopMetal1", 2339.56, 540.54], ["TopMetal1", 2339.56, 691.74], ["TopMetal1", 2339.56, 842.94], ["TopMetal1", 2339.56, 994.14], ["TopMetal1", 2339.56, 1145.34], ["TopMetal1", 2339.56, 1296.54], ["TopMetal1", 2339.56, 1447.74], ["TopMetal1", 2339.56, 1598.94], ["TopMetal1", 2415.16, 86.94], ["TopMetal1", 2415.16, 238.14], ["TopMetal1", 2415.16, 389.34], ["TopMetal1", 2415.16, 540.54], ["TopMetal1", 2415.16, 691.74], ["TopMetal1", 2415.16, 842.94], ["TopMetal1", 2415.16, 994.14], ["TopMetal1", 2415.16, 1145.34], ["TopMetal1", 2415.16, 1296.54], ["TopMetal1", 2415.16, 1447.74], ["TopMetal1", 2415.16, 1598.94], ["TopMetal1", 2490.76, 86.94], ["TopMetal1", 2490.76, 238.14], ["TopMetal1", 2490.76, 389.34], ["TopMetal1", 2490.76, 540.54], ["TopMetal1", 2490.76, 691.74], ["TopMetal1", 2490.76, 842.94], ["TopMetal1", 2490.76, 994.14], ["TopMetal1", 2490.76, 1145.34], ["TopMetal1", 2490.76, 1296.54], ["TopMetal1", 2490.76, 1447.74], ["TopMetal1", 2490.76, 1598.94], ["TopMetal1", 2566.36, 86.94], ["TopMetal1", 2566.36, 238.14], ["TopMetal1", 2566.36, 389.34], ["TopMetal1", 2566.36, 540.54], ["TopMetal1", 2566.36, 691.74], ["TopMetal1", 2566.36, 842.94], ["TopMetal1", 2566.36, 994.14], ["TopMetal1", 2566.36, 1145.34], ["TopMetal1", 2566.36, 1296.54], ["TopMetal1", 2566.36, 1447.74], ["TopMetal1", 2566.36, 1598.94]]
sources.VSS = [["TopMetal1", 33.76, 162.54], ["TopMetal1", 33.76, 313.74], ["TopMetal1", 33.76, 464.94], ["TopMetal1", 33.76, 616.14], ["TopMetal1", 33.76, 767.34], ["TopMetal1", 33.76, 918.54], ["TopMetal1", 33.76, 1069.74], ["TopMetal1", 33.76, 1220.94], ["TopMetal1", 33.76, 1372.14], ["TopMetal1", 33.76, 1523.34], ["TopMetal1", 33.76, 1674.54], ["TopMetal1", 109.36, 162.54], ["TopMetal1", 109.36, 313.74], ["TopMetal1", 109.36, 464.94], ["TopMetal1", 109.36, 616.14], ["TopMetal1", 109.36, 767.34], ["TopMetal1", 109.36, 918.54], ["TopMetal1", 109.36, 1069.74], ["TopMetal1", 109.36, 1220.94], ["TopMetal1", 109.36, 1372.14], ["TopMetal1", 109.36, 1523.34], ["TopMetal1", 109.36, 1674.54], ["TopMetal1", 184.96, 162.54], ["TopMetal1", 184.96, 313.74], ["TopMetal1", 184.96, 464.94], ["TopMetal1", 184.96, 616.14], ["TopMetal1", 184.96, 767.34], ["TopMetal1", 184.96, 918.54], ["TopMetal1", 184.96, 1069.74], ["TopMetal1", 184.96, 1220.94], ["TopMetal1", 184.96, 1372.14], ["TopMetal1", 184.96, 1523.34], ["TopMetal1", 184.96, 1674.54], ["TopMetal1", 260.56, 162.54], ["TopMetal1", 260.56, 313.74], ["TopMetal1", 260.56, 464.94], ["TopMetal1", 260.56, 616.14], ["TopMetal1", 260.56, 767.34], ["TopMetal1", 260.56, 918.54], ["TopMetal1", 260.56, 1069.74], ["TopMetal1", 260.56, 1220.94], ["TopMetal1", 260.56, 1372.14], ["TopMetal1", 260.56, 1523.34], ["TopMetal1", 260.56, 1674.54], ["TopMetal1", 336.16, 162.54], ["TopMetal1", 336.16, 313.74], ["TopMetal1", 336.16, 464.94], ["TopMetal1", 336.16, 616.14], ["TopMetal1", 336.16, 767.34], ["TopMetal1", 336.16, 918.54], ["TopMetal1", 336.16, 1069.74], ["TopMetal1", 336.16, 1220.94], ["TopMetal1", 336.16, 1372.14], ["TopMetal1", 336.16, 1523.34], ["TopMetal1", 336.16, 1674.54], ["TopMetal1", 411.76, 162.54], ["TopMetal1", 411.76, 313.74], ["TopMetal1", 411.76, 464.94], ["TopMetal1", 411.76, 616.14], ["TopMetal1", 411.76, 767.34], ["TopMetal1", 411.76, 918.54], ["TopMetal1", 411.76, 1069.74], ["TopMetal1", 411.76, 1220.94], ["TopMetal1", 411.76, 1372.14], ["TopMetal1", 411.76, 1523.34], ["TopMetal1", 411.76, 1674.54], ["TopMetal1", 487.36, 162.54], ["TopMetal1", 487.36, 313.74], ["TopMetal1", 487.36, 464.94], ["TopMetal1", 487.36, 616.14], ["TopMetal1", 487.36, 767.34], ["TopMetal1", 487.36, 918.54], ["TopMetal1", 487.36, 1069.74], ["TopMetal1", 487.36, 1220.94], ["TopMetal1", 487.36, 1372.14], ["TopMetal1", 487.36, 1523.34], ["TopMetal1", 487.36, 1674.54], ["TopMetal1", 562.96, 162.54], ["TopMetal1", 562.96, 313.74], ["TopMetal1", 562.96, 464.94], ["TopMetal1", 562.96, 616.14], ["TopMetal1", 562.96, 767.34], ["TopMetal1", 562.96, 918.54], ["TopMetal1", 562.96, 1069.74], ["TopMetal1", 562.96, 1220.94], ["TopMetal1", 562.96, 1372.14], ["TopMetal1", 562.96, 1523.34], ["TopMetal1", 562.96, 1674.54], ["TopMetal1", 638.56, 162.54], ["TopMetal1", 638.56, 313.74], ["TopMetal1", 638.56, 464.94], ["TopMetal1", 638.56, 616.14], ["TopMetal1", 638.56, 767.34], ["TopMetal1", 638.56, 918.54], ["TopMetal1", 638.56, 1069.74], ["TopMetal1", 638.56, 1220.94], ["TopMetal1", 638.56, 1372.14], ["TopMetal1", 638.56, 1523.34], ["TopMetal1", 638.56, 1674.54], ["TopMetal1", 714.16, 162.54], ["TopMetal1", 714.16, 313.74], ["TopMetal1", 714.16, 464.94], ["TopMetal1", 714.16, 616.14], ["TopMetal1", 714.16, 767.34], ["TopMetal1", 714.16, 918.54], ["TopMetal1", 714.16, 1069.74], ["TopMetal1", 714.16, 1220.94], ["TopMetal1", 714.16, 1372.14], ["TopMetal1", 714.16, 1523.34], ["TopMetal1", 714.16, 1674.54], ["TopMetal1", 789.76, 162.54], ["TopMetal1", 789.76, 313.74], ["TopMetal1", 789.76, 464.94], ["TopMetal1", 789.76, 616.14], ["TopMetal1", 789.76, 767.34], ["TopMetal1", 789.76, 918.54], ["TopMetal1", 789.76, 1069.74], ["TopMetal1", 789.76, 1220.94], ["TopMetal1", 789.76, 1372.14], ["TopMetal1", 789.76, 1523.34], ["TopMetal1", 789.76, 1674.54], ["TopMetal1", 865.36, 162.54], ["TopMetal1", 865.36, 313.74], ["TopMetal1", 865.36, 464.94], ["TopMetal1", 865.36, 616.14], ["TopMetal1", 865.36, 767.34], ["TopMetal1", 865.36, 918.54], ["TopMetal1", 865.36, 1069.74], ["TopMetal1", 865.36, 1220.94], ["TopMetal1", 865.36, 1372.14], ["TopMetal1", 865.36, 1523.34], ["TopMetal1", 865.36, 1674.54], ["TopMetal1", 940.96, 162.54], ["TopMetal1", 940.96, 313.74], ["TopMetal1", 940.96, 464.94], ["TopMetal1", 940.96, 616.14], ["TopMetal1", 940.96, 767.34], ["TopMetal1", 940.96, 918.54], ["TopMetal1", 940.96, 1069.74], ["TopMetal1", 940.96, 1220.94], ["TopMetal1", 940.96, 1372.14], ["TopMetal1", 940.96, 1523.34], ["TopMetal1", 940.96, 1674.54], ["TopMetal1", 1016.56, 162.54], ["TopMetal1", 1016.56, 313.74], ["TopMetal1", 1016.56, 464.94], ["TopMetal1", 1016.56, 616.14], ["TopMetal1", 1016.56, 767.34], ["TopMetal1", 1016.56, 918.54], ["TopMetal1", 1016.56, 1069.74], ["TopMetal1", 1016.56, 1220.94], ["TopMetal1", 1016.56, 1372.14], ["TopMetal1", 1016.56, 1523.34], ["TopMetal1", 1016.56, 1674.54], ["TopMetal1", 1092.16, 162.54], ["TopMetal1", 1092.16, 313.74], ["TopMetal1", 1092.16, 464.94], ["TopMetal1", 1092.16, 616.14], ["TopMetal1", 1092.16, 767.34], ["TopMetal1", 1092.16, 918.54], ["TopMetal1", 1092.16, 1069.74], ["TopMetal1", 1092.16, 1220.94], ["TopMetal1", 1092.16, 1372.14], ["TopMetal1", 1092.16, 1523.34], ["TopMetal1", 1092.16, 1674.54], ["TopMetal1", 1167.76, 162.54], ["TopMetal1", 1167.76, 313.74], ["TopMetal1", 1167.76, 464.94], ["TopMetal1", 1167.76, 616.14], ["TopMetal1", 1167.76, 767.34], ["TopMetal1", 1167.76, 918.54], ["TopMetal1", 1167.76, 1069.74], ["TopMetal1", 1167.76, 1220.94], ["TopMetal1", 1167.76, 1372.14], ["TopMetal1", 1167.76, 1523.34], ["TopMetal1", 1167.76, 1674.54], ["TopMetal1", 1243.36, 162.54], ["TopMetal1", 1243.36, 313.74], ["TopMetal1", 1243.36, 464.94], ["TopMetal1", 1243.36, 616.14], ["TopMetal1", 1243.36, 767.34], ["TopMetal1", 1243.36, 918.54], ["TopMetal1", 1243.36, 1069.74], ["TopMetal1", 1243.36, 1220.94], ["TopMetal1", 1243.36, 1372.14], ["TopMetal1", 1243.36, 1523.34], ["TopMetal1", 1243.36, 1674.54], ["TopMetal1", 1318.96, 162.54], ["TopMetal1", 1318.96, 313.74], ["TopMetal1", 1318.96, 464.94], ["TopMetal1", 1318.96, 616.14], ["TopMetal1", 1318.96, 767.34], ["TopMetal1", 1318.96, 918.54], ["TopMetal1", 1318.96, 1069.74], ["TopMetal1", 1318.96, 1220.94], ["TopMetal1", 1318.96, 1372.14], ["TopMetal1", 1318.96, 1523.34], ["TopMetal1", 1318.96, 1674.54], ["TopMetal1", 1394.56, 162.54], ["TopMetal1", 1394.56, 313.74], ["TopMetal1", 1394.56, 464.94], ["TopMetal1", 1394.56, 616.14], ["TopMetal1", 1394.56, 767.34], ["TopMetal1", 1394.56, 918.54], ["TopMetal1", 1394.56, 1069.74], ["TopMetal1", 1394.56, 1220.94], ["TopMetal1", 1394.56, 1372.14], ["TopMetal1", 1394.56, 1523.34], ["TopMetal1", 1394.56, 1674.54], ["TopMetal1", 1470.16, 162.54], ["TopMetal1", 1470.16, 313.74], ["TopMetal1", 1470.16, 464.94], ["TopMetal1", 1470.16, 616.14], ["TopMetal1", 1470.16, 767.34], ["TopMetal1", 1470.16, 918.54], ["TopMetal1", 1470.16, 1069.74], ["TopMetal1", 1470.16, 1220.94], ["TopMetal1", 1470.16, 1372.14], ["TopMetal1", 1470.16, 1523.34], ["TopMetal1", 1470.16, 1674.54], ["TopMetal1", 1545.76, 162.54], ["TopMetal1", 1545.76, 313.74], ["TopMetal1", 1545.76, 464.94], ["TopMetal1", 1545.76, 616.14], ["TopMetal1", 1545.76, 767.34], ["TopMetal1", 1545.76, 918.54], ["TopMetal1", 1545.76, 1069.74], ["TopMetal1", 1545.76, 1220.94], ["TopMetal1", 1545.76, 1372.14], ["TopMetal1", 1545.76, 1523.34], ["TopMetal1", 1545.76, 1674.54], ["TopMetal1", 1621.36, 162.54], ["TopMetal1", 1621.36, 313.74], ["TopMetal1", 1621.36, 464.94], ["TopMetal1", 1621.36, 616.14], ["TopMetal1", 1621.36, 767.34], ["TopMetal1", 1621.36, 918.54], ["TopMetal1", 1621.36, 1069.74], ["TopMetal1", 1621.36, 1220.94], ["TopMetal1", 1621.36, 1372.14], ["TopMetal1", 1621.36, 1523.34], ["TopMetal1", 1621.36, 1674.54], ["TopMetal1", 1696.96, 162.54], ["TopMetal1", 1696.96, 313.74], ["TopMetal1", 1696.96, 464.94], ["TopMetal1", 1696.96, 616.14], ["TopMetal1", 1696.96, 767.34], ["TopMetal1", 1696.96, 918.54], ["TopMetal1", 1696.96, 1069.74], ["TopMetal1", 1696.96, 1220.94], ["TopMetal1", 1696.96, 1372.14], ["TopMetal1", 1696.96, 1523.34], ["TopMetal1", 1696.96, 1674.54], ["TopMetal1", 1772.56, 162.54], ["TopMetal1", 1772.56, 313.74], ["TopMetal1", 1772.56, 464.94], ["TopMetal1", 1772.56, 616.14], ["TopMetal1", 1772.56, 767.34], ["TopMetal1", 1772.56, 918.54], ["TopMetal1", 1772.56, 1069.74], ["TopMetal1", 1772.56, 1220.94], ["TopMetal1", 1772.56, 1372.14], ["TopMetal1", 1772.56, 1523.34], ["TopMetal1", 1772.56, 1674.54], ["TopMetal1", 1848.16, 162.54], ["TopMetal1", 1848.16, 313.74], ["TopMetal1", 1848.16, 464.94], ["TopMetal1", 1848.16, 616.14], ["TopMetal1", 1848.16, 767.34], ["TopMetal1", 1848.16, 918.54], ["TopMetal1", 1848.16, 1069.74], ["TopMetal1", 1848.16, 1220.94], ["TopMetal1", 1848.16, 1372.14], ["TopMetal1", 1848.16, 1523.34], ["TopMetal1", 1848.16, 1674.54], ["TopMetal1", 1923.76, 162.54], ["TopMetal1", 1923.76, 313.74], ["TopMetal1", 1923.76, 464.94], ["TopMetal1", 1923.76, 616.14], ["TopMetal1", 1923.76, 767.34], ["TopMetal1", 1923.76, 918.54], ["TopMetal1", 1923.76, 1069.74], ["TopMetal1", 1923.76, 1220.94], ["TopMetal1", 1923.76, 1372.14], ["TopMetal1", 1923.76, 1523.34], ["TopMetal1", 1923.76, 1674.54], ["TopMetal1", 1999.36, 162.54], ["TopMetal1", 1999.36, 313.74], ["TopMetal1", 1999.36, 464.94], ["TopMetal1", 1999.36, 616.14], ["TopMetal1", 1999.36, 767.34], ["TopMetal1", 1999.36, 918.54], ["TopMetal1", 1999.36, 1069.74], ["TopMetal1", 1999.36, 1220.94], ["TopMetal1", 1999.36, 1372.14], ["TopMetal1", 1999.36, 1523.34], ["TopMetal1", 1999.36, 1674.54], ["TopMetal1", 2074.96, 162.54], ["TopMetal1", 2074.96, 313.74], ["TopMetal1", 2074.96, 464.94], ["TopMetal1", 2074.96, 616.14], ["TopMetal1", 2074.96, 767.34], ["TopMetal1", 2074.96, 918.54], ["TopMetal1", 2074.96, 1069.74], ["TopMetal1", 2074.96, 1220.94], ["TopMetal1", 2074.96, 1372.14], ["TopMetal1", 2074.96, 1523.34], ["TopMetal1", 2074.96, 1674.54], ["TopMetal1", 2150.56, 162.54], ["TopMetal1", 2150.56, 313.74], ["TopMetal1", 2150.56, 464.94], ["TopMetal1", 2150.56, 616.14], ["TopMetal1", 2150.56, 767.34], ["TopMetal1", 2150.56, 918.54], ["TopMetal1", 2150.56, 1069.74], ["TopMetal1", 2150.56, 1220.94], ["TopMetal1", 2150.56, 1372.14], ["TopMetal1", 2150.56, 1523.34], ["TopMetal1", 2150.56, 1674.54], ["TopMetal1", 2226.16, 162.54], ["TopMetal1", 2226.16, 313.74], ["TopMetal1", 2226.16, 464.94], ["TopMetal1", 2226.16, 616.14], ["TopMetal1", 2226.16, 767.34], ["TopMetal1", 2226.16, 918.54], ["TopMetal1", 2226.16, 1069.74], ["TopMetal1", 2226.16, 1220.94], ["TopMetal1", 2226.16, 1372.14], ["TopMetal1", 2226.16, 1523.34], ["TopMetal1", 2226.16, 1674.54], ["TopMetal1", 2301.76, 162.54], ["TopMetal1", 2301.76, 313.74], ["TopMetal1", 2301.76, 464.94], ["TopMetal1", 2301.76, 616.14], ["TopMetal1", 2301.76, 767.34], ["TopMetal1", 2301.76, 918.54], ["TopMetal1", 2301.76, 1069.74], ["TopMetal1", 2301.76, 1220.94], ["TopMetal1", 2301.76, 1372.14], ["TopMetal1", 2301.76, 1523.34], ["TopMetal1", 2301.76, 1674.54], ["TopMetal1", 2377.36, 162.54], ["TopMetal1", 2377.36, 313.74], ["TopMetal1", 2377.36, 464.94], ["TopMetal1", 2377.36, 616.14], ["TopMetal1", 2377.36, 767.34], ["TopMetal1", 2377.36, 918.54], ["TopMetal1", 2377.36, 1069.74], ["TopMetal1", 2377.36, 1220.94], ["TopMetal1", 2377.36, 1372.14], ["TopMetal1", 2377.36, 1523.34], ["TopMetal1", 2377.36, 1674.54], ["TopMetal1", 2452.96, 162.54], ["TopMetal1", 2452.96, 313.74], ["TopMetal1", 2452.96, 464.94], ["TopMetal1", 2452.96, 616.14], ["TopMetal1", 2452.96, 767.34], ["TopMetal1", 2452.96, 918.54], ["TopMetal1", 2452.96, 1069.74], ["TopMetal1", 2452.96, 1220.94], ["TopMetal1", 2452.96, 1372.14], ["TopMetal1", 2452.96, 1523.34], ["TopMetal1", 2452.96, 1674.54], ["TopMetal1", 2528.56, 162.54], ["TopMetal1", 2528.56, 313.74], ["TopMetal1", 2528.56, 464.94], ["TopMetal1", 2528.56, 616.14], ["TopMetal1", 2528.56, 767.34], ["TopMetal1", 2528.56, 918.54], ["TopMetal1", 2528.56, 1069.74], ["TopMetal1", 2528.56, 1220.94], ["TopMetal1", 2528.56, 1372.14], ["TopMetal1", 2528.56, 1523.34], ["TopMetal1", 2528.56, 1674.54]]
