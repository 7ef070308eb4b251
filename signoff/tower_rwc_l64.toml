include = ["signoff/tower_rwc_l64.limits.toml", "signoff/tower_rwc_l64_feed.toml"]
design = "designs/tower_rwc_l64.json"
patience = 4

[files]
synth = "build/tower_rwc_l64/results/asap7/tower_rwc_l64/base/1_2_yosys.v"
odb = "build/tower_rwc_l64/results/asap7/tower_rwc_l64/eco/6_final.odb"
gds = "build/tower_rwc_l64/results/asap7/tower_rwc_l64/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tower_rwc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tower_rwc.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset enters through its own two-flop synchroniser with asynchronous assertion"

# Ports that the specification gives no budget: clocks, resets and scan. Scan ports carry
# the budget of the scan tester on their chain's clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in shift the reset synchronisers are bypassed by scan_mode and the tester holds both resets inactive"

# Bit 0 of both AXI4-Lite responses is tied low, because the block answers only OKAY (00) and
# SLVERR (10).
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, which differ in bit 1 alone"

# Registers are word aligned, and no register field lies in write data bits 15 to 9.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]",
         "axi_wdata[14]", "axi_wdata[15]"]
reason = "accesses are word aligned, so address bits 1 and 0 are not decoded, and no register field holds write data bits 15 to 9 (OFFSET uses 8 to 0, RATE 7 to 0, STEP 31 to 16)"
