# TOP FLOORPLAN AND SCAN CHECK
# Holds the placed top in CHECK_ODB, and the flow settings in the environment, to the top's floorplan and scan
# targets, and prints the figures it measures. Run it through the flow's 'run' target so that the settings are those
# of the run.
set target_ratio 1.25
set channel_limit 12.0
# The spine holds the 2 x 2 row buffer block and its lane (about 107 um with halos). Its width is what the 1.25:1
# outline leaves between the hardened partitions, 156 um with the present partition.
set spine_low 110.0
set spine_high 160.0
set top_layer M7
set supply_layers {M8 M9}
set chain_count 8
set partition_chains 32
set cell_estimate 15000
set slvt_limit 0.32

set failures {}
proc fail {message} {
    lappend ::failures $message
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Flow settings
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {$::env(SCAN_CHAINS) != $chain_count} {
    fail "SCAN_CHAINS is $::env(SCAN_CHAINS), not $chain_count"
}
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# Outline
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $target_ratio) > 0.01 * $target_ratio} {
    fail [format "outline height/width is %.3f, not %.2f" $ratio $target_ratio]
}

# Partitions
# Each partition sits in its corner of the core in its orientation, and the channel between a side's pair is at
# most channel_limit wide.
set expected {u_group0 {west south R0} u_group1 {west north R0} u_group2 {east south MY} u_group3 {east north MY}}
set partitions {}
dict for {name place} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        fail "no partition $name"
        continue
    }
    dict set partitions $name [$inst getBBox]
    lassign $place side end orientation
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    }
    # An east partition ends within a site of the core's edge, since its origin is on the site grid.
    set east_gap [expr {[$core xMax] - [$box xMax]}]
    set off_east [expr {$east_gap < 0 || $east_gap >= [ord::microns_to_dbu 0.054]}]
    if {($side eq "west" && [$box xMin] != [$core xMin]) || ($side eq "east" && $off_east)} {
        fail "$name is not at the core's $side edge"
    }
    # A north partition ends within a row of the core's top, which the outline rounds up to whole rows.
    set north_gap [expr {[$core yMax] - [$box yMax]}]
    set row_height [ord::microns_to_dbu 0.27]
    set off_north [expr {$north_gap < 0 || $north_gap > $row_height}]
    if {($end eq "south" && [$box yMin] != [$core yMin]) || ($end eq "north" && $off_north)} {
        fail "$name is not at the core's $end end"
    }
    # The partition's signal pins face the spine.
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {($side eq "west" && [$pin xMax] != [$box xMax]) || ($side eq "east" && [$pin xMin] != [$box xMin])} {
            fail "pin $name/[[$iterm getMTerm] getName] does not face the spine"
            break
        }
    }
}
set channels {}
if {[dict size $partitions] == 4} {
    foreach {south north} {u_group0 u_group1 u_group2 u_group3} {
        set channel [um [expr {[[dict get $partitions $north] yMin] - [[dict get $partitions $south] yMax]}]]
        lappend channels [format %.3f $channel]
        if {$channel <= 0 || $channel > $channel_limit} {
            fail [format "the channel between %s and %s is %.3f um, not above 0 and at most %.0f" \
                $south $north $channel $channel_limit]
        }
    }
    set spine_west [[dict get $partitions u_group0] xMax]
    set spine_east [[dict get $partitions u_group2] xMin]
    set spine [um [expr {$spine_east - $spine_west}]]
    if {$spine < $spine_low || $spine > $spine_high} {
        fail [format "the spine is %.2f um wide, outside %.0f to %.0f" $spine $spine_low $spine_high]
    }
}

# Row buffer memories
# A 2 x 2 block centred in the spine at mid-height, the west column mirrored so that all pins face the lane.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend memories $inst
    }
}
if {[llength $memories] != 4} {
    fail "[llength $memories] row buffer memories instead of 4"
} else {
    set xs [lsort -integer -unique [lmap inst $memories {[$inst getBBox] xMin}]]
    set ys [lsort -integer -unique [lmap inst $memories {[$inst getBBox] yMin}]]
    if {[llength $xs] != 2 || [llength $ys] != 2} {
        fail "the memories do not form a 2 x 2 block"
    } else {
        foreach inst $memories {
            set box [$inst getBBox]
            set west [expr {[$box xMin] == [lindex $xs 0]}]
            set orientation [expr {$west ? "MY" : "R0"}]
            if {[$inst getOrient] ne $orientation} {
                fail "memory [$inst getName] is [$inst getOrient], not $orientation"
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$iterm getBBox]
                if {($west && [$pin xMax] != [$box xMax]) || (!$west && [$pin xMin] != [$box xMin])} {
                    fail "memory pin [$inst getName]/[[$iterm getMTerm] getName] does not face the lane"
                    break
                }
            }
            if {[info exists spine_west] && ([$box xMin] < $spine_west || [$box xMax] > $spine_east)} {
                fail "memory [$inst getName] lies outside the spine"
            }
        }
        set west_right [tcl::mathfunc::max {*}[lmap inst $memories {
            expr {[[$inst getBBox] xMin] == [lindex $xs 0] ? [[$inst getBBox] xMax] : 0}}]]
        set lane [um [expr {[lindex $xs 1] - $west_right}]]
        set block_low [lindex $ys 0]
        set block_high [tcl::mathfunc::max {*}[lmap inst $memories {[$inst getBBox] yMax}]]
        set offset [um [expr {($block_low + $block_high) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
        if {abs($offset) > 2.16} {
            fail [format "the memory block's centre is %.2f um from mid-height" $offset]
        }
    }
}

# Keep-outs
set macros [concat $memories [lmap name [dict keys $partitions] {$block findInst $name}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x
            && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
            fail "[$inst getName] lies within the keep-out of [$macro getName]"
        }
    }
}

# Pins
# Buses on the south edge in the order det0, det1, mosaic, det2, det3, the register port on the west edge inside
# the channel, the test ports on the north edge, and no signal pin above the top routing layer.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set along {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(det[0-3]|mosaic|clk$|rst_n$)} $name]} {
        set side south
    } elseif {[string match reg_* $name]} {
        set side west
    } elseif {[string match scan_* $name]} {
        set side north
    } else {
        fail "pin $name belongs to no pin group"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin $name is on [[$box getTechLayer] getName]"
            }
            set on_side [switch $side {
                south {expr {[$box yMin] == [$die yMin]}}
                north {expr {[$box yMax] == [$die yMax]}}
                west {expr {[$box xMin] == [$die xMin]}}
            }]
            if {!$on_side} {
                fail "pin $name is not on the $side edge"
            }
            if {$side eq "west" && [dict size $partitions] == 4 && ([$box yMin] < [[dict get $partitions u_group0] yMax]
                || [$box yMax] > [[dict get $partitions u_group1] yMin])} {
                fail "register port pin $name lies outside the channel between u_group0 and u_group1"
            }
            if {[regexp {^(det[0-3]|mosaic)_} $name -> bus]} {
                dict lappend along $bus [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set previous_east -1
foreach bus {det0 det1 mosaic det2 det3} {
    if {![dict exists $along $bus]} {
        fail "no $bus pins on the south edge"
        continue
    }
    set xs [dict get $along $bus]
    if {[tcl::mathfunc::min {*}$xs] <= $previous_east} {
        fail "the $bus pins are not east of the bus before them"
    }
    set previous_east [tcl::mathfunc::max {*}$xs]
}

# Supply mesh
# VDD and VSS have straps on M8 and M9, and no signal net has a pin shape there.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} {
            fail "supply net [$net getName] has no $layer straps"
        }
    }
}

# Scan chains
# The top's chains run from scan_in[i] through buffers and scan flops to scan_out[i], for i below chain_count.
# The partitions' chains pass from scan_in[k] to a partition's scan input, and from a partition's scan output to
# scan_out[k], through buffers only.
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        fail "[$inst getName] is a $master_name, not a scan flop"
    }
}
proc reached_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$inst getMaster] eq [[ord::get_db] findMaster beamlet_group] && [$iterm isInputSignal]} {
                lappend found [list partition "[$inst getName]/$pin"]
            } elseif {[regexp {^(BUF|HB)} $master_name] && [$iterm isInputSignal]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm $::env(SCAN_IN)\[$index\]]
    if {$bterm eq "NULL"} {
        fail "no port $::env(SCAN_IN)\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        set loads [reached_loads $net]
        if {[llength $loads] != 1} {
            fail "scan chain $index branches or breaks after $length flops"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "$::env(SCAN_OUT)\[$index\]"} {
                fail "scan chain $index ends at $target"
            }
            break
        }
        if {$kind ne "flop"} {
            fail "scan chain $index enters $target"
            break
        }
        if {[dict get $flops [$target getName]]} {
            fail "scan chain $index loops at [$target getName]"
            break
        }
        dict set flops [$target getName] 1
        incr length
        set net [[$target findITerm QN] getNet]
    }
    lappend lengths $length
}
dict for {name seen} $flops {
    if {!$seen} {
        fail "scan flop $name is in no chain"
        break
    }
}
for {set index $chain_count} {$index < $chain_count + $partition_chains} {incr index} {
    set group [expr {($index - $chain_count) / 8}]
    set bit [expr {($index - $chain_count) % 8}]
    set loads [reached_loads [[$block findBTerm $::env(SCAN_IN)\[$index\]] getNet]]
    if {$loads ne [list [list partition "u_group$group/scan_in\[$bit\]"]]} {
        fail "$::env(SCAN_IN)\[$index\] does not pass straight to u_group$group/scan_in\[$bit\]"
    }
    set partition_output [[$block findInst u_group$group] findITerm scan_out\[$bit\]]
    set loads [reached_loads [$partition_output getNet]]
    if {$loads ne [list [list port "$::env(SCAN_OUT)\[$index\]"]]} {
        fail "u_group$group/scan_out\[$bit\] does not pass straight to $::env(SCAN_OUT)\[$index\]"
    }
}

# Utilization and cells
# Cells are counted without taps, fill and port or repair buffers. SLVT is counted over all placed core cells.
set cell_area 0.0
set macro_area 0.0
set cells 0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # Filler cells fill the rows after routing and are no part of the utilization.
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {![regexp {^(BUF|HB|TIE)} [$master getName]]} {
        incr logic_cells
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set free_area [expr {[$core area] - $macro_area}]
set slvt_share [expr {$cells ? double($slvt_cells) / $cells : 0.0}]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT cells are %.1f%%, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# Figures
puts [format "Die %.3f x %.3f um, height/width %.4f" [um [$die dx]] [um [$die dy]] $ratio]
if {[info exists spine]} {
    puts [format "Channels %s um, spine %.2f um" [join $channels " and "] $spine]
}
if {[info exists lane]} {
    puts [format "Row buffer lane %.2f um, block centre %.2f um from mid-height" $lane $offset]
}
puts [format "Utilization %.1f%% of the core with macros, %.1f%% of the core outside them" \
    [expr {100 * ($cell_area + $macro_area) / [$core area]}] [expr {100 * $cell_area / $free_area}]]
puts [format "Cells %d (%d without buffers and ties, estimate %d), SLVT %.1f%%" $cells $logic_cells $cell_estimate \
    [expr {100 * $slvt_share}]]
puts "Scan chain lengths: $lengths"

# Verdict
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "TOP FLOORPLAN CHECK FAIL"
    exit 1
}
puts "TOP FLOORPLAN CHECK PASS"
