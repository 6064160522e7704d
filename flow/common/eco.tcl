# ECO ON THE ROUTED DATABASE
# Slew, setup and hold misses left after routing are repaired on the final database with its extracted parasitics,
# and only the nets whose pins changed are routed again. The result replaces 6_1_fill.odb, from which the flow's
# final report and GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_load.tcl]

# PORT REGISTER CLOCKS
# Sign-off holds the registers on port paths within ECO_PORT_SKEW ps of the mean clock arrival at every corner. Where
# routing left one further out than that less ECO_PORT_SKEW_MARGIN, its clock pin moves to a leaf net of the same
# branch (the same clock gate or root above the buffers) whose registers lie within ECO_PORT_MOVE_DISTANCE um of it and
# arrive nearer the mean. Only the registers' clock pins move; the two nets are routed again below.
source [file join [file dirname [info script]] eco_port_clocks.tcl]
set moved_clock_nets [eco_port_clocks clk $::env(ECO_PORT_SKEW) $::env(ECO_PORT_SKEW_MARGIN) \
    $::env(ECO_PORT_MOVE_DISTANCE) $::env(ECO_PORT_HELD)]
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# WHAT IS LEFT
# A database with nothing to repair is written back unchanged, so that the stage costs no routing.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 984 [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations." \
    $setup_worst $hold_worst $electrical]
# Near misses: the stage routes every net again, and a routed slew moves with its new wires. In dc-12 a 59-load net
# in u_mosaic_assembler (net5195) read 269.1 ps at FF here and 327.1 ps on the final extraction, with the same
# extraction rules and 3% more wire capacitance. A slew within ECO_SLEW_MARGIN percent of its limit is therefore
# repaired as a miss.
set slew_ratio [sta::max_slew_check_slack_limit]
set near_slew [expr {$slew_ratio < $::env(ECO_SLEW_MARGIN) / 100.0}]
utl::info FLW 992 [format "ECO: least slew slack %.1f%% of its limit; pins within %s%% are repaired." \
    [expr {100.0 * $slew_ratio}] $::env(ECO_SLEW_MARGIN)]
if {$setup_worst >= 0 && $hold_worst >= 0 && $electrical == 0 && !$near_slew && [llength $moved_clock_nets] == 0} {
    utl::info FLW 985 "ECO: nothing to repair, the routed database is kept."
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

# LOADS NEAR THE SLEW LIMIT
# repair_design judges slew on its own estimate, which read an 83-load net of the partition at 282.5 ps where the
# extraction read 335.2 ps (bg-13, net6014), so it left that net as it was and the miss stayed. Load pins that the
# extraction reads within ECO_SLEW_MARGIN of the limit are listed here by net, and those that still share a net after
# the repair move onto a buffer of their own below.
set slew_report $::env(REPORTS_DIR)/6_eco_slew.rpt
set slew_limit_ratio [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
# The report lists the worst pins only, and a long report takes minutes, so it is made longer only while every pin
# that it lists lies within the margin.
set report_pins $::env(ECO_SLEW_PINS)
while 1 {
    report_check_types -max_slew -max_count $report_pins -no_line_splits > $slew_report
    set handle [open $slew_report]
    set lines [split [read $handle] "\n"]
    close $handle
    set rows 0
    set near_rows 0
    foreach line $lines {
        if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> limit slew]} {
            incr rows
            if {$slew >= $limit * $slew_limit_ratio} {
                incr near_rows
            }
        }
    }
    if {$rows == 0 || $near_rows < $rows} {
        break
    }
    set report_pins [expr {4 * $report_pins}]
}
set near_loads {}
foreach line $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit slew]
        || $slew < $limit * $slew_limit_ratio} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set net_name [$net getName]
    if {[$net getSigType] eq "CLOCK"
        || ([dict exists $near_loads $net_name] && $name in [dict get $near_loads $net_name])} {
        continue
    }
    dict lappend near_loads $net_name $name
}
utl::info FLW 993 "ECO: [llength [concat {*}[dict values $near_loads]]] load pins on [dict size $near_loads] nets within\
    $::env(ECO_SLEW_MARGIN)% of the slew limit."

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# Long two-pin nets get repeaters by length: the repair's own wire estimate missed one of 164 um whose routed slew was
# 387 ps (dc-06), on the scan input path that also missed setup.
if {$electrical > 0 || $near_slew || $setup_worst < 0} {
    set design_args {}
    append_env_var design_args ECO_MAX_WIRE_LENGTH -max_wire_length 1
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5 {*}$design_args
}
# Near loads that still share a net after the repair move to a buffer at their centre, so that their driver sees one
# pin there. In bg-13 the repair's long-wire repeater took over all 83 loads of net6014, and 17 of them still missed.
set split_count 0
set dbu [$block getDbUnitsPerMicron]
dict for {listed_net names} $near_loads {
    set groups {}
    foreach name $names {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend groups [[$iterm getNet] getName] $iterm
        }
    }
    dict for {net_name iterms} $groups {
        set count [llength $iterms]
        if {$count < 2} {
            utl::info FLW 996 "ECO: one near load of $listed_net on $net_name, left to the repair."
            continue
        }
        set loads {}
        set x 0
        set y 0
        foreach iterm $iterms {
            lappend loads [get_pins [$iterm getName]]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $net_name] -load_pins $loads \
            -location $location -buffer_name eco_slew_buffer_$split_count -net_name eco_slew_net_$split_count
        utl::info FLW 994 "ECO: $count near loads of $listed_net moved from $net_name to eco_slew_buffer_$split_count\
            at ($location)."
        incr split_count
    }
}

# Setup is repaired to a margin, since routing every net again moves slack by a few ps.
if {$setup_worst < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}
# Repeaters and resizing move hold too, so it is read again after them.
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
utl::info FLW 980 [format "ECO: after repair, setup %.1f ps, hold %.1f ps (the repair's own parasitics)." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
# Only new and resized cells move: the others are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 982 "ECO: [llength [$block getInsts]] cells, [llength $locked] held in place."

# Nets whose pins changed
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net $moved_clock_nets {
    dict set changed [$net getName] $net
}
# With ECO_ROUTE_ALL, every signal and clock net is routed again on its old guides. Routing only the changed nets
# stopped on dc-05's top after 35 minutes with DRT-1231 (a pin without an access point) on a net it had not touched.
if {[env_var_equals ECO_ROUTE_ALL 1]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 981 "ECO: [dict size $changed] nets to route again."
global_route -end_incremental
# The router's arguments are those of the flow's detailed route.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 983 "ECO: nets are left unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
