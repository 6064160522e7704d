# LOADING FOR THE ECO STAGES (eco.tcl, eco_vt.tcl)
# The routed database with the flow's extracted parasitics at both corners, timed under the project's flow SDC with
# propagated clocks, as sign-off times it.
# The SDC that the flow wrote beside the database holds the reference pins of the port budgets as the tree stage's
# estimate chose them. Sign-off chooses them again on the extracted parasitics, and so does the ECO: the database is
# read without that SDC, and the project's SDC is read once the parasitics are in.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# The flow's extraction of the final database serves both corners (the kit has one set of RC rules).
set eco_spef [expr {[env_var_exists_and_non_empty ECO_SPEF] ? $::env(ECO_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
proc eco_read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
eco_read_parasitics $eco_spef
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
# A load set after the parasitics is timed wrongly until they are read again.
eco_read_parasitics $eco_spef
foreach corner {slow fast} {
    utl::info FLW 986 [format "ECO: mean clock arrival at the registers, %s corner: %.1f ps" $corner \
        [mean_clock_arrival clk $corner]]
}

