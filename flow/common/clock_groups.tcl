# CLOCK GROUPS: procedures shared by the tree stage's gated-branch step (cts_gates.tcl) and the clock group report
# (scripts/report_clock_groups.tcl). A group is the set of registers that one clock gate drives through the tree's
# buffers; the registers behind no gate make the group "-". Arrivals come from the SDC's ::clock_arrival procedures
# (midway between the early and late arrival of the active edge), as the port budgets count them.

# The clock gate (or other cell that is neither a buffer nor an inverter) that drives a register's clock pin through
# buffers and inverters; "-" where the trace reaches a port.
proc ::clock_groups_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "-"
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "-"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [$inst getName]
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
                set net [$input getNet]
            }
        }
    }
    error "clock_groups: no end to the clock trace of [[$iterm getInst] getName]"
}

# {clock {corner {group {arrival ...}}}}: every register's arrival in ps, by clock, corner and group.
proc ::clock_groups_measure {} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set found {}
    dict for {clock pins} $all {
        dict for {pin corners} $pins {
            set gate [::clock_groups_gate_of [sta::sta_to_db_pin $pin]]
            dict for {corner seconds} $corners {
                set key [list $clock $corner $gate]
                if {![dict exists $found {*}$key]} {
                    dict set found {*}$key {}
                }
                dict set found {*}$key [linsert [dict get $found {*}$key] end [sta::time_sta_ui $seconds]]
            }
        }
    }
    return $found
}

proc ::clock_groups_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The mean over all registers of one clock and corner, from a ::clock_groups_measure result.
proc ::clock_groups_level_mean {measured clock corner} {
    set every {}
    dict for {gate times} [dict get $measured $clock $corner] {
        lappend every {*}$times
    }
    return [::clock_groups_mean $every]
}
