include = "signoff/carambola_ipa.limits.toml"
name = "carambola_ipa-tile_end_max"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement, so scan_in is unread and scan_out tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken into the core clock by its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.enable", "u_ahb_regs.clear_request", "u_ahb_regs.snapshot_request"]
reason = "CTRL enable, the counter clear request and the snapshot request are hclk levels into two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.rst", "u_core_counters.busy", "u_sync_control.q[0]", "u_core_counters.snapshot_ack", "u_core_counters.clear_ack"]
reason = "core reset, busy, enabled and the snapshot and clear acknowledges are clk levels into two-flop synchronizers on hclk for STATUS and the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_core_counters.snapshot_data"]
to = ["u_ahb_regs.shadow"]
reason = "the counter snapshot stays in its holding register from capture until the next request, and the shadows load it only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and IDLE and BUSY alike, so only htrans[1] is read (interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CTRL is the only writable register and uses bits 0 (ENABLE) and 1 (CLEAR); the other write data bits are ignored (interface, registers)"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "a beat carries twelve 10-bit samples in bits 119 to 0, and bits 127 to 120 are ignored (interface, tile input)"

[[allow]]
what = "constant_output"
names = ["cand_data[86]", "cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]", "cand_data[91]", "cand_data[92]", "cand_data[93]", "cand_data[94]", "cand_data[95]"]
reason = "record bits 95 to 86 are zero (specification, record format)"

# Release 1.1 against the signed-off layout of release 1.0
# The gates listed below drove only the replaced cones of the register slave, so the sweep removes them.
[frozen]
start = "build/start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_057226_", "_058999_", "_059003_", "_059026_", "_059029_", "_071790_", "_071797_",
  "_071798_", "_071799_", "_071806_", "_071807_", "_071808_", "_071809_", "_071810_", "_071811_",
  "_071812_", "_071813_", "_071814_", "_071815_", "_072016_", "_072017_", "_072018_", "_072019_",
  "_072020_", "_072021_", "_072022_", "_072023_", "_072024_", "_072025_", "_072026_", "_072027_",
  "_072028_", "_072029_", "_072030_", "_072031_", "_072032_", "_072033_", "_072034_", "_072035_",
  "_072036_", "_072037_", "_072038_", "_072039_", "_072040_", "_072041_", "_072042_", "_072043_",
  "_072044_", "_072045_", "_072046_", "_072047_", "_072048_", "_072049_", "_072050_", "_072051_",
  "_072052_", "_072053_", "_072054_", "_072055_", "_072056_", "_072057_", "_072058_", "_072059_",
  "_072060_", "_072061_", "_072062_", "_072063_", "_072064_", "_072065_", "_072066_", "_072067_",
  "_072068_", "_072069_", "_072070_", "_072071_", "_072072_", "_072073_", "_072074_", "_072075_",
  "_072076_", "_072077_", "_072078_", "_072079_", "_072080_", "_072081_", "_072082_", "_072083_",
  "_072084_", "_072085_", "_072086_", "_072087_", "_072088_", "_072089_", "_072090_", "_072091_",
  "_072092_", "_072093_", "_072094_", "_072095_", "_072096_", "_072097_", "_072098_", "_072099_",
  "_072100_", "_072101_", "_072102_", "_072103_", "_072104_", "_072105_", "_072106_", "_072107_",
  "_072108_", "_072109_", "_072110_", "_072111_", "_072112_", "_072113_", "_072114_", "_072115_",
  "place4755", "place4756", "place4757", "place4758", "place4759", "place4760"
]
reason = "functional ECO: the 125 gates listed drove only the replaced cones of the read data, response and error flops and of the read data gate (eco/tile_end_max.tcl writes them to tile_end_max_cells.txt)"

[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "nets_rerouted"
max = 3200
