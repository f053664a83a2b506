# Band partition after the pulse-blanking ECO, with the frozen partition's limits
include = "signoff/trk_band.limits.toml"
design = "build/trk_band_eco/trk_band.json"

# The netlist to match is the patched RTL's synthesis, and the layout is the frozen routed
# database with the ECO stage's edits.
[files]
synth = "build/trk_band_eco/1_synth.v"
odb = "build/trk_band_eco/6_final.odb"
gds = "build/trk_band_eco/6_final.gds"

# The four placed copies at the top share this outline and these pins, so neither may move.
[frozen]
start = "build/trk_band/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition is placed four times in the frozen top, whose routing meets its pins where they are"

# At least 95% of the frozen partition's 28,166 logical cells (fill and diodes aside) keep their place.
[[goal]]
figure = "frozen_cells_displaced"
value = "cells_moved + cells_removed"
max = 1408

# sample buffers and channel state
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/trk_band/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trk_band/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets come from the top, which bypasses its synchronizers in test mode; the port keeps the partition's pin list the same as the top's scan interface"

[[coverage.exclude]]
module = "trk_code_pkg"
reason = "the package's functions are called once for each code family with the family fixed at the call site (the families are computed side by side and selected afterwards), so each call can take one arm only; every family's chips are compared bit for bit with the model in the partition cases"

# port budgets: 30% of the period inside the partition, counted from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Supplies enter on the TopMetal1 straps, which are the partition's supply pins, where the top's
# TopMetal2 straps cross them: each net every 100 um along every strap of its own.
[power]
sources.VDD = [
  ["TopMetal1", 158.08, 50.0], ["TopMetal1", 158.08, 150.0], ["TopMetal1", 158.08, 250.0], ["TopMetal1", 158.08, 350.0], ["TopMetal1", 158.08, 450.0], ["TopMetal1", 158.08, 550.0], ["TopMetal1", 158.08, 650.0], ["TopMetal1", 158.08, 750.0],
  ["TopMetal1", 358.08, 50.0], ["TopMetal1", 358.08, 150.0], ["TopMetal1", 358.08, 250.0], ["TopMetal1", 358.08, 350.0], ["TopMetal1", 358.08, 450.0], ["TopMetal1", 358.08, 550.0], ["TopMetal1", 358.08, 650.0], ["TopMetal1", 358.08, 750.0],
  ["TopMetal1", 558.08, 50.0], ["TopMetal1", 558.08, 150.0], ["TopMetal1", 558.08, 250.0], ["TopMetal1", 558.08, 350.0], ["TopMetal1", 558.08, 450.0], ["TopMetal1", 558.08, 550.0], ["TopMetal1", 558.08, 650.0], ["TopMetal1", 558.08, 750.0],
  ["TopMetal1", 758.08, 50.0], ["TopMetal1", 758.08, 150.0], ["TopMetal1", 758.08, 250.0], ["TopMetal1", 758.08, 350.0], ["TopMetal1", 758.08, 450.0], ["TopMetal1", 758.08, 550.0], ["TopMetal1", 758.08, 650.0], ["TopMetal1", 758.08, 750.0],
  ["TopMetal1", 958.08, 50.0], ["TopMetal1", 958.08, 150.0], ["TopMetal1", 958.08, 250.0], ["TopMetal1", 958.08, 350.0], ["TopMetal1", 958.08, 450.0], ["TopMetal1", 958.08, 550.0], ["TopMetal1", 958.08, 650.0], ["TopMetal1", 958.08, 750.0],
  ["TopMetal1", 1158.08, 50.0], ["TopMetal1", 1158.08, 150.0], ["TopMetal1", 1158.08, 250.0], ["TopMetal1", 1158.08, 350.0], ["TopMetal1", 1158.08, 450.0], ["TopMetal1", 1158.08, 550.0], ["TopMetal1", 1158.08, 650.0], ["TopMetal1", 1158.08, 750.0],
  ["TopMetal1", 1358.08, 50.0], ["TopMetal1", 1358.08, 150.0], ["TopMetal1", 1358.08, 250.0], ["TopMetal1", 1358.08, 350.0], ["TopMetal1", 1358.08, 450.0], ["TopMetal1", 1358.08, 550.0], ["TopMetal1", 1358.08, 650.0], ["TopMetal1", 1358.08, 750.0],
  ["TopMetal1", 1558.08, 50.0], ["TopMetal1", 1558.08, 150.0], ["TopMetal1", 1558.08, 250.0], ["TopMetal1", 1558.08, 350.0], ["TopMetal1", 1558.08, 450.0], ["TopMetal1", 1558.08, 550.0], ["TopMetal1", 1558.08, 650.0], ["TopMetal1", 1558.08, 750.0],
  ["TopMetal1", 1758.08, 50.0], ["TopMetal1", 1758.08, 150.0], ["TopMetal1", 1758.08, 250.0], ["TopMetal1", 1758.08, 350.0], ["TopMetal1", 1758.08, 450.0], ["TopMetal1", 1758.08, 550.0], ["TopMetal1", 1758.08, 650.0], ["TopMetal1", 1758.08, 750.0],
  ["TopMetal1", 1958.08, 50.0], ["TopMetal1", 1958.08, 150.0], ["TopMetal1", 1958.08, 250.0], ["TopMetal1", 1958.08, 350.0], ["TopMetal1", 1958.08, 450.0], ["TopMetal1", 1958.08, 550.0], ["TopMetal1", 1958.08, 650.0], ["TopMetal1", 1958.08, 750.0]
]
sources.VSS = [
  ["TopMetal1", 58.08, 100.0], ["TopMetal1", 58.08, 200.0], ["TopMetal1", 58.08, 300.0], ["TopMetal1", 58.08, 400.0], ["TopMetal1", 58.08, 500.0], ["TopMetal1", 58.08, 600.0], ["TopMetal1", 58.08, 700.0],
  ["TopMetal1", 258.08, 100.0], ["TopMetal1", 258.08, 200.0], ["TopMetal1", 258.08, 300.0], ["TopMetal1", 258.08, 400.0], ["TopMetal1", 258.08, 500.0], ["TopMetal1", 258.08, 600.0], ["TopMetal1", 258.08, 700.0],
  ["TopMetal1", 458.08, 100.0], ["TopMetal1", 458.08, 200.0], ["TopMetal1", 458.08, 300.0], ["TopMetal1", 458.08, 400.0], ["TopMetal1", 458.08, 500.0], ["TopMetal1", 458.08, 600.0], ["TopMetal1", 458.08, 700.0],
  ["TopMetal1", 658.08, 100.0], ["TopMetal1", 658.08, 200.0], ["TopMetal1", 658.08, 300.0], ["TopMetal1", 658.08, 400.0], ["TopMetal1", 658.08, 500.0], ["TopMetal1", 658.08, 600.0], ["TopMetal1", 658.08, 700.0],
  ["TopMetal1", 858.08, 100.0], ["TopMetal1", 858.08, 200.0], ["TopMetal1", 858.08, 300.0], ["TopMetal1", 858.08, 400.0], ["TopMetal1", 858.08, 500.0], ["TopMetal1", 858.08, 600.0], ["TopMetal1", 858.08, 700.0],
  ["TopMetal1", 1058.08, 100.0], ["TopMetal1", 1058.08, 200.0], ["TopMetal1", 1058.08, 300.0], ["TopMetal1", 1058.08, 400.0], ["TopMetal1", 1058.08, 500.0], ["TopMetal1", 1058.08, 600.0], ["TopMetal1", 1058.08, 700.0],
  ["TopMetal1", 1258.08, 100.0], ["TopMetal1", 1258.08, 200.0], ["TopMetal1", 1258.08, 300.0], ["TopMetal1", 1258.08, 400.0], ["TopMetal1", 1258.08, 500.0], ["TopMetal1", 1258.08, 600.0], ["TopMetal1", 1258.08, 700.0],
  ["TopMetal1", 1458.08, 100.0], ["TopMetal1", 1458.08, 200.0], ["TopMetal1", 1458.08, 300.0], ["TopMetal1", 1458.08, 400.0], ["TopMetal1", 1458.08, 500.0], ["TopMetal1", 1458.08, 600.0], ["TopMetal1", 1458.08, 700.0],
  ["TopMetal1", 1658.08, 100.0], ["TopMetal1", 1658.08, 200.0], ["TopMetal1", 1658.08, 300.0], ["TopMetal1", 1658.08, 400.0], ["TopMetal1", 1658.08, 500.0], ["TopMetal1", 1658.08, 600.0], ["TopMetal1", 1658.08, 700.0],
  ["TopMetal1", 1858.08, 100.0], ["TopMetal1", 1858.08, 200.0], ["TopMetal1", 1858.08, 300.0], ["TopMetal1", 1858.08, 400.0], ["TopMetal1", 1858.08, 500.0], ["TopMetal1", 1858.08, 600.0], ["TopMetal1", 1858.08, 700.0]
]
