# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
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
# Functional mode: the resets come through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Capture only. The implementation flow times capture and shift together, with scan_en left free so that
# shift paths get hold repair too.
if {[info exists ::env(FLOW_MERGED_MODES)]} {
    # scan_en changes only between shift cycles, whose clock is eight times slower
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    # hold is checked at the launch edge, as in shift
    set_multicycle_path -hold 7 -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# MESH CHANNELS
set mesh_inputs [get_ports {req_valid req_data[*] evict_valid evict_data[*] resp_credit snoop_credit}]
set mesh_outputs [get_ports {req_credit evict_credit resp_valid resp_data[*] snoop_valid snoop_data[*]}]
set_input_delay {*}$core_outside -max 450 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 500 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_node_id[*] scan_in[21]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data scan_out[21]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 20 are core_clk chains. Their ports carry no data in this mode and get the mesh budgets.
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs [get_ports {scan_in[21]}]]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs [get_ports {scan_out[21]}]]
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
if {[info exists ::env(FLOW_MERGED_MODES)]} {
    # the tester's 5 ns of the shift mode, after core_clk's arrival, as the shift constraints give it; scan_en is
    # held at 0 in functional mode, so the capture budget of 450 ps never applies to it
    set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    # the ring_clk scan flops take scan_en against their own clock, as in shift, so that their hold is repaired too
    set_input_delay {*}$ring_outside -max 5000 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
    # scan_en also reaches the ring_clk flops, where the crossing bound below would override its multicycle
    set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
    # both launches reach the core_clk side, where the crossing bound would count the ring_clk launch's 5 ns, so that
    # side is bounded to the shift cycle, as in the shift constraints
    set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks core_clk]
}

# RESETS
# Both resets are asynchronous to both clocks and enter through two-stage synchronizers. The wire to the first
# stage is bounded to one core cycle, and a synchronizer needs no hold check. Each pin is launched at zero by
# its own domain's clock, which only gives the bound a startpoint.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring and core domains meet only at synchronizers: the toggle handshake of CONTROL and INJECT, and the
# Gray-coded error counts. Each crossing is bounded to one core cycle, which keeps the bits of a Gray count
# and the held handshake data within one sample of the receiving side, and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
