include = "signoff/tower_rwc_l64_pair.limits.toml"
design = "designs/tower_rwc_l64_pair.json"
patience = 4

# The block's hand-off views and the pair's flow folder. Others can stand in with -D views=FOLDER
# and -D work=FOLDER, as PAIR_VIEWS and PAIR_WORK_HOME do for make.
[vars]
views = "build/tower_rwc_l64/views"
work = "build/tower_rwc_l64_pair"

[files]
synth = "$work/results/asap7/tower_rwc_l64_pair/base/1_2_yosys.v"
odb = "$work/results/asap7/tower_rwc_l64_pair/base/6_final.odb"
gds = "$work/results/asap7/tower_rwc_l64_pair/base/6_final.gds"

[[macro]]
name = "tower_rwc_l64"
lef = "$views/tower_rwc_l64.lef"
gds = "$views/tower_rwc_l64.gds"
lib = { slow = "$views/tower_rwc_l64_ss.lib", typical = "$views/tower_rwc_l64_tt.lib", fast = "$views/tower_rwc_l64_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tower_rwc_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tower_rwc_pair.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "each instance's scan chains are stitched in its own layout, so the pair's scan ports reach logic only in the hardened views"

# The synchronisers are inside the instances, where the block's own sign-off checks them.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset goes straight to both instances, and each instance takes it through its own two-flop synchroniser with asynchronous assertion"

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
reason = "in shift the reset synchronisers of both instances are bypassed by scan_mode and the tester holds both resets inactive"

[[crossing]]
scheme = "static"
from = ["u_rwc0.axi_bresp[0]", "u_rwc0.axi_rresp[0]", "u_rwc1.axi_bresp[0]", "u_rwc1.axi_rresp[0]"]
to = ["axi_bresp", "axi_rresp"]
reason = "bit 0 of both AXI4-Lite responses is constant low inside the block, because OKAY and SLVERR differ only in bit 1, so the block's timing view has no arc to these pins"
