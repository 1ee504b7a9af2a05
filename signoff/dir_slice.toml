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

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.first_stage"]
reason = "core reset pin, asynchronous to both clocks (Dubno-DIR slice interface, Clocks and resets), enters its own two-stage synchronizer; scan_mode bypasses it only in test modes"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage"]
reason = "ring reset pin, asynchronous to both clocks (Dubno-DIR slice interface, Clocks and resets), enters its own two-stage synchronizer; scan_mode bypasses it only in test modes"

# scan_en is free in shift mode, so that mode is searched as a capture with scan_mode at 1.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test modes scan_mode takes each reset pin past its synchronizer straight to the registers that the synchronized reset feeds, so that resets are controllable (Dubno-DIR slice interface, Test). The tester holds both resets inactive while it shifts, and the shift constraints bound them as asynchronous inputs to 1250 ps"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_stretched"]
to = ["u_ring.u_core_rst_sync.first_stage"]
reason = "the core domain's registered reset, held 32 core_clk cycles past the reset so that the ring node always samples it; the ring node starts a configuration update when it falls (Dubno-DIR slice interface, Resets of one domain)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.u_sync.q"]
to = ["u_config.u_ring_reset_sync.first_stage"]
reason = "the ring domain's synchronized reset, a level that the core side samples to take the default configuration as loaded (Dubno-DIR slice interface, Resets of one domain)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle", "u_config.ack_toggle"]
reason = "request and acknowledge toggles of the CONTROL and INJECT update; each changes once per update and holds until the other side has answered (Dubno-DIR implementation plan, Register ring node and configuration)"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit.link_up", "u_config.armed"]
reason = "status levels read through STATUS[0] and STATUS[1] (Dubno-DIR slice interface, Register ring)"

# The Gray MSB equals count[15] on every cycle, so synthesis keeps one register for both in three of the counters.
[[crossing]]
scheme = "synchroniser"
from = ["g_error[*].u_counter.gray", "g_error[*].u_counter.count[15]"]
reason = "16-bit Gray error counts, one synchronizer per bit. The counter adds at most one a cycle (step is 0 or 1, the rest waits in carry) and gray is registered from count_next, so at most one bit of it changes per core_clk cycle, the wrap from 0xFFFF to 0 included. The 1250 ps maximum delay between the clocks keeps the bits within one core cycle of each other"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_vector_enable", "u_ring.hold_inject", "u_ring.hold_arm"]
reason = "held copies of CONTROL and INJECT. The ring node changes them only when it toggles update_toggle and keeps them until the acknowledge returns, and the core side loads them only while the synchronized toggle differs from ack_toggle (Dubno-DIR implementation plan, Register ring node and configuration)"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["resp_data[2]"]
reason = "response opcode bit 2: codes 4 to 7 are never sent (Dubno-DIR slice interface, Mesh channels, response message)"

[[allow]]
what = "constant_output"
names = ["resp_data[31]", "snoop_data[97]", "snoop_data[98]", "snoop_data[99]"]
reason = "reserved bits, always zero (Dubno-DIR slice interface, Mesh channels, response and snoop messages)"
