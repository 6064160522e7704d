# REGISTERS ON TRUNK NETS (sourced by cts_post.tcl)
# The tree builder can leave a register on a net that also drives clock buffers: in dc-10 one register of the top
# sat on a level-5 net of the register tree that feeds eight leaf buffers over the die, and read 184.4 ps of clock
# slew at TT against the 60 ps limit (the others' worst was far below it). Each such register's clock pin moves to
# the leaf net below that net whose driver stands nearest to it, so it stays in the same branch (the same clock gate
# or root) and arrives with the other registers of its leaves. Uses ::cts_leaf_nets and ::cts_nearest_leaf.
proc ::cts_is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc ::cts_trunk_sinks {block} {
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set flops {}
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[::cts_is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
        if {[llength $flops] == 0 || [llength $buffers] == 0} {
            continue
        }
        # Leaf nets below the net's buffers; buffers that clock no register make no trunk.
        set leaves {}
        foreach buffer $buffers {
            foreach out [$buffer getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[::cts_leaf_nets [$out getNet]]
                }
            }
        }
        if {[llength $leaves] == 0} {
            continue
        }
        foreach iterm $flops {
            lassign [$iterm getAvgXY] ok x y
            lassign [::cts_nearest_leaf $leaves $x $y] best best_distance
            if {$best eq "NULL"} {
                continue
            }
            $iterm connect $best
            incr moved
            utl::info FLW 927 [format "Register %s moved from trunk net %s to leaf net %s, %.1f um from its driver." \
                [[$iterm getInst] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
    }
    utl::info FLW 928 "$moved registers moved off trunk nets of the clock tree."
    return $moved
}

::cts_trunk_sinks $cts_block
