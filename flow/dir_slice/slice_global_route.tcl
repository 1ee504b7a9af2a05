# The slice takes this step in place of the platform's global route, which ends with power recovery and reads the
# clock nets' rules as they come from the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

# CLOCK NET RULES
# The tree builder gives its root nets a double-spacing rule. In run r12 the global router took the rule off such a
# net whenever the strip had no room for it, and began its congestion iterations again each time, so that more
# iterations gave no lower overflow. The rules go before the route.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 981 "non-default rules taken off $cleared clock nets"

# ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Slew, setup and hold are repaired with the global route's parasitics, and the nets that the repair and the
# legalizer touched are routed again. An incremental route takes the router's defaults unless told otherwise, and
# these stop on any overflow that is left.
set_dont_use $::env(DONT_USE_CELLS)
set incremental_args {-allow_congestion -congestion_iterations 10 -verbose}
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
