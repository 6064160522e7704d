# LIBRARIES
# One corner a session. With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($kit_libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]

# CONSTRAINTS
# The ports' driving cells are left out: write_timing_model counts the clock port's driver into every arc (about
# 25 ps on this kit), and the level above times its own drivers.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# PARASITICS AND CLOCKS
# A routed database comes with its extracted parasitics beside it, a placed one gets estimates. From the clock tree
# on (stage 4), the clocks are propagated, so that the views carry the block's insertion delay.
# The clocks are propagated before the estimate, which gives ideal clock nets no wires.
set stem [file rootname $::env(VIEW_ODB)]
if {[regexp {^([0-9])_} [file tail $stem] -> stage] && $stage >= 4} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $stem.spef]} {
    read_spef $stem.spef
} else {
    estimate_parasitics -placement
}
# write_timing_model counts a clock's source latency into the model.
set_clock_latency -source 0 [all_clocks]

# SUPPLY PINS
# The level above joins the block's supply on its pins, which must all be straps on VIEW_SUPPLY_LAYER.
set supply_layer $::env(VIEW_SUPPLY_LAYER)
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                utl::error FLW 971 "Supply pin [$bterm getName] has a shape on $layer, not only on $supply_layer."
            }
            incr shapes
        }
    }
    if {!$shapes} {
        utl::error FLW 972 "Supply pin [$bterm getName] has no shapes."
    }
    utl::info FLW 973 "Supply pin [$bterm getName]: $shapes straps on $supply_layer."
}

# VIEWS
file mkdir $::env(VIEW_DIR)

# The level above drives the clock pin early by the registers' mean clock arrival behind it, in ps.
if {[info exists stage] && $stage >= 4} {
    set ::clock_tree_built 1
    set insertion [mean_clock_arrival clk]
    set channel [open $::env(VIEW_DIR)/${design}_$corner.insertion w]
    puts $channel [format %.2f $insertion]
    close $channel
    utl::info FLW 976 [format "Mean clock arrival at the registers, %s corner: %.2f ps" $corner $insertion]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
utl::info FLW 974 "Wrote $::env(VIEW_DIR)/${design}_$corner.lib from $::env(VIEW_ODB)."
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
    utl::info FLW 975 "Wrote $::env(VIEW_DIR)/$design.lef from $::env(VIEW_ODB)."
}
