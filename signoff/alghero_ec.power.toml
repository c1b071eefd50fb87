# scripts/power_sources.py build/layout/6_final.def --pitch 200
[power]
sources.VDD = [
  ["TopMetal1", 15.32, 241.39],
  ["TopMetal1", 15.32, 641.39],
  ["TopMetal1", 15.32, 841.39],
  ["TopMetal1", 15.32, 1041.39],
  ["TopMetal1", 15.32, 1241.39],
  ["TopMetal1", 15.32, 1441.39],
  ["TopMetal1", 15.32, 1641.39],
  ["TopMetal1", 85.68, 41.39],
  ["TopMetal1", 85.68, 241.39],
  ["TopMetal1", 85.68, 441.39],
  ["TopMetal1", 85.68, 641.39],
  ["TopMetal1", 85.68, 841.39],
  ["TopMetal1", 85.68, 1041.39],
  ["TopMetal1", 85.68, 1241.39],
  ["TopMetal1", 85.68, 1441.39],
  ["TopMetal1", 85.68, 1641.39],
  ["TopMetal1", 85.68, 1841.39],
  ["TopMetal1", 85.68, 2041.39],
  ["TopMetal1", 161.28, 41.39],
  ["TopMetal1", 161.28, 241.39],
  ["TopMetal1", 161.28, 441.39],
  ["TopMetal1", 161.28, 641.39],
  ["TopMetal1", 161.28, 841.39],
  ["TopMetal1", 161.28, 1041.39],
  ["TopMetal1", 161.28, 1241.39],
  ["TopMetal1", 161.28, 1441.39],
  ["TopMetal1", 161.28, 1641.39],
  ["TopMetal1", 161.28, 1841.39],
  ["TopMetal1", 161.28, 2041.39],
  ["TopMetal1", 236.88, 41.39],
  ["TopMetal1", 236.88, 241.39],
  ["TopMetal1", 236.88, 441.39],
  ["TopMetal1", 236.88, 641.39],
  ["TopMetal1", 236.88, 841.39],
  ["TopMetal1", 236.88, 1041.39],
  ["TopMetal1", 236.88, 1241.39],
  ["TopMetal1", 236.88, 1441.39],
  ["TopMetal1", 236.88, 1641.39],
  ["TopMetal1", 236.88, 1841.39],
  ["TopMetal1", 236.88, 2041.39],
  ["TopMetal1", 312.48, 41.39],
  ["TopMetal1", 312.48, 241.39],
  ["TopMetal1", 312.48, 441.39],
  ["TopMetal1", 312.48, 641.39],
  ["TopMetal1", 312.48, 841.39],
  ["TopMetal1", 312.48, 1041.39],
  ["TopMetal1", 312.48, 1241.39],
  ["TopMetal1", 312.48, 1441.39],
  ["TopMetal1", 312.48, 1641.39],
  ["TopMetal1", 312.48, 1841.39],
  ["TopMetal1", 312.48, 2041.39],
  ["TopMetal1", 388.08, 41.39],
  ["TopMetal1", 388.08, 241.39],
  ["TopMetal1", 388.08, 441.39],
  ["TopMetal1", 388.08, 641.39],
  ["TopMetal1", 388.08, 841.39],
  ["TopMetal1", 388.08, 1041.39],
  ["TopMetal1", 388.08, 1241.39],
  ["TopMetal1", 388.08, 1441.39],
  ["TopMetal1", 388.08, 1641.39],
  ["TopMetal1", 388.08, 1841.39],
  ["TopMetal1", 388.08, 2041.39],
  ["TopMetal1", 463.68, 41.39],
  ["TopMetal1", 463.68, 241.39],
  ["TopMetal1", 463.68, 441.39],
  ["TopMetal1", 463.68, 641.39],
  ["TopMetal1", 463.68, 841.39],
  ["TopMetal1", 463.68, 1041.39],
  ["TopMetal1", 463.68, 1241.39],
  ["TopMetal1", 463.68, 1441.39],
  ["TopMetal1", 463.68, 1641.39],
  ["TopMetal1", 463.68, 1841.39],
  ["TopMetal1", 463.68, 2041.39],
  ["TopMetal1", 539.28, 41.39],
  ["TopMetal1", 539.28, 241.39],
  ["TopMetal1", 539.28, 441.39],
  ["TopMetal1", 539.28, 641.39],
  ["TopMetal1", 539.28, 841.39],
  ["TopMetal1", 539.28, 1041.39],
  ["TopMetal1", 539.28, 1241.39],
  ["TopMetal1", 539.28, 1441.39],
  ["TopMetal1", 539.28, 1641.39],
  ["TopMetal1", 539.28, 1841.39],
  ["TopMetal1", 539.28, 2041.39],
  ["TopMetal1", 614.88, 41.39],
  ["TopMetal1", 614.88, 241.39],
  ["TopMetal1", 614.88, 441.39],
  ["TopMetal1", 614.88, 641.39],
  ["TopMetal1", 614.88, 841.39],
  ["TopMetal1", 614.88, 1041.39],
  ["TopMetal1", 614.88, 1241.39],
  ["TopMetal1", 614.88, 1441.39],
  ["TopMetal1", 614.88, 1641.39],
  ["TopMetal1", 614.88, 1841.39],
  ["TopMetal1", 614.88, 2041.39],
  ["TopMetal1", 690.48, 41.39],
  ["TopMetal1", 690.48, 241.39],
  ["TopMetal1", 690.48, 441.39],
  ["TopMetal1", 690.48, 641.39],
  ["TopMetal1", 690.48, 841.39],
  ["TopMetal1", 690.48, 1041.39],
  ["TopMetal1", 690.48, 1241.39],
  ["TopMetal1", 690.48, 1441.39],
  ["TopMetal1", 690.48, 1641.39],
  ["TopMetal1", 690.48, 1841.39],
  ["TopMetal1", 690.48, 2041.39],
  ["TopMetal1", 766.08, 41.39],
  ["TopMetal1", 766.08, 241.39],
  ["TopMetal1", 766.08, 441.39],
  ["TopMetal1", 766.08, 641.39],
  ["TopMetal1", 766.08, 841.39],
  ["TopMetal1", 766.08, 1041.39],
  ["TopMetal1", 766.08, 1241.39],
  ["TopMetal1", 766.08, 1441.39],
  ["TopMetal1", 766.08, 1641.39],
  ["TopMetal1", 766.08, 1841.39],
  ["TopMetal1", 766.08, 2041.39],
  ["TopMetal1", 841.68, 41.39],
  ["TopMetal1", 841.68, 241.39],
  ["TopMetal1", 841.68, 441.39],
  ["TopMetal1", 841.68, 641.39],
  ["TopMetal1", 841.68, 841.39],
  ["TopMetal1", 841.68, 1041.39],
  ["TopMetal1", 841.68, 1241.39],
  ["TopMetal1", 841.68, 1441.39],
  ["TopMetal1", 841.68, 1641.39],
  ["TopMetal1", 841.68, 1841.39],
  ["TopMetal1", 841.68, 2041.39],
  ["TopMetal1", 917.28, 41.39],
  ["TopMetal1", 917.28, 241.39],
  ["TopMetal1", 917.28, 441.39],
  ["TopMetal1", 917.28, 641.39],
  ["TopMetal1", 917.28, 841.39],
  ["TopMetal1", 917.28, 1041.39],
  ["TopMetal1", 917.28, 1241.39],
  ["TopMetal1", 917.28, 1441.39],
  ["TopMetal1", 917.28, 1641.39],
  ["TopMetal1", 917.28, 1841.39],
  ["TopMetal1", 917.28, 2041.39],
  ["TopMetal1", 992.88, 41.39],
  ["TopMetal1", 992.88, 241.39],
  ["TopMetal1", 992.88, 441.39],
  ["TopMetal1", 992.88, 641.39],
  ["TopMetal1", 992.88, 841.39],
  ["TopMetal1", 992.88, 1041.39],
  ["TopMetal1", 992.88, 1241.39],
  ["TopMetal1", 992.88, 1441.39],
  ["TopMetal1", 992.88, 1641.39],
  ["TopMetal1", 992.88, 1841.39],
  ["TopMetal1", 992.88, 2041.39],
  ["TopMetal1", 1068.48, 41.39],
  ["TopMetal1", 1068.48, 241.39],
  ["TopMetal1", 1068.48, 441.39],
  ["TopMetal1", 1068.48, 641.39],
  ["TopMetal1", 1068.48, 841.39],
  ["TopMetal1", 1068.48, 1041.39],
  ["TopMetal1", 1068.48, 1241.39],
  ["TopMetal1", 1068.48, 1441.39],
  ["TopMetal1", 1068.48, 1641.39],
  ["TopMetal1", 1068.48, 1841.39],
  ["TopMetal1", 1068.48, 2041.39],
  ["TopMetal1", 1144.08, 41.39],
  ["TopMetal1", 1144.08, 241.39],
  ["TopMetal1", 1144.08, 441.39],
  ["TopMetal1", 1144.08, 641.39],
  ["TopMetal1", 1144.08, 841.39],
  ["TopMetal1", 1144.08, 1041.39],
  ["TopMetal1", 1144.08, 1241.39],
  ["TopMetal1", 1144.08, 1441.39],
  ["TopMetal1", 1144.08, 1641.39],
  ["TopMetal1", 1144.08, 1841.39],
  ["TopMetal1", 1144.08, 2041.39],
  ["TopMetal1", 1219.68, 41.39],
  ["TopMetal1", 1219.68, 241.39],
  ["TopMetal1", 1219.68, 441.39],
  ["TopMetal1", 1219.68, 641.39],
  ["TopMetal1", 1219.68, 841.39],
  ["TopMetal1", 1219.68, 1041.39],
  ["TopMetal1", 1219.68, 1241.39],
  ["TopMetal1", 1219.68, 1441.39],
  ["TopMetal1", 1219.68, 1641.39],
  ["TopMetal1", 1219.68, 1841.39],
  ["TopMetal1", 1219.68, 2041.39],
  ["TopMetal1", 1295.28, 41.39],
  ["TopMetal1", 1295.28, 241.39],
  ["TopMetal1", 1295.28, 441.39],
  ["TopMetal1", 1295.28, 641.39],
  ["TopMetal1", 1295.28, 841.39],
  ["TopMetal1", 1295.28, 1041.39],
  ["TopMetal1", 1295.28, 1241.39],
  ["TopMetal1", 1295.28, 1441.39],
  ["TopMetal1", 1295.28, 1641.39],
  ["TopMetal1", 1295.28, 1841.39],
  ["TopMetal1", 1295.28, 2041.39],
  ["TopMetal1", 1370.88, 41.39],
  ["TopMetal1", 1370.88, 241.39],
  ["TopMetal1", 1370.88, 441.39],
  ["TopMetal1", 1370.88, 641.39],
  ["TopMetal1", 1370.88, 841.39],
  ["TopMetal1", 1370.88, 1041.39],
  ["TopMetal1", 1370.88, 1241.39],
  ["TopMetal1", 1370.88, 1441.39],
  ["TopMetal1", 1370.88, 1641.39],
  ["TopMetal1", 1370.88, 1841.39],
  ["TopMetal1", 1370.88, 2041.39],
  ["TopMetal1", 1446.48, 41.39],
  ["TopMetal1", 1446.48, 241.39],
  ["TopMetal1", 1446.48, 441.39],
  ["TopMetal1", 1446.48, 641.39],
  ["TopMetal1", 1446.48, 841.39],
  ["TopMetal1", 1446.48, 1041.39],
  ["TopMetal1", 1446.48, 1241.39],
  ["TopMetal1", 1446.48, 1441.39],
  ["TopMetal1", 1446.48, 1641.39],
  ["TopMetal1", 1446.48, 1841.39],
  ["TopMetal1", 1446.48, 2041.39],
  ["TopMetal1", 1522.08, 41.39],
  ["TopMetal1", 1522.08, 241.39],
  ["TopMetal1", 1522.08, 441.39],
  ["TopMetal1", 1522.08, 641.39],
  ["TopMetal1", 1522.08, 841.39],
  ["TopMetal1", 1522.08, 1041.39],
  ["TopMetal1", 1522.08, 1241.39],
  ["TopMetal1", 1522.08, 1441.39],
  ["TopMetal1", 1522.08, 1641.39],
  ["TopMetal1", 1522.08, 1841.39],
  ["TopMetal1", 1522.08, 2041.39],
  ["TopMetal1", 1597.68, 41.39],
  ["TopMetal1", 1597.68, 241.39],
  ["TopMetal1", 1597.68, 441.39],
  ["TopMetal1", 1597.68, 641.39],
  ["TopMetal1", 1597.68, 841.39],
  ["TopMetal1", 1597.68, 1041.39],
  ["TopMetal1", 1597.68, 1241.39],
  ["TopMetal1", 1597.68, 1441.39],
  ["TopMetal1", 1597.68, 1641.39],
  ["TopMetal1", 1597.68, 1841.39],
  ["TopMetal1", 1597.68, 2041.39],
  ["TopMetal1", 1673.28, 41.39],
  ["TopMetal1", 1673.28, 241.39],
  ["TopMetal1", 1673.28, 441.39],
  ["TopMetal1", 1673.28, 641.39],
  ["TopMetal1", 1673.28, 841.39],
  ["TopMetal1", 1673.28, 1041.39],
  ["TopMetal1", 1673.28, 1241.39],
  ["TopMetal1", 1673.28, 1441.39],
  ["TopMetal1", 1673.28, 1641.39],
  ["TopMetal1", 1673.28, 1841.39],
  ["TopMetal1", 1673.28, 2041.39],
  ["TopMetal1", 1748.88, 41.39],
  ["TopMetal1", 1748.88, 241.39],
  ["TopMetal1", 1748.88, 441.39],
  ["TopMetal1", 1748.88, 641.39],
  ["TopMetal1", 1748.88, 841.39],
  ["TopMetal1", 1748.88, 1041.39],
  ["TopMetal1", 1748.88, 1241.39],
  ["TopMetal1", 1748.88, 1441.39],
  ["TopMetal1", 1748.88, 1641.39],
  ["TopMetal1", 1748.88, 1841.39],
  ["TopMetal1", 1748.88, 2041.39],
  ["TopMetal1", 1824.48, 41.39],
  ["TopMetal1", 1824.48, 241.39],
  ["TopMetal1", 1824.48, 441.39],
  ["TopMetal1", 1824.48, 641.39],
  ["TopMetal1", 1824.48, 841.39],
  ["TopMetal1", 1824.48, 1041.39],
  ["TopMetal1", 1824.48, 1241.39],
  ["TopMetal1", 1824.48, 1441.39],
  ["TopMetal1", 1824.48, 1641.39],
  ["TopMetal1", 1824.48, 1841.39],
  ["TopMetal1", 1824.48, 2041.39],
  ["TopMetal1", 1900.08, 41.39],
  ["TopMetal1", 1900.08, 241.39],
  ["TopMetal1", 1900.08, 441.39],
  ["TopMetal1", 1900.08, 641.39],
  ["TopMetal1", 1900.08, 841.39],
  ["TopMetal1", 1900.08, 1041.39],
  ["TopMetal1", 1900.08, 1241.39],
  ["TopMetal1", 1900.08, 1441.39],
  ["TopMetal1", 1900.08, 1641.39],
  ["TopMetal1", 1900.08, 1841.39],
  ["TopMetal1", 1900.08, 2041.39],
  ["TopMetal1", 1975.68, 41.39],
  ["TopMetal1", 1975.68, 241.39],
  ["TopMetal1", 1975.68, 441.39],
  ["TopMetal1", 1975.68, 641.39],
  ["TopMetal1", 1975.68, 841.39],
  ["TopMetal1", 1975.68, 1041.39],
  ["TopMetal1", 1975.68, 1241.39],
  ["TopMetal1", 1975.68, 1441.39],
  ["TopMetal1", 1975.68, 1641.39],
  ["TopMetal1", 1975.68, 1841.39],
  ["TopMetal1", 1975.68, 2041.39],
  ["TopMetal1", 2051.28, 41.39],
  ["TopMetal1", 2051.28, 241.39],
  ["TopMetal1", 2051.28, 441.39],
  ["TopMetal1", 2051.28, 641.39],
  ["TopMetal1", 2051.28, 841.39],
  ["TopMetal1", 2051.28, 1041.39],
  ["TopMetal1", 2051.28, 1241.39],
  ["TopMetal1", 2051.28, 1441.39],
  ["TopMetal1", 2051.28, 1641.39],
  ["TopMetal1", 2051.28, 1841.39],
  ["TopMetal1", 2051.28, 2041.39],
  ["TopMetal1", 2126.88, 41.39],
  ["TopMetal1", 2126.88, 241.39],
  ["TopMetal1", 2126.88, 441.39],
  ["TopMetal1", 2126.88, 641.39],
  ["TopMetal1", 2126.88, 841.39],
  ["TopMetal1", 2126.88, 1041.39],
  ["TopMetal1", 2126.88, 1241.39],
  ["TopMetal1", 2126.88, 1441.39],
  ["TopMetal1", 2126.88, 1641.39],
  ["TopMetal1", 2126.88, 1841.39],
  ["TopMetal1", 2126.88, 2041.39],
  ["TopMetal1", 2202.48, 41.39],
  ["TopMetal1", 2202.48, 241.39],
  ["TopMetal1", 2202.48, 441.39],
  ["TopMetal1", 2202.48, 641.39],
  ["TopMetal1", 2202.48, 841.39],
  ["TopMetal1", 2202.48, 1041.39],
  ["TopMetal1", 2202.48, 1241.39],
  ["TopMetal1", 2202.48, 1441.39],
  ["TopMetal1", 2202.48, 1641.39],
  ["TopMetal1", 2202.48, 1841.39],
  ["TopMetal1", 2202.48, 2041.39],
  ["TopMetal1", 2278.08, 41.39],
  ["TopMetal1", 2278.08, 241.39],
  ["TopMetal1", 2278.08, 441.39],
  ["TopMetal1", 2278.08, 641.39],
  ["TopMetal1", 2278.08, 841.39],
  ["TopMetal1", 2278.08, 1041.39],
  ["TopMetal1", 2278.08, 1241.39],
  ["TopMetal1", 2278.08, 1441.39],
  ["TopMetal1", 2278.08, 1641.39],
  ["TopMetal1", 2278.08, 1841.39],
  ["TopMetal1", 2278.08, 2041.39],
  ["TopMetal1", 2353.68, 41.39],
  ["TopMetal1", 2353.68, 241.39],
  ["TopMetal1", 2353.68, 441.39],
  ["TopMetal1", 2353.68, 641.39],
  ["TopMetal1", 2353.68, 841.39],
  ["TopMetal1", 2353.68, 1041.39],
  ["TopMetal1", 2353.68, 1241.39],
  ["TopMetal1", 2353.68, 1441.39],
  ["TopMetal1", 2353.68, 1641.39],
  ["TopMetal1", 2353.68, 1841.39],
  ["TopMetal1", 2353.68, 2041.39],
  ["TopMetal1", 2429.28, 41.39],
  ["TopMetal1", 2429.28, 241.39],
  ["TopMetal1", 2429.28, 441.39],
  ["TopMetal1", 2429.28, 641.39],
  ["TopMetal1", 2429.28, 841.39],
  ["TopMetal1", 2429.28, 1041.39],
  ["TopMetal1", 2429.28, 1241.39],
  ["TopMetal1", 2429.28, 1441.39],
  ["TopMetal1", 2429.28, 1641.39],
  ["TopMetal1", 2429.28, 1841.39],
  ["TopMetal1", 2429.28, 2041.39],
  ["TopMetal1", 2504.88, 41.39],
  ["TopMetal1", 2504.88, 241.39],
  ["TopMetal1", 2504.88, 441.39],
  ["TopMetal1", 2504.88, 641.39],
  ["TopMetal1", 2504.88, 841.39],
  ["TopMetal1", 2504.88, 1041.39],
  ["TopMetal1", 2504.88, 1241.39],
  ["TopMetal1", 2504.88, 1441.39],
  ["TopMetal1", 2504.88, 1641.39],
  ["TopMetal1", 2504.88, 1841.39],
  ["TopMetal1", 2504.88, 2041.39],
  ["TopMetal1", 2580.48, 41.39],
  ["TopMetal1", 2580.48, 241.39],
  ["TopMetal1", 2580.48, 441.39],
  ["TopMetal1", 2580.48, 641.39],
  ["TopMetal1", 2580.48, 841.39],
  ["TopMetal1", 2580.48, 1041.39],
  ["TopMetal1", 2580.48, 1241.39],
  ["TopMetal1", 2580.48, 1441.39],
  ["TopMetal1", 2580.48, 1641.39],
  ["TopMetal1", 2580.48, 1841.39],
  ["TopMetal1", 2580.48, 2041.39],
  ["TopMetal1", 2656.08, 41.39],
  ["TopMetal1", 2656.08, 241.39],
  ["TopMetal1", 2656.08, 441.39],
  ["TopMetal1", 2656.08, 641.39],
  ["TopMetal1", 2656.08, 841.39],
  ["TopMetal1", 2656.08, 1041.39],
  ["TopMetal1", 2656.08, 1241.39],
  ["TopMetal1", 2656.08, 1441.39],
  ["TopMetal1", 2656.08, 1641.39],
  ["TopMetal1", 2656.08, 1841.39],
  ["TopMetal1", 2656.08, 2041.39],
  ["TopMetal1", 2731.68, 41.39],
  ["TopMetal1", 2731.68, 241.39],
  ["TopMetal1", 2731.68, 441.39],
  ["TopMetal1", 2731.68, 641.39],
  ["TopMetal1", 2731.68, 841.39],
  ["TopMetal1", 2731.68, 1041.39],
  ["TopMetal1", 2731.68, 1241.39],
  ["TopMetal1", 2731.68, 1441.39],
  ["TopMetal1", 2731.68, 1641.39],
  ["TopMetal1", 2731.68, 1841.39],
  ["TopMetal1", 2731.68, 2041.39],
  ["TopMetal1", 2807.28, 41.39],
  ["TopMetal1", 2807.28, 241.39],
  ["TopMetal1", 2807.28, 441.39],
  ["TopMetal1", 2807.28, 641.39],
  ["TopMetal1", 2807.28, 841.39],
  ["TopMetal1", 2807.28, 1041.39],
  ["TopMetal1", 2807.28, 1241.39],
  ["TopMetal1", 2807.28, 1441.39],
  ["TopMetal1", 2807.28, 1641.39],
  ["TopMetal1", 2807.28, 1841.39],
  ["TopMetal1", 2807.28, 2041.39],
  ["TopMetal1", 2882.88, 41.39],
  ["TopMetal1", 2882.88, 241.39],
  ["TopMetal1", 2882.88, 441.39],
  ["TopMetal1", 2882.88, 641.39],
  ["TopMetal1", 2882.88, 841.39],
  ["TopMetal1", 2882.88, 1041.39],
  ["TopMetal1", 2882.88, 1241.39],
  ["TopMetal1", 2882.88, 1441.39],
  ["TopMetal1", 2882.88, 1641.39],
  ["TopMetal1", 2882.88, 1841.39],
  ["TopMetal1", 2882.88, 2041.39],
]
sources.VSS = [
  ["TopMetal1", 19.88, 241.39],
  ["TopMetal1", 19.88, 641.39],
  ["TopMetal1", 19.88, 841.39],
  ["TopMetal1", 19.88, 1041.39],
  ["TopMetal1", 19.88, 1241.39],
  ["TopMetal1", 19.88, 1441.39],
  ["TopMetal1", 19.88, 1641.39],
  ["TopMetal1", 47.88, 41.39],
  ["TopMetal1", 47.88, 241.39],
  ["TopMetal1", 47.88, 441.39],
  ["TopMetal1", 47.88, 641.39],
  ["TopMetal1", 47.88, 841.39],
  ["TopMetal1", 47.88, 1041.39],
  ["TopMetal1", 47.88, 1241.39],
  ["TopMetal1", 47.88, 1441.39],
  ["TopMetal1", 47.88, 1641.39],
  ["TopMetal1", 47.88, 1841.39],
  ["TopMetal1", 47.88, 2041.39],
  ["TopMetal1", 123.48, 41.39],
  ["TopMetal1", 123.48, 241.39],
  ["TopMetal1", 123.48, 441.39],
  ["TopMetal1", 123.48, 641.39],
  ["TopMetal1", 123.48, 841.39],
  ["TopMetal1", 123.48, 1041.39],
  ["TopMetal1", 123.48, 1241.39],
  ["TopMetal1", 123.48, 1441.39],
  ["TopMetal1", 123.48, 1641.39],
  ["TopMetal1", 123.48, 1841.39],
  ["TopMetal1", 123.48, 2041.39],
  ["TopMetal1", 199.08, 41.39],
  ["TopMetal1", 199.08, 241.39],
  ["TopMetal1", 199.08, 441.39],
  ["TopMetal1", 199.08, 641.39],
  ["TopMetal1", 199.08, 841.39],
  ["TopMetal1", 199.08, 1041.39],
  ["TopMetal1", 199.08, 1241.39],
  ["TopMetal1", 199.08, 1441.39],
  ["TopMetal1", 199.08, 1641.39],
  ["TopMetal1", 199.08, 1841.39],
  ["TopMetal1", 199.08, 2041.39],
  ["TopMetal1", 274.68, 41.39],
  ["TopMetal1", 274.68, 241.39],
  ["TopMetal1", 274.68, 441.39],
  ["TopMetal1", 274.68, 641.39],
  ["TopMetal1", 274.68, 841.39],
  ["TopMetal1", 274.68, 1041.39],
  ["TopMetal1", 274.68, 1241.39],
  ["TopMetal1", 274.68, 1441.39],
  ["TopMetal1", 274.68, 1641.39],
  ["TopMetal1", 274.68, 1841.39],
  ["TopMetal1", 274.68, 2041.39],
  ["TopMetal1", 350.28, 41.39],
  ["TopMetal1", 350.28, 241.39],
  ["TopMetal1", 350.28, 441.39],
  ["TopMetal1", 350.28, 641.39],
  ["TopMetal1", 350.28, 841.39],
  ["TopMetal1", 350.28, 1041.39],
  ["TopMetal1", 350.28, 1241.39],
  ["TopMetal1", 350.28, 1441.39],
  ["TopMetal1", 350.28, 1641.39],
  ["TopMetal1", 350.28, 1841.39],
  ["TopMetal1", 350.28, 2041.39],
  ["TopMetal1", 425.88, 41.39],
  ["TopMetal1", 425.88, 241.39],
  ["TopMetal1", 425.88, 441.39],
  ["TopMetal1", 425.88, 641.39],
  ["TopMetal1", 425.88, 841.39],
  ["TopMetal1", 425.88, 1041.39],
  ["TopMetal1", 425.88, 1241.39],
  ["TopMetal1", 425.88, 1441.39],
  ["TopMetal1", 425.88, 1641.39],
  ["TopMetal1", 425.88, 1841.39],
  ["TopMetal1", 425.88, 2041.39],
  ["TopMetal1", 501.48, 41.39],
  ["TopMetal1", 501.48, 241.39],
  ["TopMetal1", 501.48, 441.39],
  ["TopMetal1", 501.48, 641.39],
  ["TopMetal1", 501.48, 841.39],
  ["TopMetal1", 501.48, 1041.39],
  ["TopMetal1", 501.48, 1241.39],
  ["TopMetal1", 501.48, 1441.39],
  ["TopMetal1", 501.48, 1641.39],
  ["TopMetal1", 501.48, 1841.39],
  ["TopMetal1", 501.48, 2041.39],
  ["TopMetal1", 577.08, 41.39],
  ["TopMetal1", 577.08, 241.39],
  ["TopMetal1", 577.08, 441.39],
  ["TopMetal1", 577.08, 641.39],
  ["TopMetal1", 577.08, 841.39],
  ["TopMetal1", 577.08, 1041.39],
  ["TopMetal1", 577.08, 1241.39],
  ["TopMetal1", 577.08, 1441.39],
  ["TopMetal1", 577.08, 1641.39],
  ["TopMetal1", 577.08, 1841.39],
  ["TopMetal1", 577.08, 2041.39],
  ["TopMetal1", 652.68, 41.39],
  ["TopMetal1", 652.68, 241.39],
  ["TopMetal1", 652.68, 441.39],
  ["TopMetal1", 652.68, 641.39],
  ["TopMetal1", 652.68, 841.39],
  ["TopMetal1", 652.68, 1041.39],
  ["TopMetal1", 652.68, 1241.39],
  ["TopMetal1", 652.68, 1441.39],
  ["TopMetal1", 652.68, 1641.39],
  ["TopMetal1", 652.68, 1841.39],
  ["TopMetal1", 652.68, 2041.39],
  ["TopMetal1", 728.28, 41.39],
  ["TopMetal1", 728.28, 241.39],
  ["TopMetal1", 728.28, 441.39],
  ["TopMetal1", 728.28, 641.39],
  ["TopMetal1", 728.28, 841.39],
  ["TopMetal1", 728.28, 1041.39],
  ["TopMetal1", 728.28, 1241.39],
  ["TopMetal1", 728.28, 1441.39],
  ["TopMetal1", 728.28, 1641.39],
  ["TopMetal1", 728.28, 1841.39],
  ["TopMetal1", 728.28, 2041.39],
  ["TopMetal1", 803.88, 41.39],
  ["TopMetal1", 803.88, 241.39],
  ["TopMetal1", 803.88, 441.39],
  ["TopMetal1", 803.88, 641.39],
  ["TopMetal1", 803.88, 841.39],
  ["TopMetal1", 803.88, 1041.39],
  ["TopMetal1", 803.88, 1241.39],
  ["TopMetal1", 803.88, 1441.39],
  ["TopMetal1", 803.88, 1641.39],
  ["TopMetal1", 803.88, 1841.39],
  ["TopMetal1", 803.88, 2041.39],
  ["TopMetal1", 879.48, 41.39],
  ["TopMetal1", 879.48, 241.39],
  ["TopMetal1", 879.48, 441.39],
  ["TopMetal1", 879.48, 641.39],
  ["TopMetal1", 879.48, 841.39],
  ["TopMetal1", 879.48, 1041.39],
  ["TopMetal1", 879.48, 1241.39],
  ["TopMetal1", 879.48, 1441.39],
  ["TopMetal1", 879.48, 1641.39],
  ["TopMetal1", 879.48, 1841.39],
  ["TopMetal1", 879.48, 2041.39],
  ["TopMetal1", 955.08, 41.39],
  ["TopMetal1", 955.08, 241.39],
  ["TopMetal1", 955.08, 441.39],
  ["TopMetal1", 955.08, 641.39],
  ["TopMetal1", 955.08, 841.39],
  ["TopMetal1", 955.08, 1041.39],
  ["TopMetal1", 955.08, 1241.39],
  ["TopMetal1", 955.08, 1441.39],
  ["TopMetal1", 955.08, 1641.39],
  ["TopMetal1", 955.08, 1841.39],
  ["TopMetal1", 955.08, 2041.39],
  ["TopMetal1", 1030.68, 41.39],
  ["TopMetal1", 1030.68, 241.39],
  ["TopMetal1", 1030.68, 441.39],
  ["TopMetal1", 1030.68, 641.39],
  ["TopMetal1", 1030.68, 841.39],
  ["TopMetal1", 1030.68, 1041.39],
  ["TopMetal1", 1030.68, 1241.39],
  ["TopMetal1", 1030.68, 1441.39],
  ["TopMetal1", 1030.68, 1641.39],
  ["TopMetal1", 1030.68, 1841.39],
  ["TopMetal1", 1030.68, 2041.39],
  ["TopMetal1", 1106.28, 41.39],
  ["TopMetal1", 1106.28, 241.39],
  ["TopMetal1", 1106.28, 441.39],
  ["TopMetal1", 1106.28, 641.39],
  ["TopMetal1", 1106.28, 841.39],
  ["TopMetal1", 1106.28, 1041.39],
  ["TopMetal1", 1106.28, 1241.39],
  ["TopMetal1", 1106.28, 1441.39],
  ["TopMetal1", 1106.28, 1641.39],
  ["TopMetal1", 1106.28, 1841.39],
  ["TopMetal1", 1106.28, 2041.39],
  ["TopMetal1", 1181.88, 41.39],
  ["TopMetal1", 1181.88, 241.39],
  ["TopMetal1", 1181.88, 441.39],
  ["TopMetal1", 1181.88, 641.39],
  ["TopMetal1", 1181.88, 841.39],
  ["TopMetal1", 1181.88, 1041.39],
  ["TopMetal1", 1181.88, 1241.39],
  ["TopMetal1", 1181.88, 1441.39],
  ["TopMetal1", 1181.88, 1641.39],
  ["TopMetal1", 1181.88, 1841.39],
  ["TopMetal1", 1181.88, 2041.39],
  ["TopMetal1", 1257.48, 41.39],
  ["TopMetal1", 1257.48, 241.39],
  ["TopMetal1", 1257.48, 441.39],
  ["TopMetal1", 1257.48, 641.39],
  ["TopMetal1", 1257.48, 841.39],
  ["TopMetal1", 1257.48, 1041.39],
  ["TopMetal1", 1257.48, 1241.39],
  ["TopMetal1", 1257.48, 1441.39],
  ["TopMetal1", 1257.48, 1641.39],
  ["TopMetal1", 1257.48, 1841.39],
  ["TopMetal1", 1257.48, 2041.39],
  ["TopMetal1", 1333.08, 41.39],
  ["TopMetal1", 1333.08, 241.39],
  ["TopMetal1", 1333.08, 441.39],
  ["TopMetal1", 1333.08, 641.39],
  ["TopMetal1", 1333.08, 841.39],
  ["TopMetal1", 1333.08, 1041.39],
  ["TopMetal1", 1333.08, 1241.39],
  ["TopMetal1", 1333.08, 1441.39],
  ["TopMetal1", 1333.08, 1641.39],
  ["TopMetal1", 1333.08, 1841.39],
  ["TopMetal1", 1333.08, 2041.39],
  ["TopMetal1", 1408.68, 41.39],
  ["TopMetal1", 1408.68, 241.39],
  ["TopMetal1", 1408.68, 441.39],
  ["TopMetal1", 1408.68, 641.39],
  ["TopMetal1", 1408.68, 841.39],
  ["TopMetal1", 1408.68, 1041.39],
  ["TopMetal1", 1408.68, 1241.39],
  ["TopMetal1", 1408.68, 1441.39],
  ["TopMetal1", 1408.68, 1641.39],
  ["TopMetal1", 1408.68, 1841.39],
  ["TopMetal1", 1408.68, 2041.39],
  ["TopMetal1", 1484.28, 41.39],
  ["TopMetal1", 1484.28, 241.39],
  ["TopMetal1", 1484.28, 441.39],
  ["TopMetal1", 1484.28, 641.39],
  ["TopMetal1", 1484.28, 841.39],
  ["TopMetal1", 1484.28, 1041.39],
  ["TopMetal1", 1484.28, 1241.39],
  ["TopMetal1", 1484.28, 1441.39],
  ["TopMetal1", 1484.28, 1641.39],
  ["TopMetal1", 1484.28, 1841.39],
  ["TopMetal1", 1484.28, 2041.39],
  ["TopMetal1", 1559.88, 41.39],
  ["TopMetal1", 1559.88, 241.39],
  ["TopMetal1", 1559.88, 441.39],
  ["TopMetal1", 1559.88, 641.39],
  ["TopMetal1", 1559.88, 841.39],
  ["TopMetal1", 1559.88, 1041.39],
  ["TopMetal1", 1559.88, 1241.39],
  ["TopMetal1", 1559.88, 1441.39],
  ["TopMetal1", 1559.88, 1641.39],
  ["TopMetal1", 1559.88, 1841.39],
  ["TopMetal1", 1559.88, 2041.39],
  ["TopMetal1", 1635.48, 41.39],
  ["TopMetal1", 1635.48, 241.39],
  ["TopMetal1", 1635.48, 441.39],
  ["TopMetal1", 1635.48, 641.39],
  ["TopMetal1", 1635.48, 841.39],
  ["TopMetal1", 1635.48, 1041.39],
  ["TopMetal1", 1635.48, 1241.39],
  ["TopMetal1", 1635.48, 1441.39],
  ["TopMetal1", 1635.48, 1641.39],
  ["TopMetal1", 1635.48, 1841.39],
  ["TopMetal1", 1635.48, 2041.39],
  ["TopMetal1", 1711.08, 41.39],
  ["TopMetal1", 1711.08, 241.39],
  ["TopMetal1", 1711.08, 441.39],
  ["TopMetal1", 1711.08, 641.39],
  ["TopMetal1", 1711.08, 841.39],
  ["TopMetal1", 1711.08, 1041.39],
  ["TopMetal1", 1711.08, 1241.39],
  ["TopMetal1", 1711.08, 1441.39],
  ["TopMetal1", 1711.08, 1641.39],
  ["TopMetal1", 1711.08, 1841.39],
  ["TopMetal1", 1711.08, 2041.39],
  ["TopMetal1", 1786.68, 41.39],
  ["TopMetal1", 1786.68, 241.39],
  ["TopMetal1", 1786.68, 441.39],
  ["TopMetal1", 1786.68, 641.39],
  ["TopMetal1", 1786.68, 841.39],
  ["TopMetal1", 1786.68, 1041.39],
  ["TopMetal1", 1786.68, 1241.39],
  ["TopMetal1", 1786.68, 1441.39],
  ["TopMetal1", 1786.68, 1641.39],
  ["TopMetal1", 1786.68, 1841.39],
  ["TopMetal1", 1786.68, 2041.39],
  ["TopMetal1", 1862.28, 41.39],
  ["TopMetal1", 1862.28, 241.39],
  ["TopMetal1", 1862.28, 441.39],
  ["TopMetal1", 1862.28, 641.39],
  ["TopMetal1", 1862.28, 841.39],
  ["TopMetal1", 1862.28, 1041.39],
  ["TopMetal1", 1862.28, 1241.39],
  ["TopMetal1", 1862.28, 1441.39],
  ["TopMetal1", 1862.28, 1641.39],
  ["TopMetal1", 1862.28, 1841.39],
  ["TopMetal1", 1862.28, 2041.39],
  ["TopMetal1", 1937.88, 41.39],
  ["TopMetal1", 1937.88, 241.39],
  ["TopMetal1", 1937.88, 441.39],
  ["TopMetal1", 1937.88, 641.39],
  ["TopMetal1", 1937.88, 841.39],
  ["TopMetal1", 1937.88, 1041.39],
  ["TopMetal1", 1937.88, 1241.39],
  ["TopMetal1", 1937.88, 1441.39],
  ["TopMetal1", 1937.88, 1641.39],
  ["TopMetal1", 1937.88, 1841.39],
  ["TopMetal1", 1937.88, 2041.39],
  ["TopMetal1", 2013.48, 41.39],
  ["TopMetal1", 2013.48, 241.39],
  ["TopMetal1", 2013.48, 441.39],
  ["TopMetal1", 2013.48, 641.39],
  ["TopMetal1", 2013.48, 841.39],
  ["TopMetal1", 2013.48, 1041.39],
  ["TopMetal1", 2013.48, 1241.39],
  ["TopMetal1", 2013.48, 1441.39],
  ["TopMetal1", 2013.48, 1641.39],
  ["TopMetal1", 2013.48, 1841.39],
  ["TopMetal1", 2013.48, 2041.39],
  ["TopMetal1", 2089.08, 41.39],
  ["TopMetal1", 2089.08, 241.39],
  ["TopMetal1", 2089.08, 441.39],
  ["TopMetal1", 2089.08, 641.39],
  ["TopMetal1", 2089.08, 841.39],
  ["TopMetal1", 2089.08, 1041.39],
  ["TopMetal1", 2089.08, 1241.39],
  ["TopMetal1", 2089.08, 1441.39],
  ["TopMetal1", 2089.08, 1641.39],
  ["TopMetal1", 2089.08, 1841.39],
  ["TopMetal1", 2089.08, 2041.39],
  ["TopMetal1", 2164.68, 41.39],
  ["TopMetal1", 2164.68, 241.39],
  ["TopMetal1", 2164.68, 441.39],
  ["TopMetal1", 2164.68, 641.39],
  ["TopMetal1", 2164.68, 841.39],
  ["TopMetal1", 2164.68, 1041.39],
  ["TopMetal1", 2164.68, 1241.39],
  ["TopMetal1", 2164.68, 1441.39],
  ["TopMetal1", 2164.68, 1641.39],
  ["TopMetal1", 2164.68, 1841.39],
  ["TopMetal1", 2164.68, 2041.39],
  ["TopMetal1", 2240.28, 41.39],
  ["TopMetal1", 2240.28, 241.39],
  ["TopMetal1", 2240.28, 441.39],
  ["TopMetal1", 2240.28, 641.39],
  ["TopMetal1", 2240.28, 841.39],
  ["TopMetal1", 2240.28, 1041.39],
  ["TopMetal1", 2240.28, 1241.39],
  ["TopMetal1", 2240.28, 1441.39],
  ["TopMetal1", 2240.28, 1641.39],
  ["TopMetal1", 2240.28, 1841.39],
  ["TopMetal1", 2240.28, 2041.39],
  ["TopMetal1", 2315.88, 41.39],
  ["TopMetal1", 2315.88, 241.39],
  ["TopMetal1", 2315.88, 441.39],
  ["TopMetal1", 2315.88, 641.39],
  ["TopMetal1", 2315.88, 841.39],
  ["TopMetal1", 2315.88, 1041.39],
  ["TopMetal1", 2315.88, 1241.39],
  ["TopMetal1", 2315.88, 1441.39],
  ["TopMetal1", 2315.88, 1641.39],
  ["TopMetal1", 2315.88, 1841.39],
  ["TopMetal1", 2315.88, 2041.39],
  ["TopMetal1", 2391.48, 41.39],
  ["TopMetal1", 2391.48, 241.39],
  ["TopMetal1", 2391.48, 441.39],
  ["TopMetal1", 2391.48, 641.39],
  ["TopMetal1", 2391.48, 841.39],
  ["TopMetal1", 2391.48, 1041.39],
  ["TopMetal1", 2391.48, 1241.39],
  ["TopMetal1", 2391.48, 1441.39],
  ["TopMetal1", 2391.48, 1641.39],
  ["TopMetal1", 2391.48, 1841.39],
  ["TopMetal1", 2391.48, 2041.39],
  ["TopMetal1", 2467.08, 41.39],
  ["TopMetal1", 2467.08, 241.39],
  ["TopMetal1", 2467.08, 441.39],
  ["TopMetal1", 2467.08, 641.39],
  ["TopMetal1", 2467.08, 841.39],
  ["TopMetal1", 2467.08, 1041.39],
  ["TopMetal1", 2467.08, 1241.39],
  ["TopMetal1", 2467.08, 1441.39],
  ["TopMetal1", 2467.08, 1641.39],
  ["TopMetal1", 2467.08, 1841.39],
  ["TopMetal1", 2467.08, 2041.39],
  ["TopMetal1", 2542.68, 41.39],
  ["TopMetal1", 2542.68, 241.39],
  ["TopMetal1", 2542.68, 441.39],
  ["TopMetal1", 2542.68, 641.39],
  ["TopMetal1", 2542.68, 841.39],
  ["TopMetal1", 2542.68, 1041.39],
  ["TopMetal1", 2542.68, 1241.39],
  ["TopMetal1", 2542.68, 1441.39],
  ["TopMetal1", 2542.68, 1641.39],
  ["TopMetal1", 2542.68, 1841.39],
  ["TopMetal1", 2542.68, 2041.39],
  ["TopMetal1", 2618.28, 41.39],
  ["TopMetal1", 2618.28, 241.39],
  ["TopMetal1", 2618.28, 441.39],
  ["TopMetal1", 2618.28, 641.39],
  ["TopMetal1", 2618.28, 841.39],
  ["TopMetal1", 2618.28, 1041.39],
  ["TopMetal1", 2618.28, 1241.39],
  ["TopMetal1", 2618.28, 1441.39],
  ["TopMetal1", 2618.28, 1641.39],
  ["TopMetal1", 2618.28, 1841.39],
  ["TopMetal1", 2618.28, 2041.39],
  ["TopMetal1", 2693.88, 41.39],
  ["TopMetal1", 2693.88, 241.39],
  ["TopMetal1", 2693.88, 441.39],
  ["TopMetal1", 2693.88, 641.39],
  ["TopMetal1", 2693.88, 841.39],
  ["TopMetal1", 2693.88, 1041.39],
  ["TopMetal1", 2693.88, 1241.39],
  ["TopMetal1", 2693.88, 1441.39],
  ["TopMetal1", 2693.88, 1641.39],
  ["TopMetal1", 2693.88, 1841.39],
  ["TopMetal1", 2693.88, 2041.39],
  ["TopMetal1", 2769.48, 41.39],
  ["TopMetal1", 2769.48, 241.39],
  ["TopMetal1", 2769.48, 441.39],
  ["TopMetal1", 2769.48, 641.39],
  ["TopMetal1", 2769.48, 841.39],
  ["TopMetal1", 2769.48, 1041.39],
  ["TopMetal1", 2769.48, 1241.39],
  ["TopMetal1", 2769.48, 1441.39],
  ["TopMetal1", 2769.48, 1641.39],
  ["TopMetal1", 2769.48, 1841.39],
  ["TopMetal1", 2769.48, 2041.39],
  ["TopMetal1", 2845.08, 41.39],
  ["TopMetal1", 2845.08, 241.39],
  ["TopMetal1", 2845.08, 441.39],
  ["TopMetal1", 2845.08, 641.39],
  ["TopMetal1", 2845.08, 841.39],
  ["TopMetal1", 2845.08, 1041.39],
  ["TopMetal1", 2845.08, 1241.39],
  ["TopMetal1", 2845.08, 1441.39],
  ["TopMetal1", 2845.08, 1641.39],
  ["TopMetal1", 2845.08, 1841.39],
  ["TopMetal1", 2845.08, 2041.39],
  ["TopMetal1", 2890.40, 641.39],
  ["TopMetal1", 2890.40, 841.39],
  ["TopMetal1", 2890.40, 1041.39],
  ["TopMetal1", 2890.40, 1241.39],
  ["TopMetal1", 2890.40, 1641.39],
]
