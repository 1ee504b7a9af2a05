# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% at both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# TEST
# Scan shift. scan_mode takes the resets past their synchronizers. scan_en is left free and timed like the other
# inputs, so that both the shift and the capture paths are checked at the shift clock, and the clock gates pass
# the clock whatever their enable.
set_case_analysis 1 [get_ports scan_mode]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# The tester drives and samples every port in the middle of the 10 ns cycle, the resets aside.
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_node_id[*] scan_in[21]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data scan_out[21]}]
set core_inputs [all_inputs -no_clocks]
set core_outputs [all_outputs]
foreach port [concat $ring_inputs [get_ports {core_rst_n ring_rst_n}]] {
    set core_inputs [lsearch -all -inline -not -exact $core_inputs $port]
}
foreach port $ring_outputs {
    set core_outputs [lsearch -all -inline -not -exact $core_outputs $port]
}

set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
# scan_en also reaches the ring_clk scan flip-flops, which take it against their own clock in the same tester cycle.
set_input_delay {*}$ring_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# RESETS
# The tester holds both resets inactive while it shifts. Past the bypass muxes they reach the other domain's
# synchronizer and the flops' data inputs. Both pins stay asynchronous to both clocks, so they keep the functional
# mode's bound as asynchronous inputs. Timed as a mid-cycle ring input in run r12, ring_rst_n missed the 1250 ps
# crossing bound into the core side's synchronizer by 4.12 ns.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# As in functional mode: the two domains meet only at synchronizers, bounded to one core cycle of 1250 ps.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan_en is no crossing, since every register takes it against its own clock's input delay, for setup and hold.
# Launched by the other clock, it would have its 5 ns input delay counted against the 1250 ps bound, so its
# paths are bounded to the 10 ns shift cycle instead, which is also the setup check of its own clock's launch.
set_max_delay 10000 -from [get_ports scan_en]
