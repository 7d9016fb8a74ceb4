include = "signoff/saluzzo_icp.limits.toml"
design = "build/design.json"

[files]
synth = "build/synth/saluzzo_icp.v"
def = "build/pnr/7_final.def"
gds = "build/pnr/7_final.gds"

# SLOT OF RELEASE 1.2
# Release 1.7 is laid out anew in release 1.2's die, with its pins as they are. The slot is the die
# and pins of release 1.2's final layout, written from its pin table.
[frozen]
start = "flow/slot.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 takes release 1.2's slot in the SoC, so its outline, ports and pins stay those of release 1.2's layout"

[[goal]]
figure = "period_ns"
max = 0.909

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saluzzo_icp_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saluzzo_icp.shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# SCAN
[[inserted]]
hold = { dft_scan_en = 0, dft_test_mode = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, are stitched by location after the first placement and again by clock gate after the last global placement; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each entering a reset synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*", "u_reg_file.acknowledge_level*"]
gated_by = ["u_reg_file.u_cfg_reset_sync.stage2*"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer; the clk synchronizer is cleared by the clk copy of the configuration reset"

[[crossing]]
scheme = "reset"
from = ["u_reg_port.u_reset_sync.stage2*"]
reason = "the captured configuration reset, which test mode passes to the clk copy in place of the held reset, reaching only the clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reset_hold*"]
reason = "the held configuration reset, a single cfg_clk flop, enters its own reset synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write*", "u_reg_port.request_addr*", "u_reg_port.request_wdata*"]
reason = "held from before the request level rises until a cfg_clk cycle after it falls, and read on clk only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data*"]
reason = "held while the acknowledge level is up, and captured on cfg_clk only after the acknowledge synchronizer"
