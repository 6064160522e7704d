# CLOCK GROUPS: the registers' clock arrivals by clock gate
# For each clock and corner: the mean arrival over all its registers (the figure that the port budgets count from),
# the spread over all registers with the gated branches included, and one row for each group of registers that
# share a clock gate (the registers on no gate make the group "-"). Sign-off's skew check reads the registers on
# port paths only; this report reads every register.
#
# Run in the flow's environment (make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/report_clock_groups.tcl):
#   REPORT_ODB         the database
#   REPORT_SDC         the SDC, read with the tree marked as built and the clocks propagated
#   REPORT_PARASITICS  placement (the default), global_routing (the guides in REPORT_GUIDES) or a SPEF file, read
#                      for both corners
#   REPORT_CLOCK_LAYER the layer whose resistance and capacitance estimate the clock wires (the tree stage's M5)
#   REPORT_OUT         the table, tab-separated; the summary goes to the log as well
# The arrival of a register is midway between its early and late arrival of the active edge, in ps, as the SDC's
# mean_clock_arrival counts it, without derates. A register that no clock gate drives belongs to the group "-".
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires are estimated as the tree stage estimates them (REPORT_CLOCK_LAYER, the layer of cts_pre.tcl); a
# SPEF replaces every estimate.
if {[env_var_exists_and_non_empty REPORT_CLOCK_LAYER]} {
    set_wire_rc -clock -layer $::env(REPORT_CLOCK_LAYER)
}
set block [ord::get_db_block]
set parasitics [expr {[env_var_exists_and_non_empty REPORT_PARASITICS] ? $::env(REPORT_PARASITICS) : "placement"}]
proc report_read_parasitics {parasitics} {
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    } elseif {$parasitics eq "global_routing"} {
        estimate_parasitics -global_routing
    } elseif {[file exists $parasitics]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $parasitics
        }
    } else {
        error "REPORT_PARASITICS: $parasitics is neither placement, global_routing nor a SPEF file"
    }
}
if {$parasitics eq "global_routing"} {
    read_guides $::env(REPORT_GUIDES)
}
report_read_parasitics $parasitics
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
# A load set after the parasitics is timed wrongly until they are read again.
report_read_parasitics $parasitics

source [file join [file dirname [info script]] .. flow common clock_groups.tcl]
set measured [::clock_groups_measure]
set lines {}
lappend lines [join {clock corner group registers mean_ps min_ps max_ps offset_ps} \t]
set summary {}
dict for {clock corners} $measured {
    dict for {corner members} $corners {
        set mean [::clock_groups_level_mean $measured $clock $corner]
        set every {}
        set rows {}
        dict for {gate times} $members {
            lappend every {*}$times
            set group_mean [::clock_groups_mean $times]
            lappend rows [list $gate [llength $times] $group_mean [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] [expr {$group_mean - $mean}]]
        }
        set gated_offsets {}
        foreach row [lsort -real -decreasing -index 5 $rows] {
            lassign $row gate count group_mean low high offset
            lappend lines [join [list $clock $corner $gate $count [format %.1f $group_mean] [format %.1f $low] \
                [format %.1f $high] [format %.1f $offset]] \t]
            if {$gate ne "-"} {
                lappend gated_offsets $offset
            }
        }
        set low [tcl::mathfunc::min {*}$every]
        set high [tcl::mathfunc::max {*}$every]
        set text [format "%s %s: %d registers in %d groups (%d gated), mean %.1f ps, %.1f to %.1f ps (spread %.1f ps)" \
            $clock $corner [llength $every] [dict size $members] [llength $gated_offsets] $mean $low $high \
            [expr {$high - $low}]]
        if {[llength $gated_offsets]} {
            append text [format "; gated group means %+.1f to %+.1f ps from the mean" \
                [tcl::mathfunc::min {*}$gated_offsets] [tcl::mathfunc::max {*}$gated_offsets]]
        }
        lappend summary $text
    }
}
if {![llength $summary]} {
    error "report_clock_groups: no register has a propagated clock arrival"
}
set channel [open $::env(REPORT_OUT) w]
puts $channel "# Written by scripts/report_clock_groups.tcl from $::env(REPORT_ODB), parasitics: $parasitics,\
    SDC $::env(REPORT_SDC)"
foreach text $summary {
    puts $channel "# $text"
}
puts $channel [join $lines \n]
close $channel
foreach text $summary {
    puts "report_clock_groups: $text"
}
puts "report_clock_groups: table in $::env(REPORT_OUT)"
