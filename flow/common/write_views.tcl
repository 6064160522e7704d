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
# The ports' drivers, loads and delays are left out, and the level above times its own. write_timing_model counts
# the clock port's driver into every arc (about 25 ps on this kit). It sets the output loads aside, but once they
# have been timed they stay in the clock-to-output arcs (6 ps at the fast corner), which the top's own loads then
# count again.
set port_commands {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $port_commands {
    rename $command ${command}_kept
    proc $command {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach command $port_commands {
    rename $command {}
    rename ${command}_kept $command
}
if {[llength [all_clocks]] != 1} {
    utl::error FLW 977 "The views are written for one clock, and $::env(VIEW_SDC) has [llength [all_clocks]]."
}
set clock [lindex [all_clocks] 0]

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
set view $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# BOUNDARY ARCS
# write_timing_model leaves out the block's derates and times the ports from ideal edges. It also writes only the
# latest clock-to-output arc, which the top then takes for hold too, and the top derates the view's delay arcs but
# not its constraints. So each setup and hold constraint is timed again here with the block's derates, over the
# slews at the clock pin and at its own pin, and each output gets its earliest arc beside the latest, both without
# derates and over the slew at the clock pin.
set clock_slews {0 25 50 100}
set data_slews {0 25 50 100 200 400}
set clock_names [lmap source [get_property $clock sources] {get_full_name $source}]
set clock_ports [get_ports $clock_names]
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_names} continue
    set port
}]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]

# Inputs whose registers are apart share one search.
set groups {}
foreach port $data_inputs {
    set ends [lmap pin [get_fanout -from $port -endpoints_only -flat] {get_full_name $pin}]
    set placed 0
    for {set index 0} {$index < [llength $groups] && !$placed} {incr index} {
        lassign [lindex $groups $index] members taken
        if {[llength [lmap end $ends {if {![dict exists $taken $end]} continue; set end}]]} {
            continue
        }
        foreach end $ends {
            dict set taken $end 1
        }
        lset groups $index [list [linsert $members end $port] $taken]
        set placed 1
    }
    if {!$placed} {
        set taken {}
        foreach end $ends {
            dict set taken $end 1
        }
        lappend groups [list [list $port] $taken]
    }
}

proc ::input_slacks {groups} {
    set slacks {}
    foreach group $groups {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 \
                                  -${edge}_from [lindex $group 0]] {
                set name [get_full_name [get_property $path_end startpoint]]
                set check [expr {[$path_end min_max] eq "min" ? "hold_rising" : "setup_rising"}]
                set slack [get_property $path_end slack]
                if {![dict exists $slacks $name $check $edge] || $slack < [dict get $slacks $name $check $edge]} {
                    dict set slacks $name $check $edge $slack
                }
            }
        }
    }
    return $slacks
}

proc ::output_arrivals {} {
    set arrivals {}
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 \
                              -${edge}_to [all_outputs]] {
            set name [get_full_name [get_property $path_end endpoint]]
            set arrival [get_property [lindex [get_property $path_end points] end] arrival]
            dict set arrivals $name [$path_end min_max] $edge $arrival
        }
    }
    return $arrivals
}

set derated {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        dict set derated $clock_slew $data_slew [::input_slacks $groups]
    }
}
unset_timing_derate
set_input_transition 0 $data_inputs
set arrivals {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    dict set arrivals $clock_slew [::output_arrivals]
}
set_input_transition 0 $clock_ports
set nominal [::input_slacks $groups]

# Slew limits of the cells behind each input, which the view's pins carry to the top. The inputs are given a slew
# over every limit, and each pin takes the lowest limit that its loads report.
set_input_transition 5000 [all_inputs]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set pin_limits {}
foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
        dict set pin_limits $name $limit
    }
}
set slew_limits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![dict exists $pin_limits $load]} {
            continue
        }
        set name [$bterm getName]
        set limit [dict get $pin_limits $load]
        if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
            dict set slew_limits $name $limit
        }
    }
}
set_input_transition 0 [all_inputs]

# A constraint as the model gives it at ideal edges, raised by its derates and slews, in ps, row by clock slew.
proc ::constraint_rows {base nominal derated name check edge clock_slews data_slews} {
    set rows {}
    foreach clock_slew $clock_slews {
        set row {}
        foreach data_slew $data_slews {
            if {![dict exists $derated $clock_slew $data_slew $name $check $edge]} {
                utl::error FLW 978 "$name has no $check path at slews of $clock_slew and $data_slew ps."
            }
            lappend row [expr {$base + [dict get $nominal $name $check $edge]
                               - [dict get $derated $clock_slew $data_slew $name $check $edge]}]
        }
        lappend rows $row
    }
    return $rows
}

# A clock-to-output table over the load, moved to the arrival at each clock slew.
proc ::delay_rows {values arrivals name side edge clock_slews} {
    set rows {}
    foreach clock_slew $clock_slews {
        if {![dict exists $arrivals $clock_slew $name $side $edge] || ![dict exists $arrivals 0 $name max $edge]} {
            utl::error FLW 978 "$name has no $side $edge arrival at a clock slew of $clock_slew ps."
        }
        set shift [expr {[dict get $arrivals $clock_slew $name $side $edge] - [dict get $arrivals 0 $name max $edge]}]
        lappend rows [lmap value $values {expr {$value + $shift}}]
    }
    return $rows
}

proc ::numbers {values} {
    return [join [lmap value $values {format %.5f $value}] ,]
}

proc ::table_text {indent name template first second rows} {
    set text [list "$indent$name\($template\) \{"]
    lappend text "$indent  index_1(\"[::numbers $first]\");"
    lappend text "$indent  index_2(\"[::numbers $second]\");"
    set quoted [lmap row $rows {string cat \" [::numbers $row] \"}]
    lappend text "$indent  values([join $quoted {, }]);"
    lappend text "$indent\}"
    return $text
}

# The tables of a timing group as OpenSTA writes them: {name {index values}}, one line each.
proc ::group_tables {group} {
    set tables {}
    foreach line $group {
        if {[regexp {^\s*(\w+)\(\w+\)\s*\{\s*$} $line -> name]} {
            set table $name
            dict set tables $table {{} {}}
        } elseif {[regexp {^\s*(index_1|values)\("([^"]*)"\);\s*$} $line -> key numbers]} {
            set numbers [lmap number [split $numbers ,] {string trim $number}]
            dict set tables $table [lreplace [dict get $tables $table] [expr {$key eq "values"}] \
                [expr {$key eq "values"}] $numbers]
        } elseif {[string match *values(* $line] || [string match *index_* $line]} {
            utl::error FLW 979 "A table of the view is written in a form that is not read here: $line"
        }
    }
    return $tables
}

# The view as written, group by group. A group that was not timed again stops the run.
set channel [open $view]
set lines [split [read -nonewline $channel] \n]
close $channel
set amended {}
set depth 0
set group {}
set pin ""
set changed 0
foreach line $lines {
    if {[regexp {^\s*(type|cell)\s*\(} $line] && ![info exists templates]} {
        set templates 1
        lappend amended "  lu_table_template(view_check) \{" \
            "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" "  \}" \
            "  lu_table_template(view_delay) \{" \
            "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" "  \}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
        set pin $name
    }
    if {![llength $group] && [regexp {^(\s*)timing\(\)\s*\{\s*$} $line -> indent]} {
        set group_depth $depth
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {![info exists group_depth]} {
        lappend amended $line
        if {[regexp {^(\s*)direction\s*:\s*input;} $line -> spaces] && [dict exists $slew_limits $pin]} {
            lappend amended "${spaces}max_transition : [::numbers [dict get $slew_limits $pin]];"
        }
        continue
    }
    lappend group $line
    if {$depth > $group_depth} {
        continue
    }
    set type combinational
    regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
    set head [linsert [lsearch -all -inline -regexp $group {^\s*\w+\s*:.*;\s*$}] 0 [lindex $group 0]]
    switch $type {
        min_clock_tree_path - max_clock_tree_path {
            lappend amended {*}$group
        }
        hold_rising - setup_rising {
            if {![dict exists $nominal $pin $type]} {
                utl::error FLW 978 "The view has a $type constraint at $pin, which was not timed again."
            }
            lappend amended {*}$head
            dict for {table numbers} [::group_tables $group] {
                set edge [dict get {rise_constraint rise fall_constraint fall} $table]
                set rows [::constraint_rows [lindex $numbers 1 0] $nominal $derated $pin $type $edge \
                    $clock_slews $data_slews]
                lappend amended {*}[::table_text "$indent  " $table view_check $clock_slews $data_slews $rows]
            }
            lappend amended "$indent\}"
            incr changed
        }
        rising_edge {
            # OpenSTA gives an arc the tables of the first arc between the same pins with the same role and
            # conditions, so the earliest arc carries an SDF condition of its own, which nothing else reads.
            set tables [::group_tables $group]
            foreach side {max min} {
                lappend amended {*}$head
                if {$side eq "min"} {
                    lappend amended "$indent  sdf_cond : \"earliest\";"
                }
                dict for {table numbers} $tables {
                    lassign $numbers loads values
                    if {$table in {cell_rise cell_fall}} {
                        set rows [::delay_rows $values $arrivals $pin $side [string range $table 5 end] $clock_slews]
                    } else {
                        set rows [lrepeat [llength $clock_slews] $values]
                    }
                    lappend amended {*}[::table_text "$indent  " $table view_delay $clock_slews $loads $rows]
                }
                lappend amended "$indent\}"
            }
            incr changed
        }
        default {
            utl::error FLW 978 "The view has a $type arc at $pin, which is not timed again."
        }
    }
    set group {}
    unset group_depth
}
set channel [open $view w]
puts $channel [join $amended \n]
close $channel
utl::info FLW 974 "Wrote $view from $::env(VIEW_ODB), with $changed arcs timed again over slews."

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
    utl::info FLW 975 "Wrote $::env(VIEW_DIR)/$design.lef from $::env(VIEW_ODB)."
}
