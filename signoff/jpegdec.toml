include = "signoff/jpegdec.limits.toml"
design = "design.json"
patience = 4

# A layout built in another folder is judged with -D build=FOLDER.
[vars]
build = "build/jpegdec"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/jpegdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jpegdec_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; func holds scan_en and test_mode at 0"

# POWER GOAL
# Workload power at the typical corner, 20% under the 150.4 mW of release 1.0 (028c89c).
[[goal]]
figure = "power_mw"
max = 120.0

# POWER
[power]
workload = "test=workload"
# The SoC's TopMetal2 grid lands on the TopMetal1 straps where its straps cross them, each net's every
# 151.2 um. Written by scripts/power_sources.tcl (make power-sources) from the floorplan database, and
# written again whenever the outline changes.
sources.VDD = [
  ["TopMetal1", 2556.28, 37.80], ["TopMetal1", 2556.28, 189.00], ["TopMetal1", 2556.28, 340.20], ["TopMetal1", 2556.28, 491.40],
  ["TopMetal1", 2556.28, 642.60], ["TopMetal1", 2556.28, 793.80], ["TopMetal1", 2556.28, 945.00], ["TopMetal1", 2556.28, 1096.20],
  ["TopMetal1", 2556.28, 1247.40], ["TopMetal1", 2556.28, 1398.60], ["TopMetal1", 2556.28, 1549.80], ["TopMetal1", 2556.28, 1701.00],
  ["TopMetal1", 2480.68, 37.80], ["TopMetal1", 2480.68, 189.00], ["TopMetal1", 2480.68, 340.20], ["TopMetal1", 2480.68, 491.40],
  ["TopMetal1", 2480.68, 642.60], ["TopMetal1", 2480.68, 793.80], ["TopMetal1", 2480.68, 945.00], ["TopMetal1", 2480.68, 1096.20],
  ["TopMetal1", 2480.68, 1247.40], ["TopMetal1", 2480.68, 1398.60], ["TopMetal1", 2480.68, 1549.80], ["TopMetal1", 2480.68, 1701.00],
  ["TopMetal1", 2405.08, 37.80], ["TopMetal1", 2405.08, 189.00], ["TopMetal1", 2405.08, 340.20], ["TopMetal1", 2405.08, 491.40],
  ["TopMetal1", 2405.08, 642.60], ["TopMetal1", 2405.08, 793.80], ["TopMetal1", 2405.08, 945.00], ["TopMetal1", 2405.08, 1096.20],
  ["TopMetal1", 2405.08, 1247.40], ["TopMetal1", 2405.08, 1398.60], ["TopMetal1", 2405.08, 1549.80], ["TopMetal1", 2405.08, 1701.00],
  ["TopMetal1", 2329.48, 37.80], ["TopMetal1", 2329.48, 189.00], ["TopMetal1", 2329.48, 340.20], ["TopMetal1", 2329.48, 491.40],
  ["TopMetal1", 2329.48, 642.60], ["TopMetal1", 2329.48, 793.80], ["TopMetal1", 2329.48, 945.00], ["TopMetal1", 2329.48, 1096.20],
  ["TopMetal1", 2329.48, 1247.40], ["TopMetal1", 2329.48, 1398.60], ["TopMetal1", 2329.48, 1549.80], ["TopMetal1", 2329.48, 1701.00],
  ["TopMetal1", 2253.88, 37.80], ["TopMetal1", 2253.88, 189.00], ["TopMetal1", 2253.88, 340.20], ["TopMetal1", 2253.88, 491.40],
  ["TopMetal1", 2253.88, 642.60], ["TopMetal1", 2253.88, 793.80], ["TopMetal1", 2253.88, 945.00], ["TopMetal1", 2253.88, 1096.20],
  ["TopMetal1", 2253.88, 1247.40], ["TopMetal1", 2253.88, 1398.60], ["TopMetal1", 2253.88, 1549.80], ["TopMetal1", 2253.88, 1701.00],
  ["TopMetal1", 2178.28, 37.80], ["TopMetal1", 2178.28, 189.00], ["TopMetal1", 2178.28, 340.20], ["TopMetal1", 2178.28, 491.40],
  ["TopMetal1", 2178.28, 642.60], ["TopMetal1", 2178.28, 793.80], ["TopMetal1", 2178.28, 945.00], ["TopMetal1", 2178.28, 1096.20],
  ["TopMetal1", 2178.28, 1247.40], ["TopMetal1", 2178.28, 1398.60], ["TopMetal1", 2178.28, 1549.80], ["TopMetal1", 2178.28, 1701.00],
  ["TopMetal1", 2102.68, 37.80], ["TopMetal1", 2102.68, 189.00], ["TopMetal1", 2102.68, 340.20], ["TopMetal1", 2102.68, 491.40],
  ["TopMetal1", 2102.68, 642.60], ["TopMetal1", 2102.68, 793.80], ["TopMetal1", 2102.68, 945.00], ["TopMetal1", 2102.68, 1096.20],
  ["TopMetal1", 2102.68, 1247.40], ["TopMetal1", 2102.68, 1398.60], ["TopMetal1", 2102.68, 1549.80], ["TopMetal1", 2102.68, 1701.00],
  ["TopMetal1", 2027.08, 37.80], ["TopMetal1", 2027.08, 189.00], ["TopMetal1", 2027.08, 340.20], ["TopMetal1", 2027.08, 491.40],
  ["TopMetal1", 2027.08, 642.60], ["TopMetal1", 2027.08, 793.80], ["TopMetal1", 2027.08, 945.00], ["TopMetal1", 2027.08, 1096.20],
  ["TopMetal1", 2027.08, 1247.40], ["TopMetal1", 2027.08, 1398.60], ["TopMetal1", 2027.08, 1549.80], ["TopMetal1", 2027.08, 1701.00],
  ["TopMetal1", 1951.48, 37.80], ["TopMetal1", 1951.48, 189.00], ["TopMetal1", 1951.48, 340.20], ["TopMetal1", 1951.48, 491.40],
  ["TopMetal1", 1951.48, 642.60], ["TopMetal1", 1951.48, 793.80], ["TopMetal1", 1951.48, 945.00], ["TopMetal1", 1951.48, 1096.20],
  ["TopMetal1", 1951.48, 1247.40], ["TopMetal1", 1951.48, 1398.60], ["TopMetal1", 1951.48, 1549.80], ["TopMetal1", 1951.48, 1701.00],
  ["TopMetal1", 1875.88, 37.80], ["TopMetal1", 1875.88, 189.00], ["TopMetal1", 1875.88, 340.20], ["TopMetal1", 1875.88, 491.40],
  ["TopMetal1", 1875.88, 642.60], ["TopMetal1", 1875.88, 793.80], ["TopMetal1", 1875.88, 945.00], ["TopMetal1", 1875.88, 1096.20],
  ["TopMetal1", 1875.88, 1247.40], ["TopMetal1", 1875.88, 1398.60], ["TopMetal1", 1875.88, 1549.80], ["TopMetal1", 1875.88, 1701.00],
  ["TopMetal1", 1800.28, 37.80], ["TopMetal1", 1800.28, 189.00], ["TopMetal1", 1800.28, 340.20], ["TopMetal1", 1800.28, 491.40],
  ["TopMetal1", 1800.28, 642.60], ["TopMetal1", 1800.28, 793.80], ["TopMetal1", 1800.28, 945.00], ["TopMetal1", 1800.28, 1096.20],
  ["TopMetal1", 1800.28, 1247.40], ["TopMetal1", 1800.28, 1398.60], ["TopMetal1", 1800.28, 1549.80], ["TopMetal1", 1800.28, 1701.00],
  ["TopMetal1", 1724.68, 37.80], ["TopMetal1", 1724.68, 189.00], ["TopMetal1", 1724.68, 340.20], ["TopMetal1", 1724.68, 491.40],
  ["TopMetal1", 1724.68, 642.60], ["TopMetal1", 1724.68, 793.80], ["TopMetal1", 1724.68, 945.00], ["TopMetal1", 1724.68, 1096.20],
  ["TopMetal1", 1724.68, 1247.40], ["TopMetal1", 1724.68, 1398.60], ["TopMetal1", 1724.68, 1549.80], ["TopMetal1", 1724.68, 1701.00],
  ["TopMetal1", 1649.08, 37.80], ["TopMetal1", 1649.08, 189.00], ["TopMetal1", 1649.08, 340.20], ["TopMetal1", 1649.08, 491.40],
  ["TopMetal1", 1649.08, 642.60], ["TopMetal1", 1649.08, 793.80], ["TopMetal1", 1649.08, 945.00], ["TopMetal1", 1649.08, 1096.20],
  ["TopMetal1", 1649.08, 1247.40], ["TopMetal1", 1649.08, 1398.60], ["TopMetal1", 1649.08, 1549.80], ["TopMetal1", 1649.08, 1701.00],
  ["TopMetal1", 1573.48, 37.80], ["TopMetal1", 1573.48, 189.00], ["TopMetal1", 1573.48, 340.20], ["TopMetal1", 1573.48, 491.40],
  ["TopMetal1", 1573.48, 642.60], ["TopMetal1", 1573.48, 793.80], ["TopMetal1", 1573.48, 945.00], ["TopMetal1", 1573.48, 1096.20],
  ["TopMetal1", 1573.48, 1247.40], ["TopMetal1", 1573.48, 1398.60], ["TopMetal1", 1573.48, 1549.80], ["TopMetal1", 1573.48, 1701.00],
  ["TopMetal1", 1497.88, 37.80], ["TopMetal1", 1497.88, 189.00], ["TopMetal1", 1497.88, 340.20], ["TopMetal1", 1497.88, 491.40],
  ["TopMetal1", 1497.88, 642.60], ["TopMetal1", 1497.88, 793.80], ["TopMetal1", 1497.88, 945.00], ["TopMetal1", 1497.88, 1096.20],
  ["TopMetal1", 1497.88, 1247.40], ["TopMetal1", 1497.88, 1398.60], ["TopMetal1", 1497.88, 1549.80], ["TopMetal1", 1497.88, 1701.00],
  ["TopMetal1", 1422.28, 37.80], ["TopMetal1", 1422.28, 189.00], ["TopMetal1", 1422.28, 340.20], ["TopMetal1", 1422.28, 491.40],
  ["TopMetal1", 1422.28, 642.60], ["TopMetal1", 1422.28, 793.80], ["TopMetal1", 1422.28, 945.00], ["TopMetal1", 1422.28, 1096.20],
  ["TopMetal1", 1422.28, 1247.40], ["TopMetal1", 1422.28, 1398.60], ["TopMetal1", 1422.28, 1549.80], ["TopMetal1", 1422.28, 1701.00],
  ["TopMetal1", 1346.68, 37.80], ["TopMetal1", 1346.68, 189.00], ["TopMetal1", 1346.68, 340.20], ["TopMetal1", 1346.68, 491.40],
  ["TopMetal1", 1346.68, 642.60], ["TopMetal1", 1346.68, 793.80], ["TopMetal1", 1346.68, 945.00], ["TopMetal1", 1346.68, 1096.20],
  ["TopMetal1", 1346.68, 1247.40], ["TopMetal1", 1346.68, 1398.60], ["TopMetal1", 1346.68, 1549.80], ["TopMetal1", 1346.68, 1701.00],
  ["TopMetal1", 1271.08, 37.80], ["TopMetal1", 1271.08, 189.00], ["TopMetal1", 1271.08, 340.20], ["TopMetal1", 1271.08, 491.40],
  ["TopMetal1", 1271.08, 642.60], ["TopMetal1", 1271.08, 793.80], ["TopMetal1", 1271.08, 945.00], ["TopMetal1", 1271.08, 1096.20],
  ["TopMetal1", 1271.08, 1247.40], ["TopMetal1", 1271.08, 1398.60], ["TopMetal1", 1271.08, 1549.80], ["TopMetal1", 1271.08, 1701.00],
  ["TopMetal1", 1195.48, 37.80], ["TopMetal1", 1195.48, 189.00], ["TopMetal1", 1195.48, 340.20], ["TopMetal1", 1195.48, 491.40],
  ["TopMetal1", 1195.48, 642.60], ["TopMetal1", 1195.48, 793.80], ["TopMetal1", 1195.48, 945.00], ["TopMetal1", 1195.48, 1096.20],
  ["TopMetal1", 1195.48, 1247.40], ["TopMetal1", 1195.48, 1398.60], ["TopMetal1", 1195.48, 1549.80], ["TopMetal1", 1195.48, 1701.00],
  ["TopMetal1", 1119.88, 37.80], ["TopMetal1", 1119.88, 189.00], ["TopMetal1", 1119.88, 340.20], ["TopMetal1", 1119.88, 491.40],
  ["TopMetal1", 1119.88, 642.60], ["TopMetal1", 1119.88, 793.80], ["TopMetal1", 1119.88, 945.00], ["TopMetal1", 1119.88, 1096.20],
  ["TopMetal1", 1119.88, 1247.40], ["TopMetal1", 1119.88, 1398.60], ["TopMetal1", 1119.88, 1549.80], ["TopMetal1", 1119.88, 1701.00],
  ["TopMetal1", 1044.28, 37.80], ["TopMetal1", 1044.28, 189.00], ["TopMetal1", 1044.28, 340.20], ["TopMetal1", 1044.28, 491.40],
  ["TopMetal1", 1044.28, 642.60], ["TopMetal1", 1044.28, 793.80], ["TopMetal1", 1044.28, 945.00], ["TopMetal1", 1044.28, 1096.20],
  ["TopMetal1", 1044.28, 1247.40], ["TopMetal1", 1044.28, 1398.60], ["TopMetal1", 1044.28, 1549.80], ["TopMetal1", 1044.28, 1701.00],
  ["TopMetal1", 968.68, 37.80], ["TopMetal1", 968.68, 189.00], ["TopMetal1", 968.68, 340.20], ["TopMetal1", 968.68, 491.40],
  ["TopMetal1", 968.68, 642.60], ["TopMetal1", 968.68, 793.80], ["TopMetal1", 968.68, 945.00], ["TopMetal1", 968.68, 1096.20],
  ["TopMetal1", 968.68, 1247.40], ["TopMetal1", 968.68, 1398.60], ["TopMetal1", 968.68, 1549.80], ["TopMetal1", 968.68, 1701.00],
  ["TopMetal1", 893.08, 37.80], ["TopMetal1", 893.08, 189.00], ["TopMetal1", 893.08, 340.20], ["TopMetal1", 893.08, 491.40],
  ["TopMetal1", 893.08, 642.60], ["TopMetal1", 893.08, 793.80], ["TopMetal1", 893.08, 945.00], ["TopMetal1", 893.08, 1096.20],
  ["TopMetal1", 893.08, 1247.40], ["TopMetal1", 893.08, 1398.60], ["TopMetal1", 893.08, 1549.80], ["TopMetal1", 893.08, 1701.00],
  ["TopMetal1", 817.48, 37.80], ["TopMetal1", 817.48, 189.00], ["TopMetal1", 817.48, 340.20], ["TopMetal1", 817.48, 491.40],
  ["TopMetal1", 817.48, 642.60], ["TopMetal1", 817.48, 793.80], ["TopMetal1", 817.48, 945.00], ["TopMetal1", 817.48, 1096.20],
  ["TopMetal1", 817.48, 1247.40], ["TopMetal1", 817.48, 1398.60], ["TopMetal1", 817.48, 1549.80], ["TopMetal1", 817.48, 1701.00],
  ["TopMetal1", 741.88, 37.80], ["TopMetal1", 741.88, 189.00], ["TopMetal1", 741.88, 340.20], ["TopMetal1", 741.88, 491.40],
  ["TopMetal1", 741.88, 642.60], ["TopMetal1", 741.88, 793.80], ["TopMetal1", 741.88, 945.00], ["TopMetal1", 741.88, 1096.20],
  ["TopMetal1", 741.88, 1247.40], ["TopMetal1", 741.88, 1398.60], ["TopMetal1", 741.88, 1549.80], ["TopMetal1", 741.88, 1701.00],
  ["TopMetal1", 666.28, 37.80], ["TopMetal1", 666.28, 189.00], ["TopMetal1", 666.28, 340.20], ["TopMetal1", 666.28, 491.40],
  ["TopMetal1", 666.28, 642.60], ["TopMetal1", 666.28, 793.80], ["TopMetal1", 666.28, 945.00], ["TopMetal1", 666.28, 1096.20],
  ["TopMetal1", 666.28, 1247.40], ["TopMetal1", 666.28, 1398.60], ["TopMetal1", 666.28, 1549.80], ["TopMetal1", 666.28, 1701.00],
  ["TopMetal1", 590.68, 37.80], ["TopMetal1", 590.68, 189.00], ["TopMetal1", 590.68, 340.20], ["TopMetal1", 590.68, 491.40],
  ["TopMetal1", 590.68, 642.60], ["TopMetal1", 590.68, 793.80], ["TopMetal1", 590.68, 945.00], ["TopMetal1", 590.68, 1096.20],
  ["TopMetal1", 590.68, 1247.40], ["TopMetal1", 590.68, 1398.60], ["TopMetal1", 590.68, 1549.80], ["TopMetal1", 590.68, 1701.00],
  ["TopMetal1", 515.08, 37.80], ["TopMetal1", 515.08, 189.00], ["TopMetal1", 515.08, 340.20], ["TopMetal1", 515.08, 491.40],
  ["TopMetal1", 515.08, 642.60], ["TopMetal1", 515.08, 793.80], ["TopMetal1", 515.08, 945.00], ["TopMetal1", 515.08, 1096.20],
  ["TopMetal1", 515.08, 1247.40], ["TopMetal1", 515.08, 1398.60], ["TopMetal1", 515.08, 1549.80], ["TopMetal1", 515.08, 1701.00],
  ["TopMetal1", 439.48, 37.80], ["TopMetal1", 439.48, 189.00], ["TopMetal1", 439.48, 340.20], ["TopMetal1", 439.48, 491.40],
  ["TopMetal1", 439.48, 642.60], ["TopMetal1", 439.48, 793.80], ["TopMetal1", 439.48, 945.00], ["TopMetal1", 439.48, 1096.20],
  ["TopMetal1", 439.48, 1247.40], ["TopMetal1", 439.48, 1398.60], ["TopMetal1", 439.48, 1549.80], ["TopMetal1", 439.48, 1701.00],
  ["TopMetal1", 363.88, 37.80], ["TopMetal1", 363.88, 189.00], ["TopMetal1", 363.88, 340.20], ["TopMetal1", 363.88, 491.40],
  ["TopMetal1", 363.88, 642.60], ["TopMetal1", 363.88, 793.80], ["TopMetal1", 363.88, 945.00], ["TopMetal1", 363.88, 1096.20],
  ["TopMetal1", 363.88, 1247.40], ["TopMetal1", 363.88, 1398.60], ["TopMetal1", 363.88, 1549.80], ["TopMetal1", 363.88, 1701.00],
  ["TopMetal1", 288.28, 37.80], ["TopMetal1", 288.28, 189.00], ["TopMetal1", 288.28, 340.20], ["TopMetal1", 288.28, 491.40],
  ["TopMetal1", 288.28, 642.60], ["TopMetal1", 288.28, 793.80], ["TopMetal1", 288.28, 945.00], ["TopMetal1", 288.28, 1096.20],
  ["TopMetal1", 288.28, 1247.40], ["TopMetal1", 288.28, 1398.60], ["TopMetal1", 288.28, 1549.80], ["TopMetal1", 288.28, 1701.00],
  ["TopMetal1", 212.68, 37.80], ["TopMetal1", 212.68, 189.00], ["TopMetal1", 212.68, 340.20], ["TopMetal1", 212.68, 491.40],
  ["TopMetal1", 212.68, 642.60], ["TopMetal1", 212.68, 793.80], ["TopMetal1", 212.68, 945.00], ["TopMetal1", 212.68, 1096.20],
  ["TopMetal1", 212.68, 1247.40], ["TopMetal1", 212.68, 1398.60], ["TopMetal1", 212.68, 1549.80], ["TopMetal1", 212.68, 1701.00],
  ["TopMetal1", 137.08, 37.80], ["TopMetal1", 137.08, 189.00], ["TopMetal1", 137.08, 340.20], ["TopMetal1", 137.08, 491.40],
  ["TopMetal1", 137.08, 642.60], ["TopMetal1", 137.08, 793.80], ["TopMetal1", 137.08, 945.00], ["TopMetal1", 137.08, 1096.20],
  ["TopMetal1", 137.08, 1247.40], ["TopMetal1", 137.08, 1398.60], ["TopMetal1", 137.08, 1549.80], ["TopMetal1", 137.08, 1701.00],
  ["TopMetal1", 61.48, 37.80], ["TopMetal1", 61.48, 189.00], ["TopMetal1", 61.48, 340.20], ["TopMetal1", 61.48, 491.40],
  ["TopMetal1", 61.48, 642.60], ["TopMetal1", 61.48, 793.80], ["TopMetal1", 61.48, 945.00], ["TopMetal1", 61.48, 1096.20],
  ["TopMetal1", 61.48, 1247.40], ["TopMetal1", 61.48, 1398.60], ["TopMetal1", 61.48, 1549.80], ["TopMetal1", 61.48, 1701.00],
]
sources.VSS = [
  ["TopMetal1", 2518.48, 113.40], ["TopMetal1", 2518.48, 264.60], ["TopMetal1", 2518.48, 415.80], ["TopMetal1", 2518.48, 567.00],
  ["TopMetal1", 2518.48, 718.20], ["TopMetal1", 2518.48, 869.40], ["TopMetal1", 2518.48, 1020.60], ["TopMetal1", 2518.48, 1171.80],
  ["TopMetal1", 2518.48, 1323.00], ["TopMetal1", 2518.48, 1474.20], ["TopMetal1", 2518.48, 1625.40], ["TopMetal1", 2442.88, 113.40],
  ["TopMetal1", 2442.88, 264.60], ["TopMetal1", 2442.88, 415.80], ["TopMetal1", 2442.88, 567.00], ["TopMetal1", 2442.88, 718.20],
  ["TopMetal1", 2442.88, 869.40], ["TopMetal1", 2442.88, 1020.60], ["TopMetal1", 2442.88, 1171.80], ["TopMetal1", 2442.88, 1323.00],
  ["TopMetal1", 2442.88, 1474.20], ["TopMetal1", 2442.88, 1625.40], ["TopMetal1", 2367.28, 113.40], ["TopMetal1", 2367.28, 264.60],
  ["TopMetal1", 2367.28, 415.80], ["TopMetal1", 2367.28, 567.00], ["TopMetal1", 2367.28, 718.20], ["TopMetal1", 2367.28, 869.40],
  ["TopMetal1", 2367.28, 1020.60], ["TopMetal1", 2367.28, 1171.80], ["TopMetal1", 2367.28, 1323.00], ["TopMetal1", 2367.28, 1474.20],
  ["TopMetal1", 2367.28, 1625.40], ["TopMetal1", 2291.68, 113.40], ["TopMetal1", 2291.68, 264.60], ["TopMetal1", 2291.68, 415.80],
  ["TopMetal1", 2291.68, 567.00], ["TopMetal1", 2291.68, 718.20], ["TopMetal1", 2291.68, 869.40], ["TopMetal1", 2291.68, 1020.60],
  ["TopMetal1", 2291.68, 1171.80], ["TopMetal1", 2291.68, 1323.00], ["TopMetal1", 2291.68, 1474.20], ["TopMetal1", 2291.68, 1625.40],
  ["TopMetal1", 2216.08, 113.40], ["TopMetal1", 2216.08, 264.60], ["TopMetal1", 2216.08, 415.80], ["TopMetal1", 2216.08, 567.00],
  ["TopMetal1", 2216.08, 718.20], ["TopMetal1", 2216.08, 869.40], ["TopMetal1", 2216.08, 1020.60], ["TopMetal1", 2216.08, 1171.80],
  ["TopMetal1", 2216.08, 1323.00], ["TopMetal1", 2216.08, 1474.20], ["TopMetal1", 2216.08, 1625.40], ["TopMetal1", 2140.48, 113.40],
  ["TopMetal1", 2140.48, 264.60], ["TopMetal1", 2140.48, 415.80], ["TopMetal1", 2140.48, 567.00], ["TopMetal1", 2140.48, 718.20],
  ["TopMetal1", 2140.48, 869.40], ["TopMetal1", 2140.48, 1020.60], ["TopMetal1", 2140.48, 1171.80], ["TopMetal1", 2140.48, 1323.00],
  ["TopMetal1", 2140.48, 1474.20], ["TopMetal1", 2140.48, 1625.40], ["TopMetal1", 2064.88, 113.40], ["TopMetal1", 2064.88, 264.60],
  ["TopMetal1", 2064.88, 415.80], ["TopMetal1", 2064.88, 567.00], ["TopMetal1", 2064.88, 718.20], ["TopMetal1", 2064.88, 869.40],
  ["TopMetal1", 2064.88, 1020.60], ["TopMetal1", 2064.88, 1171.80], ["TopMetal1", 2064.88, 1323.00], ["TopMetal1", 2064.88, 1474.20],
  ["TopMetal1", 2064.88, 1625.40], ["TopMetal1", 1989.28, 113.40], ["TopMetal1", 1989.28, 264.60], ["TopMetal1", 1989.28, 415.80],
  ["TopMetal1", 1989.28, 567.00], ["TopMetal1", 1989.28, 718.20], ["TopMetal1", 1989.28, 869.40], ["TopMetal1", 1989.28, 1020.60],
  ["TopMetal1", 1989.28, 1171.80], ["TopMetal1", 1989.28, 1323.00], ["TopMetal1", 1989.28, 1474.20], ["TopMetal1", 1989.28, 1625.40],
  ["TopMetal1", 1913.68, 113.40], ["TopMetal1", 1913.68, 264.60], ["TopMetal1", 1913.68, 415.80], ["TopMetal1", 1913.68, 567.00],
  ["TopMetal1", 1913.68, 718.20], ["TopMetal1", 1913.68, 869.40], ["TopMetal1", 1913.68, 1020.60], ["TopMetal1", 1913.68, 1171.80],
  ["TopMetal1", 1913.68, 1323.00], ["TopMetal1", 1913.68, 1474.20], ["TopMetal1", 1913.68, 1625.40], ["TopMetal1", 1838.08, 113.40],
  ["TopMetal1", 1838.08, 264.60], ["TopMetal1", 1838.08, 415.80], ["TopMetal1", 1838.08, 567.00], ["TopMetal1", 1838.08, 718.20],
  ["TopMetal1", 1838.08, 869.40], ["TopMetal1", 1838.08, 1020.60], ["TopMetal1", 1838.08, 1171.80], ["TopMetal1", 1838.08, 1323.00],
  ["TopMetal1", 1838.08, 1474.20], ["TopMetal1", 1838.08, 1625.40], ["TopMetal1", 1762.48, 113.40], ["TopMetal1", 1762.48, 264.60],
  ["TopMetal1", 1762.48, 415.80], ["TopMetal1", 1762.48, 567.00], ["TopMetal1", 1762.48, 718.20], ["TopMetal1", 1762.48, 869.40],
  ["TopMetal1", 1762.48, 1020.60], ["TopMetal1", 1762.48, 1171.80], ["TopMetal1", 1762.48, 1323.00], ["TopMetal1", 1762.48, 1474.20],
  ["TopMetal1", 1762.48, 1625.40], ["TopMetal1", 1686.88, 113.40], ["TopMetal1", 1686.88, 264.60], ["TopMetal1", 1686.88, 415.80],
  ["TopMetal1", 1686.88, 567.00], ["TopMetal1", 1686.88, 718.20], ["TopMetal1", 1686.88, 869.40], ["TopMetal1", 1686.88, 1020.60],
  ["TopMetal1", 1686.88, 1171.80], ["TopMetal1", 1686.88, 1323.00], ["TopMetal1", 1686.88, 1474.20], ["TopMetal1", 1686.88, 1625.40],
  ["TopMetal1", 1611.28, 113.40], ["TopMetal1", 1611.28, 264.60], ["TopMetal1", 1611.28, 415.80], ["TopMetal1", 1611.28, 567.00],
  ["TopMetal1", 1611.28, 718.20], ["TopMetal1", 1611.28, 869.40], ["TopMetal1", 1611.28, 1020.60], ["TopMetal1", 1611.28, 1171.80],
  ["TopMetal1", 1611.28, 1323.00], ["TopMetal1", 1611.28, 1474.20], ["TopMetal1", 1611.28, 1625.40], ["TopMetal1", 1535.68, 113.40],
  ["TopMetal1", 1535.68, 264.60], ["TopMetal1", 1535.68, 415.80], ["TopMetal1", 1535.68, 567.00], ["TopMetal1", 1535.68, 718.20],
  ["TopMetal1", 1535.68, 869.40], ["TopMetal1", 1535.68, 1020.60], ["TopMetal1", 1535.68, 1171.80], ["TopMetal1", 1535.68, 1323.00],
  ["TopMetal1", 1535.68, 1474.20], ["TopMetal1", 1535.68, 1625.40], ["TopMetal1", 1460.08, 113.40], ["TopMetal1", 1460.08, 264.60],
  ["TopMetal1", 1460.08, 415.80], ["TopMetal1", 1460.08, 567.00], ["TopMetal1", 1460.08, 718.20], ["TopMetal1", 1460.08, 869.40],
  ["TopMetal1", 1460.08, 1020.60], ["TopMetal1", 1460.08, 1171.80], ["TopMetal1", 1460.08, 1323.00], ["TopMetal1", 1460.08, 1474.20],
  ["TopMetal1", 1460.08, 1625.40], ["TopMetal1", 1384.48, 113.40], ["TopMetal1", 1384.48, 264.60], ["TopMetal1", 1384.48, 415.80],
  ["TopMetal1", 1384.48, 567.00], ["TopMetal1", 1384.48, 718.20], ["TopMetal1", 1384.48, 869.40], ["TopMetal1", 1384.48, 1020.60],
  ["TopMetal1", 1384.48, 1171.80], ["TopMetal1", 1384.48, 1323.00], ["TopMetal1", 1384.48, 1474.20], ["TopMetal1", 1384.48, 1625.40],
  ["TopMetal1", 1308.88, 113.40], ["TopMetal1", 1308.88, 264.60], ["TopMetal1", 1308.88, 415.80], ["TopMetal1", 1308.88, 567.00],
  ["TopMetal1", 1308.88, 718.20], ["TopMetal1", 1308.88, 869.40], ["TopMetal1", 1308.88, 1020.60], ["TopMetal1", 1308.88, 1171.80],
  ["TopMetal1", 1308.88, 1323.00], ["TopMetal1", 1308.88, 1474.20], ["TopMetal1", 1308.88, 1625.40], ["TopMetal1", 1233.28, 113.40],
  ["TopMetal1", 1233.28, 264.60], ["TopMetal1", 1233.28, 415.80], ["TopMetal1", 1233.28, 567.00], ["TopMetal1", 1233.28, 718.20],
  ["TopMetal1", 1233.28, 869.40], ["TopMetal1", 1233.28, 1020.60], ["TopMetal1", 1233.28, 1171.80], ["TopMetal1", 1233.28, 1323.00],
  ["TopMetal1", 1233.28, 1474.20], ["TopMetal1", 1233.28, 1625.40], ["TopMetal1", 1157.68, 113.40], ["TopMetal1", 1157.68, 264.60],
  ["TopMetal1", 1157.68, 415.80], ["TopMetal1", 1157.68, 567.00], ["TopMetal1", 1157.68, 718.20], ["TopMetal1", 1157.68, 869.40],
  ["TopMetal1", 1157.68, 1020.60], ["TopMetal1", 1157.68, 1171.80], ["TopMetal1", 1157.68, 1323.00], ["TopMetal1", 1157.68, 1474.20],
  ["TopMetal1", 1157.68, 1625.40], ["TopMetal1", 1082.08, 113.40], ["TopMetal1", 1082.08, 264.60], ["TopMetal1", 1082.08, 415.80],
  ["TopMetal1", 1082.08, 567.00], ["TopMetal1", 1082.08, 718.20], ["TopMetal1", 1082.08, 869.40], ["TopMetal1", 1082.08, 1020.60],
  ["TopMetal1", 1082.08, 1171.80], ["TopMetal1", 1082.08, 1323.00], ["TopMetal1", 1082.08, 1474.20], ["TopMetal1", 1082.08, 1625.40],
  ["TopMetal1", 1006.48, 113.40], ["TopMetal1", 1006.48, 264.60], ["TopMetal1", 1006.48, 415.80], ["TopMetal1", 1006.48, 567.00],
  ["TopMetal1", 1006.48, 718.20], ["TopMetal1", 1006.48, 869.40], ["TopMetal1", 1006.48, 1020.60], ["TopMetal1", 1006.48, 1171.80],
  ["TopMetal1", 1006.48, 1323.00], ["TopMetal1", 1006.48, 1474.20], ["TopMetal1", 1006.48, 1625.40], ["TopMetal1", 930.88, 113.40],
  ["TopMetal1", 930.88, 264.60], ["TopMetal1", 930.88, 415.80], ["TopMetal1", 930.88, 567.00], ["TopMetal1", 930.88, 718.20],
  ["TopMetal1", 930.88, 869.40], ["TopMetal1", 930.88, 1020.60], ["TopMetal1", 930.88, 1171.80], ["TopMetal1", 930.88, 1323.00],
  ["TopMetal1", 930.88, 1474.20], ["TopMetal1", 930.88, 1625.40], ["TopMetal1", 855.28, 113.40], ["TopMetal1", 855.28, 264.60],
  ["TopMetal1", 855.28, 415.80], ["TopMetal1", 855.28, 567.00], ["TopMetal1", 855.28, 718.20], ["TopMetal1", 855.28, 869.40],
  ["TopMetal1", 855.28, 1020.60], ["TopMetal1", 855.28, 1171.80], ["TopMetal1", 855.28, 1323.00], ["TopMetal1", 855.28, 1474.20],
  ["TopMetal1", 855.28, 1625.40], ["TopMetal1", 779.68, 113.40], ["TopMetal1", 779.68, 264.60], ["TopMetal1", 779.68, 415.80],
  ["TopMetal1", 779.68, 567.00], ["TopMetal1", 779.68, 718.20], ["TopMetal1", 779.68, 869.40], ["TopMetal1", 779.68, 1020.60],
  ["TopMetal1", 779.68, 1171.80], ["TopMetal1", 779.68, 1323.00], ["TopMetal1", 779.68, 1474.20], ["TopMetal1", 779.68, 1625.40],
  ["TopMetal1", 704.08, 113.40], ["TopMetal1", 704.08, 264.60], ["TopMetal1", 704.08, 415.80], ["TopMetal1", 704.08, 567.00],
  ["TopMetal1", 704.08, 718.20], ["TopMetal1", 704.08, 869.40], ["TopMetal1", 704.08, 1020.60], ["TopMetal1", 704.08, 1171.80],
  ["TopMetal1", 704.08, 1323.00], ["TopMetal1", 704.08, 1474.20], ["TopMetal1", 704.08, 1625.40], ["TopMetal1", 628.48, 113.40],
  ["TopMetal1", 628.48, 264.60], ["TopMetal1", 628.48, 415.80], ["TopMetal1", 628.48, 567.00], ["TopMetal1", 628.48, 718.20],
  ["TopMetal1", 628.48, 869.40], ["TopMetal1", 628.48, 1020.60], ["TopMetal1", 628.48, 1171.80], ["TopMetal1", 628.48, 1323.00],
  ["TopMetal1", 628.48, 1474.20], ["TopMetal1", 628.48, 1625.40], ["TopMetal1", 552.88, 113.40], ["TopMetal1", 552.88, 264.60],
  ["TopMetal1", 552.88, 415.80], ["TopMetal1", 552.88, 567.00], ["TopMetal1", 552.88, 718.20], ["TopMetal1", 552.88, 869.40],
  ["TopMetal1", 552.88, 1020.60], ["TopMetal1", 552.88, 1171.80], ["TopMetal1", 552.88, 1323.00], ["TopMetal1", 552.88, 1474.20],
  ["TopMetal1", 552.88, 1625.40], ["TopMetal1", 477.28, 113.40], ["TopMetal1", 477.28, 264.60], ["TopMetal1", 477.28, 415.80],
  ["TopMetal1", 477.28, 567.00], ["TopMetal1", 477.28, 718.20], ["TopMetal1", 477.28, 869.40], ["TopMetal1", 477.28, 1020.60],
  ["TopMetal1", 477.28, 1171.80], ["TopMetal1", 477.28, 1323.00], ["TopMetal1", 477.28, 1474.20], ["TopMetal1", 477.28, 1625.40],
  ["TopMetal1", 401.68, 113.40], ["TopMetal1", 401.68, 264.60], ["TopMetal1", 401.68, 415.80], ["TopMetal1", 401.68, 567.00],
  ["TopMetal1", 401.68, 718.20], ["TopMetal1", 401.68, 869.40], ["TopMetal1", 401.68, 1020.60], ["TopMetal1", 401.68, 1171.80],
  ["TopMetal1", 401.68, 1323.00], ["TopMetal1", 401.68, 1474.20], ["TopMetal1", 401.68, 1625.40], ["TopMetal1", 326.08, 113.40],
  ["TopMetal1", 326.08, 264.60], ["TopMetal1", 326.08, 415.80], ["TopMetal1", 326.08, 567.00], ["TopMetal1", 326.08, 718.20],
  ["TopMetal1", 326.08, 869.40], ["TopMetal1", 326.08, 1020.60], ["TopMetal1", 326.08, 1171.80], ["TopMetal1", 326.08, 1323.00],
  ["TopMetal1", 326.08, 1474.20], ["TopMetal1", 326.08, 1625.40], ["TopMetal1", 250.48, 113.40], ["TopMetal1", 250.48, 264.60],
  ["TopMetal1", 250.48, 415.80], ["TopMetal1", 250.48, 567.00], ["TopMetal1", 250.48, 718.20], ["TopMetal1", 250.48, 869.40],
  ["TopMetal1", 250.48, 1020.60], ["TopMetal1", 250.48, 1171.80], ["TopMetal1", 250.48, 1323.00], ["TopMetal1", 250.48, 1474.20],
  ["TopMetal1", 250.48, 1625.40], ["TopMetal1", 174.88, 113.40], ["TopMetal1", 174.88, 264.60], ["TopMetal1", 174.88, 415.80],
  ["TopMetal1", 174.88, 567.00], ["TopMetal1", 174.88, 718.20], ["TopMetal1", 174.88, 869.40], ["TopMetal1", 174.88, 1020.60],
  ["TopMetal1", 174.88, 1171.80], ["TopMetal1", 174.88, 1323.00], ["TopMetal1", 174.88, 1474.20], ["TopMetal1", 174.88, 1625.40],
  ["TopMetal1", 99.28, 113.40], ["TopMetal1", 99.28, 264.60], ["TopMetal1", 99.28, 415.80], ["TopMetal1", 99.28, 567.00],
  ["TopMetal1", 99.28, 718.20], ["TopMetal1", 99.28, 869.40], ["TopMetal1", 99.28, 1020.60], ["TopMetal1", 99.28, 1171.80],
  ["TopMetal1", 99.28, 1323.00], ["TopMetal1", 99.28, 1474.20], ["TopMetal1", 99.28, 1625.40], ["TopMetal1", 23.68, 113.40],
  ["TopMetal1", 23.68, 264.60], ["TopMetal1", 23.68, 415.80], ["TopMetal1", 23.68, 567.00], ["TopMetal1", 23.68, 718.20],
  ["TopMetal1", 23.68, 869.40], ["TopMetal1", 23.68, 1020.60], ["TopMetal1", 23.68, 1171.80], ["TopMetal1", 23.68, 1323.00],
  ["TopMetal1", 23.68, 1474.20], ["TopMetal1", 23.68, 1625.40],
]

# SCAN AND SHIFT PORT BUDGETS
# Scan ports have no budget in the specification. In func they are held by the tester's static
# values, and we give them the page link's quarter-clock budget; in shift every port sees a tester
# strobe a quarter of the 40 ns period from the edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["strm_*", "ahb_*", "pg_*", "px_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb.request", "u_host.u_regs.acknowledge", "u_host.u_regs.interrupt"]
reason = "four-phase request and acknowledge levels, and the interrupt level, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset released through its synchronizer, and the hclk-side core-ready flag through its own"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.read_data"]
reason = "read data is held in the core until the acknowledge, and the AHB side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb.held_data", "u_host.u_ahb.held_index", "u_host.u_ahb.held_write"]
reason = "address, data and direction are held on the AHB side for the whole handshake, and the core takes them only after the synchronized request"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a slave of single-word registers treats SEQ like NONSEQ, and no register is wider than 17 bits"

# RECORD PATH LATENCY
# The design's bench stays at the chip's ports. This copy of its workload run also binds a checker to
# the ports of the page manager and the refinement merge, which fails when a block without
# contention takes more than 9 cycles of latency through unpacker, merge and packer.
[[extra_bench]]
top = "jpegdec_tb"
files = ["tb/page_mover_model.sv", "tb/stream_source.sv", "tb/pixel_sink.sv", "tb/ahb_master.sv", "tb/jpegdec_tb.sv", "tb/record_path_checker.sv"]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

# THROUGHPUT
# Each run decodes one case with a stream that never gaps, a page mover that never stalls and
# px_ready held at 1, checks every pixel beat against the reference model, and fails when its
# figure is over the specification's limit. The figures are measured at the ports as in the
# workload run, on inputs that the workload does not reach: symbols of 24 and 26 bits, 8-word
# records in groups that spill, a dense refinement at Al 0, a sparse one over 5- and 6-word records,
# one that grows records to 8 words without a spill, a 4:4:4 image with short records, a 4:4:4
# image of 1,025 blocks a component, whose last DC page holds one block, and one of 1,536 blocks a
# component, whose second DC page holds half the words of its first. The decode runs take images
# whose last scan is a DC refinement after an AC refinement, with write-done 15 cycles after a
# write's last beat, so that the final pass's first DC page read leaves behind its first record
# reads. The refinement cases of 7- and 8-word records run in make lanes only, since at 4 lanes the
# record path's 16 cycles a block leave them far from their limit and 1,024 blocks would slow the
# gate-level and mutant runs of this bench.
[[extra_bench]]
top = "jpegdec_rate_tb"
files = ["tb/page_mover_model.sv", "tb/stream_source.sv", "tb/pixel_sink.sv", "tb/ahb_master.sv", "tb/jpegdec_rate_tb.sv"]
plusargs = [
  "+test=symbol_cycles +case=rate_symbol16",
  "+test=symbol_cycles +case=rate_symbol14",
  "+test=refine_block_cycles +case=rate_refine8",
  "+test=refine_block_cycles +case=rate_refine_dense",
  "+test=refine_block_cycles +case=rate_refine_sparse",
  "+test=refine_block_cycles +case=rate_refine_wide",
  "+test=final_block_cycles +case=rate_final444",
  "+test=final_block_cycles +case=rate_final444_tail",
  "+test=final_block_cycles +case=rate_final444_half",
  "+test=decode +case=dc_refine_last +done_delay=15",
  "+test=decode +case=dc_refine_last_gray_1 +done_delay=15",
  "+test=decode +case=dc_refine_last_gray_2 +done_delay=15",
  "+test=decode +case=dc_refine_last_420_1 +done_delay=15",
  "+test=decode +case=dc_refine_last_420_2 +done_delay=15",
  "+test=decode +case=dc_refine_last_444_1 +done_delay=15",
  "+test=decode +case=dc_refine_last_444_2 +done_delay=15",
]
timescale = "1ns/1ps"

# PORT TESTS
# A second bench at the chip's ports with its own page mover, which fails on any page outside the
# pool and on a page command after BUSY has fallen. Its runs cover the field width of each component,
# page-ins that deliver a beat in one cycle of twenty, components without AC scans, the words taken at
# the end of an image and in an error drain, frames of 8192 blocks, a pool at the top of the page
# range, BUSY and POOL_USED, and the AC size and run limits. Pixels are compared with the reference
# model's, from the cases that model/gen_port_cases.py writes.
[[extra_bench]]
top = "jpegdec_port_tb"
files = ["tb/port_page_mover.sv", "tb/stream_source.sv", "tb/pixel_sink.sv", "tb/ahb_master.sv", "tb/jpegdec_port_tb.sv"]
plusargs = ["+test=widths", "+test=slow_page_in +seed=2", "+test=empty_maps", "+test=stream_end", "+test=frame_limits",
            "+test=pool_top", "+test=error_drain", "+test=busy_level", "+test=pool_used", "+test=symbol_limits"]
timescale = "1ns/1ps"
