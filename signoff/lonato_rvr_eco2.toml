# Lonato-RVR ECO 2 (revision 3) sign-off configuration: the recovery limit censors at equality and ID reads 0x52565203,
# made in metal only on a copy of ECO 1's routed layout, with spare cells of the base. Its limits are the block's; the
# patched RTL and testbench are built by make eco2-sources, and the layout by make eco2.
include = ["signoff/lonato_rvr_eco2.limits.toml", "signoff/feed_points.toml"]
name = "lonato_rvr_eco2"
design = "eco/rev3/design.json"

# a flat block of about 100,000 cells runs each tool for longer than the defaults allow
patience = 3

related_clocks = [["clk", "clk_axi"]]

# the ECO's output folder; a run on a copied layout names its own with -D flow=...
[vars]
flow = "build/eco2/flow"

[files]
# the patched RTL synthesized whole: the reference of the routed netlist's proof
synth = "build/eco2/synth/lonato_rvr.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through rvr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive in shift; the raw resets reach only the synchronizer stages"

# Scan ports shift only in the shift mode; in func they are held by [[inserted]] and get half
# their clock's period like any other registered port.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the functional budgets hold in shift too
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["mom_*"]
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[allow]]
what = "constant_output"
names = ["mom_data*"]
reason = "mom_data[69:0] are the moment beat's reserved zero bits (interface specification, Moment beat)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata*"]
reason = "no register holds more than 16 bits, so s_axi_wdata[31:16] is ignored as the interface specification says"

# ECO 2 changes nets only: every cell of ECO 1's routed layout, fill included, stays as it was.
[frozen]
start = "build/eco/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# the size of the change: no cell touched, and the nets that the ECO record predicts
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
