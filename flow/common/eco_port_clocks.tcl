# PORT REGISTER CLOCKS, FOR THE ECO ON THE ROUTED DATABASE (eco.tcl)
# Sign-off holds the registers on port paths within a share of the period of the registers' mean clock arrival, at
# every corner. The tree stage balances them on estimated wires; routing can leave one outside. Such a register's
# clock pin moves to another leaf net of the same branch, near it, whose registers arrive nearer the mean.

# The branch of a clock net: the first driver above it that is not a buffer (a clock gate's output, or the clock
# port). Registers may only move between leaf nets of one branch, so that each keeps its clock gate.
proc eco_clock_branch {net} {
    for {set level 0} {$level < 64} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return "port [$net getName]"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "pin [$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Registers (core cells, not macros) whose data pins are in the fanout of an input port that is not a clock, or whose
# outputs reach an output port, as sign-off counts the registers on port paths.
proc eco_port_registers {} {
    set names {}
    set inputs [all_inputs -no_clocks]
    foreach pin [sta::get_fanout -from $inputs -flat -endpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        dict set names [get_full_name [$pin instance]] 1
    }
    foreach pin [sta::get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        dict set names [get_full_name [$pin instance]] 1
    }
    set registers {}
    set block [ord::get_db_block]
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            lappend registers $inst
        }
    }
    return $registers
}

# Worst distance, over the corners, of the arrivals in corner_times ({corner seconds}) from the means.
proc eco_offset {corner_times means} {
    set worst 0.0
    dict for {corner time} $corner_times {
        if {[dict exists $means $corner]} {
            set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
        }
    }
    return $worst
}

# Moves the clock pins of the port registers of clock that stand more than limit - margin ps from the mean. Returns
# the nets whose pins changed.
proc eco_port_clocks {clock limit margin distance} {
    set block [ord::get_db_block]
    set units [[$block getTech] getDbUnitsPerMicron]
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        utl::error FLW 987 "ECO: $clock reaches no register with a propagated clock."
    }
    set bound [expr {[sta::time_ui_sta [expr {$limit - $margin}]]}]

    # Each leaf net's registers: their mean arrival at each corner and their locations.
    set arrival {}
    dict for {pin corners} $pins {
        dict set arrival [get_full_name [$pin instance]] $corners
    }
    set leaf_times {}
    set leaf_sinks {}
    dict for {inst_name corners} $arrival {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net_name [[$clock_pin getNet] getName]
        dict lappend leaf_sinks $net_name $inst
        dict for {corner time} $corners {
            dict lappend leaf_times $net_name $corner $time
        }
    }

    set changed {}
    set moved 0
    set port_registers [eco_port_registers]
    # A register that has moved draws its neighbours to the same leaf, so the list is walked again while registers
    # move; the third walk reports those left.
    set done {}
    for {set pass 0} {$pass < 3} {incr pass} {
        set moved_before $moved
        foreach inst $port_registers {
            set inst_name [$inst getName]
            if {![dict exists $arrival $inst_name]} {
                continue
            }
            if {[dict exists $done $inst_name]} {
                continue
            }
            set offset [eco_offset [dict get $arrival $inst_name] $means]
            if {$offset <= $bound} {
                continue
            }
            set clock_pin [$inst findITerm CLK]
            set net [$clock_pin getNet]
            set branch [eco_clock_branch $net]
            lassign [$inst getLocation] x y
            set best ""
            set best_offset $offset
            dict for {net_name sinks} $leaf_sinks {
                if {$net_name eq [$net getName]} {
                    continue
                }
                set near 0
                foreach sink $sinks {
                    lassign [$sink getLocation] sx sy
                    if {abs($sx - $x) + abs($sy - $y) <= $distance * $units} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    continue
                }
                set candidate [$block findNet $net_name]
                if {[eco_clock_branch $candidate] ne $branch} {
                    continue
                }
                # The leaf's mean arrival at each corner
                set times {}
                foreach {corner time} [dict get $leaf_times $net_name] {
                    dict lappend times $corner $time
                }
                set leaf_mean {}
                dict for {corner values} $times {
                    dict set leaf_mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                }
                set candidate_offset [eco_offset $leaf_mean $means]
                if {$candidate_offset < $best_offset} {
                    set best $candidate
                    set best_offset $candidate_offset
                }
            }
            if {$best eq "" || $best_offset > $bound} {
                if {$pass < 2} {
                    continue
                }
                utl::warn FLW 988 [format "ECO: port register %s stands %.1f ps from the mean clock arrival and has no leaf\
                    net within %s um that is nearer." $inst_name [sta::time_sta_ui $offset] $distance]
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $best
            dict set changed [$net getName] $net
            dict set changed [$best getName] $best
            # A register that has moved draws the next one near it to the same leaf, so that they share the new wire.
            dict lappend leaf_sinks [$best getName] $inst
            incr moved
            dict set done $inst_name 1
            utl::info FLW 989 [format "ECO: port register %s moved from %s (%.1f ps off the mean) to %s (%.1f ps)." \
                $inst_name [$net getName] [sta::time_sta_ui $offset] [$best getName] [sta::time_sta_ui $best_offset]]
        }
        if {$moved == $moved_before && $pass < 2} {
            set pass 1
        }
    }
    utl::info FLW 990 "ECO: $moved of [llength $port_registers] port registers moved to another leaf net."
    return [dict values $changed]
}
