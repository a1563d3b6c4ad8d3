# ===========================================================================
# acq_top.power.toml : supply feed points of acq_top
# ===========================================================================

[power]
sources.VDD = [
    ["TopMetal1", 56.700, 37.800],
    ["TopMetal1", 56.700, 113.400],
    ["TopMetal1", 56.700, 189.000],
    ["TopMetal1", 56.700, 264.600],
    ["TopMetal1", 132.300, 37.800],
    ["TopMetal1", 132.300, 113.400],
    ["TopMetal1", 132.300, 189.000],
    ["TopMetal1", 132.300, 264.600],
    ["TopMetal1", 207.900, 37.800],
    ["TopMetal1", 207.900, 113.400],
    ["TopMetal1", 207.900, 189.000],
    ["TopMetal1", 207.900, 264.600],
    ["TopMetal1", 283.500, 37.800],
    ["TopMetal1", 283.500, 113.400],
    ["TopMetal1", 283.500, 189.000],
    ["TopMetal1", 283.500, 264.600],
    ["TopMetal1", 359.100, 37.800],
    ["TopMetal1", 359.100, 113.400],
    ["TopMetal1", 359.100, 189.000],
    ["TopMetal1", 359.100, 264.600],
    ["TopMetal1", 434.700, 37.800],
    ["TopMetal1", 434.700, 113.400],
    ["TopMetal1", 434.700, 189.000],
    ["TopMetal1", 434.700, 264.600],
    ["TopMetal1", 510.300, 37.800],
    ["TopMetal1", 510.300, 113.400],
    ["TopMetal1", 510.300, 189.000],
    ["TopMetal1", 510.300, 264.600],
    ["TopMetal1", 585.900, 37.800],
    ["TopMetal1", 585.900, 113.400],
    ["TopMetal1", 585.900, 189.000],
    ["TopMetal1", 585.900, 264.600],
    ["TopMetal1", 661.500, 37.800],
    ["TopMetal1", 661.500, 113.400],
    ["TopMetal1", 661.500, 189.000],
    ["TopMetal1", 661.500, 264.600],
    ["TopMetal1", 737.100, 37.800],
    ["TopMetal1", 737.100, 113.400],
    ["TopMetal1", 737.100, 189.000],
    ["TopMetal1", 737.100, 264.600],
    ["TopMetal1", 812.700, 37.800],
    ["TopMetal1", 812.700, 113.400],
    ["TopMetal1", 812.700, 189.000],
    ["TopMetal1", 812.700, 264.600],
    ["TopMetal1", 888.300, 37.800],
    ["TopMetal1", 888.300, 113.400],
    ["TopMetal1", 888.300, 189.000],
    ["TopMetal1", 888.300, 264.600],
    ["TopMetal1", 963.900, 37.800],
    ["TopMetal1", 963.900, 113.400],
    ["TopMetal1", 963.900, 189.000],
    ["TopMetal1", 963.900, 264.600],
    ["TopMetal1", 1039.500, 37.800],
    ["TopMetal1", 1039.500, 113.400],
    ["TopMetal1", 1039.500, 189.000],
    ["TopMetal1", 1039.500, 264.600],
    ["TopMetal1", 1115.100, 37.800],
    ["TopMetal1", 1115.100, 113.400],
    ["TopMetal1", 1115.100, 189.000],
    ["TopMetal1", 1115.100, 264.600],
    ["TopMetal1", 1190.700, 37.800],
    ["TopMetal1", 1190.700, 113.400],
    ["TopMetal1", 1190.700, 189.000],
    ["TopMetal1", 1190.700, 264.600],
    ["TopMetal1", 1266.300, 37.800],
    ["TopMetal1", 1266.300, 113.400],
    ["TopMetal1", 1266.300, 189.000],
    ["TopMetal1", 1266.300, 264.600],
    ["TopMetal1", 1341.900, 37.800],
    ["TopMetal1", 1341.900, 113.400],
    ["TopMetal1", 1341.900, 189.000],
    ["TopMetal1", 1341.900, 264.600],
    ["TopMetal1", 1417.500, 37.800],
    ["TopMetal1", 1417.500, 113.400],
    ["TopMetal1", 1417.500, 189.000],
    ["TopMetal1", 1417.500, 264.600],
    ["TopMetal1", 1493.100, 37.800],
    ["TopMetal1", 1493.100, 113.400],
    ["TopMetal1", 1493.100, 189.000],
    ["TopMetal1", 1493.100, 264.600],
    ["TopMetal1", 1568.700, 37.800],
    ["TopMetal1", 1568.700, 113.400],
    ["TopMetal1", 1568.700, 189.000],
    ["TopMetal1", 1568.700, 264.600],
    ["TopMetal1", 1644.300, 37.800],
    ["TopMetal1", 1644.300, 113.400],
    ["TopMetal1", 1644.300, 189.000],
    ["TopMetal1", 1644.300, 264.600],
    ["TopMetal1", 1719.900, 37.800],
    ["TopMetal1", 1719.900, 113.400],
    ["TopMetal1", 1719.900, 189.000],
    ["TopMetal1", 1719.900, 264.600],
    ["TopMetal1", 1795.500, 37.800],
    ["TopMetal1", 1795.500, 113.400],
    ["TopMetal1", 1795.500, 189.000],
    ["TopMetal1", 1795.500, 264.600],
    ["TopMetal1", 1871.100, 37.800],
    ["TopMetal1", 1871.100, 113.400],
    ["TopMetal1", 1871.100, 189.000],
    ["TopMetal1", 1871.100, 264.600],
    ["TopMetal1", 1946.700, 37.800],
    ["TopMetal1", 1946.700, 113.400],
    ["TopMetal1", 1946.700, 189.000],
    ["TopMetal1", 1946.700, 264.600],
    ["TopMetal1", 2022.300, 37.800],
    ["TopMetal1", 2022.300, 113.400],
    ["TopMetal1", 2022.300, 189.000],
    ["TopMetal1", 2022.300, 264.600],
    ["TopMetal1", 2097.900, 37.800],
    ["TopMetal1", 2097.900, 113.400],
    ["TopMetal1", 2097.900, 189.000],
    ["TopMetal1", 2097.900, 264.600],
    ["TopMetal1", 2173.500, 37.800],
    ["TopMetal1", 2173.500, 113.400],
    ["TopMetal1", 2173.500, 189.000],
    ["TopMetal1", 2173.500, 264.600],
    ["TopMetal1", 2249.100, 37.800],
    ["TopMetal1", 2249.100, 113.400],
    ["TopMetal1", 2249.100, 189.000],
    ["TopMetal1", 2249.100, 264.600],
    ["TopMetal1", 2324.700, 37.800],
    ["TopMetal1", 2324.700, 113.400],
    ["TopMetal1", 2324.700, 189.000],
    ["TopMetal1", 2324.700, 264.600],
    ["TopMetal1", 2400.300, 37.800],
    ["TopMetal1", 2400.300, 113.400],
    ["TopMetal1", 2400.300, 189.000],
    ["TopMetal1", 2400.300, 264.600],
    ["TopMetal1", 2475.900, 37.800],
    ["TopMetal1", 2475.900, 113.400],
    ["TopMetal1", 2475.900, 189.000],
    ["TopMetal1", 2475.900, 264.600],
    ["TopMetal1", 2551.500, 37.800],
    ["TopMetal1", 2551.500, 113.400],
    ["TopMetal1", 2551.500, 189.000],
    ["TopMetal1", 2551.500, 264.600],
    ["TopMetal1", 2627.100, 37.800],
    ["TopMetal1", 2627.100, 113.400],
    ["TopMetal1", 2627.100, 189.000],
    ["TopMetal1", 2627.100, 264.600],
    ["TopMetal1", 2702.700, 37.800],
    ["TopMetal1", 2702.700, 113.400],
    ["TopMetal1", 2702.700, 189.000],
    ["TopMetal1", 2702.700, 264.600],
    ["TopMetal1", 2778.300, 37.800],
    ["TopMetal1", 2778.300, 113.400],
    ["TopMetal1", 2778.300, 189.000],
    ["TopMetal1", 2778.300, 264.600],
    ["TopMetal1", 2853.900, 37.800],
    ["TopMetal1", 2853.900, 113.400],
    ["TopMetal1", 2853.900, 189.000],
    ["TopMetal1", 2853.900, 264.600],
    ["TopMetal1", 2929.500, 37.800],
    ["TopMetal1", 2929.500, 113.400],
    ["TopMetal1", 2929.500, 189.000],
    ["TopMetal1", 2929.500, 264.600],
    ["TopMetal1", 3005.100, 37.800],
    ["TopMetal1", 3005.100, 113.400],
    ["TopMetal1", 3005.100, 189.000],
    ["TopMetal1", 3005.100, 264.600],
    ["TopMetal1", 3080.700, 37.800],
    ["TopMetal1", 3080.700, 113.400],
    ["TopMetal1", 3080.700, 189.000],
    ["TopMetal1", 3080.700, 264.600],
    ["TopMetal1", 3156.300, 37.800],
    ["TopMetal1", 3156.300, 113.400],
    ["TopMetal1", 3156.300, 189.000],
    ["TopMetal1", 3156.300, 264.600],
    ["TopMetal1", 3231.900, 37.800],
    ["TopMetal1", 3231.900, 113.400],
    ["TopMetal1", 3231.900, 189.000],
    ["TopMetal1", 3231.900, 264.600],
    ["TopMetal1", 3307.500, 37.800],
    ["TopMetal1", 3307.500, 113.400],
    ["TopMetal1", 3307.500, 189.000],
    ["TopMetal1", 3307.500, 264.600],
    ["TopMetal1", 3383.100, 37.800],
    ["TopMetal1", 3383.100, 113.400],
    ["TopMetal1", 3383.100, 189.000],
    ["TopMetal1", 3383.100, 264.600],
    ["TopMetal1", 3458.700, 37.800],
    ["TopMetal1", 3458.700, 113.400],
    ["TopMetal1", 3458.700, 189.000],
    ["TopMetal1", 3458.700, 264.600],
    ["TopMetal1", 3534.300, 37.800],
    ["TopMetal1", 3534.300, 113.400],
    ["TopMetal1", 3534.300, 189.000],
    ["TopMetal1", 3534.300, 264.600],
    ["TopMetal1", 3609.900, 37.800],
    ["TopMetal1", 3609.900, 113.400],
    ["TopMetal1", 3609.900, 189.000],
    ["TopMetal1", 3609.900, 264.600],
]
sources.VSS = [
    ["TopMetal1", 18.900, 75.600],
    ["TopMetal1", 18.900, 151.200],
    ["TopMetal1", 18.900, 226.800],
    ["TopMetal1", 94.500, 75.600],
    ["TopMetal1", 94.500, 151.200],
    ["TopMetal1", 94.500, 226.800],
    ["TopMetal1", 170.100, 75.600],
    ["TopMetal1", 170.100, 151.200],
    ["TopMetal1", 170.100, 226.800],
    ["TopMetal1", 245.700, 75.600],
    ["TopMetal1", 245.700, 151.200],
    ["TopMetal1", 245.700, 226.800],
    ["TopMetal1", 321.300, 75.600],
    ["TopMetal1", 321.300, 151.200],
    ["TopMetal1", 321.300, 226.800],
    ["TopMetal1", 396.900, 75.600],
    ["TopMetal1", 396.900, 151.200],
    ["TopMetal1", 396.900, 226.800],
    ["TopMetal1", 472.500, 75.600],
    ["TopMetal1", 472.500, 151.200],
    ["TopMetal1", 472.500, 226.800],
    ["TopMetal1", 548.100, 75.600],
    ["TopMetal1", 548.100, 151.200],
    ["TopMetal1", 548.100, 226.800],
    ["TopMetal1", 623.700, 75.600],
    ["TopMetal1", 623.700, 151.200],
    ["TopMetal1", 623.700, 226.800],
    ["TopMetal1", 699.300, 75.600],
    ["TopMetal1", 699.300, 151.200],
    ["TopMetal1", 699.300, 226.800],
    ["TopMetal1", 774.900, 75.600],
    ["TopMetal1", 774.900, 151.200],
    ["TopMetal1", 774.900, 226.800],
    ["TopMetal1", 850.500, 75.600],
    ["TopMetal1", 850.500, 151.200],
    ["TopMetal1", 850.500, 226.800],
    ["TopMetal1", 926.100, 75.600],
    ["TopMetal1", 926.100, 151.200],
    ["TopMetal1", 926.100, 226.800],
    ["TopMetal1", 1001.700, 75.600],
    ["TopMetal1", 1001.700, 151.200],
    ["TopMetal1", 1001.700, 226.800],
    ["TopMetal1", 1077.300, 75.600],
    ["TopMetal1", 1077.300, 151.200],
    ["TopMetal1", 1077.300, 226.800],
    ["TopMetal1", 1152.900, 75.600],
    ["TopMetal1", 1152.900, 151.200],
    ["TopMetal1", 1152.900, 226.800],
    ["TopMetal1", 1228.500, 75.600],
    ["TopMetal1", 1228.500, 151.200],
    ["TopMetal1", 1228.500, 226.800],
    ["TopMetal1", 1304.100, 75.600],
    ["TopMetal1", 1304.100, 151.200],
    ["TopMetal1", 1304.100, 226.800],
    ["TopMetal1", 1379.700, 75.600],
    ["TopMetal1", 1379.700, 151.200],
    ["TopMetal1", 1379.700, 226.800],
    ["TopMetal1", 1455.300, 75.600],
    ["TopMetal1", 1455.300, 151.200],
    ["TopMetal1", 1455.300, 226.800],
    ["TopMetal1", 1530.900, 75.600],
    ["TopMetal1", 1530.900, 151.200],
    ["TopMetal1", 1530.900, 226.800],
    ["TopMetal1", 1606.500, 75.600],
    ["TopMetal1", 1606.500, 151.200],
    ["TopMetal1", 1606.500, 226.800],
    ["TopMetal1", 1682.100, 75.600],
    ["TopMetal1", 1682.100, 151.200],
    ["TopMetal1", 1682.100, 226.800],
    ["TopMetal1", 1757.700, 75.600],
    ["TopMetal1", 1757.700, 151.200],
    ["TopMetal1", 1757.700, 226.800],
    ["TopMetal1", 1833.300, 75.600],
    ["TopMetal1", 1833.300, 151.200],
    ["TopMetal1", 1833.300, 226.800],
    ["TopMetal1", 1908.900, 75.600],
    ["TopMetal1", 1908.900, 151.200],
    ["TopMetal1", 1908.900, 226.800],
    ["TopMetal1", 1984.500, 75.600],
    ["TopMetal1", 1984.500, 151.200],
    ["TopMetal1", 1984.500, 226.800],
    ["TopMetal1", 2060.100, 75.600],
    ["TopMetal1", 2060.100, 151.200],
    ["TopMetal1", 2060.100, 226.800],
    ["TopMetal1", 2135.700, 75.600],
    ["TopMetal1", 2135.700, 151.200],
    ["TopMetal1", 2135.700, 226.800],
    ["TopMetal1", 2211.300, 75.600],
    ["TopMetal1", 2211.300, 151.200],
    ["TopMetal1", 2211.300, 226.800],
    ["TopMetal1", 2286.900, 75.600],
    ["TopMetal1", 2286.900, 151.200],
    ["TopMetal1", 2286.900, 226.800],
    ["TopMetal1", 2362.500, 75.600],
    ["TopMetal1", 2362.500, 151.200],
    ["TopMetal1", 2362.500, 226.800],
    ["TopMetal1", 2438.100, 75.600],
    ["TopMetal1", 2438.100, 151.200],
    ["TopMetal1", 2438.100, 226.800],
    ["TopMetal1", 2513.700, 75.600],
    ["TopMetal1", 2513.700, 151.200],
    ["TopMetal1", 2513.700, 226.800],
    ["TopMetal1", 2589.300, 75.600],
    ["TopMetal1", 2589.300, 151.200],
    ["TopMetal1", 2589.300, 226.800],
    ["TopMetal1", 2664.900, 75.600],
    ["TopMetal1", 2664.900, 151.200],
    ["TopMetal1", 2664.900, 226.800],
    ["TopMetal1", 2740.500, 75.600],
    ["TopMetal1", 2740.500, 151.200],
    ["TopMetal1", 2740.500, 226.800],
    ["TopMetal1", 2816.100, 75.600],
    ["TopMetal1", 2816.100, 151.200],
    ["TopMetal1", 2816.100, 226.800],
    ["TopMetal1", 2891.700, 75.600],
    ["TopMetal1", 2891.700, 151.200],
    ["TopMetal1", 2891.700, 226.800],
    ["TopMetal1", 2967.300, 75.600],
    ["TopMetal1", 2967.300, 151.200],
    ["TopMetal1", 2967.300, 226.800],
    ["TopMetal1", 3042.900, 75.600],
    ["TopMetal1", 3042.900, 151.200],
    ["TopMetal1", 3042.900, 226.800],
    ["TopMetal1", 3118.500, 75.600],
    ["TopMetal1", 3118.500, 151.200],
    ["TopMetal1", 3118.500, 226.800],
    ["TopMetal1", 3194.100, 75.600],
    ["TopMetal1", 3194.100, 151.200],
    ["TopMetal1", 3194.100, 226.800],
    ["TopMetal1", 3269.700, 75.600],
    ["TopMetal1", 3269.700, 151.200],
    ["TopMetal1", 3269.700, 226.800],
    ["TopMetal1", 3345.300, 75.600],
    ["TopMetal1", 3345.300, 151.200],
    ["TopMetal1", 3345.300, 226.800],
    ["TopMetal1", 3420.900, 75.600],
    ["TopMetal1", 3420.900, 151.200],
    ["TopMetal1", 3420.900, 226.800],
    ["TopMetal1", 3496.500, 75.600],
    ["TopMetal1", 3496.500, 151.200],
    ["TopMetal1", 3496.500, 226.800],
    ["TopMetal1", 3572.100, 75.600],
    ["TopMetal1", 3572.100, 151.200],
    ["TopMetal1", 3572.100, 226.800],
]
