# Lonato-RVR compact derivative sign-off configuration: revision 3 (ECO 2's function) as a full-mask layout in an
# outline 10% smaller than the released one. Its limits are the block's with the derivative's die-area goal; the
# patched RTL and testbench are built by make eco2-sources, and the layout by make compact.
include = ["signoff/lonato_rvr_compact.limits.toml", "signoff/feed_points_compact.toml"]
name = "lonato_rvr_compact"
design = "eco/rev3/design.json"

patience = 3

related_clocks = [["clk", "clk_axi"]]

# the derivative's output folder; a run on a copied layout names its own with -D flow=...
[vars]
flow = "build/compact/flow"

[files]
# revision 3's RTL synthesized whole, the netlist that the derivative was laid out from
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

# Pin sides and order stay as released, so that chip integration only places the block anew: the pins' edges and
# their order along each edge are held to release 1.3's layout (ECO 2's). Shapes, outline and cells differ.
[frozen]
start = "build/eco2/flow/final.def"
keep = ["pin_order"]
