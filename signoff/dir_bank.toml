include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

# FILES
[files]
synth = "build/dir_bank/results/asap7/dir_bank/base/1_2_yosys.v"
odb = "build/dir_bank/results/asap7/dir_bank/base/6_final.odb"
gds = "build/dir_bank/results/asap7/dir_bank/base/6_final.gds"

# BOTH SRAMS
# The partition is tested where it stands, so the other partition's SRAM is simulated too.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/dir_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dir_bank.shift.sdc"]

# PORT BUDGETS
# Every input is registered near its pin and every output comes from a register, so each side of a partition
# keeps 500 ps of the cycle. Outputs hold 50 ps past the mean clock to cover the difference between partitions.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [-0.05, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.05, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
