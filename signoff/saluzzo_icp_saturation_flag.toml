include = "signoff/saluzzo_icp.limits.toml"
design = "build/saturation_flag/design.json"

[files]
synth = "build/saturation_flag/synth/saluzzo_icp.v"
def = "build/saturation_flag/pnr/7_final.def"
gds = "build/saturation_flag/pnr/7_final.gds"

# RELEASE 1.5 LAYOUT
# A metal-only fix: the cells, their places and the fill are release 1.5's, and the fix's wires and
# vias lie on V1, M2, V2 and M3, with the M1 pads of the new V1 vias (design plan, Saturation flag fix).
[frozen]
start = "build/spares/pnr/7_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the saturation flag is wired from release 1.5's spare cells in metal and via layers only"

[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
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
reason = "held from before the request level rises until the acknowledge is seen, and read on clk only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data*"]
reason = "held while the acknowledge level is up, and captured on cfg_clk only after the acknowledge synchronizer"
