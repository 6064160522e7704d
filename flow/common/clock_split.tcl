# CLOCK LEAVES ACROSS MEMORY COLUMNS
# The tree builder clusters sinks by distance alone, so a leaf buffer can stand on one side of a memory column and
# clock registers on the other. The router then takes the leaf net round the column's end on the lower metals, since
# the metals over the column are full of the memories' own nets; on the first routed partition such nets reached
# 385 ps of slew at the registers. Here every leaf net (a buffer of the tree that drives no buffer) whose loads lie
# across a column from its driver gets a copy of the driver, beside those loads, on the same input net.
#
# A column is the union of the memories that stand one above another. A point is across a column from another when
# both lie within the column's height and on opposite sides of it.

set split_block [ord::get_db_block]
set split_halo [ord::microns_to_dbu $::env(CLOCK_SPLIT_HALO)]

# Columns: memories grouped by their west edge.
set ::split_columns {}
foreach inst [$split_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    if {[dict exists $::split_columns $key]} {
        lassign [dict get $::split_columns $key] x0 y0 x1 y1
        dict set ::split_columns $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set ::split_columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The side of each column that a point is on: W or E within the column's height, - outside it.
proc ::split_sides {x y} {
    set sides {}
    foreach {key column} $::split_columns {
        lassign $column x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
            lappend sides -
        } elseif {$x < ($x0 + $x1) / 2} {
            lappend sides W
        } else {
            lappend sides E
        }
    }
    return $sides
}

proc ::split_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list $x $y]
}

proc ::split_across {a b} {
    foreach sa $a sb $b {
        if {$sa ne "-" && $sb ne "-" && $sa ne $sb} {
            return 1
        }
    }
    return 0
}

set split_count 0
set split_loads 0
foreach inst [$split_block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        continue
    }
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    # Leaf nets only: a net that drives a buffer is left as the tree built it.
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
    }
    if {!$leaf} {
        continue
    }
    lassign [::split_xy $output] dx dy
    set driver_sides [::split_sides $dx $dy]
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [::split_xy $iterm] lx ly
        set sides [::split_sides $lx $ly]
        if {[::split_across $driver_sides $sides]} {
            dict lappend groups $sides $iterm
        }
    }
    dict for {sides loads} $groups {
        set sx 0
        set sy 0
        foreach iterm $loads {
            lassign [::split_xy $iterm] lx ly
            incr sx $lx
            incr sy $ly
        }
        set x [expr {$sx / [llength $loads]}]
        set y [expr {$sy / [llength $loads]}]
        # Off the column, on the loads' side of it.
        foreach {key column} $::split_columns side $sides {
            lassign $column x0 y0 x1 y1
            if {$side eq "W" && $x > $x0 - $split_halo - [$master getWidth]} {
                set x [expr {$x0 - $split_halo - [$master getWidth]}]
            } elseif {$side eq "E" && $x < $x1 + $split_halo} {
                set x [expr {$x1 + $split_halo}]
            }
        }
        set core [$split_block getCoreArea]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        set name clksplit_${split_count}_[$inst getName]
        set copy [odb::dbInst_create $split_block $master $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $split_block clksplit_${split_count}_net]
        $copy_net setSigType CLOCK
        foreach iterm [$copy getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                $iterm connect [$input getNet]
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $copy_net
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts [format "clock_split: %s for %d loads of %s at (%.1f, %.1f)" $name [llength $loads] [$net getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr split_count
        incr split_loads [llength $loads]
    }
}
utl::info FLW 925 "Clock leaves split across memory columns: $split_count new buffers for $split_loads loads."
global_connect
