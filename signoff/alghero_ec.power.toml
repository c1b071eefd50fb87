# scripts/power_sources.py build/layout/6_final.def --pitch 200
[power]
sources.VDD = [
  ["TopMetal1", 15.32, 356.34],
  ["TopMetal1", 15.32, 556.34],
  ["TopMetal1", 15.32, 756.34],
  ["TopMetal1", 15.32, 956.34],
  ["TopMetal1", 15.32, 1356.34],
  ["TopMetal1", 85.68, 156.34],
  ["TopMetal1", 85.68, 356.34],
  ["TopMetal1", 85.68, 556.34],
  ["TopMetal1", 85.68, 756.34],
  ["TopMetal1", 85.68, 956.34],
  ["TopMetal1", 85.68, 1156.34],
  ["TopMetal1", 85.68, 1356.34],
  ["TopMetal1", 85.68, 1556.34],
  ["TopMetal1", 85.68, 1756.34],
  ["TopMetal1", 161.28, 156.34],
  ["TopMetal1", 161.28, 356.34],
  ["TopMetal1", 161.28, 556.34],
  ["TopMetal1", 161.28, 756.34],
  ["TopMetal1", 161.28, 956.34],
  ["TopMetal1", 161.28, 1156.34],
  ["TopMetal1", 161.28, 1356.34],
  ["TopMetal1", 161.28, 1556.34],
  ["TopMetal1", 161.28, 1756.34],
  ["TopMetal1", 236.88, 156.34],
  ["TopMetal1", 236.88, 356.34],
  ["TopMetal1", 236.88, 556.34],
  ["TopMetal1", 236.88, 756.34],
  ["TopMetal1", 236.88, 956.34],
  ["TopMetal1", 236.88, 1156.34],
  ["TopMetal1", 236.88, 1356.34],
  ["TopMetal1", 236.88, 1556.34],
  ["TopMetal1", 236.88, 1756.34],
  ["TopMetal1", 312.48, 156.34],
  ["TopMetal1", 312.48, 356.34],
  ["TopMetal1", 312.48, 556.34],
  ["TopMetal1", 312.48, 756.34],
  ["TopMetal1", 312.48, 956.34],
  ["TopMetal1", 312.48, 1156.34],
  ["TopMetal1", 312.48, 1356.34],
  ["TopMetal1", 312.48, 1556.34],
  ["TopMetal1", 312.48, 1756.34],
  ["TopMetal1", 388.08, 156.34],
  ["TopMetal1", 388.08, 356.34],
  ["TopMetal1", 388.08, 556.34],
  ["TopMetal1", 388.08, 756.34],
  ["TopMetal1", 388.08, 956.34],
  ["TopMetal1", 388.08, 1156.34],
  ["TopMetal1", 388.08, 1356.34],
  ["TopMetal1", 388.08, 1556.34],
  ["TopMetal1", 388.08, 1756.34],
  ["TopMetal1", 463.68, 156.34],
  ["TopMetal1", 463.68, 356.34],
  ["TopMetal1", 463.68, 556.34],
  ["TopMetal1", 463.68, 756.34],
  ["TopMetal1", 463.68, 956.34],
  ["TopMetal1", 463.68, 1156.34],
  ["TopMetal1", 463.68, 1356.34],
  ["TopMetal1", 463.68, 1556.34],
  ["TopMetal1", 463.68, 1756.34],
  ["TopMetal1", 539.28, 156.34],
  ["TopMetal1", 539.28, 356.34],
  ["TopMetal1", 539.28, 556.34],
  ["TopMetal1", 539.28, 756.34],
  ["TopMetal1", 539.28, 956.34],
  ["TopMetal1", 539.28, 1156.34],
  ["TopMetal1", 539.28, 1356.34],
  ["TopMetal1", 539.28, 1556.34],
  ["TopMetal1", 539.28, 1756.34],
  ["TopMetal1", 614.88, 156.34],
  ["TopMetal1", 614.88, 356.34],
  ["TopMetal1", 614.88, 556.34],
  ["TopMetal1", 614.88, 756.34],
  ["TopMetal1", 614.88, 956.34],
  ["TopMetal1", 614.88, 1156.34],
  ["TopMetal1", 614.88, 1356.34],
  ["TopMetal1", 614.88, 1556.34],
  ["TopMetal1", 614.88, 1756.34],
  ["TopMetal1", 690.48, 156.34],
  ["TopMetal1", 690.48, 356.34],
  ["TopMetal1", 690.48, 556.34],
  ["TopMetal1", 690.48, 756.34],
  ["TopMetal1", 690.48, 956.34],
  ["TopMetal1", 690.48, 1156.34],
  ["TopMetal1", 690.48, 1356.34],
  ["TopMetal1", 690.48, 1556.34],
  ["TopMetal1", 690.48, 1756.34],
  ["TopMetal1", 766.08, 156.34],
  ["TopMetal1", 766.08, 356.34],
  ["TopMetal1", 766.08, 556.34],
  ["TopMetal1", 766.08, 756.34],
  ["TopMetal1", 766.08, 956.34],
  ["TopMetal1", 766.08, 1156.34],
  ["TopMetal1", 766.08, 1356.34],
  ["TopMetal1", 766.08, 1556.34],
  ["TopMetal1", 766.08, 1756.34],
  ["TopMetal1", 841.68, 156.34],
  ["TopMetal1", 841.68, 356.34],
  ["TopMetal1", 841.68, 556.34],
  ["TopMetal1", 841.68, 756.34],
  ["TopMetal1", 841.68, 956.34],
  ["TopMetal1", 841.68, 1156.34],
  ["TopMetal1", 841.68, 1356.34],
  ["TopMetal1", 841.68, 1556.34],
  ["TopMetal1", 841.68, 1756.34],
  ["TopMetal1", 917.28, 156.34],
  ["TopMetal1", 917.28, 356.34],
  ["TopMetal1", 917.28, 556.34],
  ["TopMetal1", 917.28, 756.34],
  ["TopMetal1", 917.28, 956.34],
  ["TopMetal1", 917.28, 1156.34],
  ["TopMetal1", 917.28, 1356.34],
  ["TopMetal1", 917.28, 1556.34],
  ["TopMetal1", 917.28, 1756.34],
  ["TopMetal1", 992.88, 156.34],
  ["TopMetal1", 992.88, 356.34],
  ["TopMetal1", 992.88, 556.34],
  ["TopMetal1", 992.88, 756.34],
  ["TopMetal1", 992.88, 956.34],
  ["TopMetal1", 992.88, 1156.34],
  ["TopMetal1", 992.88, 1356.34],
  ["TopMetal1", 992.88, 1556.34],
  ["TopMetal1", 992.88, 1756.34],
  ["TopMetal1", 1068.48, 156.34],
  ["TopMetal1", 1068.48, 356.34],
  ["TopMetal1", 1068.48, 556.34],
  ["TopMetal1", 1068.48, 756.34],
  ["TopMetal1", 1068.48, 956.34],
  ["TopMetal1", 1068.48, 1156.34],
  ["TopMetal1", 1068.48, 1356.34],
  ["TopMetal1", 1068.48, 1556.34],
  ["TopMetal1", 1068.48, 1756.34],
  ["TopMetal1", 1144.08, 156.34],
  ["TopMetal1", 1144.08, 356.34],
  ["TopMetal1", 1144.08, 556.34],
  ["TopMetal1", 1144.08, 756.34],
  ["TopMetal1", 1144.08, 956.34],
  ["TopMetal1", 1144.08, 1156.34],
  ["TopMetal1", 1144.08, 1356.34],
  ["TopMetal1", 1144.08, 1556.34],
  ["TopMetal1", 1144.08, 1756.34],
  ["TopMetal1", 1219.68, 156.34],
  ["TopMetal1", 1219.68, 356.34],
  ["TopMetal1", 1219.68, 556.34],
  ["TopMetal1", 1219.68, 756.34],
  ["TopMetal1", 1219.68, 956.34],
  ["TopMetal1", 1219.68, 1156.34],
  ["TopMetal1", 1219.68, 1356.34],
  ["TopMetal1", 1219.68, 1556.34],
  ["TopMetal1", 1219.68, 1756.34],
  ["TopMetal1", 1295.28, 156.34],
  ["TopMetal1", 1295.28, 356.34],
  ["TopMetal1", 1295.28, 556.34],
  ["TopMetal1", 1295.28, 756.34],
  ["TopMetal1", 1295.28, 956.34],
  ["TopMetal1", 1295.28, 1156.34],
  ["TopMetal1", 1295.28, 1356.34],
  ["TopMetal1", 1295.28, 1556.34],
  ["TopMetal1", 1295.28, 1756.34],
  ["TopMetal1", 1370.88, 156.34],
  ["TopMetal1", 1370.88, 356.34],
  ["TopMetal1", 1370.88, 556.34],
  ["TopMetal1", 1370.88, 756.34],
  ["TopMetal1", 1370.88, 956.34],
  ["TopMetal1", 1370.88, 1156.34],
  ["TopMetal1", 1370.88, 1356.34],
  ["TopMetal1", 1370.88, 1556.34],
  ["TopMetal1", 1370.88, 1756.34],
  ["TopMetal1", 1446.48, 156.34],
  ["TopMetal1", 1446.48, 356.34],
  ["TopMetal1", 1446.48, 556.34],
  ["TopMetal1", 1446.48, 756.34],
  ["TopMetal1", 1446.48, 956.34],
  ["TopMetal1", 1446.48, 1156.34],
  ["TopMetal1", 1446.48, 1356.34],
  ["TopMetal1", 1446.48, 1556.34],
  ["TopMetal1", 1446.48, 1756.34],
  ["TopMetal1", 1522.08, 156.34],
  ["TopMetal1", 1522.08, 356.34],
  ["TopMetal1", 1522.08, 556.34],
  ["TopMetal1", 1522.08, 756.34],
  ["TopMetal1", 1522.08, 956.34],
  ["TopMetal1", 1522.08, 1156.34],
  ["TopMetal1", 1522.08, 1356.34],
  ["TopMetal1", 1522.08, 1556.34],
  ["TopMetal1", 1522.08, 1756.34],
  ["TopMetal1", 1597.68, 156.34],
  ["TopMetal1", 1597.68, 356.34],
  ["TopMetal1", 1597.68, 556.34],
  ["TopMetal1", 1597.68, 756.34],
  ["TopMetal1", 1597.68, 956.34],
  ["TopMetal1", 1597.68, 1156.34],
  ["TopMetal1", 1597.68, 1356.34],
  ["TopMetal1", 1597.68, 1556.34],
  ["TopMetal1", 1597.68, 1756.34],
  ["TopMetal1", 1673.28, 156.34],
  ["TopMetal1", 1673.28, 356.34],
  ["TopMetal1", 1673.28, 556.34],
  ["TopMetal1", 1673.28, 756.34],
  ["TopMetal1", 1673.28, 956.34],
  ["TopMetal1", 1673.28, 1156.34],
  ["TopMetal1", 1673.28, 1356.34],
  ["TopMetal1", 1673.28, 1556.34],
  ["TopMetal1", 1673.28, 1756.34],
  ["TopMetal1", 1748.88, 156.34],
  ["TopMetal1", 1748.88, 356.34],
  ["TopMetal1", 1748.88, 556.34],
  ["TopMetal1", 1748.88, 756.34],
  ["TopMetal1", 1748.88, 956.34],
  ["TopMetal1", 1748.88, 1156.34],
  ["TopMetal1", 1748.88, 1356.34],
  ["TopMetal1", 1748.88, 1556.34],
  ["TopMetal1", 1748.88, 1756.34],
  ["TopMetal1", 1824.48, 156.34],
  ["TopMetal1", 1824.48, 356.34],
  ["TopMetal1", 1824.48, 556.34],
  ["TopMetal1", 1824.48, 756.34],
  ["TopMetal1", 1824.48, 956.34],
  ["TopMetal1", 1824.48, 1156.34],
  ["TopMetal1", 1824.48, 1356.34],
  ["TopMetal1", 1824.48, 1556.34],
  ["TopMetal1", 1824.48, 1756.34],
  ["TopMetal1", 1900.08, 156.34],
  ["TopMetal1", 1900.08, 356.34],
  ["TopMetal1", 1900.08, 556.34],
  ["TopMetal1", 1900.08, 756.34],
  ["TopMetal1", 1900.08, 956.34],
  ["TopMetal1", 1900.08, 1156.34],
  ["TopMetal1", 1900.08, 1356.34],
  ["TopMetal1", 1900.08, 1556.34],
  ["TopMetal1", 1900.08, 1756.34],
  ["TopMetal1", 1975.68, 156.34],
  ["TopMetal1", 1975.68, 356.34],
  ["TopMetal1", 1975.68, 556.34],
  ["TopMetal1", 1975.68, 756.34],
  ["TopMetal1", 1975.68, 956.34],
  ["TopMetal1", 1975.68, 1156.34],
  ["TopMetal1", 1975.68, 1356.34],
  ["TopMetal1", 1975.68, 1556.34],
  ["TopMetal1", 1975.68, 1756.34],
  ["TopMetal1", 2051.28, 156.34],
  ["TopMetal1", 2051.28, 356.34],
  ["TopMetal1", 2051.28, 556.34],
  ["TopMetal1", 2051.28, 756.34],
  ["TopMetal1", 2051.28, 956.34],
  ["TopMetal1", 2051.28, 1156.34],
  ["TopMetal1", 2051.28, 1356.34],
  ["TopMetal1", 2051.28, 1556.34],
  ["TopMetal1", 2051.28, 1756.34],
  ["TopMetal1", 2126.88, 156.34],
  ["TopMetal1", 2126.88, 356.34],
  ["TopMetal1", 2126.88, 556.34],
  ["TopMetal1", 2126.88, 756.34],
  ["TopMetal1", 2126.88, 956.34],
  ["TopMetal1", 2126.88, 1156.34],
  ["TopMetal1", 2126.88, 1356.34],
  ["TopMetal1", 2126.88, 1556.34],
  ["TopMetal1", 2126.88, 1756.34],
  ["TopMetal1", 2202.48, 156.34],
  ["TopMetal1", 2202.48, 356.34],
  ["TopMetal1", 2202.48, 556.34],
  ["TopMetal1", 2202.48, 756.34],
  ["TopMetal1", 2202.48, 956.34],
  ["TopMetal1", 2202.48, 1156.34],
  ["TopMetal1", 2202.48, 1356.34],
  ["TopMetal1", 2202.48, 1556.34],
  ["TopMetal1", 2202.48, 1756.34],
  ["TopMetal1", 2278.08, 156.34],
  ["TopMetal1", 2278.08, 356.34],
  ["TopMetal1", 2278.08, 556.34],
  ["TopMetal1", 2278.08, 756.34],
  ["TopMetal1", 2278.08, 956.34],
  ["TopMetal1", 2278.08, 1156.34],
  ["TopMetal1", 2278.08, 1356.34],
  ["TopMetal1", 2278.08, 1556.34],
  ["TopMetal1", 2278.08, 1756.34],
  ["TopMetal1", 2353.68, 156.34],
  ["TopMetal1", 2353.68, 356.34],
  ["TopMetal1", 2353.68, 556.34],
  ["TopMetal1", 2353.68, 756.34],
  ["TopMetal1", 2353.68, 956.34],
  ["TopMetal1", 2353.68, 1156.34],
  ["TopMetal1", 2353.68, 1356.34],
  ["TopMetal1", 2353.68, 1556.34],
  ["TopMetal1", 2353.68, 1756.34],
  ["TopMetal1", 2429.28, 156.34],
  ["TopMetal1", 2429.28, 356.34],
  ["TopMetal1", 2429.28, 556.34],
  ["TopMetal1", 2429.28, 756.34],
  ["TopMetal1", 2429.28, 956.34],
  ["TopMetal1", 2429.28, 1156.34],
  ["TopMetal1", 2429.28, 1356.34],
  ["TopMetal1", 2429.28, 1556.34],
  ["TopMetal1", 2429.28, 1756.34],
  ["TopMetal1", 2504.88, 156.34],
  ["TopMetal1", 2504.88, 356.34],
  ["TopMetal1", 2504.88, 556.34],
  ["TopMetal1", 2504.88, 756.34],
  ["TopMetal1", 2504.88, 956.34],
  ["TopMetal1", 2504.88, 1156.34],
  ["TopMetal1", 2504.88, 1356.34],
  ["TopMetal1", 2504.88, 1556.34],
  ["TopMetal1", 2504.88, 1756.34],
  ["TopMetal1", 2580.48, 156.34],
  ["TopMetal1", 2580.48, 356.34],
  ["TopMetal1", 2580.48, 556.34],
  ["TopMetal1", 2580.48, 756.34],
  ["TopMetal1", 2580.48, 956.34],
  ["TopMetal1", 2580.48, 1156.34],
  ["TopMetal1", 2580.48, 1356.34],
  ["TopMetal1", 2580.48, 1556.34],
  ["TopMetal1", 2580.48, 1756.34],
  ["TopMetal1", 2646.44, 156.34],
  ["TopMetal1", 2646.44, 356.34],
  ["TopMetal1", 2646.44, 556.34],
  ["TopMetal1", 2646.44, 756.34],
  ["TopMetal1", 2646.44, 956.34],
  ["TopMetal1", 2646.44, 1356.34],
]
sources.VSS = [
  ["TopMetal1", 19.88, 356.34],
  ["TopMetal1", 19.88, 556.34],
  ["TopMetal1", 19.88, 756.34],
  ["TopMetal1", 19.88, 956.34],
  ["TopMetal1", 19.88, 1356.34],
  ["TopMetal1", 47.88, 156.34],
  ["TopMetal1", 47.88, 356.34],
  ["TopMetal1", 47.88, 556.34],
  ["TopMetal1", 47.88, 756.34],
  ["TopMetal1", 47.88, 956.34],
  ["TopMetal1", 47.88, 1156.34],
  ["TopMetal1", 47.88, 1356.34],
  ["TopMetal1", 47.88, 1556.34],
  ["TopMetal1", 47.88, 1756.34],
  ["TopMetal1", 123.48, 156.34],
  ["TopMetal1", 123.48, 356.34],
  ["TopMetal1", 123.48, 556.34],
  ["TopMetal1", 123.48, 756.34],
  ["TopMetal1", 123.48, 956.34],
  ["TopMetal1", 123.48, 1156.34],
  ["TopMetal1", 123.48, 1356.34],
  ["TopMetal1", 123.48, 1556.34],
  ["TopMetal1", 123.48, 1756.34],
  ["TopMetal1", 199.08, 156.34],
  ["TopMetal1", 199.08, 356.34],
  ["TopMetal1", 199.08, 556.34],
  ["TopMetal1", 199.08, 756.34],
  ["TopMetal1", 199.08, 956.34],
  ["TopMetal1", 199.08, 1156.34],
  ["TopMetal1", 199.08, 1356.34],
  ["TopMetal1", 199.08, 1556.34],
  ["TopMetal1", 199.08, 1756.34],
  ["TopMetal1", 274.68, 156.34],
  ["TopMetal1", 274.68, 356.34],
  ["TopMetal1", 274.68, 556.34],
  ["TopMetal1", 274.68, 756.34],
  ["TopMetal1", 274.68, 956.34],
  ["TopMetal1", 274.68, 1156.34],
  ["TopMetal1", 274.68, 1356.34],
  ["TopMetal1", 274.68, 1556.34],
  ["TopMetal1", 274.68, 1756.34],
  ["TopMetal1", 350.28, 156.34],
  ["TopMetal1", 350.28, 356.34],
  ["TopMetal1", 350.28, 556.34],
  ["TopMetal1", 350.28, 756.34],
  ["TopMetal1", 350.28, 956.34],
  ["TopMetal1", 350.28, 1156.34],
  ["TopMetal1", 350.28, 1356.34],
  ["TopMetal1", 350.28, 1556.34],
  ["TopMetal1", 350.28, 1756.34],
  ["TopMetal1", 425.88, 156.34],
  ["TopMetal1", 425.88, 356.34],
  ["TopMetal1", 425.88, 556.34],
  ["TopMetal1", 425.88, 756.34],
  ["TopMetal1", 425.88, 956.34],
  ["TopMetal1", 425.88, 1156.34],
  ["TopMetal1", 425.88, 1356.34],
  ["TopMetal1", 425.88, 1556.34],
  ["TopMetal1", 425.88, 1756.34],
  ["TopMetal1", 501.48, 156.34],
  ["TopMetal1", 501.48, 356.34],
  ["TopMetal1", 501.48, 556.34],
  ["TopMetal1", 501.48, 756.34],
  ["TopMetal1", 501.48, 956.34],
  ["TopMetal1", 501.48, 1156.34],
  ["TopMetal1", 501.48, 1356.34],
  ["TopMetal1", 501.48, 1556.34],
  ["TopMetal1", 501.48, 1756.34],
  ["TopMetal1", 577.08, 156.34],
  ["TopMetal1", 577.08, 356.34],
  ["TopMetal1", 577.08, 556.34],
  ["TopMetal1", 577.08, 756.34],
  ["TopMetal1", 577.08, 956.34],
  ["TopMetal1", 577.08, 1156.34],
  ["TopMetal1", 577.08, 1356.34],
  ["TopMetal1", 577.08, 1556.34],
  ["TopMetal1", 577.08, 1756.34],
  ["TopMetal1", 652.68, 156.34],
  ["TopMetal1", 652.68, 356.34],
  ["TopMetal1", 652.68, 556.34],
  ["TopMetal1", 652.68, 756.34],
  ["TopMetal1", 652.68, 956.34],
  ["TopMetal1", 652.68, 1156.34],
  ["TopMetal1", 652.68, 1356.34],
  ["TopMetal1", 652.68, 1556.34],
  ["TopMetal1", 652.68, 1756.34],
  ["TopMetal1", 728.28, 156.34],
  ["TopMetal1", 728.28, 356.34],
  ["TopMetal1", 728.28, 556.34],
  ["TopMetal1", 728.28, 756.34],
  ["TopMetal1", 728.28, 956.34],
  ["TopMetal1", 728.28, 1156.34],
  ["TopMetal1", 728.28, 1356.34],
  ["TopMetal1", 728.28, 1556.34],
  ["TopMetal1", 728.28, 1756.34],
  ["TopMetal1", 803.88, 156.34],
  ["TopMetal1", 803.88, 356.34],
  ["TopMetal1", 803.88, 556.34],
  ["TopMetal1", 803.88, 756.34],
  ["TopMetal1", 803.88, 956.34],
  ["TopMetal1", 803.88, 1156.34],
  ["TopMetal1", 803.88, 1356.34],
  ["TopMetal1", 803.88, 1556.34],
  ["TopMetal1", 803.88, 1756.34],
  ["TopMetal1", 879.48, 156.34],
  ["TopMetal1", 879.48, 356.34],
  ["TopMetal1", 879.48, 556.34],
  ["TopMetal1", 879.48, 756.34],
  ["TopMetal1", 879.48, 956.34],
  ["TopMetal1", 879.48, 1156.34],
  ["TopMetal1", 879.48, 1356.34],
  ["TopMetal1", 879.48, 1556.34],
  ["TopMetal1", 879.48, 1756.34],
  ["TopMetal1", 955.08, 156.34],
  ["TopMetal1", 955.08, 356.34],
  ["TopMetal1", 955.08, 556.34],
  ["TopMetal1", 955.08, 756.34],
  ["TopMetal1", 955.08, 956.34],
  ["TopMetal1", 955.08, 1156.34],
  ["TopMetal1", 955.08, 1356.34],
  ["TopMetal1", 955.08, 1556.34],
  ["TopMetal1", 955.08, 1756.34],
  ["TopMetal1", 1030.68, 156.34],
  ["TopMetal1", 1030.68, 356.34],
  ["TopMetal1", 1030.68, 556.34],
  ["TopMetal1", 1030.68, 756.34],
  ["TopMetal1", 1030.68, 956.34],
  ["TopMetal1", 1030.68, 1156.34],
  ["TopMetal1", 1030.68, 1356.34],
  ["TopMetal1", 1030.68, 1556.34],
  ["TopMetal1", 1030.68, 1756.34],
  ["TopMetal1", 1106.28, 156.34],
  ["TopMetal1", 1106.28, 356.34],
  ["TopMetal1", 1106.28, 556.34],
  ["TopMetal1", 1106.28, 756.34],
  ["TopMetal1", 1106.28, 956.34],
  ["TopMetal1", 1106.28, 1156.34],
  ["TopMetal1", 1106.28, 1356.34],
  ["TopMetal1", 1106.28, 1556.34],
  ["TopMetal1", 1106.28, 1756.34],
  ["TopMetal1", 1181.88, 156.34],
  ["TopMetal1", 1181.88, 356.34],
  ["TopMetal1", 1181.88, 556.34],
  ["TopMetal1", 1181.88, 756.34],
  ["TopMetal1", 1181.88, 956.34],
  ["TopMetal1", 1181.88, 1156.34],
  ["TopMetal1", 1181.88, 1356.34],
  ["TopMetal1", 1181.88, 1556.34],
  ["TopMetal1", 1181.88, 1756.34],
  ["TopMetal1", 1257.48, 156.34],
  ["TopMetal1", 1257.48, 356.34],
  ["TopMetal1", 1257.48, 556.34],
  ["TopMetal1", 1257.48, 756.34],
  ["TopMetal1", 1257.48, 956.34],
  ["TopMetal1", 1257.48, 1156.34],
  ["TopMetal1", 1257.48, 1356.34],
  ["TopMetal1", 1257.48, 1556.34],
  ["TopMetal1", 1257.48, 1756.34],
  ["TopMetal1", 1333.08, 156.34],
  ["TopMetal1", 1333.08, 356.34],
  ["TopMetal1", 1333.08, 556.34],
  ["TopMetal1", 1333.08, 756.34],
  ["TopMetal1", 1333.08, 956.34],
  ["TopMetal1", 1333.08, 1156.34],
  ["TopMetal1", 1333.08, 1356.34],
  ["TopMetal1", 1333.08, 1556.34],
  ["TopMetal1", 1333.08, 1756.34],
  ["TopMetal1", 1408.68, 156.34],
  ["TopMetal1", 1408.68, 356.34],
  ["TopMetal1", 1408.68, 556.34],
  ["TopMetal1", 1408.68, 756.34],
  ["TopMetal1", 1408.68, 956.34],
  ["TopMetal1", 1408.68, 1156.34],
  ["TopMetal1", 1408.68, 1356.34],
  ["TopMetal1", 1408.68, 1556.34],
  ["TopMetal1", 1408.68, 1756.34],
  ["TopMetal1", 1484.28, 156.34],
  ["TopMetal1", 1484.28, 356.34],
  ["TopMetal1", 1484.28, 556.34],
  ["TopMetal1", 1484.28, 756.34],
  ["TopMetal1", 1484.28, 956.34],
  ["TopMetal1", 1484.28, 1156.34],
  ["TopMetal1", 1484.28, 1356.34],
  ["TopMetal1", 1484.28, 1556.34],
  ["TopMetal1", 1484.28, 1756.34],
  ["TopMetal1", 1559.88, 156.34],
  ["TopMetal1", 1559.88, 356.34],
  ["TopMetal1", 1559.88, 556.34],
  ["TopMetal1", 1559.88, 756.34],
  ["TopMetal1", 1559.88, 956.34],
  ["TopMetal1", 1559.88, 1156.34],
  ["TopMetal1", 1559.88, 1356.34],
  ["TopMetal1", 1559.88, 1556.34],
  ["TopMetal1", 1559.88, 1756.34],
  ["TopMetal1", 1635.48, 156.34],
  ["TopMetal1", 1635.48, 356.34],
  ["TopMetal1", 1635.48, 556.34],
  ["TopMetal1", 1635.48, 756.34],
  ["TopMetal1", 1635.48, 956.34],
  ["TopMetal1", 1635.48, 1156.34],
  ["TopMetal1", 1635.48, 1356.34],
  ["TopMetal1", 1635.48, 1556.34],
  ["TopMetal1", 1635.48, 1756.34],
  ["TopMetal1", 1711.08, 156.34],
  ["TopMetal1", 1711.08, 356.34],
  ["TopMetal1", 1711.08, 556.34],
  ["TopMetal1", 1711.08, 756.34],
  ["TopMetal1", 1711.08, 956.34],
  ["TopMetal1", 1711.08, 1156.34],
  ["TopMetal1", 1711.08, 1356.34],
  ["TopMetal1", 1711.08, 1556.34],
  ["TopMetal1", 1711.08, 1756.34],
  ["TopMetal1", 1786.68, 156.34],
  ["TopMetal1", 1786.68, 356.34],
  ["TopMetal1", 1786.68, 556.34],
  ["TopMetal1", 1786.68, 756.34],
  ["TopMetal1", 1786.68, 956.34],
  ["TopMetal1", 1786.68, 1156.34],
  ["TopMetal1", 1786.68, 1356.34],
  ["TopMetal1", 1786.68, 1556.34],
  ["TopMetal1", 1786.68, 1756.34],
  ["TopMetal1", 1862.28, 156.34],
  ["TopMetal1", 1862.28, 356.34],
  ["TopMetal1", 1862.28, 556.34],
  ["TopMetal1", 1862.28, 756.34],
  ["TopMetal1", 1862.28, 956.34],
  ["TopMetal1", 1862.28, 1156.34],
  ["TopMetal1", 1862.28, 1356.34],
  ["TopMetal1", 1862.28, 1556.34],
  ["TopMetal1", 1862.28, 1756.34],
  ["TopMetal1", 1937.88, 156.34],
  ["TopMetal1", 1937.88, 356.34],
  ["TopMetal1", 1937.88, 556.34],
  ["TopMetal1", 1937.88, 756.34],
  ["TopMetal1", 1937.88, 956.34],
  ["TopMetal1", 1937.88, 1156.34],
  ["TopMetal1", 1937.88, 1356.34],
  ["TopMetal1", 1937.88, 1556.34],
  ["TopMetal1", 1937.88, 1756.34],
  ["TopMetal1", 2013.48, 156.34],
  ["TopMetal1", 2013.48, 356.34],
  ["TopMetal1", 2013.48, 556.34],
  ["TopMetal1", 2013.48, 756.34],
  ["TopMetal1", 2013.48, 956.34],
  ["TopMetal1", 2013.48, 1156.34],
  ["TopMetal1", 2013.48, 1356.34],
  ["TopMetal1", 2013.48, 1556.34],
  ["TopMetal1", 2013.48, 1756.34],
  ["TopMetal1", 2089.08, 156.34],
  ["TopMetal1", 2089.08, 356.34],
  ["TopMetal1", 2089.08, 556.34],
  ["TopMetal1", 2089.08, 756.34],
  ["TopMetal1", 2089.08, 956.34],
  ["TopMetal1", 2089.08, 1156.34],
  ["TopMetal1", 2089.08, 1356.34],
  ["TopMetal1", 2089.08, 1556.34],
  ["TopMetal1", 2089.08, 1756.34],
  ["TopMetal1", 2164.68, 156.34],
  ["TopMetal1", 2164.68, 356.34],
  ["TopMetal1", 2164.68, 556.34],
  ["TopMetal1", 2164.68, 756.34],
  ["TopMetal1", 2164.68, 956.34],
  ["TopMetal1", 2164.68, 1156.34],
  ["TopMetal1", 2164.68, 1356.34],
  ["TopMetal1", 2164.68, 1556.34],
  ["TopMetal1", 2164.68, 1756.34],
  ["TopMetal1", 2240.28, 156.34],
  ["TopMetal1", 2240.28, 356.34],
  ["TopMetal1", 2240.28, 556.34],
  ["TopMetal1", 2240.28, 756.34],
  ["TopMetal1", 2240.28, 956.34],
  ["TopMetal1", 2240.28, 1156.34],
  ["TopMetal1", 2240.28, 1356.34],
  ["TopMetal1", 2240.28, 1556.34],
  ["TopMetal1", 2240.28, 1756.34],
  ["TopMetal1", 2315.88, 156.34],
  ["TopMetal1", 2315.88, 356.34],
  ["TopMetal1", 2315.88, 556.34],
  ["TopMetal1", 2315.88, 756.34],
  ["TopMetal1", 2315.88, 956.34],
  ["TopMetal1", 2315.88, 1156.34],
  ["TopMetal1", 2315.88, 1356.34],
  ["TopMetal1", 2315.88, 1556.34],
  ["TopMetal1", 2315.88, 1756.34],
  ["TopMetal1", 2391.48, 156.34],
  ["TopMetal1", 2391.48, 356.34],
  ["TopMetal1", 2391.48, 556.34],
  ["TopMetal1", 2391.48, 756.34],
  ["TopMetal1", 2391.48, 956.34],
  ["TopMetal1", 2391.48, 1156.34],
  ["TopMetal1", 2391.48, 1356.34],
  ["TopMetal1", 2391.48, 1556.34],
  ["TopMetal1", 2391.48, 1756.34],
  ["TopMetal1", 2467.08, 156.34],
  ["TopMetal1", 2467.08, 356.34],
  ["TopMetal1", 2467.08, 556.34],
  ["TopMetal1", 2467.08, 756.34],
  ["TopMetal1", 2467.08, 956.34],
  ["TopMetal1", 2467.08, 1156.34],
  ["TopMetal1", 2467.08, 1356.34],
  ["TopMetal1", 2467.08, 1556.34],
  ["TopMetal1", 2467.08, 1756.34],
  ["TopMetal1", 2542.68, 156.34],
  ["TopMetal1", 2542.68, 356.34],
  ["TopMetal1", 2542.68, 556.34],
  ["TopMetal1", 2542.68, 756.34],
  ["TopMetal1", 2542.68, 956.34],
  ["TopMetal1", 2542.68, 1156.34],
  ["TopMetal1", 2542.68, 1356.34],
  ["TopMetal1", 2542.68, 1556.34],
  ["TopMetal1", 2542.68, 1756.34],
  ["TopMetal1", 2618.28, 156.34],
  ["TopMetal1", 2618.28, 356.34],
  ["TopMetal1", 2618.28, 556.34],
  ["TopMetal1", 2618.28, 756.34],
  ["TopMetal1", 2618.28, 956.34],
  ["TopMetal1", 2618.28, 1156.34],
  ["TopMetal1", 2618.28, 1356.34],
  ["TopMetal1", 2618.28, 1556.34],
  ["TopMetal1", 2618.28, 1756.34],
  ["TopMetal1", 2651.00, 156.34],
  ["TopMetal1", 2651.00, 356.34],
  ["TopMetal1", 2651.00, 556.34],
  ["TopMetal1", 2651.00, 756.34],
  ["TopMetal1", 2651.00, 956.34],
  ["TopMetal1", 2651.00, 1356.34],
]
