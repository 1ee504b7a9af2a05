include = "signoff/dir_slice.limits.toml"
design = "design.json"

# FILES
[files]
synth = "build/dir_slice/results/asap7/dir_slice/base/1_2_yosys.v"
odb = "build/dir_slice/results/asap7/dir_slice/base/6_final.odb"
gds = "build/dir_slice/results/asap7/dir_slice/base/6_final.gds"

# SRAMS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# PARTITIONS
# Abstracts, per-corner timing views and layouts of the routed partitions (make slice-parts).
[[macro]]
name = "dir_bank"
lef = "build/slice_parts/dir_bank/results/asap7/dir_bank/base/dir_bank.lef"
gds = "build/slice_parts/dir_bank/results/asap7/dir_bank/base/6_final.gds"
lib = { slow = "build/slice_parts/dir_bank/results/asap7/dir_bank/base/dir_bank_slow.lib", typical = "build/slice_parts/dir_bank/results/asap7/dir_bank/base/dir_bank_typical.lib", fast = "build/slice_parts/dir_bank/results/asap7/dir_bank/base/dir_bank_fast.lib" }

[[macro]]
name = "dir_overflow"
lef = "build/slice_parts/dir_overflow/results/asap7/dir_overflow/base/dir_overflow.lef"
gds = "build/slice_parts/dir_overflow/results/asap7/dir_overflow/base/6_final.gds"
lib = { slow = "build/slice_parts/dir_overflow/results/asap7/dir_overflow/base/dir_overflow_slow.lib", typical = "build/slice_parts/dir_overflow/results/asap7/dir_overflow/base/dir_overflow_typical.lib", fast = "build/slice_parts/dir_overflow/results/asap7/dir_overflow/base/dir_overflow_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/dir_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dir_slice.shift.sdc"]

# SCAN
# Chains 0 to 19 pass straight into the partitions. In functional mode their ports carry no data and take the
# mesh budgets, which the ring chain's 5 ns delays also meet.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[20]", "scan_in[21]", "scan_out[20]", "scan_out[21]"]
stage = "layout"
reason = "the top's flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"
