# SCAN CHAIN ORDER AFTER THE TREE
# Each chain keeps its flops and its ends, but flops on one leaf of the clock tree are brought together, in the order
# of their first place in the chain. A shift path between two flops of one leaf has no skew and meets hold without a
# buffer; only the steps from one leaf to the next are left to hold repair.
set block [ord::get_db_block]
set sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::scan_next_flops {net} {
    # Scan flops whose SI the net reaches, directly or through buffers that repair has put on it.
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* $master]} {
            lappend ::scan_path_buffers $inst
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[::scan_next_flops [$out getNet]]
            }
        }
    }
    return $found
}

set reordered 0
set ::scan_path_buffers {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set in_bterm [$block findBTerm $::env(SCAN_IN)\[$index\]]
    set in_buffer [[lindex [[$in_bterm getNet] getITerms] 0] getInst]
    set head_net [[$in_buffer findITerm Y] getNet]

    # Chain as stitched
    set flops {}
    set net $head_net
    while {1} {
        set next [::scan_next_flops $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            utl::error FLW 941 "Scan chain $index forks at net [$net getName]."
        }
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set out_bterm [$block findBTerm $::env(SCAN_OUT)\[$index\]]
    set tail_buffer NULL
    foreach iterm [[$out_bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail_buffer [$iterm getInst]
        }
    }
    set tail_net [[$tail_buffer findITerm A] getNet]
    while {$tail_net ne "NULL" && $tail_net ne $net} {
        set driver [net_driver $tail_net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend ::scan_path_buffers [$driver getInst]
        set tail_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$tail_buffer eq "NULL" || $tail_net ne $net} {
        utl::error FLW 942 "Scan chain $index does not end at [$out_bterm getName]."
    }

    # Units: a synchronizer's first stage stays followed by the flop that follows it
    set units {}
    set glued 0
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set flop [lindex $flops $position]
        set unit [list $flop]
        foreach pattern $sync_patterns {
            if {[string match $pattern [$flop getName]]} {
                incr position
                lappend unit [lindex $flops $position]
                incr glued
                break
            }
        }
        set leaf [[[lindex $unit end] findITerm CLK] getNet]
        lappend units [list [$leaf getName] $unit]
    }

    # Leaves in the order of their first flop
    set leaf_order {}
    set leaf_units {}
    foreach entry $units {
        lassign $entry leaf unit
        if {![dict exists $leaf_units $leaf]} {
            lappend leaf_order $leaf
        }
        dict lappend leaf_units $leaf $unit
    }
    set ordered {}
    foreach leaf $leaf_order {
        foreach unit [dict get $leaf_units $leaf] {
            lappend ordered {*}$unit
        }
    }
    if {[llength $ordered] != [llength $flops]} {
        utl::error FLW 943 "Scan chain $index lost flops in reordering."
    }

    # Connections
    set previous $head_net
    foreach flop $ordered {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set tail_input [$tail_buffer findITerm A]
    $tail_input disconnect
    $tail_input connect $previous
    utl::info FLW 944 "Scan chain $index: [llength $flops] flops on [llength $leaf_order] clock leaves, $glued synchronizer pairs."
    incr reordered [llength $flops]
}

# Buffers that repair had put on shift paths and that now drive nothing
foreach inst [lsort -unique $::scan_path_buffers] {
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
        set in_net [[$inst findITerm A] getNet]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
}
