# ------------------------------------------------------------------
# pna_power.toml  Supply feed points of pna, written by scripts/power_sources.py
# ------------------------------------------------------------------

# TopMetal2 straps of the chip every 150 um for each net, crossing the TopMetal1 straps
[power]
sources.VDD = [
    ["TopMetal1", 41.200, 60.000],
    ["TopMetal1", 41.200, 210.000],
    ["TopMetal1", 41.200, 360.000],
    ["TopMetal1", 41.200, 510.000],
    ["TopMetal1", 41.200, 660.000],
    ["TopMetal1", 41.200, 810.000],
    ["TopMetal1", 41.200, 960.000],
    ["TopMetal1", 105.520, 60.000],
    ["TopMetal1", 105.520, 210.000],
    ["TopMetal1", 105.520, 360.000],
    ["TopMetal1", 105.520, 510.000],
    ["TopMetal1", 105.520, 660.000],
    ["TopMetal1", 105.520, 810.000],
    ["TopMetal1", 105.520, 960.000],
    ["TopMetal1", 169.840, 60.000],
    ["TopMetal1", 169.840, 210.000],
    ["TopMetal1", 169.840, 360.000],
    ["TopMetal1", 169.840, 510.000],
    ["TopMetal1", 169.840, 660.000],
    ["TopMetal1", 169.840, 810.000],
    ["TopMetal1", 169.840, 960.000],
    ["TopMetal1", 234.160, 60.000],
    ["TopMetal1", 234.160, 210.000],
    ["TopMetal1", 234.160, 360.000],
    ["TopMetal1", 234.160, 510.000],
    ["TopMetal1", 234.160, 660.000],
    ["TopMetal1", 234.160, 810.000],
    ["TopMetal1", 234.160, 960.000],
    ["TopMetal1", 298.480, 60.000],
    ["TopMetal1", 298.480, 210.000],
    ["TopMetal1", 298.480, 360.000],
    ["TopMetal1", 298.480, 510.000],
    ["TopMetal1", 298.480, 660.000],
    ["TopMetal1", 298.480, 810.000],
    ["TopMetal1", 298.480, 960.000],
    ["TopMetal1", 362.800, 60.000],
    ["TopMetal1", 362.800, 210.000],
    ["TopMetal1", 362.800, 360.000],
    ["TopMetal1", 362.800, 510.000],
    ["TopMetal1", 362.800, 660.000],
    ["TopMetal1", 362.800, 810.000],
    ["TopMetal1", 362.800, 960.000],
    ["TopMetal1", 427.120, 60.000],
    ["TopMetal1", 427.120, 210.000],
    ["TopMetal1", 427.120, 360.000],
    ["TopMetal1", 427.120, 510.000],
    ["TopMetal1", 427.120, 660.000],
    ["TopMetal1", 427.120, 810.000],
    ["TopMetal1", 427.120, 960.000],
    ["TopMetal1", 491.440, 60.000],
    ["TopMetal1", 491.440, 210.000],
    ["TopMetal1", 491.440, 360.000],
    ["TopMetal1", 491.440, 510.000],
    ["TopMetal1", 491.440, 660.000],
    ["TopMetal1", 491.440, 810.000],
    ["TopMetal1", 491.440, 960.000],
    ["TopMetal1", 555.760, 60.000],
    ["TopMetal1", 555.760, 210.000],
    ["TopMetal1", 555.760, 360.000],
    ["TopMetal1", 555.760, 510.000],
    ["TopMetal1", 555.760, 660.000],
    ["TopMetal1", 555.760, 810.000],
    ["TopMetal1", 555.760, 960.000],
    ["TopMetal1", 620.080, 60.000],
    ["TopMetal1", 620.080, 210.000],
    ["TopMetal1", 620.080, 360.000],
    ["TopMetal1", 620.080, 510.000],
    ["TopMetal1", 620.080, 660.000],
    ["TopMetal1", 620.080, 810.000],
    ["TopMetal1", 620.080, 960.000],
    ["TopMetal1", 684.400, 60.000],
    ["TopMetal1", 684.400, 210.000],
    ["TopMetal1", 684.400, 360.000],
    ["TopMetal1", 684.400, 510.000],
    ["TopMetal1", 684.400, 660.000],
    ["TopMetal1", 684.400, 810.000],
    ["TopMetal1", 684.400, 960.000],
    ["TopMetal1", 748.720, 60.000],
    ["TopMetal1", 748.720, 210.000],
    ["TopMetal1", 748.720, 360.000],
    ["TopMetal1", 748.720, 510.000],
    ["TopMetal1", 748.720, 660.000],
    ["TopMetal1", 748.720, 810.000],
    ["TopMetal1", 748.720, 960.000],
    ["TopMetal1", 813.040, 60.000],
    ["TopMetal1", 813.040, 210.000],
    ["TopMetal1", 813.040, 360.000],
    ["TopMetal1", 813.040, 510.000],
    ["TopMetal1", 813.040, 660.000],
    ["TopMetal1", 813.040, 810.000],
    ["TopMetal1", 813.040, 960.000],
    ["TopMetal1", 877.360, 60.000],
    ["TopMetal1", 877.360, 210.000],
    ["TopMetal1", 877.360, 360.000],
    ["TopMetal1", 877.360, 510.000],
    ["TopMetal1", 877.360, 660.000],
    ["TopMetal1", 877.360, 810.000],
    ["TopMetal1", 877.360, 960.000],
    ["TopMetal1", 941.680, 60.000],
    ["TopMetal1", 941.680, 210.000],
    ["TopMetal1", 941.680, 360.000],
    ["TopMetal1", 941.680, 510.000],
    ["TopMetal1", 941.680, 660.000],
    ["TopMetal1", 941.680, 810.000],
    ["TopMetal1", 941.680, 960.000],
    ["TopMetal1", 1006.000, 60.000],
    ["TopMetal1", 1006.000, 210.000],
    ["TopMetal1", 1006.000, 360.000],
    ["TopMetal1", 1006.000, 510.000],
    ["TopMetal1", 1006.000, 660.000],
    ["TopMetal1", 1006.000, 810.000],
    ["TopMetal1", 1006.000, 960.000],
    ["TopMetal1", 1070.320, 60.000],
    ["TopMetal1", 1070.320, 210.000],
    ["TopMetal1", 1070.320, 360.000],
    ["TopMetal1", 1070.320, 510.000],
    ["TopMetal1", 1070.320, 660.000],
    ["TopMetal1", 1070.320, 810.000],
    ["TopMetal1", 1070.320, 960.000],
    ["TopMetal1", 1134.640, 60.000],
    ["TopMetal1", 1134.640, 210.000],
    ["TopMetal1", 1134.640, 360.000],
    ["TopMetal1", 1134.640, 510.000],
    ["TopMetal1", 1134.640, 660.000],
    ["TopMetal1", 1134.640, 810.000],
    ["TopMetal1", 1134.640, 960.000],
    ["TopMetal1", 1198.960, 60.000],
    ["TopMetal1", 1198.960, 210.000],
    ["TopMetal1", 1198.960, 360.000],
    ["TopMetal1", 1198.960, 510.000],
    ["TopMetal1", 1198.960, 660.000],
    ["TopMetal1", 1198.960, 810.000],
    ["TopMetal1", 1198.960, 960.000],
    ["TopMetal1", 1263.280, 60.000],
    ["TopMetal1", 1263.280, 210.000],
    ["TopMetal1", 1263.280, 360.000],
    ["TopMetal1", 1263.280, 510.000],
    ["TopMetal1", 1263.280, 660.000],
    ["TopMetal1", 1263.280, 810.000],
    ["TopMetal1", 1263.280, 960.000],
    ["TopMetal1", 1327.600, 60.000],
    ["TopMetal1", 1327.600, 210.000],
    ["TopMetal1", 1327.600, 360.000],
    ["TopMetal1", 1327.600, 510.000],
    ["TopMetal1", 1327.600, 660.000],
    ["TopMetal1", 1327.600, 810.000],
    ["TopMetal1", 1327.600, 960.000],
    ["TopMetal1", 1391.920, 60.000],
    ["TopMetal1", 1391.920, 210.000],
    ["TopMetal1", 1391.920, 360.000],
    ["TopMetal1", 1391.920, 510.000],
    ["TopMetal1", 1391.920, 660.000],
    ["TopMetal1", 1391.920, 810.000],
    ["TopMetal1", 1391.920, 960.000],
    ["TopMetal1", 1456.240, 60.000],
    ["TopMetal1", 1456.240, 210.000],
    ["TopMetal1", 1456.240, 360.000],
    ["TopMetal1", 1456.240, 510.000],
    ["TopMetal1", 1456.240, 660.000],
    ["TopMetal1", 1456.240, 810.000],
    ["TopMetal1", 1456.240, 960.000],
    ["TopMetal1", 1520.560, 60.000],
    ["TopMetal1", 1520.560, 210.000],
    ["TopMetal1", 1520.560, 360.000],
    ["TopMetal1", 1520.560, 510.000],
    ["TopMetal1", 1520.560, 660.000],
    ["TopMetal1", 1520.560, 810.000],
    ["TopMetal1", 1520.560, 960.000],
    ["TopMetal1", 1584.880, 60.000],
    ["TopMetal1", 1584.880, 210.000],
    ["TopMetal1", 1584.880, 360.000],
    ["TopMetal1", 1584.880, 510.000],
    ["TopMetal1", 1584.880, 660.000],
    ["TopMetal1", 1584.880, 810.000],
    ["TopMetal1", 1584.880, 960.000],
    ["TopMetal1", 1649.200, 60.000],
    ["TopMetal1", 1649.200, 210.000],
    ["TopMetal1", 1649.200, 360.000],
    ["TopMetal1", 1649.200, 510.000],
    ["TopMetal1", 1649.200, 660.000],
    ["TopMetal1", 1649.200, 810.000],
    ["TopMetal1", 1649.200, 960.000],
]
sources.VSS = [
    ["TopMetal1", 31.360, 135.000],
    ["TopMetal1", 31.360, 285.000],
    ["TopMetal1", 31.360, 435.000],
    ["TopMetal1", 31.360, 585.000],
    ["TopMetal1", 31.360, 735.000],
    ["TopMetal1", 31.360, 885.000],
    ["TopMetal1", 31.360, 1035.000],
    ["TopMetal1", 95.680, 135.000],
    ["TopMetal1", 95.680, 285.000],
    ["TopMetal1", 95.680, 435.000],
    ["TopMetal1", 95.680, 585.000],
    ["TopMetal1", 95.680, 735.000],
    ["TopMetal1", 95.680, 885.000],
    ["TopMetal1", 95.680, 1035.000],
    ["TopMetal1", 160.000, 135.000],
    ["TopMetal1", 160.000, 285.000],
    ["TopMetal1", 160.000, 435.000],
    ["TopMetal1", 160.000, 585.000],
    ["TopMetal1", 160.000, 735.000],
    ["TopMetal1", 160.000, 885.000],
    ["TopMetal1", 160.000, 1035.000],
    ["TopMetal1", 224.320, 135.000],
    ["TopMetal1", 224.320, 285.000],
    ["TopMetal1", 224.320, 435.000],
    ["TopMetal1", 224.320, 585.000],
    ["TopMetal1", 224.320, 735.000],
    ["TopMetal1", 224.320, 885.000],
    ["TopMetal1", 224.320, 1035.000],
    ["TopMetal1", 288.640, 135.000],
    ["TopMetal1", 288.640, 285.000],
    ["TopMetal1", 288.640, 435.000],
    ["TopMetal1", 288.640, 585.000],
    ["TopMetal1", 288.640, 735.000],
    ["TopMetal1", 288.640, 885.000],
    ["TopMetal1", 288.640, 1035.000],
    ["TopMetal1", 352.960, 135.000],
    ["TopMetal1", 352.960, 285.000],
    ["TopMetal1", 352.960, 435.000],
    ["TopMetal1", 352.960, 585.000],
    ["TopMetal1", 352.960, 735.000],
    ["TopMetal1", 352.960, 885.000],
    ["TopMetal1", 352.960, 1035.000],
    ["TopMetal1", 417.280, 135.000],
    ["TopMetal1", 417.280, 285.000],
    ["TopMetal1", 417.280, 435.000],
    ["TopMetal1", 417.280, 585.000],
    ["TopMetal1", 417.280, 735.000],
    ["TopMetal1", 417.280, 885.000],
    ["TopMetal1", 417.280, 1035.000],
    ["TopMetal1", 481.600, 135.000],
    ["TopMetal1", 481.600, 285.000],
    ["TopMetal1", 481.600, 435.000],
    ["TopMetal1", 481.600, 585.000],
    ["TopMetal1", 481.600, 735.000],
    ["TopMetal1", 481.600, 885.000],
    ["TopMetal1", 481.600, 1035.000],
    ["TopMetal1", 545.920, 135.000],
    ["TopMetal1", 545.920, 285.000],
    ["TopMetal1", 545.920, 435.000],
    ["TopMetal1", 545.920, 585.000],
    ["TopMetal1", 545.920, 735.000],
    ["TopMetal1", 545.920, 885.000],
    ["TopMetal1", 545.920, 1035.000],
    ["TopMetal1", 610.240, 135.000],
    ["TopMetal1", 610.240, 285.000],
    ["TopMetal1", 610.240, 435.000],
    ["TopMetal1", 610.240, 585.000],
    ["TopMetal1", 610.240, 735.000],
    ["TopMetal1", 610.240, 885.000],
    ["TopMetal1", 610.240, 1035.000],
    ["TopMetal1", 674.560, 135.000],
    ["TopMetal1", 674.560, 285.000],
    ["TopMetal1", 674.560, 435.000],
    ["TopMetal1", 674.560, 585.000],
    ["TopMetal1", 674.560, 735.000],
    ["TopMetal1", 674.560, 885.000],
    ["TopMetal1", 674.560, 1035.000],
    ["TopMetal1", 738.880, 135.000],
    ["TopMetal1", 738.880, 285.000],
    ["TopMetal1", 738.880, 435.000],
    ["TopMetal1", 738.880, 585.000],
    ["TopMetal1", 738.880, 735.000],
    ["TopMetal1", 738.880, 885.000],
    ["TopMetal1", 738.880, 1035.000],
    ["TopMetal1", 803.200, 135.000],
    ["TopMetal1", 803.200, 285.000],
    ["TopMetal1", 803.200, 435.000],
    ["TopMetal1", 803.200, 585.000],
    ["TopMetal1", 803.200, 735.000],
    ["TopMetal1", 803.200, 885.000],
    ["TopMetal1", 803.200, 1035.000],
    ["TopMetal1", 867.520, 135.000],
    ["TopMetal1", 867.520, 285.000],
    ["TopMetal1", 867.520, 435.000],
    ["TopMetal1", 867.520, 585.000],
    ["TopMetal1", 867.520, 735.000],
    ["TopMetal1", 867.520, 885.000],
    ["TopMetal1", 867.520, 1035.000],
    ["TopMetal1", 931.840, 135.000],
    ["TopMetal1", 931.840, 285.000],
    ["TopMetal1", 931.840, 435.000],
    ["TopMetal1", 931.840, 585.000],
    ["TopMetal1", 931.840, 735.000],
    ["TopMetal1", 931.840, 885.000],
    ["TopMetal1", 931.840, 1035.000],
    ["TopMetal1", 996.160, 135.000],
    ["TopMetal1", 996.160, 285.000],
    ["TopMetal1", 996.160, 435.000],
    ["TopMetal1", 996.160, 585.000],
    ["TopMetal1", 996.160, 735.000],
    ["TopMetal1", 996.160, 885.000],
    ["TopMetal1", 996.160, 1035.000],
    ["TopMetal1", 1060.480, 135.000],
    ["TopMetal1", 1060.480, 285.000],
    ["TopMetal1", 1060.480, 435.000],
    ["TopMetal1", 1060.480, 585.000],
    ["TopMetal1", 1060.480, 735.000],
    ["TopMetal1", 1060.480, 885.000],
    ["TopMetal1", 1060.480, 1035.000],
    ["TopMetal1", 1124.800, 135.000],
    ["TopMetal1", 1124.800, 285.000],
    ["TopMetal1", 1124.800, 435.000],
    ["TopMetal1", 1124.800, 585.000],
    ["TopMetal1", 1124.800, 735.000],
    ["TopMetal1", 1124.800, 885.000],
    ["TopMetal1", 1124.800, 1035.000],
    ["TopMetal1", 1189.120, 135.000],
    ["TopMetal1", 1189.120, 285.000],
    ["TopMetal1", 1189.120, 435.000],
    ["TopMetal1", 1189.120, 585.000],
    ["TopMetal1", 1189.120, 735.000],
    ["TopMetal1", 1189.120, 885.000],
    ["TopMetal1", 1189.120, 1035.000],
    ["TopMetal1", 1253.440, 135.000],
    ["TopMetal1", 1253.440, 285.000],
    ["TopMetal1", 1253.440, 435.000],
    ["TopMetal1", 1253.440, 585.000],
    ["TopMetal1", 1253.440, 735.000],
    ["TopMetal1", 1253.440, 885.000],
    ["TopMetal1", 1253.440, 1035.000],
    ["TopMetal1", 1317.760, 135.000],
    ["TopMetal1", 1317.760, 285.000],
    ["TopMetal1", 1317.760, 435.000],
    ["TopMetal1", 1317.760, 585.000],
    ["TopMetal1", 1317.760, 735.000],
    ["TopMetal1", 1317.760, 885.000],
    ["TopMetal1", 1317.760, 1035.000],
    ["TopMetal1", 1382.080, 135.000],
    ["TopMetal1", 1382.080, 285.000],
    ["TopMetal1", 1382.080, 435.000],
    ["TopMetal1", 1382.080, 585.000],
    ["TopMetal1", 1382.080, 735.000],
    ["TopMetal1", 1382.080, 885.000],
    ["TopMetal1", 1382.080, 1035.000],
    ["TopMetal1", 1446.400, 135.000],
    ["TopMetal1", 1446.400, 285.000],
    ["TopMetal1", 1446.400, 435.000],
    ["TopMetal1", 1446.400, 585.000],
    ["TopMetal1", 1446.400, 735.000],
    ["TopMetal1", 1446.400, 885.000],
    ["TopMetal1", 1446.400, 1035.000],
    ["TopMetal1", 1510.720, 135.000],
    ["TopMetal1", 1510.720, 285.000],
    ["TopMetal1", 1510.720, 435.000],
    ["TopMetal1", 1510.720, 585.000],
    ["TopMetal1", 1510.720, 735.000],
    ["TopMetal1", 1510.720, 885.000],
    ["TopMetal1", 1510.720, 1035.000],
    ["TopMetal1", 1575.040, 135.000],
    ["TopMetal1", 1575.040, 285.000],
    ["TopMetal1", 1575.040, 435.000],
    ["TopMetal1", 1575.040, 585.000],
    ["TopMetal1", 1575.040, 735.000],
    ["TopMetal1", 1575.040, 885.000],
    ["TopMetal1", 1575.040, 1035.000],
    ["TopMetal1", 1639.360, 135.000],
    ["TopMetal1", 1639.360, 285.000],
    ["TopMetal1", 1639.360, 435.000],
    ["TopMetal1", 1639.360, 585.000],
    ["TopMetal1", 1639.360, 735.000],
    ["TopMetal1", 1639.360, 885.000],
    ["TopMetal1", 1639.360, 1035.000],
]
