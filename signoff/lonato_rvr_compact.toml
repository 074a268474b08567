# Lonato-RVR revision 4 sign-off configuration: revision 4 as a full-mask layout in the compact outline, 10% smaller
# than release 1.3's. Its limits are the block's with the compact outline's die-area goal; the patched RTL and
# testbench are built by make rev4-sources, and the layout by make compact.
include = ["signoff/lonato_rvr_compact.limits.toml", "signoff/feed_points_compact.toml"]
name = "lonato_rvr_compact"
design = "eco/rev4/design.json"

patience = 3

related_clocks = [["clk", "clk_axi"]]

# the layout's output folder; a run on a copied layout names its own with -D flow=...
[vars]
flow = "build/compact/flow"

[files]
# revision 4's RTL synthesized whole, the netlist that the layout was made from
synth = "build/rev4/synth/lonato_rvr.v"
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
names = [
    "mom_data[0]", "mom_data[1]", "mom_data[2]", "mom_data[3]", "mom_data[4]", "mom_data[5]", "mom_data[6]", "mom_data[7]",
    "mom_data[8]", "mom_data[9]", "mom_data[10]", "mom_data[11]", "mom_data[12]", "mom_data[13]", "mom_data[14]", "mom_data[15]",
    "mom_data[16]", "mom_data[17]", "mom_data[18]", "mom_data[19]", "mom_data[20]", "mom_data[21]", "mom_data[22]", "mom_data[23]",
    "mom_data[24]", "mom_data[25]", "mom_data[26]", "mom_data[27]", "mom_data[28]", "mom_data[29]", "mom_data[30]", "mom_data[31]",
    "mom_data[32]", "mom_data[33]", "mom_data[34]", "mom_data[35]", "mom_data[36]", "mom_data[37]", "mom_data[38]", "mom_data[39]",
    "mom_data[40]", "mom_data[41]", "mom_data[42]", "mom_data[43]", "mom_data[44]", "mom_data[45]", "mom_data[46]", "mom_data[47]",
    "mom_data[48]", "mom_data[49]", "mom_data[50]", "mom_data[51]", "mom_data[52]", "mom_data[53]", "mom_data[54]", "mom_data[55]",
    "mom_data[56]", "mom_data[57]", "mom_data[58]", "mom_data[59]", "mom_data[60]", "mom_data[61]", "mom_data[62]", "mom_data[63]",
    "mom_data[64]", "mom_data[65]", "mom_data[66]", "mom_data[67]", "mom_data[68]", "mom_data[69]"
]
reason = "mom_data[69:0] are the moment beat's reserved zero bits (interface specification, Moment beat)"

[[allow]]
what = "unread_input"
names = [
    "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"
]
reason = "no register holds more than 16 bits, so s_axi_wdata[31:16] is ignored as the interface specification says"
