# scripts/power_sources.py build/layout/3_place.def --pitch 200
[power]
sources.VDD = [
  ["TopMetal1", 15.32, 231.94],
  ["TopMetal1", 15.32, 631.94],
  ["TopMetal1", 15.32, 831.94],
  ["TopMetal1", 15.32, 1031.94],
  ["TopMetal1", 15.32, 1231.94],
  ["TopMetal1", 15.32, 1431.94],
  ["TopMetal1", 15.32, 1631.94],
  ["TopMetal1", 85.68, 31.94],
  ["TopMetal1", 85.68, 231.94],
  ["TopMetal1", 85.68, 431.94],
  ["TopMetal1", 85.68, 631.94],
  ["TopMetal1", 85.68, 831.94],
  ["TopMetal1", 85.68, 1031.94],
  ["TopMetal1", 85.68, 1231.94],
  ["TopMetal1", 85.68, 1431.94],
  ["TopMetal1", 85.68, 1631.94],
  ["TopMetal1", 85.68, 1831.94],
  ["TopMetal1", 85.68, 2031.94],
  ["TopMetal1", 161.28, 31.94],
  ["TopMetal1", 161.28, 231.94],
  ["TopMetal1", 161.28, 431.94],
  ["TopMetal1", 161.28, 631.94],
  ["TopMetal1", 161.28, 831.94],
  ["TopMetal1", 161.28, 1031.94],
  ["TopMetal1", 161.28, 1231.94],
  ["TopMetal1", 161.28, 1431.94],
  ["TopMetal1", 161.28, 1631.94],
  ["TopMetal1", 161.28, 1831.94],
  ["TopMetal1", 161.28, 2031.94],
  ["TopMetal1", 236.88, 31.94],
  ["TopMetal1", 236.88, 231.94],
  ["TopMetal1", 236.88, 431.94],
  ["TopMetal1", 236.88, 631.94],
  ["TopMetal1", 236.88, 831.94],
  ["TopMetal1", 236.88, 1031.94],
  ["TopMetal1", 236.88, 1231.94],
  ["TopMetal1", 236.88, 1431.94],
  ["TopMetal1", 236.88, 1631.94],
  ["TopMetal1", 236.88, 1831.94],
  ["TopMetal1", 236.88, 2031.94],
  ["TopMetal1", 312.48, 31.94],
  ["TopMetal1", 312.48, 231.94],
  ["TopMetal1", 312.48, 431.94],
  ["TopMetal1", 312.48, 631.94],
  ["TopMetal1", 312.48, 831.94],
  ["TopMetal1", 312.48, 1031.94],
  ["TopMetal1", 312.48, 1231.94],
  ["TopMetal1", 312.48, 1431.94],
  ["TopMetal1", 312.48, 1631.94],
  ["TopMetal1", 312.48, 1831.94],
  ["TopMetal1", 312.48, 2031.94],
  ["TopMetal1", 388.08, 31.94],
  ["TopMetal1", 388.08, 231.94],
  ["TopMetal1", 388.08, 431.94],
  ["TopMetal1", 388.08, 631.94],
  ["TopMetal1", 388.08, 831.94],
  ["TopMetal1", 388.08, 1031.94],
  ["TopMetal1", 388.08, 1231.94],
  ["TopMetal1", 388.08, 1431.94],
  ["TopMetal1", 388.08, 1631.94],
  ["TopMetal1", 388.08, 1831.94],
  ["TopMetal1", 388.08, 2031.94],
  ["TopMetal1", 463.68, 31.94],
  ["TopMetal1", 463.68, 231.94],
  ["TopMetal1", 463.68, 431.94],
  ["TopMetal1", 463.68, 631.94],
  ["TopMetal1", 463.68, 831.94],
  ["TopMetal1", 463.68, 1031.94],
  ["TopMetal1", 463.68, 1231.94],
  ["TopMetal1", 463.68, 1431.94],
  ["TopMetal1", 463.68, 1631.94],
  ["TopMetal1", 463.68, 1831.94],
  ["TopMetal1", 463.68, 2031.94],
  ["TopMetal1", 539.28, 31.94],
  ["TopMetal1", 539.28, 231.94],
  ["TopMetal1", 539.28, 431.94],
  ["TopMetal1", 539.28, 631.94],
  ["TopMetal1", 539.28, 831.94],
  ["TopMetal1", 539.28, 1031.94],
  ["TopMetal1", 539.28, 1231.94],
  ["TopMetal1", 539.28, 1431.94],
  ["TopMetal1", 539.28, 1631.94],
  ["TopMetal1", 539.28, 1831.94],
  ["TopMetal1", 539.28, 2031.94],
  ["TopMetal1", 614.88, 31.94],
  ["TopMetal1", 614.88, 231.94],
  ["TopMetal1", 614.88, 431.94],
  ["TopMetal1", 614.88, 631.94],
  ["TopMetal1", 614.88, 831.94],
  ["TopMetal1", 614.88, 1031.94],
  ["TopMetal1", 614.88, 1231.94],
  ["TopMetal1", 614.88, 1431.94],
  ["TopMetal1", 614.88, 1631.94],
  ["TopMetal1", 614.88, 1831.94],
  ["TopMetal1", 614.88, 2031.94],
  ["TopMetal1", 690.48, 31.94],
  ["TopMetal1", 690.48, 231.94],
  ["TopMetal1", 690.48, 431.94],
  ["TopMetal1", 690.48, 631.94],
  ["TopMetal1", 690.48, 831.94],
  ["TopMetal1", 690.48, 1031.94],
  ["TopMetal1", 690.48, 1231.94],
  ["TopMetal1", 690.48, 1431.94],
  ["TopMetal1", 690.48, 1631.94],
  ["TopMetal1", 690.48, 1831.94],
  ["TopMetal1", 690.48, 2031.94],
  ["TopMetal1", 766.08, 31.94],
  ["TopMetal1", 766.08, 231.94],
  ["TopMetal1", 766.08, 431.94],
  ["TopMetal1", 766.08, 631.94],
  ["TopMetal1", 766.08, 831.94],
  ["TopMetal1", 766.08, 1031.94],
  ["TopMetal1", 766.08, 1231.94],
  ["TopMetal1", 766.08, 1431.94],
  ["TopMetal1", 766.08, 1631.94],
  ["TopMetal1", 766.08, 1831.94],
  ["TopMetal1", 766.08, 2031.94],
  ["TopMetal1", 841.68, 31.94],
  ["TopMetal1", 841.68, 231.94],
  ["TopMetal1", 841.68, 431.94],
  ["TopMetal1", 841.68, 631.94],
  ["TopMetal1", 841.68, 831.94],
  ["TopMetal1", 841.68, 1031.94],
  ["TopMetal1", 841.68, 1231.94],
  ["TopMetal1", 841.68, 1431.94],
  ["TopMetal1", 841.68, 1631.94],
  ["TopMetal1", 841.68, 1831.94],
  ["TopMetal1", 841.68, 2031.94],
  ["TopMetal1", 917.28, 31.94],
  ["TopMetal1", 917.28, 231.94],
  ["TopMetal1", 917.28, 431.94],
  ["TopMetal1", 917.28, 631.94],
  ["TopMetal1", 917.28, 831.94],
  ["TopMetal1", 917.28, 1031.94],
  ["TopMetal1", 917.28, 1231.94],
  ["TopMetal1", 917.28, 1431.94],
  ["TopMetal1", 917.28, 1631.94],
  ["TopMetal1", 917.28, 1831.94],
  ["TopMetal1", 917.28, 2031.94],
  ["TopMetal1", 992.88, 31.94],
  ["TopMetal1", 992.88, 231.94],
  ["TopMetal1", 992.88, 431.94],
  ["TopMetal1", 992.88, 631.94],
  ["TopMetal1", 992.88, 831.94],
  ["TopMetal1", 992.88, 1031.94],
  ["TopMetal1", 992.88, 1231.94],
  ["TopMetal1", 992.88, 1431.94],
  ["TopMetal1", 992.88, 1631.94],
  ["TopMetal1", 992.88, 1831.94],
  ["TopMetal1", 992.88, 2031.94],
  ["TopMetal1", 1068.48, 31.94],
  ["TopMetal1", 1068.48, 231.94],
  ["TopMetal1", 1068.48, 431.94],
  ["TopMetal1", 1068.48, 631.94],
  ["TopMetal1", 1068.48, 831.94],
  ["TopMetal1", 1068.48, 1031.94],
  ["TopMetal1", 1068.48, 1231.94],
  ["TopMetal1", 1068.48, 1431.94],
  ["TopMetal1", 1068.48, 1631.94],
  ["TopMetal1", 1068.48, 1831.94],
  ["TopMetal1", 1068.48, 2031.94],
  ["TopMetal1", 1144.08, 31.94],
  ["TopMetal1", 1144.08, 231.94],
  ["TopMetal1", 1144.08, 431.94],
  ["TopMetal1", 1144.08, 631.94],
  ["TopMetal1", 1144.08, 831.94],
  ["TopMetal1", 1144.08, 1031.94],
  ["TopMetal1", 1144.08, 1231.94],
  ["TopMetal1", 1144.08, 1431.94],
  ["TopMetal1", 1144.08, 1631.94],
  ["TopMetal1", 1144.08, 1831.94],
  ["TopMetal1", 1144.08, 2031.94],
  ["TopMetal1", 1219.68, 31.94],
  ["TopMetal1", 1219.68, 231.94],
  ["TopMetal1", 1219.68, 431.94],
  ["TopMetal1", 1219.68, 631.94],
  ["TopMetal1", 1219.68, 831.94],
  ["TopMetal1", 1219.68, 1031.94],
  ["TopMetal1", 1219.68, 1231.94],
  ["TopMetal1", 1219.68, 1431.94],
  ["TopMetal1", 1219.68, 1631.94],
  ["TopMetal1", 1219.68, 1831.94],
  ["TopMetal1", 1219.68, 2031.94],
  ["TopMetal1", 1295.28, 31.94],
  ["TopMetal1", 1295.28, 231.94],
  ["TopMetal1", 1295.28, 431.94],
  ["TopMetal1", 1295.28, 631.94],
  ["TopMetal1", 1295.28, 831.94],
  ["TopMetal1", 1295.28, 1031.94],
  ["TopMetal1", 1295.28, 1231.94],
  ["TopMetal1", 1295.28, 1431.94],
  ["TopMetal1", 1295.28, 1631.94],
  ["TopMetal1", 1295.28, 1831.94],
  ["TopMetal1", 1295.28, 2031.94],
  ["TopMetal1", 1370.88, 31.94],
  ["TopMetal1", 1370.88, 231.94],
  ["TopMetal1", 1370.88, 431.94],
  ["TopMetal1", 1370.88, 631.94],
  ["TopMetal1", 1370.88, 831.94],
  ["TopMetal1", 1370.88, 1031.94],
  ["TopMetal1", 1370.88, 1231.94],
  ["TopMetal1", 1370.88, 1431.94],
  ["TopMetal1", 1370.88, 1631.94],
  ["TopMetal1", 1370.88, 1831.94],
  ["TopMetal1", 1370.88, 2031.94],
  ["TopMetal1", 1446.48, 31.94],
  ["TopMetal1", 1446.48, 231.94],
  ["TopMetal1", 1446.48, 431.94],
  ["TopMetal1", 1446.48, 631.94],
  ["TopMetal1", 1446.48, 831.94],
  ["TopMetal1", 1446.48, 1031.94],
  ["TopMetal1", 1446.48, 1231.94],
  ["TopMetal1", 1446.48, 1431.94],
  ["TopMetal1", 1446.48, 1631.94],
  ["TopMetal1", 1446.48, 1831.94],
  ["TopMetal1", 1446.48, 2031.94],
  ["TopMetal1", 1522.08, 31.94],
  ["TopMetal1", 1522.08, 231.94],
  ["TopMetal1", 1522.08, 431.94],
  ["TopMetal1", 1522.08, 631.94],
  ["TopMetal1", 1522.08, 831.94],
  ["TopMetal1", 1522.08, 1031.94],
  ["TopMetal1", 1522.08, 1231.94],
  ["TopMetal1", 1522.08, 1431.94],
  ["TopMetal1", 1522.08, 1631.94],
  ["TopMetal1", 1522.08, 1831.94],
  ["TopMetal1", 1522.08, 2031.94],
  ["TopMetal1", 1597.68, 31.94],
  ["TopMetal1", 1597.68, 231.94],
  ["TopMetal1", 1597.68, 431.94],
  ["TopMetal1", 1597.68, 631.94],
  ["TopMetal1", 1597.68, 831.94],
  ["TopMetal1", 1597.68, 1031.94],
  ["TopMetal1", 1597.68, 1231.94],
  ["TopMetal1", 1597.68, 1431.94],
  ["TopMetal1", 1597.68, 1631.94],
  ["TopMetal1", 1597.68, 1831.94],
  ["TopMetal1", 1597.68, 2031.94],
  ["TopMetal1", 1673.28, 31.94],
  ["TopMetal1", 1673.28, 231.94],
  ["TopMetal1", 1673.28, 431.94],
  ["TopMetal1", 1673.28, 631.94],
  ["TopMetal1", 1673.28, 831.94],
  ["TopMetal1", 1673.28, 1031.94],
  ["TopMetal1", 1673.28, 1231.94],
  ["TopMetal1", 1673.28, 1431.94],
  ["TopMetal1", 1673.28, 1631.94],
  ["TopMetal1", 1673.28, 1831.94],
  ["TopMetal1", 1673.28, 2031.94],
  ["TopMetal1", 1748.88, 31.94],
  ["TopMetal1", 1748.88, 231.94],
  ["TopMetal1", 1748.88, 431.94],
  ["TopMetal1", 1748.88, 631.94],
  ["TopMetal1", 1748.88, 831.94],
  ["TopMetal1", 1748.88, 1031.94],
  ["TopMetal1", 1748.88, 1231.94],
  ["TopMetal1", 1748.88, 1431.94],
  ["TopMetal1", 1748.88, 1631.94],
  ["TopMetal1", 1748.88, 1831.94],
  ["TopMetal1", 1748.88, 2031.94],
  ["TopMetal1", 1824.48, 31.94],
  ["TopMetal1", 1824.48, 231.94],
  ["TopMetal1", 1824.48, 431.94],
  ["TopMetal1", 1824.48, 631.94],
  ["TopMetal1", 1824.48, 831.94],
  ["TopMetal1", 1824.48, 1031.94],
  ["TopMetal1", 1824.48, 1231.94],
  ["TopMetal1", 1824.48, 1431.94],
  ["TopMetal1", 1824.48, 1631.94],
  ["TopMetal1", 1824.48, 1831.94],
  ["TopMetal1", 1824.48, 2031.94],
  ["TopMetal1", 1900.08, 31.94],
  ["TopMetal1", 1900.08, 231.94],
  ["TopMetal1", 1900.08, 431.94],
  ["TopMetal1", 1900.08, 631.94],
  ["TopMetal1", 1900.08, 831.94],
  ["TopMetal1", 1900.08, 1031.94],
  ["TopMetal1", 1900.08, 1231.94],
  ["TopMetal1", 1900.08, 1431.94],
  ["TopMetal1", 1900.08, 1631.94],
  ["TopMetal1", 1900.08, 1831.94],
  ["TopMetal1", 1900.08, 2031.94],
  ["TopMetal1", 1975.68, 31.94],
  ["TopMetal1", 1975.68, 231.94],
  ["TopMetal1", 1975.68, 431.94],
  ["TopMetal1", 1975.68, 631.94],
  ["TopMetal1", 1975.68, 831.94],
  ["TopMetal1", 1975.68, 1031.94],
  ["TopMetal1", 1975.68, 1231.94],
  ["TopMetal1", 1975.68, 1431.94],
  ["TopMetal1", 1975.68, 1631.94],
  ["TopMetal1", 1975.68, 1831.94],
  ["TopMetal1", 1975.68, 2031.94],
  ["TopMetal1", 2051.28, 31.94],
  ["TopMetal1", 2051.28, 231.94],
  ["TopMetal1", 2051.28, 431.94],
  ["TopMetal1", 2051.28, 631.94],
  ["TopMetal1", 2051.28, 831.94],
  ["TopMetal1", 2051.28, 1031.94],
  ["TopMetal1", 2051.28, 1231.94],
  ["TopMetal1", 2051.28, 1431.94],
  ["TopMetal1", 2051.28, 1631.94],
  ["TopMetal1", 2051.28, 1831.94],
  ["TopMetal1", 2051.28, 2031.94],
  ["TopMetal1", 2126.88, 31.94],
  ["TopMetal1", 2126.88, 231.94],
  ["TopMetal1", 2126.88, 431.94],
  ["TopMetal1", 2126.88, 631.94],
  ["TopMetal1", 2126.88, 831.94],
  ["TopMetal1", 2126.88, 1031.94],
  ["TopMetal1", 2126.88, 1231.94],
  ["TopMetal1", 2126.88, 1431.94],
  ["TopMetal1", 2126.88, 1631.94],
  ["TopMetal1", 2126.88, 1831.94],
  ["TopMetal1", 2126.88, 2031.94],
  ["TopMetal1", 2202.48, 31.94],
  ["TopMetal1", 2202.48, 231.94],
  ["TopMetal1", 2202.48, 431.94],
  ["TopMetal1", 2202.48, 631.94],
  ["TopMetal1", 2202.48, 831.94],
  ["TopMetal1", 2202.48, 1031.94],
  ["TopMetal1", 2202.48, 1231.94],
  ["TopMetal1", 2202.48, 1431.94],
  ["TopMetal1", 2202.48, 1631.94],
  ["TopMetal1", 2202.48, 1831.94],
  ["TopMetal1", 2202.48, 2031.94],
  ["TopMetal1", 2278.08, 31.94],
  ["TopMetal1", 2278.08, 231.94],
  ["TopMetal1", 2278.08, 431.94],
  ["TopMetal1", 2278.08, 631.94],
  ["TopMetal1", 2278.08, 831.94],
  ["TopMetal1", 2278.08, 1031.94],
  ["TopMetal1", 2278.08, 1231.94],
  ["TopMetal1", 2278.08, 1431.94],
  ["TopMetal1", 2278.08, 1631.94],
  ["TopMetal1", 2278.08, 1831.94],
  ["TopMetal1", 2278.08, 2031.94],
  ["TopMetal1", 2353.68, 31.94],
  ["TopMetal1", 2353.68, 231.94],
  ["TopMetal1", 2353.68, 431.94],
  ["TopMetal1", 2353.68, 631.94],
  ["TopMetal1", 2353.68, 831.94],
  ["TopMetal1", 2353.68, 1031.94],
  ["TopMetal1", 2353.68, 1231.94],
  ["TopMetal1", 2353.68, 1431.94],
  ["TopMetal1", 2353.68, 1631.94],
  ["TopMetal1", 2353.68, 1831.94],
  ["TopMetal1", 2353.68, 2031.94],
  ["TopMetal1", 2429.28, 31.94],
  ["TopMetal1", 2429.28, 231.94],
  ["TopMetal1", 2429.28, 431.94],
  ["TopMetal1", 2429.28, 631.94],
  ["TopMetal1", 2429.28, 831.94],
  ["TopMetal1", 2429.28, 1031.94],
  ["TopMetal1", 2429.28, 1231.94],
  ["TopMetal1", 2429.28, 1431.94],
  ["TopMetal1", 2429.28, 1631.94],
  ["TopMetal1", 2429.28, 1831.94],
  ["TopMetal1", 2429.28, 2031.94],
  ["TopMetal1", 2504.88, 31.94],
  ["TopMetal1", 2504.88, 231.94],
  ["TopMetal1", 2504.88, 431.94],
  ["TopMetal1", 2504.88, 631.94],
  ["TopMetal1", 2504.88, 831.94],
  ["TopMetal1", 2504.88, 1031.94],
  ["TopMetal1", 2504.88, 1231.94],
  ["TopMetal1", 2504.88, 1431.94],
  ["TopMetal1", 2504.88, 1631.94],
  ["TopMetal1", 2504.88, 1831.94],
  ["TopMetal1", 2504.88, 2031.94],
  ["TopMetal1", 2580.48, 31.94],
  ["TopMetal1", 2580.48, 231.94],
  ["TopMetal1", 2580.48, 431.94],
  ["TopMetal1", 2580.48, 631.94],
  ["TopMetal1", 2580.48, 831.94],
  ["TopMetal1", 2580.48, 1031.94],
  ["TopMetal1", 2580.48, 1231.94],
  ["TopMetal1", 2580.48, 1431.94],
  ["TopMetal1", 2580.48, 1631.94],
  ["TopMetal1", 2580.48, 1831.94],
  ["TopMetal1", 2580.48, 2031.94],
  ["TopMetal1", 2656.08, 31.94],
  ["TopMetal1", 2656.08, 231.94],
  ["TopMetal1", 2656.08, 431.94],
  ["TopMetal1", 2656.08, 631.94],
  ["TopMetal1", 2656.08, 831.94],
  ["TopMetal1", 2656.08, 1031.94],
  ["TopMetal1", 2656.08, 1231.94],
  ["TopMetal1", 2656.08, 1431.94],
  ["TopMetal1", 2656.08, 1631.94],
  ["TopMetal1", 2656.08, 1831.94],
  ["TopMetal1", 2656.08, 2031.94],
  ["TopMetal1", 2731.68, 31.94],
  ["TopMetal1", 2731.68, 231.94],
  ["TopMetal1", 2731.68, 431.94],
  ["TopMetal1", 2731.68, 631.94],
  ["TopMetal1", 2731.68, 831.94],
  ["TopMetal1", 2731.68, 1031.94],
  ["TopMetal1", 2731.68, 1231.94],
  ["TopMetal1", 2731.68, 1431.94],
  ["TopMetal1", 2731.68, 1631.94],
  ["TopMetal1", 2731.68, 1831.94],
  ["TopMetal1", 2731.68, 2031.94],
  ["TopMetal1", 2807.28, 31.94],
  ["TopMetal1", 2807.28, 231.94],
  ["TopMetal1", 2807.28, 431.94],
  ["TopMetal1", 2807.28, 631.94],
  ["TopMetal1", 2807.28, 831.94],
  ["TopMetal1", 2807.28, 1031.94],
  ["TopMetal1", 2807.28, 1231.94],
  ["TopMetal1", 2807.28, 1431.94],
  ["TopMetal1", 2807.28, 1631.94],
  ["TopMetal1", 2807.28, 1831.94],
  ["TopMetal1", 2807.28, 2031.94],
  ["TopMetal1", 2856.20, 631.94],
  ["TopMetal1", 2856.20, 831.94],
  ["TopMetal1", 2856.20, 1031.94],
  ["TopMetal1", 2856.20, 1231.94],
  ["TopMetal1", 2856.20, 1431.94],
  ["TopMetal1", 2856.20, 1631.94],
]
sources.VSS = [
  ["TopMetal1", 19.88, 231.94],
  ["TopMetal1", 19.88, 631.94],
  ["TopMetal1", 19.88, 831.94],
  ["TopMetal1", 19.88, 1031.94],
  ["TopMetal1", 19.88, 1231.94],
  ["TopMetal1", 19.88, 1431.94],
  ["TopMetal1", 19.88, 1631.94],
  ["TopMetal1", 47.88, 31.94],
  ["TopMetal1", 47.88, 231.94],
  ["TopMetal1", 47.88, 431.94],
  ["TopMetal1", 47.88, 631.94],
  ["TopMetal1", 47.88, 831.94],
  ["TopMetal1", 47.88, 1031.94],
  ["TopMetal1", 47.88, 1231.94],
  ["TopMetal1", 47.88, 1431.94],
  ["TopMetal1", 47.88, 1631.94],
  ["TopMetal1", 47.88, 1831.94],
  ["TopMetal1", 47.88, 2031.94],
  ["TopMetal1", 123.48, 31.94],
  ["TopMetal1", 123.48, 231.94],
  ["TopMetal1", 123.48, 431.94],
  ["TopMetal1", 123.48, 631.94],
  ["TopMetal1", 123.48, 831.94],
  ["TopMetal1", 123.48, 1031.94],
  ["TopMetal1", 123.48, 1231.94],
  ["TopMetal1", 123.48, 1431.94],
  ["TopMetal1", 123.48, 1631.94],
  ["TopMetal1", 123.48, 1831.94],
  ["TopMetal1", 123.48, 2031.94],
  ["TopMetal1", 199.08, 31.94],
  ["TopMetal1", 199.08, 231.94],
  ["TopMetal1", 199.08, 431.94],
  ["TopMetal1", 199.08, 631.94],
  ["TopMetal1", 199.08, 831.94],
  ["TopMetal1", 199.08, 1031.94],
  ["TopMetal1", 199.08, 1231.94],
  ["TopMetal1", 199.08, 1431.94],
  ["TopMetal1", 199.08, 1631.94],
  ["TopMetal1", 199.08, 1831.94],
  ["TopMetal1", 199.08, 2031.94],
  ["TopMetal1", 274.68, 31.94],
  ["TopMetal1", 274.68, 231.94],
  ["TopMetal1", 274.68, 431.94],
  ["TopMetal1", 274.68, 631.94],
  ["TopMetal1", 274.68, 831.94],
  ["TopMetal1", 274.68, 1031.94],
  ["TopMetal1", 274.68, 1231.94],
  ["TopMetal1", 274.68, 1431.94],
  ["TopMetal1", 274.68, 1631.94],
  ["TopMetal1", 274.68, 1831.94],
  ["TopMetal1", 274.68, 2031.94],
  ["TopMetal1", 350.28, 31.94],
  ["TopMetal1", 350.28, 231.94],
  ["TopMetal1", 350.28, 431.94],
  ["TopMetal1", 350.28, 631.94],
  ["TopMetal1", 350.28, 831.94],
  ["TopMetal1", 350.28, 1031.94],
  ["TopMetal1", 350.28, 1231.94],
  ["TopMetal1", 350.28, 1431.94],
  ["TopMetal1", 350.28, 1631.94],
  ["TopMetal1", 350.28, 1831.94],
  ["TopMetal1", 350.28, 2031.94],
  ["TopMetal1", 425.88, 31.94],
  ["TopMetal1", 425.88, 231.94],
  ["TopMetal1", 425.88, 431.94],
  ["TopMetal1", 425.88, 631.94],
  ["TopMetal1", 425.88, 831.94],
  ["TopMetal1", 425.88, 1031.94],
  ["TopMetal1", 425.88, 1231.94],
  ["TopMetal1", 425.88, 1431.94],
  ["TopMetal1", 425.88, 1631.94],
  ["TopMetal1", 425.88, 1831.94],
  ["TopMetal1", 425.88, 2031.94],
  ["TopMetal1", 501.48, 31.94],
  ["TopMetal1", 501.48, 231.94],
  ["TopMetal1", 501.48, 431.94],
  ["TopMetal1", 501.48, 631.94],
  ["TopMetal1", 501.48, 831.94],
  ["TopMetal1", 501.48, 1031.94],
  ["TopMetal1", 501.48, 1231.94],
  ["TopMetal1", 501.48, 1431.94],
  ["TopMetal1", 501.48, 1631.94],
  ["TopMetal1", 501.48, 1831.94],
  ["TopMetal1", 501.48, 2031.94],
  ["TopMetal1", 577.08, 31.94],
  ["TopMetal1", 577.08, 231.94],
  ["TopMetal1", 577.08, 431.94],
  ["TopMetal1", 577.08, 631.94],
  ["TopMetal1", 577.08, 831.94],
  ["TopMetal1", 577.08, 1031.94],
  ["TopMetal1", 577.08, 1231.94],
  ["TopMetal1", 577.08, 1431.94],
  ["TopMetal1", 577.08, 1631.94],
  ["TopMetal1", 577.08, 1831.94],
  ["TopMetal1", 577.08, 2031.94],
  ["TopMetal1", 652.68, 31.94],
  ["TopMetal1", 652.68, 231.94],
  ["TopMetal1", 652.68, 431.94],
  ["TopMetal1", 652.68, 631.94],
  ["TopMetal1", 652.68, 831.94],
  ["TopMetal1", 652.68, 1031.94],
  ["TopMetal1", 652.68, 1231.94],
  ["TopMetal1", 652.68, 1431.94],
  ["TopMetal1", 652.68, 1631.94],
  ["TopMetal1", 652.68, 1831.94],
  ["TopMetal1", 652.68, 2031.94],
  ["TopMetal1", 728.28, 31.94],
  ["TopMetal1", 728.28, 231.94],
  ["TopMetal1", 728.28, 431.94],
  ["TopMetal1", 728.28, 631.94],
  ["TopMetal1", 728.28, 831.94],
  ["TopMetal1", 728.28, 1031.94],
  ["TopMetal1", 728.28, 1231.94],
  ["TopMetal1", 728.28, 1431.94],
  ["TopMetal1", 728.28, 1631.94],
  ["TopMetal1", 728.28, 1831.94],
  ["TopMetal1", 728.28, 2031.94],
  ["TopMetal1", 803.88, 31.94],
  ["TopMetal1", 803.88, 231.94],
  ["TopMetal1", 803.88, 431.94],
  ["TopMetal1", 803.88, 631.94],
  ["TopMetal1", 803.88, 831.94],
  ["TopMetal1", 803.88, 1031.94],
  ["TopMetal1", 803.88, 1231.94],
  ["TopMetal1", 803.88, 1431.94],
  ["TopMetal1", 803.88, 1631.94],
  ["TopMetal1", 803.88, 1831.94],
  ["TopMetal1", 803.88, 2031.94],
  ["TopMetal1", 879.48, 31.94],
  ["TopMetal1", 879.48, 231.94],
  ["TopMetal1", 879.48, 431.94],
  ["TopMetal1", 879.48, 631.94],
  ["TopMetal1", 879.48, 831.94],
  ["TopMetal1", 879.48, 1031.94],
  ["TopMetal1", 879.48, 1231.94],
  ["TopMetal1", 879.48, 1431.94],
  ["TopMetal1", 879.48, 1631.94],
  ["TopMetal1", 879.48, 1831.94],
  ["TopMetal1", 879.48, 2031.94],
  ["TopMetal1", 955.08, 31.94],
  ["TopMetal1", 955.08, 231.94],
  ["TopMetal1", 955.08, 431.94],
  ["TopMetal1", 955.08, 631.94],
  ["TopMetal1", 955.08, 831.94],
  ["TopMetal1", 955.08, 1031.94],
  ["TopMetal1", 955.08, 1231.94],
  ["TopMetal1", 955.08, 1431.94],
  ["TopMetal1", 955.08, 1631.94],
  ["TopMetal1", 955.08, 1831.94],
  ["TopMetal1", 955.08, 2031.94],
  ["TopMetal1", 1030.68, 31.94],
  ["TopMetal1", 1030.68, 231.94],
  ["TopMetal1", 1030.68, 431.94],
  ["TopMetal1", 1030.68, 631.94],
  ["TopMetal1", 1030.68, 831.94],
  ["TopMetal1", 1030.68, 1031.94],
  ["TopMetal1", 1030.68, 1231.94],
  ["TopMetal1", 1030.68, 1431.94],
  ["TopMetal1", 1030.68, 1631.94],
  ["TopMetal1", 1030.68, 1831.94],
  ["TopMetal1", 1030.68, 2031.94],
  ["TopMetal1", 1106.28, 31.94],
  ["TopMetal1", 1106.28, 231.94],
  ["TopMetal1", 1106.28, 431.94],
  ["TopMetal1", 1106.28, 631.94],
  ["TopMetal1", 1106.28, 831.94],
  ["TopMetal1", 1106.28, 1031.94],
  ["TopMetal1", 1106.28, 1231.94],
  ["TopMetal1", 1106.28, 1431.94],
  ["TopMetal1", 1106.28, 1631.94],
  ["TopMetal1", 1106.28, 1831.94],
  ["TopMetal1", 1106.28, 2031.94],
  ["TopMetal1", 1181.88, 31.94],
  ["TopMetal1", 1181.88, 231.94],
  ["TopMetal1", 1181.88, 431.94],
  ["TopMetal1", 1181.88, 631.94],
  ["TopMetal1", 1181.88, 831.94],
  ["TopMetal1", 1181.88, 1031.94],
  ["TopMetal1", 1181.88, 1231.94],
  ["TopMetal1", 1181.88, 1431.94],
  ["TopMetal1", 1181.88, 1631.94],
  ["TopMetal1", 1181.88, 1831.94],
  ["TopMetal1", 1181.88, 2031.94],
  ["TopMetal1", 1257.48, 31.94],
  ["TopMetal1", 1257.48, 231.94],
  ["TopMetal1", 1257.48, 431.94],
  ["TopMetal1", 1257.48, 631.94],
  ["TopMetal1", 1257.48, 831.94],
  ["TopMetal1", 1257.48, 1031.94],
  ["TopMetal1", 1257.48, 1231.94],
  ["TopMetal1", 1257.48, 1431.94],
  ["TopMetal1", 1257.48, 1631.94],
  ["TopMetal1", 1257.48, 1831.94],
  ["TopMetal1", 1257.48, 2031.94],
  ["TopMetal1", 1333.08, 31.94],
  ["TopMetal1", 1333.08, 231.94],
  ["TopMetal1", 1333.08, 431.94],
  ["TopMetal1", 1333.08, 631.94],
  ["TopMetal1", 1333.08, 831.94],
  ["TopMetal1", 1333.08, 1031.94],
  ["TopMetal1", 1333.08, 1231.94],
  ["TopMetal1", 1333.08, 1431.94],
  ["TopMetal1", 1333.08, 1631.94],
  ["TopMetal1", 1333.08, 1831.94],
  ["TopMetal1", 1333.08, 2031.94],
  ["TopMetal1", 1408.68, 31.94],
  ["TopMetal1", 1408.68, 231.94],
  ["TopMetal1", 1408.68, 431.94],
  ["TopMetal1", 1408.68, 631.94],
  ["TopMetal1", 1408.68, 831.94],
  ["TopMetal1", 1408.68, 1031.94],
  ["TopMetal1", 1408.68, 1231.94],
  ["TopMetal1", 1408.68, 1431.94],
  ["TopMetal1", 1408.68, 1631.94],
  ["TopMetal1", 1408.68, 1831.94],
  ["TopMetal1", 1408.68, 2031.94],
  ["TopMetal1", 1484.28, 31.94],
  ["TopMetal1", 1484.28, 231.94],
  ["TopMetal1", 1484.28, 431.94],
  ["TopMetal1", 1484.28, 631.94],
  ["TopMetal1", 1484.28, 831.94],
  ["TopMetal1", 1484.28, 1031.94],
  ["TopMetal1", 1484.28, 1231.94],
  ["TopMetal1", 1484.28, 1431.94],
  ["TopMetal1", 1484.28, 1631.94],
  ["TopMetal1", 1484.28, 1831.94],
  ["TopMetal1", 1484.28, 2031.94],
  ["TopMetal1", 1559.88, 31.94],
  ["TopMetal1", 1559.88, 231.94],
  ["TopMetal1", 1559.88, 431.94],
  ["TopMetal1", 1559.88, 631.94],
  ["TopMetal1", 1559.88, 831.94],
  ["TopMetal1", 1559.88, 1031.94],
  ["TopMetal1", 1559.88, 1231.94],
  ["TopMetal1", 1559.88, 1431.94],
  ["TopMetal1", 1559.88, 1631.94],
  ["TopMetal1", 1559.88, 1831.94],
  ["TopMetal1", 1559.88, 2031.94],
  ["TopMetal1", 1635.48, 31.94],
  ["TopMetal1", 1635.48, 231.94],
  ["TopMetal1", 1635.48, 431.94],
  ["TopMetal1", 1635.48, 631.94],
  ["TopMetal1", 1635.48, 831.94],
  ["TopMetal1", 1635.48, 1031.94],
  ["TopMetal1", 1635.48, 1231.94],
  ["TopMetal1", 1635.48, 1431.94],
  ["TopMetal1", 1635.48, 1631.94],
  ["TopMetal1", 1635.48, 1831.94],
  ["TopMetal1", 1635.48, 2031.94],
  ["TopMetal1", 1711.08, 31.94],
  ["TopMetal1", 1711.08, 231.94],
  ["TopMetal1", 1711.08, 431.94],
  ["TopMetal1", 1711.08, 631.94],
  ["TopMetal1", 1711.08, 831.94],
  ["TopMetal1", 1711.08, 1031.94],
  ["TopMetal1", 1711.08, 1231.94],
  ["TopMetal1", 1711.08, 1431.94],
  ["TopMetal1", 1711.08, 1631.94],
  ["TopMetal1", 1711.08, 1831.94],
  ["TopMetal1", 1711.08, 2031.94],
  ["TopMetal1", 1786.68, 31.94],
  ["TopMetal1", 1786.68, 231.94],
  ["TopMetal1", 1786.68, 431.94],
  ["TopMetal1", 1786.68, 631.94],
  ["TopMetal1", 1786.68, 831.94],
  ["TopMetal1", 1786.68, 1031.94],
  ["TopMetal1", 1786.68, 1231.94],
  ["TopMetal1", 1786.68, 1431.94],
  ["TopMetal1", 1786.68, 1631.94],
  ["TopMetal1", 1786.68, 1831.94],
  ["TopMetal1", 1786.68, 2031.94],
  ["TopMetal1", 1862.28, 31.94],
  ["TopMetal1", 1862.28, 231.94],
  ["TopMetal1", 1862.28, 431.94],
  ["TopMetal1", 1862.28, 631.94],
  ["TopMetal1", 1862.28, 831.94],
  ["TopMetal1", 1862.28, 1031.94],
  ["TopMetal1", 1862.28, 1231.94],
  ["TopMetal1", 1862.28, 1431.94],
  ["TopMetal1", 1862.28, 1631.94],
  ["TopMetal1", 1862.28, 1831.94],
  ["TopMetal1", 1862.28, 2031.94],
  ["TopMetal1", 1937.88, 31.94],
  ["TopMetal1", 1937.88, 231.94],
  ["TopMetal1", 1937.88, 431.94],
  ["TopMetal1", 1937.88, 631.94],
  ["TopMetal1", 1937.88, 831.94],
  ["TopMetal1", 1937.88, 1031.94],
  ["TopMetal1", 1937.88, 1231.94],
  ["TopMetal1", 1937.88, 1431.94],
  ["TopMetal1", 1937.88, 1631.94],
  ["TopMetal1", 1937.88, 1831.94],
  ["TopMetal1", 1937.88, 2031.94],
  ["TopMetal1", 2013.48, 31.94],
  ["TopMetal1", 2013.48, 231.94],
  ["TopMetal1", 2013.48, 431.94],
  ["TopMetal1", 2013.48, 631.94],
  ["TopMetal1", 2013.48, 831.94],
  ["TopMetal1", 2013.48, 1031.94],
  ["TopMetal1", 2013.48, 1231.94],
  ["TopMetal1", 2013.48, 1431.94],
  ["TopMetal1", 2013.48, 1631.94],
  ["TopMetal1", 2013.48, 1831.94],
  ["TopMetal1", 2013.48, 2031.94],
  ["TopMetal1", 2089.08, 31.94],
  ["TopMetal1", 2089.08, 231.94],
  ["TopMetal1", 2089.08, 431.94],
  ["TopMetal1", 2089.08, 631.94],
  ["TopMetal1", 2089.08, 831.94],
  ["TopMetal1", 2089.08, 1031.94],
  ["TopMetal1", 2089.08, 1231.94],
  ["TopMetal1", 2089.08, 1431.94],
  ["TopMetal1", 2089.08, 1631.94],
  ["TopMetal1", 2089.08, 1831.94],
  ["TopMetal1", 2089.08, 2031.94],
  ["TopMetal1", 2164.68, 31.94],
  ["TopMetal1", 2164.68, 231.94],
  ["TopMetal1", 2164.68, 431.94],
  ["TopMetal1", 2164.68, 631.94],
  ["TopMetal1", 2164.68, 831.94],
  ["TopMetal1", 2164.68, 1031.94],
  ["TopMetal1", 2164.68, 1231.94],
  ["TopMetal1", 2164.68, 1431.94],
  ["TopMetal1", 2164.68, 1631.94],
  ["TopMetal1", 2164.68, 1831.94],
  ["TopMetal1", 2164.68, 2031.94],
  ["TopMetal1", 2240.28, 31.94],
  ["TopMetal1", 2240.28, 231.94],
  ["TopMetal1", 2240.28, 431.94],
  ["TopMetal1", 2240.28, 631.94],
  ["TopMetal1", 2240.28, 831.94],
  ["TopMetal1", 2240.28, 1031.94],
  ["TopMetal1", 2240.28, 1231.94],
  ["TopMetal1", 2240.28, 1431.94],
  ["TopMetal1", 2240.28, 1631.94],
  ["TopMetal1", 2240.28, 1831.94],
  ["TopMetal1", 2240.28, 2031.94],
  ["TopMetal1", 2315.88, 31.94],
  ["TopMetal1", 2315.88, 231.94],
  ["TopMetal1", 2315.88, 431.94],
  ["TopMetal1", 2315.88, 631.94],
  ["TopMetal1", 2315.88, 831.94],
  ["TopMetal1", 2315.88, 1031.94],
  ["TopMetal1", 2315.88, 1231.94],
  ["TopMetal1", 2315.88, 1431.94],
  ["TopMetal1", 2315.88, 1631.94],
  ["TopMetal1", 2315.88, 1831.94],
  ["TopMetal1", 2315.88, 2031.94],
  ["TopMetal1", 2391.48, 31.94],
  ["TopMetal1", 2391.48, 231.94],
  ["TopMetal1", 2391.48, 431.94],
  ["TopMetal1", 2391.48, 631.94],
  ["TopMetal1", 2391.48, 831.94],
  ["TopMetal1", 2391.48, 1031.94],
  ["TopMetal1", 2391.48, 1231.94],
  ["TopMetal1", 2391.48, 1431.94],
  ["TopMetal1", 2391.48, 1631.94],
  ["TopMetal1", 2391.48, 1831.94],
  ["TopMetal1", 2391.48, 2031.94],
  ["TopMetal1", 2467.08, 31.94],
  ["TopMetal1", 2467.08, 231.94],
  ["TopMetal1", 2467.08, 431.94],
  ["TopMetal1", 2467.08, 631.94],
  ["TopMetal1", 2467.08, 831.94],
  ["TopMetal1", 2467.08, 1031.94],
  ["TopMetal1", 2467.08, 1231.94],
  ["TopMetal1", 2467.08, 1431.94],
  ["TopMetal1", 2467.08, 1631.94],
  ["TopMetal1", 2467.08, 1831.94],
  ["TopMetal1", 2467.08, 2031.94],
  ["TopMetal1", 2542.68, 31.94],
  ["TopMetal1", 2542.68, 231.94],
  ["TopMetal1", 2542.68, 431.94],
  ["TopMetal1", 2542.68, 631.94],
  ["TopMetal1", 2542.68, 831.94],
  ["TopMetal1", 2542.68, 1031.94],
  ["TopMetal1", 2542.68, 1231.94],
  ["TopMetal1", 2542.68, 1431.94],
  ["TopMetal1", 2542.68, 1631.94],
  ["TopMetal1", 2542.68, 1831.94],
  ["TopMetal1", 2542.68, 2031.94],
  ["TopMetal1", 2618.28, 31.94],
  ["TopMetal1", 2618.28, 231.94],
  ["TopMetal1", 2618.28, 431.94],
  ["TopMetal1", 2618.28, 631.94],
  ["TopMetal1", 2618.28, 831.94],
  ["TopMetal1", 2618.28, 1031.94],
  ["TopMetal1", 2618.28, 1231.94],
  ["TopMetal1", 2618.28, 1431.94],
  ["TopMetal1", 2618.28, 1631.94],
  ["TopMetal1", 2618.28, 1831.94],
  ["TopMetal1", 2618.28, 2031.94],
  ["TopMetal1", 2693.88, 31.94],
  ["TopMetal1", 2693.88, 231.94],
  ["TopMetal1", 2693.88, 431.94],
  ["TopMetal1", 2693.88, 631.94],
  ["TopMetal1", 2693.88, 831.94],
  ["TopMetal1", 2693.88, 1031.94],
  ["TopMetal1", 2693.88, 1231.94],
  ["TopMetal1", 2693.88, 1431.94],
  ["TopMetal1", 2693.88, 1631.94],
  ["TopMetal1", 2693.88, 1831.94],
  ["TopMetal1", 2693.88, 2031.94],
  ["TopMetal1", 2769.48, 31.94],
  ["TopMetal1", 2769.48, 231.94],
  ["TopMetal1", 2769.48, 431.94],
  ["TopMetal1", 2769.48, 631.94],
  ["TopMetal1", 2769.48, 831.94],
  ["TopMetal1", 2769.48, 1031.94],
  ["TopMetal1", 2769.48, 1231.94],
  ["TopMetal1", 2769.48, 1431.94],
  ["TopMetal1", 2769.48, 1631.94],
  ["TopMetal1", 2769.48, 1831.94],
  ["TopMetal1", 2769.48, 2031.94],
  ["TopMetal1", 2845.08, 31.94],
  ["TopMetal1", 2845.08, 231.94],
  ["TopMetal1", 2845.08, 431.94],
  ["TopMetal1", 2845.08, 631.94],
  ["TopMetal1", 2845.08, 831.94],
  ["TopMetal1", 2845.08, 1031.94],
  ["TopMetal1", 2845.08, 1231.94],
  ["TopMetal1", 2845.08, 1431.94],
  ["TopMetal1", 2845.08, 1631.94],
  ["TopMetal1", 2845.08, 1831.94],
  ["TopMetal1", 2845.08, 2031.94],
  ["TopMetal1", 2860.76, 631.94],
  ["TopMetal1", 2860.76, 831.94],
  ["TopMetal1", 2860.76, 1031.94],
  ["TopMetal1", 2860.76, 1231.94],
  ["TopMetal1", 2860.76, 1431.94],
  ["TopMetal1", 2860.76, 1631.94],
]
