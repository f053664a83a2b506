# Top after its blanked-count ECO, over the partition after its pulse-blanking ECO, with the frozen top's limits
include = "signoff/trk_top.limits.toml"
design = "build/trk_top_count/trk_top.json"

# The netlist to match is the synthesis of the RTL with both patches, and the layout is the routed top
# that carries the partition's ECO views, with the stage's edits.
[files]
synth = "build/trk_top_count/1_synth.v"
odb = "build/trk_top_count/6_final.odb"
gds = "build/trk_top_count/6_final.gds"

# The chip's routing meets the top's pins and outline where they are.
[frozen]
start = "build/trk_top_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is placed in the chip as laid out in its final layout, and the chip's routing and power meet its pins and outline where they are"

# At least 95% of the frozen top's 34,608 logical cells keep their place. The figure is the top's
# placed count in build/trk_top_eco/6_final.odb by flow/common/count_cells.py, fill, decap and
# antenna diodes aside, and the SRAMs and partitions, which are macros, too.
[[goal]]
figure = "frozen_cells_displaced"
value = "cells_moved + cells_removed"
max = 1730

# band partition, hardened and placed four times. The top is laid out with the abstract's routing
# copy, whose Metal5 obstruction the top replaces by obstructions of its own over each placed
# partition (the global router would otherwise also close part of TopMetal1 above it).
[[macro]]
name = "trk_band"
lef = "build/trk_top_count/trk_band_routing.lef"
gds = "build/trk_band_eco/6_final.gds"
lib = { slow = "build/trk_band_eco/abstract/trk_band_slow.lib", typical = "build/trk_band_eco/abstract/trk_band_typ.lib", fast = "build/trk_band_eco/abstract/trk_band_fast.lib" }

# memories inside the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# satellite state and measurement queue
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/trk_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trk_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan segments and the reg_clk chain are stitched by the flow after synthesis, behind the partitions' chains"

[[allow]]
what = "unread_input"
names = ["ho_data[60]", "ho_data[61]", "ho_data[62]", "ho_data[63]"]
reason = "bits 63 to 60 of the handover word are reserved and sent as 0"

[[coverage.exclude]]
module = "trk_code_pkg"
reason = "the package's functions are called once for each code family with the family fixed at the call site (the families are computed side by side and selected afterwards), so each call can take one arm only; every family's chips are compared bit for bit with the model in the partition cases"

# asynchronous inputs named by the specification
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two-flop synchronizers"

# register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request", "u_reg_file.clock_ack"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.address", "u_reg_front.write", "u_reg_front.write_data"]
to = ["u_reg_file.command_address", "u_reg_file.command_write", "u_reg_file.command_data"]
reason = "loaded on a rise of reg_req and held, with no reset, until the next rise, which comes a whole reg_clk cycle after the request fell, once the clock side's synchronizer has drained; captured on the clock side when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.clock_read_data"]
to = ["u_reg_front.reg_rdata"]
reason = "loaded in the cycle before the acknowledge rises and held, with no reset, until the next access; rst_n also resets the acknowledge's synchronizer, so the reg_clk side captures it only on the synchronized acknowledge of the access that loaded it"

# scan ports in the functional mode, where scan_en is held at 0
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# every port in the shift mode, 10 ns of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
