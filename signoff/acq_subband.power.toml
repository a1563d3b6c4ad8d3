# ===========================================================================
# acq_subband.power.toml : supply feed points of acq_subband
# ===========================================================================

[power]
sources.VDD = [
    ["TopMetal1", 12.860, 189.000],
    ["TopMetal1", 12.860, 264.600],
    ["TopMetal1", 12.860, 340.200],
    ["TopMetal1", 56.700, 37.800],
    ["TopMetal1", 56.700, 113.400],
    ["TopMetal1", 56.700, 189.000],
    ["TopMetal1", 56.700, 264.600],
    ["TopMetal1", 56.700, 340.200],
    ["TopMetal1", 56.700, 415.800],
    ["TopMetal1", 56.700, 491.400],
    ["TopMetal1", 56.700, 567.000],
    ["TopMetal1", 56.700, 642.600],
    ["TopMetal1", 56.700, 718.200],
    ["TopMetal1", 56.700, 793.800],
    ["TopMetal1", 56.700, 869.400],
    ["TopMetal1", 56.700, 945.000],
    ["TopMetal1", 132.300, 37.800],
    ["TopMetal1", 132.300, 113.400],
    ["TopMetal1", 132.300, 189.000],
    ["TopMetal1", 132.300, 264.600],
    ["TopMetal1", 132.300, 340.200],
    ["TopMetal1", 132.300, 415.800],
    ["TopMetal1", 132.300, 491.400],
    ["TopMetal1", 132.300, 567.000],
    ["TopMetal1", 132.300, 642.600],
    ["TopMetal1", 132.300, 718.200],
    ["TopMetal1", 132.300, 793.800],
    ["TopMetal1", 132.300, 869.400],
    ["TopMetal1", 132.300, 945.000],
    ["TopMetal1", 207.900, 37.800],
    ["TopMetal1", 207.900, 113.400],
    ["TopMetal1", 207.900, 189.000],
    ["TopMetal1", 207.900, 264.600],
    ["TopMetal1", 207.900, 340.200],
    ["TopMetal1", 207.900, 415.800],
    ["TopMetal1", 207.900, 491.400],
    ["TopMetal1", 207.900, 567.000],
    ["TopMetal1", 207.900, 642.600],
    ["TopMetal1", 207.900, 718.200],
    ["TopMetal1", 207.900, 793.800],
    ["TopMetal1", 207.900, 869.400],
    ["TopMetal1", 207.900, 945.000],
    ["TopMetal1", 283.500, 37.800],
    ["TopMetal1", 283.500, 113.400],
    ["TopMetal1", 283.500, 189.000],
    ["TopMetal1", 283.500, 264.600],
    ["TopMetal1", 283.500, 340.200],
    ["TopMetal1", 283.500, 415.800],
    ["TopMetal1", 283.500, 491.400],
    ["TopMetal1", 283.500, 567.000],
    ["TopMetal1", 283.500, 642.600],
    ["TopMetal1", 283.500, 718.200],
    ["TopMetal1", 283.500, 793.800],
    ["TopMetal1", 283.500, 869.400],
    ["TopMetal1", 283.500, 945.000],
    ["TopMetal1", 359.100, 37.800],
    ["TopMetal1", 359.100, 113.400],
    ["TopMetal1", 359.100, 189.000],
    ["TopMetal1", 359.100, 264.600],
    ["TopMetal1", 359.100, 340.200],
    ["TopMetal1", 359.100, 415.800],
    ["TopMetal1", 359.100, 491.400],
    ["TopMetal1", 359.100, 567.000],
    ["TopMetal1", 359.100, 642.600],
    ["TopMetal1", 359.100, 718.200],
    ["TopMetal1", 359.100, 793.800],
    ["TopMetal1", 359.100, 869.400],
    ["TopMetal1", 359.100, 945.000],
    ["TopMetal1", 434.700, 37.800],
    ["TopMetal1", 434.700, 113.400],
    ["TopMetal1", 434.700, 189.000],
    ["TopMetal1", 434.700, 264.600],
    ["TopMetal1", 434.700, 340.200],
    ["TopMetal1", 434.700, 415.800],
    ["TopMetal1", 434.700, 491.400],
    ["TopMetal1", 434.700, 567.000],
    ["TopMetal1", 434.700, 642.600],
    ["TopMetal1", 434.700, 718.200],
    ["TopMetal1", 434.700, 793.800],
    ["TopMetal1", 434.700, 869.400],
    ["TopMetal1", 434.700, 945.000],
    ["TopMetal1", 510.300, 37.800],
    ["TopMetal1", 510.300, 113.400],
    ["TopMetal1", 510.300, 189.000],
    ["TopMetal1", 510.300, 264.600],
    ["TopMetal1", 510.300, 340.200],
    ["TopMetal1", 510.300, 415.800],
    ["TopMetal1", 510.300, 491.400],
    ["TopMetal1", 510.300, 567.000],
    ["TopMetal1", 510.300, 642.600],
    ["TopMetal1", 510.300, 718.200],
    ["TopMetal1", 510.300, 793.800],
    ["TopMetal1", 510.300, 869.400],
    ["TopMetal1", 510.300, 945.000],
    ["TopMetal1", 585.900, 37.800],
    ["TopMetal1", 585.900, 113.400],
    ["TopMetal1", 585.900, 189.000],
    ["TopMetal1", 585.900, 264.600],
    ["TopMetal1", 585.900, 340.200],
    ["TopMetal1", 585.900, 415.800],
    ["TopMetal1", 585.900, 491.400],
    ["TopMetal1", 585.900, 567.000],
    ["TopMetal1", 585.900, 642.600],
    ["TopMetal1", 585.900, 718.200],
    ["TopMetal1", 585.900, 793.800],
    ["TopMetal1", 585.900, 869.400],
    ["TopMetal1", 585.900, 945.000],
    ["TopMetal1", 661.500, 37.800],
    ["TopMetal1", 661.500, 113.400],
    ["TopMetal1", 661.500, 189.000],
    ["TopMetal1", 661.500, 264.600],
    ["TopMetal1", 661.500, 340.200],
    ["TopMetal1", 661.500, 415.800],
    ["TopMetal1", 661.500, 491.400],
    ["TopMetal1", 661.500, 567.000],
    ["TopMetal1", 661.500, 642.600],
    ["TopMetal1", 661.500, 718.200],
    ["TopMetal1", 661.500, 793.800],
    ["TopMetal1", 661.500, 869.400],
    ["TopMetal1", 661.500, 945.000],
    ["TopMetal1", 737.100, 37.800],
    ["TopMetal1", 737.100, 113.400],
    ["TopMetal1", 737.100, 189.000],
    ["TopMetal1", 737.100, 264.600],
    ["TopMetal1", 737.100, 340.200],
    ["TopMetal1", 737.100, 415.800],
    ["TopMetal1", 737.100, 491.400],
    ["TopMetal1", 737.100, 567.000],
    ["TopMetal1", 737.100, 642.600],
    ["TopMetal1", 737.100, 718.200],
    ["TopMetal1", 737.100, 793.800],
    ["TopMetal1", 737.100, 869.400],
    ["TopMetal1", 737.100, 945.000],
    ["TopMetal1", 812.700, 37.800],
    ["TopMetal1", 812.700, 113.400],
    ["TopMetal1", 812.700, 189.000],
    ["TopMetal1", 812.700, 264.600],
    ["TopMetal1", 812.700, 340.200],
    ["TopMetal1", 812.700, 415.800],
    ["TopMetal1", 812.700, 491.400],
    ["TopMetal1", 812.700, 567.000],
    ["TopMetal1", 812.700, 642.600],
    ["TopMetal1", 812.700, 718.200],
    ["TopMetal1", 812.700, 793.800],
    ["TopMetal1", 812.700, 869.400],
    ["TopMetal1", 812.700, 945.000],
    ["TopMetal1", 888.300, 37.800],
    ["TopMetal1", 888.300, 113.400],
    ["TopMetal1", 888.300, 189.000],
    ["TopMetal1", 888.300, 264.600],
    ["TopMetal1", 888.300, 340.200],
    ["TopMetal1", 888.300, 415.800],
    ["TopMetal1", 888.300, 491.400],
    ["TopMetal1", 888.300, 567.000],
    ["TopMetal1", 888.300, 642.600],
    ["TopMetal1", 888.300, 718.200],
    ["TopMetal1", 888.300, 793.800],
    ["TopMetal1", 888.300, 869.400],
    ["TopMetal1", 888.300, 945.000],
]
sources.VSS = [
    ["TopMetal1", 18.900, 75.600],
    ["TopMetal1", 18.900, 151.200],
    ["TopMetal1", 18.900, 226.800],
    ["TopMetal1", 18.900, 302.400],
    ["TopMetal1", 18.900, 378.000],
    ["TopMetal1", 18.900, 453.600],
    ["TopMetal1", 18.900, 529.200],
    ["TopMetal1", 18.900, 604.800],
    ["TopMetal1", 18.900, 680.400],
    ["TopMetal1", 18.900, 756.000],
    ["TopMetal1", 18.900, 831.600],
    ["TopMetal1", 18.900, 907.200],
    ["TopMetal1", 18.900, 982.800],
    ["TopMetal1", 94.500, 75.600],
    ["TopMetal1", 94.500, 151.200],
    ["TopMetal1", 94.500, 226.800],
    ["TopMetal1", 94.500, 302.400],
    ["TopMetal1", 94.500, 378.000],
    ["TopMetal1", 94.500, 453.600],
    ["TopMetal1", 94.500, 529.200],
    ["TopMetal1", 94.500, 604.800],
    ["TopMetal1", 94.500, 680.400],
    ["TopMetal1", 94.500, 756.000],
    ["TopMetal1", 94.500, 831.600],
    ["TopMetal1", 94.500, 907.200],
    ["TopMetal1", 94.500, 982.800],
    ["TopMetal1", 170.100, 75.600],
    ["TopMetal1", 170.100, 151.200],
    ["TopMetal1", 170.100, 226.800],
    ["TopMetal1", 170.100, 302.400],
    ["TopMetal1", 170.100, 378.000],
    ["TopMetal1", 170.100, 453.600],
    ["TopMetal1", 170.100, 529.200],
    ["TopMetal1", 170.100, 604.800],
    ["TopMetal1", 170.100, 680.400],
    ["TopMetal1", 170.100, 756.000],
    ["TopMetal1", 170.100, 831.600],
    ["TopMetal1", 170.100, 907.200],
    ["TopMetal1", 170.100, 982.800],
    ["TopMetal1", 245.700, 75.600],
    ["TopMetal1", 245.700, 151.200],
    ["TopMetal1", 245.700, 226.800],
    ["TopMetal1", 245.700, 302.400],
    ["TopMetal1", 245.700, 378.000],
    ["TopMetal1", 245.700, 453.600],
    ["TopMetal1", 245.700, 529.200],
    ["TopMetal1", 245.700, 604.800],
    ["TopMetal1", 245.700, 680.400],
    ["TopMetal1", 245.700, 756.000],
    ["TopMetal1", 245.700, 831.600],
    ["TopMetal1", 245.700, 907.200],
    ["TopMetal1", 245.700, 982.800],
    ["TopMetal1", 321.300, 75.600],
    ["TopMetal1", 321.300, 151.200],
    ["TopMetal1", 321.300, 226.800],
    ["TopMetal1", 321.300, 302.400],
    ["TopMetal1", 321.300, 378.000],
    ["TopMetal1", 321.300, 453.600],
    ["TopMetal1", 321.300, 529.200],
    ["TopMetal1", 321.300, 604.800],
    ["TopMetal1", 321.300, 680.400],
    ["TopMetal1", 321.300, 756.000],
    ["TopMetal1", 321.300, 831.600],
    ["TopMetal1", 321.300, 907.200],
    ["TopMetal1", 321.300, 982.800],
    ["TopMetal1", 396.900, 75.600],
    ["TopMetal1", 396.900, 151.200],
    ["TopMetal1", 396.900, 226.800],
    ["TopMetal1", 396.900, 302.400],
    ["TopMetal1", 396.900, 378.000],
    ["TopMetal1", 396.900, 453.600],
    ["TopMetal1", 396.900, 529.200],
    ["TopMetal1", 396.900, 604.800],
    ["TopMetal1", 396.900, 680.400],
    ["TopMetal1", 396.900, 756.000],
    ["TopMetal1", 396.900, 831.600],
    ["TopMetal1", 396.900, 907.200],
    ["TopMetal1", 396.900, 982.800],
    ["TopMetal1", 472.500, 75.600],
    ["TopMetal1", 472.500, 151.200],
    ["TopMetal1", 472.500, 226.800],
    ["TopMetal1", 472.500, 302.400],
    ["TopMetal1", 472.500, 378.000],
    ["TopMetal1", 472.500, 453.600],
    ["TopMetal1", 472.500, 529.200],
    ["TopMetal1", 472.500, 604.800],
    ["TopMetal1", 472.500, 680.400],
    ["TopMetal1", 472.500, 756.000],
    ["TopMetal1", 472.500, 831.600],
    ["TopMetal1", 472.500, 907.200],
    ["TopMetal1", 472.500, 982.800],
    ["TopMetal1", 548.100, 75.600],
    ["TopMetal1", 548.100, 151.200],
    ["TopMetal1", 548.100, 226.800],
    ["TopMetal1", 548.100, 302.400],
    ["TopMetal1", 548.100, 378.000],
    ["TopMetal1", 548.100, 453.600],
    ["TopMetal1", 548.100, 529.200],
    ["TopMetal1", 548.100, 604.800],
    ["TopMetal1", 548.100, 680.400],
    ["TopMetal1", 548.100, 756.000],
    ["TopMetal1", 548.100, 831.600],
    ["TopMetal1", 548.100, 907.200],
    ["TopMetal1", 548.100, 982.800],
    ["TopMetal1", 623.700, 75.600],
    ["TopMetal1", 623.700, 151.200],
    ["TopMetal1", 623.700, 226.800],
    ["TopMetal1", 623.700, 302.400],
    ["TopMetal1", 623.700, 378.000],
    ["TopMetal1", 623.700, 453.600],
    ["TopMetal1", 623.700, 529.200],
    ["TopMetal1", 623.700, 604.800],
    ["TopMetal1", 623.700, 680.400],
    ["TopMetal1", 623.700, 756.000],
    ["TopMetal1", 623.700, 831.600],
    ["TopMetal1", 623.700, 907.200],
    ["TopMetal1", 623.700, 982.800],
    ["TopMetal1", 699.300, 75.600],
    ["TopMetal1", 699.300, 151.200],
    ["TopMetal1", 699.300, 226.800],
    ["TopMetal1", 699.300, 302.400],
    ["TopMetal1", 699.300, 378.000],
    ["TopMetal1", 699.300, 453.600],
    ["TopMetal1", 699.300, 529.200],
    ["TopMetal1", 699.300, 604.800],
    ["TopMetal1", 699.300, 680.400],
    ["TopMetal1", 699.300, 756.000],
    ["TopMetal1", 699.300, 831.600],
    ["TopMetal1", 699.300, 907.200],
    ["TopMetal1", 699.300, 982.800],
    ["TopMetal1", 774.900, 75.600],
    ["TopMetal1", 774.900, 151.200],
    ["TopMetal1", 774.900, 226.800],
    ["TopMetal1", 774.900, 302.400],
    ["TopMetal1", 774.900, 378.000],
    ["TopMetal1", 774.900, 453.600],
    ["TopMetal1", 774.900, 529.200],
    ["TopMetal1", 774.900, 604.800],
    ["TopMetal1", 774.900, 680.400],
    ["TopMetal1", 774.900, 756.000],
    ["TopMetal1", 774.900, 831.600],
    ["TopMetal1", 774.900, 907.200],
    ["TopMetal1", 774.900, 982.800],
    ["TopMetal1", 850.500, 75.600],
    ["TopMetal1", 850.500, 151.200],
    ["TopMetal1", 850.500, 226.800],
    ["TopMetal1", 850.500, 302.400],
    ["TopMetal1", 850.500, 378.000],
    ["TopMetal1", 850.500, 453.600],
    ["TopMetal1", 850.500, 529.200],
    ["TopMetal1", 850.500, 604.800],
    ["TopMetal1", 850.500, 680.400],
    ["TopMetal1", 850.500, 756.000],
    ["TopMetal1", 850.500, 831.600],
    ["TopMetal1", 850.500, 907.200],
    ["TopMetal1", 850.500, 982.800],
]
