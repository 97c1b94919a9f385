include = "signoff/carambola_ipa.limits.toml"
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
