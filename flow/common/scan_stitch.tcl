# SCAN CHAINS
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] [$inst getName]_$pin]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc remove_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$net getITermCount] > 1} {
            return
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
            if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
}

proc place_beside {inst bterm} {
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

proc clock_source {inst} {
    # Port that clocks a flop, through clock gates, buffers and inverters, with a ! for an inverted clock
    set net [[$inst findITerm CLK] getNet]
    set inverted ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return $inverted[$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set inverted [expr {$inverted eq "" ? "!" : ""}]
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 935 "The clock of [$inst getName] comes from no clock port."
}

# Flops and their order units
# A synchronizer's first stage (SCAN_SYNC_FIRST, instance patterns) is followed in its chain by the flop that it
# feeds, so that it still drives nothing else. The flops have only an inverted output, so the first stage reaches the
# second stage's D directly or through one inverter or buffer.
set sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]
set followers {}
set units {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set first_stage 0
    foreach pattern $sync_patterns {
        if {[string match $pattern [$inst getName]]} {
            set first_stage 1
        }
    }
    if {!$first_stage} {
        lappend units [list $inst]
        continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
    }
    if {$next eq ""} {
        utl::error FLW 931 "Synchronizer first stage [$inst getName] feeds no scan flop."
    }
    if {[clock_source $next] ne [clock_source $inst]} {
        utl::error FLW 936 "Synchronizer stages [$inst getName] and [$next getName] are on different clocks."
    }
    lappend units [list $inst $next]
    lappend followers $next
}
set units [lmap unit $units {
    if {[lindex $unit 0] in $followers} continue
    set unit
}]

# Chains per clock
# Each chain holds the flops of one clock, and no lockup latch is needed. The top's reg_clk and clk come from two
# pins through two trees whose mean arrivals are matched at the slow corner only, to tens of ps, so a shift path from
# one to the other would rest its hold on that skew and on the tester's skew between the pins. The top's few reg_clk
# flops then make one short chain, which costs no shift cycles because the partitions' chains are longer. Each chain
# beyond the first of every clock goes to the clock whose chains are then the longest.
set clock_units {}
set clock_flops {}
foreach unit $units {
    set clock [clock_source [lindex $unit 0]]
    dict lappend clock_units $clock $unit
    dict incr clock_flops $clock [llength $unit]
}
set clocks [lsort [dict keys $clock_units]]
if {[llength $clocks] > $chain_count} {
    utl::error FLW 937 "[llength $clocks] clocks ($clocks) need more than $chain_count scan chains."
}
set clock_chains {}
foreach clock $clocks {
    dict set clock_chains $clock 1
}
for {set spare [expr {$chain_count - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $clocks 0]
    foreach clock $clocks {
        if {[dict get $clock_flops $clock] * [dict get $clock_chains $longest] >
                [dict get $clock_flops $longest] * [dict get $clock_chains $clock]} {
            set longest $clock
        }
    }
    dict incr clock_chains $longest
}

# Bands and chain order
# The scan ports sit on the edge SCAN_PORT_SIDE. The flops of each clock are cut into bands of equal count that run
# away from that edge, one for each of the clock's chains. The chains of the clocks in SCAN_CLOCK_ORDER come first,
# in that order, and one clock's bands are numbered by their mean position along the edge, from the south or west.
# A chain runs away from the edge through the first half of its band and back through the second half, so that both
# of its ends lie near the ports.
set clock_order [expr {[info exists ::env(SCAN_CLOCK_ORDER)] ? $::env(SCAN_CLOCK_ORDER) : {}}]
foreach clock $clocks {
    if {[llength $clock_order] && $clock ni $clock_order} {
        utl::error FLW 938 "Clock $clock of the scan flops is not in SCAN_CLOCK_ORDER ($clock_order)."
    }
}
set side [expr {[info exists ::env(SCAN_PORT_SIDE)] ? $::env(SCAN_PORT_SIDE) : "east"}]
set die [$block getDieArea]
set bands {}
foreach clock $clocks {
    set placed_units {}
    foreach unit [dict get $clock_units $clock] {
        set box [[lindex $unit 0] getBBox]
        switch $side {
            east  { set across [$box yMin]; set depth [expr {[$die xMax] - [$box xMax]}] }
            west  { set across [$box yMin]; set depth [expr {[$box xMin] - [$die xMin]}] }
            north { set across [$box xMin]; set depth [expr {[$die yMax] - [$box yMax]}] }
            south { set across [$box xMin]; set depth [expr {[$box yMin] - [$die yMin]}] }
            default { utl::error FLW 934 "SCAN_PORT_SIDE $side is not east, west, north or south." }
        }
        lappend placed_units [list $across $depth $unit]
    }

    set flop_count [dict get $clock_flops $clock]
    set band_count [dict get $clock_chains $clock]
    set band {}
    set band_flops 0
    set band_index 0
    foreach entry [lsort -integer -index 0 $placed_units] {
        lappend band $entry
        incr band_flops [llength [lindex $entry 2]]
        if {$band_flops >= ($band_index + 1) * $flop_count / $band_count && $band_index < $band_count - 1} {
            lappend bands [list $clock $band]
            set band {}
            incr band_index
        }
    }
    lappend bands [list $clock $band]
}
set ordered_bands {}
foreach entry $bands {
    set sum 0.0
    foreach placed [lindex $entry 1] {
        set sum [expr {$sum + [lindex $placed 0]}]
    }
    set rank [lsearch -exact $clock_order [lindex $entry 0]]
    lappend ordered_bands [list $rank [expr {$sum / max(1, [llength [lindex $entry 1]])}] {*}$entry]
}
set chains {}
set chain_clocks {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $ordered_bands]] {
    lappend chains [lindex $entry 3]
    lappend chain_clocks [lindex $entry 2]
}

# Connections
set index 0
foreach band $chains {
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]

    # Scan input through its port buffer
    set in_bterm [$block findBTerm $::env(SCAN_IN)\[$index\]]
    set port_net [$in_bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
    } else {
        if {[llength $loads]} {
            utl::error FLW 933 "[$in_bterm getName] already drives [llength $loads] pins."
        }
        set buffer [odb::dbInst_create $block $buffer_master $::env(SCAN_IN)_buffer_$index]
        [$buffer findITerm A] connect $port_net
        place_beside $buffer $in_bterm
    }
    set previous [output_net $buffer Y]

    set length 0
    foreach entry [concat $outward $inward] {
        foreach flop [lindex $entry 2] {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
            incr length
        }
    }

    # Scan output through its port buffer
    set out_bterm [$block findBTerm $::env(SCAN_OUT)\[$index\]]
    set port_net [$out_bterm getNet]
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set old_input [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
        if {$old_input ne "NULL" && [set old_driver [net_driver $old_input]] ne "NULL"} {
            remove_if_unused [$old_driver getInst]
        }
    } else {
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            $driver disconnect
            remove_if_unused $tie
        }
        set buffer [odb::dbInst_create $block $buffer_master $::env(SCAN_OUT)_buffer_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        place_beside $buffer $out_bterm
    }

    utl::info FLW 932 "Scan chain $index: $length flops on [lindex $chain_clocks $index]."
    incr index
}
