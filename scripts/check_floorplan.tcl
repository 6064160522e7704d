# TARGETS
set target_utilization 0.53
set utilization_low 0.50
set utilization_high 0.62
set target_ratio 2.0
set channel_rows 10.0
set chain_count 8
set top_layer M6
set pin_layer_limit 6
set free_track_share 0.25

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
# They come from the environment, so the script runs through the flow's 'run' target.
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {$::env(SCAN_CHAINS) != $chain_count} {
    fail "SCAN_CHAINS is $::env(SCAN_CHAINS), not $chain_count"
}
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# Outline and utilization
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $target_ratio) > 0.02 * $target_ratio} {
    fail [format "outline height/width is %.3f, not %.1f" $ratio $target_ratio]
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Filler cells fill the rows after routing and are no part of the utilization.
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / [$core area]}]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization is %.1f%%, outside %.0f%% to %.0f%% around the starting %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $utilization_low}] [expr {100 * $utilization_high}] [expr {100 * $target_utilization}]]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros instead of 6"
}
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
    if {[$inst getOrient] ne "MY"} {
        fail "macro [$inst getName] is [$inst getOrient], not MY"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getBBox] xMax] != [$box xMax]} {
            fail "macro pin [$inst getName]/[[$iterm getMTerm] getName] is not on the east side"
            break
        }
    }
}
set column_edges [lsort -integer [dict keys $columns]]
if {[llength $column_edges] != 2 || [llength [dict get $columns [lindex $column_edges 0]]] != 3} {
    fail "the macros do not stand in two columns of three"
} else {
    set west_edge [lindex $column_edges 0]
    set east_edge [lindex $column_edges 1]
    if {$west_edge != [$core xMin]} {
        fail "the west column is not flush with the core's west edge"
    }
    set west_right [[[lindex [dict get $columns $west_edge] 0] getBBox] xMax]
    set channel [um [expr {$east_edge - $west_right - 2 * $halo_x}]]
    if {$channel < $channel_rows} {
        fail [format "the channel between the columns holds %.2f um of rows, under %.0f" $channel $channel_rows]
    }
}

# Keep-outs
# The rows stop at the halos. Cells are held to the halos too once they are legalized, that is on the site grid.
proc in_keep_out {box macro} {
    set keep [$macro getBBox]
    return [expr {[$box xMin] < [$keep xMax] + $::halo_x && [$box xMax] > [$keep xMin] - $::halo_x
        && [$box yMin] < [$keep yMax] + $::halo_y && [$box yMax] > [$keep yMin] - $::halo_y}]
}
foreach row [$block getRows] {
    foreach macro $macros {
        if {[in_keep_out [$row getBBox] $macro]} {
            fail "row [$row getName] runs into the keep-out of [$macro getName]"
        }
    }
}
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]
set legalized 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [$inst getOrigin] x y
        if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
            set legalized 0
            break
        }
    }
}
if {$legalized} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        foreach macro $macros {
            if {[in_keep_out [$inst getBBox] $macro]} {
                fail "[$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
} else {
    puts "Cells are not legalized yet: keep-outs are judged by the rows alone."
}

# Pins
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$type in {POWER GROUND}} {
                if {[$layer getName] ne $top_layer} {
                    fail "supply pin $name has a shape on [$layer getName]"
                }
                continue
            }
            if {[$layer getRoutingLevel] > $pin_layer_limit} {
                fail "pin $name is on [$layer getName]"
            }
            if {[$box xMax] != [$die xMax]} {
                fail "pin $name is not on the east edge"
            }
            dict lappend heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
proc span {heights pattern} {
    set values {}
    dict for {name list} $heights {
        if {[string match $pattern $name]} {
            lappend values {*}$list
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set stream [span $heights in_*]
set outputs [concat [span $heights pix_*] [span $heights est_*]]
dict for {name list} $heights {
    if {![string match in_* $name] && [tcl::mathfunc::min {*}$list] <= [lindex $stream 1]} {
        fail "pin $name lies south of the stream input's north end"
    }
    if {![regexp {^(pix|est)_} $name] && [tcl::mathfunc::max {*}$list] >= [tcl::mathfunc::min {*}$outputs]} {
        fail "pin $name lies north of the outputs' south end"
    }
}
set clock_height [lindex [dict get $heights clk] 0]
if {abs($clock_height - ([$die yMin] + [$die yMax]) / 2.0) > 0.02 * [$die dy]} {
    fail "the clock pin is not at mid-height of the east edge"
}

# Free M6 tracks over the east column
if {[info exists east_edge]} {
    set column_box [[lindex [dict get $columns $east_edge] 0] getBBox]
    set bottom [tcl::mathfunc::min {*}[lmap inst [dict get $columns $east_edge] {[$inst getBBox] yMin}]]
    set top [tcl::mathfunc::max {*}[lmap inst [dict get $columns $east_edge] {[$inst getBBox] yMax}]]
    set m6 [$tech findLayer $top_layer]
    set spacing [$m6 getSpacing]
    set pitch [$m6 getPitch]
    set blocked 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
                    continue
                }
                if {[$wire xMax] <= [$column_box xMin] || [$wire xMin] >= [$column_box xMax]
                    || [$wire yMax] <= $bottom || [$wire yMin] >= $top} {
                    continue
                }
                incr blocked [expr {([$wire yMax] - [$wire yMin] + 2 * $spacing) / $pitch + 1}]
            }
        }
    }
    set tracks [expr {($top - $bottom) / $pitch}]
    set free [expr {1.0 - double($blocked) / $tracks}]
    if {$free < $free_track_share} {
        fail [format "only %.0f%% of the M6 tracks over the east column are free of supply straps" [expr {100 * $free}]]
    }
    puts [format "M6 tracks over the east column free of supply straps: %.0f%%" [expr {100 * $free}]]
}

# Scan chains
# Each chain is followed from its scan input through buffers and scan flops to its scan output.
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
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}
set chains 0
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
            incr chains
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
if {$chains != $chain_count} {
    fail "$chains complete scan chains instead of $chain_count"
}
puts "Scan chain lengths: $lengths"
puts [format "Utilization %.1f%%, outline %.3f" [expr {100 * $utilization}] $ratio]

# Verdict
foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL: [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
