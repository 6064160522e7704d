# CLOCK TREE, AFTER
# Memory clock pins go onto the register tree, each on a leaf buffer of its own. The buffer is a copy of the leaf
# buffer nearest to the pin, fed from the same net, and stands beside the pin just off the memory's halo. A memory
# pin that shared a register leaf pulled that leaf's wire down the memory column (bg-05: 66.8 ps of slew at a
# register on such a leaf). Other macros' clock pins (hardened blocks) are left to CTS_MACRO_TCL, which a level that
# has them names.
proc ::cts_leaf_nets {net} {
    # Nets below $net through buffers (the tree's own and those that repair put on the clock before it) that clock at
    # least one flop.
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[::cts_leaf_nets [$out getNet]]
                }
            }
        } elseif {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc ::cts_net_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list 1 [$box xCenter] [$box yCenter]]
    }
    return {}
}

# The net among leaves whose driver stands nearest to (x, y), and its distance in database units; NULL if none has
# a driver.
proc ::cts_nearest_leaf {leaves x y} {
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
        set xy [::cts_net_driver_xy $leaf]
        if {$xy eq ""} {
            continue
        }
        lassign $xy ok lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# A level whose memories stand in columns (CLOCK_SPLIT_COLUMNS) first gives leaf nets that cross a column a second
# driver on the far side.
if {[info exists ::env(CLOCK_SPLIT_COLUMNS)] && $::env(CLOCK_SPLIT_COLUMNS)} {
    source [file join [file dirname [info script]] clock_split.tcl]
}

set cts_block [ord::get_db_block]
set macro_left {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$cts_block findInst $inst_name]
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        lappend macro_left $entry
        continue
    }
    set net [$cts_block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 921 "Clock net $net_name of $inst_name/$pin_name is gone after the tree."
    }
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yCenter]
    }
    lassign [::cts_nearest_leaf [::cts_leaf_nets $net] $x $y] best best_distance
    if {$best eq "NULL"} {
        utl::error FLW 922 "No leaf net below $net_name for $inst_name/$pin_name."
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set leaf_master [$leaf_driver getMaster]
    set parent NULL
    foreach leaf_iterm [$leaf_driver getITerms] {
        if {[$leaf_iterm isInputSignal] && [$leaf_iterm getSigType] ni {POWER GROUND}} {
            set parent [$leaf_iterm getNet]
        }
    }
    if {$parent eq "NULL"} {
        utl::error FLW 926 "Leaf buffer [$leaf_driver getName] of $inst_name/$pin_name has no input net."
    }

    # Off the memory's edge on the pin's side, centred on the pin
    set halo [ord::microns_to_dbu $::env(MEMORY_CLOCK_HALO)]
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set bx [expr {[$box xMin] - $halo - [$leaf_master getWidth]}]
    } else {
        set bx [expr {[$box xMax] + $halo}]
    }
    set by [expr {$y - [$leaf_master getHeight] / 2}]
    set core [$cts_block getCoreArea]
    set bx [expr {max([$core xMin], min($bx, [$core xMax] - [$leaf_master getWidth]))}]
    set by [expr {max([$core yMin], min($by, [$core yMax] - [$leaf_master getHeight]))}]

    set index [llength [$cts_block getInsts]]
    set buffer [odb::dbInst_create $cts_block $leaf_master clkmem_$index]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $cts_block clkmem_${index}_net]
    $buffer_net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $parent
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $buffer_net
        }
    }
    $iterm connect $buffer_net
    puts [format "cts_post: %s/%s on clkmem_%d, a copy of %s fed from %s" $inst_name $pin_name $index \
        [$leaf_driver getName] [$parent getName]]
}
global_connect
set ::macro_clock_pins $macro_left

# GATED BRANCHES, where the level asks for it (cts_gates.tcl), before the root is balanced against the partitions
if {[info exists ::env(CTS_GATE_WINDOW)] && $::env(CTS_GATE_WINDOW) ne ""} {
    source [file join [file dirname [info script]] cts_gates.tcl]
}
if {[info exists ::env(CTS_MACRO_TCL)] && $::env(CTS_MACRO_TCL) ne ""} {
    source $::env(CTS_MACRO_TCL)
}
if {[llength $::macro_clock_pins] > 0} {
    utl::error FLW 923 "Macro clock pins left unconnected: $::macro_clock_pins"
}

# REGISTERS ON TRUNK NETS
source [file join [file dirname [info script]] cts_trunk_sinks.tcl]

# SCAN CHAIN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which the tree has now set: the flow's SDC is read
# again with the tree marked as built, and timing is repaired against it.
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "cts_post: mean clock arrival at the registers, $corner corner: [mean_clock_arrival clk $corner]"
}
repair_timing_helper

# HOLD LEFT OVER
# repair_timing leaves a few hold misses (RSZ-0064), such as a scan input fed from its port buffer: each gets a
# buffer in front of its pin, a round at a time, until it meets half the hold margin at the fast corner. A pin whose
# setup slack is below HOLD_LEFT_SETUP_FLOOR ps gets none, since a buffer there would only trade the hold miss for a
# setup miss (on bg-05's first attempt, four rounds put 60 ps on rst_n's path to the output queue's read pointer).
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
set hold_buffer $::env(HOLD_BUF_CELL)
set setup_floor $::env(HOLD_LEFT_SETUP_FLOOR)
for {set round 0} {$round < 6} {incr round} {
    set endpoints {}
    set kept 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target -group_path_count 5000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slack_max] < $setup_floor} {
            incr kept
            continue
        }
        lappend endpoints [get_full_name $pin]
    }
    utl::info FLW 924 "Hold round $round: [llength $endpoints] endpoints below $hold_target ps at the fast corner\
        get a buffer, $kept more are left for want of setup slack."
    if {![llength $endpoints]} {
        break
    }
    set index 0
    foreach name $endpoints {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [list [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y]] -buffer_name hold_left_${round}_$index -net_name hold_left_${round}_${index}_net
        incr index
    }
    estimate_parasitics -placement
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
