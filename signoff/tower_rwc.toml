include = ["signoff/tower_rwc.limits.toml", "signoff/tower_rwc_feed.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tower_rwc/results/asap7/tower_rwc/base/1_2_yosys.v"
odb = "build/tower_rwc/results/asap7/tower_rwc/base/6_final.odb"
gds = "build/tower_rwc/results/asap7/tower_rwc/base/6_final.gds"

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
