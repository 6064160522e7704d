# ROUTING REPAIR ON THE ROUTED DATABASE
# Nets listed in ECO_REROUTE_NETS are routed again alone, after the ECO (eco.tcl) and before the final report: their
# wires are destroyed, incremental global routing gives them new guides, and the detailed router routes them and
# repairs what lies around them. No cell changes. The list names nets in which sign-off's routing check found a
# violation that the router's own count after the ECO's routing did not show; the runs are repeatable at a fixed
# thread count, so the names hold for the configuration's commit. With an empty list the stage writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl

set net_names [expr {[env_var_exists_and_non_empty ECO_REROUTE_NETS] ? $::env(ECO_REROUTE_NETS) : {}}]
if {[llength $net_names] == 0} {
    utl::info FLW 913 "Reroute: no net is listed; 6_1_fill.odb is left as it is."
    exit
}

load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set nets {}
foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 914 "Reroute: net $name is not in the database."
    }
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 915 "Reroute: net $name has no routing to replace."
    }
    lappend nets $net
}

remove_fillers
global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 916 "Reroute: [llength $nets] nets to route again: [join $net_names {, }]."
global_route -end_incremental

# The router's arguments are those of the flow's detailed route.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_reroute_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 917 "Reroute: nets are left unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
