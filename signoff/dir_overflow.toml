include = "signoff/dir_overflow.limits.toml"
design = "designs/dir_overflow.json"

# FILES
[files]
synth = "build/dir_overflow/results/asap7/dir_overflow/base/1_2_yosys.v"
odb = "build/dir_overflow/results/asap7/dir_overflow/base/6_final.odb"
gds = "build/dir_overflow/results/asap7/dir_overflow/base/6_final.gds"

# BOTH SRAMS
# The partition is tested where it stands, so the other partition's SRAM is simulated too.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/dir_overflow.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dir_overflow.shift.sdc"]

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

# UNIT BENCH
# The slice's testbench reaches the overflow only through the banks, which keep at most four requests open a
# port and send them in lookup order, so the partition's own ports are also driven directly: four requests a
# port in mixed orders, all ports at once, every slot and bit.
[[extra_bench]]
top = "dir_overflow_tb"
files = ["tests/dir_overflow_tb.sv"]
plusargs = ["+test=basic", "+test=fill", "+test=ecc", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4"]
