# THRESHOLD-VOLTAGE ECO ON THE EXTRACTED DATABASE
# The ECO (eco.tcl) judges its repair on the routed database's parasitics, but every net that a move reconnects (a pin
# swap, a buffer) is timed on an estimate until it is routed again. In bg-08 a pin swap on u_estimator.g_small[4]'s
# divider moved the path to bits[0] from -3.0 ps to +18.0 ps on the repair's own wires, and it read -3.7 ps once
# every net was routed again and extracted. This stage runs after the final report has extracted the ECO's result:
# where setup is still short of ECO_VT_SETUP_MARGIN ps there, cells on the failing paths (the launching register
# included) take their SLVT twin. The twin has the same footprint and pins, so no wire changes, and the database is
# swapped with odb, which leaves the timer's extracted parasitics in place: the slack read here is that of the
# extraction. A swap that would bring a hold path through the cell below ECO_VT_HOLD_MARGIN ps (or below its slack
# before the swap, where that was already less) is taken back. With nothing to swap the database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_load.tcl]

# The SLVT twin of a cell, or "" for one that has none or is already SLVT.
proc eco_vt_twin {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    return ""
}

# Worst hold slack, in ps, at either corner, of the paths that a cell's delay enters: those launched by and captured at
# a register, through the output of any other cell; 1e9 where none is timed.
proc eco_vt_worst_hold {inst sta_inst} {
    if {[$inst findITerm CLK] ne "NULL"} {
        set queries [list [list -from $sta_inst] [list -to $sta_inst]]
    } else {
        set outputs [get_pins -quiet -of_objects $sta_inst -filter "direction == output"]
        set queries [list [list -through $outputs]]
    }
    set worst 1e9
    foreach query $queries {
        foreach path_end [find_timing_paths {*}$query -path_delay min -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [get_property $path_end slack]]
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 904 [format "VT ECO: setup %.1f ps, hold %.1f ps on the extracted ECO result." $setup_worst $hold_worst]

set swapped {}
set tried {}
for {set round 1} {$round <= 20} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                       -slack_max $setup_margin]
    if {[llength $path_ends] == 0} {
        break
    }
    # The paths' points go stale once a swap retimes the design, so the cells are gathered first.
    set candidates {}
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
                set sta_inst [$pin instance]
                set inst [sta::sta_to_db_inst $sta_inst]
                dict set candidates [$inst getName] [list $inst $sta_inst]
            }
        }
    }
    set changes 0
    dict for {name objects} $candidates {
        lassign $objects inst sta_inst
        if {[dict exists $tried $name] || [[$inst getMaster] isBlock]} {
            continue
        }
        dict set tried $name 1
        set old [$inst getMaster]
        set twin [eco_vt_twin [$old getName]]
        if {$twin eq ""} {
            continue
        }
        set hold_before [eco_vt_worst_hold $inst $sta_inst]
        $inst swapMaster $twin
        set hold_after [eco_vt_worst_hold $inst $sta_inst]
        if {$hold_after < $hold_margin && $hold_after < $hold_before} {
            $inst swapMaster $old
            utl::info FLW 905 [format "VT ECO: %s kept as %s (hold %.1f ps with %s)." $name [$old getName] \
                                   $hold_after [$twin getName]]
            continue
        }
        dict set swapped $name [list [$old getName] [$twin getName]]
        incr changes
    }
    set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
    utl::info FLW 906 [format "VT ECO: round %d, %d cells to SLVT, setup %.1f ps." $round $changes $setup_now]
    if {$changes == 0} {
        break
    }
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 907 [format "VT ECO: %d cells to SLVT; setup %.1f ps, hold %.1f ps (extracted wires, unchanged)." \
                       [dict size $swapped] $setup_after $hold_after]
dict for {name masters} $swapped {
    utl::info FLW 908 "VT ECO: $name [lindex $masters 0] -> [lindex $masters 1]"
}
if {[dict size $swapped] > 0} {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
