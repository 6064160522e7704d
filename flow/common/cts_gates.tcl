# GATED BRANCHES (sourced by cts_post.tcl where CTS_GATE_WINDOW is set)
# The tree builder balances the branches behind clock gates against the rest coarsely. In dc-11 it put two of its
# delay buffers (delaybuf_3_clk, delaybuf_2_clk, 66 ps at SS) ahead of the leaf buffer that feeds the gates of
# u_packer0's and u_packer1's lanes 2 and 3, which the other lanes of those packers do without: those lanes' registers
# arrived 38 ps after the top's mean at SS on the extracted parasitics (19 ps on the tree stage's estimate), and the
# partitions' pix_* outputs that they capture fell 6.4 ps outside their budget in flat timing (run ft-09).
#
# Here each gate's group of registers is brought towards the level's mean arrival at the slow corner, on the tree
# stage's estimate, in rounds:
# - A branch whose registers all lie later than the mean by more than CTS_GATE_WINDOW ps (gated registers count with
#   their group's mean) is lifted one level: the input of the highest buffer or gate of that branch moves to the
#   input net of the tree buffer that drives it, which takes that buffer's delay off the whole branch and adds one
#   load to the net above. Only tree buffers (clkbuf_*, delaybuf_*) are passed, so a branch stays on its level's tree
#   below the root's delay chain. The lifts of a round may add at most CTS_GATE_LIFT_DISTANCE um to a net, counted
#   from each lifted pin to the nearest pin of the net, and the whole step at most CTS_GATE_LIFT_LOADS loads: a lift
#   adds load and wire to the net above and delays its other branches (on a copy of dc-11's tree stage, lifting 30
#   gates of the register bank onto one level-2 net made that net's other branches 50 ps later in the next round).
#   Where the highest instance may not be lifted, the next one below it may. Where the lift would overshoot by more
#   than a delay buffer's step, the branch gets a delay buffer (CTS_GATE_DELAY_CELL) in front of it as well.
# - A branch whose registers all lie earlier than the mean by more than the window gets a delay buffer in front of its
#   highest buffer or gate; a branch that is late and stands behind a delay buffer of this step loses that buffer.
# A delay buffer's step is judged from the delay buffers already in place (CTS_GATE_DELAY_PS before there are any):
# in front of a gate at the end of a wire a BUFx4 moved its branch by about 33 ps on the tree stage's estimate, not
# the 23 ps that it takes beside the next buffer, and steps judged at 23 ps were undone and redone in turn.
# A step is taken only where it brings the branch's mean at least 3 ps nearer the level's mean. Each instance is
# lifted at most once. Rounds repeat on new estimates until no step is taken. The level's mean moves with its
# branches, and the tree's root is balanced against the partitions afterwards (CTS_MACRO_TCL).
source [file join [file dirname [info script]] clock_groups.tcl]

proc ::cts_gates_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::cts_gates_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc ::cts_gates_input {inst} {
    # The clock input of a buffer, an inverter or a clock gate
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

proc ::cts_gates_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc ::cts_gates_is_tree_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match BUF* [[$inst getMaster] getName]] && \
        ([string match clkbuf_* $name] || [string match delaybuf_* $name])}]
}

# {low high sum count} of the register offsets below a net, through buffers, inverters and clock gates. Memoised in
# ::cts_gates_below by net name for one round.
proc ::cts_gates_below {net} {
    set name [$net getName]
    if {[info exists ::cts_gates_below($name)]} {
        return $::cts_gates_below($name)
    }
    set low Inf
    set high -Inf
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set key [$iterm getInst]/[[$iterm getMTerm] getName]
        if {[info exists ::cts_gates_register($key)]} {
            set offset $::cts_gates_register($key)
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            set sum [expr {$sum + $offset}]
            incr count
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
            set out [::cts_gates_output_net $inst]
            if {$out ne "NULL"} {
                lassign [::cts_gates_below $out] l h s c
                if {$c > 0} {
                    set low [expr {min($low, $l)}]
                    set high [expr {max($high, $h)}]
                    set sum [expr {$sum + $s}]
                    incr count $c
                }
            }
        }
    }
    set ::cts_gates_below($name) [list $low $high $sum $count]
    return $::cts_gates_below($name)
}

# The mean offset of the registers below an instance: a gate's group mean, or the mean over a buffer's branch.
proc ::cts_gates_branch_mean {inst gate members mean} {
    if {$inst eq $gate} {
        return [expr {[::clock_groups_mean [lmap member $members {lindex $member 1}]] - $mean}]
    }
    lassign [::cts_gates_below [::cts_gates_output_net $inst]] low high sum count
    return [expr {$sum / $count}]
}

proc ::cts_gates_arrival {pin_name} {
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] \
        rise] clk slow]]
}

proc ::cts_gates_insert_delay {block master name iterm} {
    # A delay buffer between the pin and its net, beside the pin
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block ${name}_net]
    $delay_net setSigType CLOCK
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $iterm connect $delay_net
}

set cts_gates_block [ord::get_db_block]
set cts_gates_window $::env(CTS_GATE_WINDOW)
set cts_gates_delay $::env(CTS_GATE_DELAY_PS)
set cts_gates_distance $::env(CTS_GATE_LIFT_DISTANCE)
# A step must bring its branch at least this much nearer the mean, in ps, so that steps are not undone and redone.
set cts_gates_gain 3.0
set cts_gates_delay_master [[ord::get_db] findMaster $::env(CTS_GATE_DELAY_CELL)]
if {$cts_gates_delay_master eq "NULL"} {
    utl::error FLW 945 "CTS_GATE_DELAY_CELL $::env(CTS_GATE_DELAY_CELL) is not in the libraries."
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cts_gates_lifted {}
set cts_gates_loads {}
set cts_gates_max_loads $::env(CTS_GATE_LIFT_LOADS)
set cts_gates_lifts 0
set cts_gates_delays 0
set cts_gates_index 0
for {set round 0} {$round < 6} {incr round} {
    # Register offsets from the level's mean, gated registers at their group's mean
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all clk]} {
        utl::error FLW 946 "No register of clk has a propagated arrival."
    }
    set groups {}
    set every {}
    dict for {pin corners} [dict get $all clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set arrival [sta::time_sta_ui [dict get $corners slow]]
        dict lappend groups [::clock_groups_gate_of $iterm] [list $iterm $arrival]
        lappend every $arrival
    }
    set mean [::clock_groups_mean $every]
    array unset ::cts_gates_register
    array unset ::cts_gates_below
    set gate_offsets {}
    dict for {gate members} $groups {
        set group_mean [::clock_groups_mean [lmap member $members {lindex $member 1}]]
        foreach member $members {
            lassign $member iterm arrival
            set offset [expr {$gate eq "-" ? $arrival - $mean : $group_mean - $mean}]
            set ::cts_gates_register([$iterm getInst]/[[$iterm getMTerm] getName]) $offset
        }
        if {$gate ne "-"} {
            lappend gate_offsets [expr {$group_mean - $mean}]
        }
    }
    utl::info FLW 947 [format "Gated branches, round %d: %d gates, group means %+.1f to %+.1f ps from the mean\
        %.1f ps at the slow corner." $round [llength $gate_offsets] [tcl::mathfunc::min {*}$gate_offsets] \
        [tcl::mathfunc::max {*}$gate_offsets] $mean]

    # A delay buffer's step is judged from those of this step already in place (the clock's arrival at the pin it
    # drives less that at its input), or from CTS_GATE_DELAY_PS before there are any.
    set measured_steps {}
    foreach buffer_inst [$cts_gates_block getInsts] {
        if {![string match cts_gate_delay_* [$buffer_inst getName]]} {
            continue
        }
        set out [::cts_gates_output_net $buffer_inst]
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                lappend measured_steps [expr {[::cts_gates_arrival $pin_name] - \
                    [::cts_gates_arrival [$buffer_inst getName]/A]}]
            }
        }
    }
    set delay_step [expr {[llength $measured_steps] ? [::clock_groups_mean $measured_steps] : $cts_gates_delay}]
    utl::info FLW 956 [format "Gated branches, round %d: a delay buffer is taken to move its branch by %.1f ps." \
        $round $delay_step]

    # Each gate outside the window names the highest instance above it whose branch lies wholly outside on its side.
    set lifts {}
    set delays {}
    set undos {}
    set seen {}
    set lifted_to {}
    dict for {gate members} $groups {
        if {$gate eq "-"} {
            continue
        }
        set inst [$cts_gates_block findInst $gate]
        if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [::cts_gates_below [::cts_gates_output_net $inst]] low high sum count
        if {$low > $cts_gates_window} {
            set side late
        } elseif {$high < -$cts_gates_window} {
            set side early
        } else {
            continue
        }
        # The chain from the gate up to the highest instance whose branch lies wholly outside on the same side
        set chain [list $inst]
        set top $inst
        while 1 {
            set net [[::cts_gates_input $top] getNet]
            set driver [::cts_gates_driver $net]
            if {$driver eq "NULL" || [llength [$net getBTerms]]} {
                break
            }
            set above [$driver getInst]
            if {![::cts_gates_is_tree_buffer $above] || [[::cts_gates_input $above] getNet] eq "NULL"} {
                break
            }
            lassign [::cts_gates_below $net] l h s c
            if {($side eq "late" && $l <= $cts_gates_window) || ($side eq "early" && $h >= -$cts_gates_window)} {
                break
            }
            set top $above
            lappend chain $top
        }
        if {$side eq "early"} {
            set name [$top getName]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set branch_mean [::cts_gates_branch_mean $top $inst $members $mean]
            if {abs($branch_mean + $delay_step) < abs($branch_mean) - $cts_gates_gain} {
                lappend delays [list $name $branch_mean [::cts_gates_input $top]]
            }
            continue
        }
        # Late: the highest instance of the chain that may be lifted (or lose its delay buffer) takes the step.
        foreach candidate [lreverse $chain] {
            set name [$candidate getName]
            if {[dict exists $seen $name]} {
                break
            }
            set candidate_input [::cts_gates_input $candidate]
            set net [$candidate_input getNet]
            set branch_mean [::cts_gates_branch_mean $candidate $inst $members $mean]
            set driver [::cts_gates_driver $net]
            set above [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            if {$above ne "NULL" && [string match cts_gate_delay_* [$above getName]] && \
                    [::cts_gates_load_count $net] == 1} {
                set step [expr {[::cts_gates_arrival $name/[[$candidate_input getMTerm] getName]] - \
                    [::cts_gates_arrival [$above getName]/A]}]
                if {abs($branch_mean - $step) < abs($branch_mean) - $cts_gates_gain} {
                    dict set seen $name 1
                    lappend undos [list $name $branch_mean $candidate_input $above]
                    break
                }
                continue
            }
            if {$above eq "NULL" || ![::cts_gates_is_tree_buffer $above] || $name in $cts_gates_lifted} {
                continue
            }
            set parent [[::cts_gates_input $above] getNet]
            if {$parent eq "NULL" || [llength [$parent getBTerms]]} {
                continue
            }
            # The lifted pin must lie near a pin of the net above, so that the lifts of a round add little wire to
            # it.
            lassign [$candidate_input getAvgXY] ok x y
            set near Inf
            foreach iterm [$parent getITerms] {
                lassign [$iterm getAvgXY] ok px py
                set near [expr {min($near, abs($px - $x) + abs($py - $y))}]
            }
            set used [expr {[dict exists $lifted_to [$parent getName]] ? [dict get $lifted_to [$parent getName]] : 0}]
            set loads [expr {[dict exists $cts_gates_loads [$parent getName]] ? \
                [dict get $cts_gates_loads [$parent getName]] : 0}]
            if {$used + $near > [ord::microns_to_dbu $cts_gates_distance] || $loads >= $cts_gates_max_loads} {
                continue
            }
            set step [expr {[::cts_gates_arrival $name/[[$candidate_input getMTerm] getName]] - \
                [::cts_gates_arrival [$above getName]/[[[::cts_gates_input $above] getMTerm] getName]]}]
            set delayed [expr {abs($branch_mean - $step + $delay_step) < abs($branch_mean - $step) && \
                abs($branch_mean - $step + $delay_step) < abs($branch_mean) - $cts_gates_gain}]
            if {$delayed || abs($branch_mean - $step) < abs($branch_mean) - $cts_gates_gain} {
                dict set seen $name 1
                dict set lifted_to [$parent getName] [expr {$used + $near}]
                dict set cts_gates_loads [$parent getName] [expr {$loads + 1}]
                lappend lifts [list $name $branch_mean $candidate_input $parent $step $delayed]
                break
            }
        }
    }

    # The steps of the round, chosen on this round's timing
    foreach lift $lifts {
        lassign $lift name branch_mean top_input parent step delayed
        set old [$top_input getNet]
        $top_input connect $parent
        lappend cts_gates_lifted $name
        incr cts_gates_lifts
        utl::info FLW 948 [format "Branch at %s, %+.1f ps: lifted from %s to %s (about %.1f ps earlier)." $name \
            $branch_mean [$old getName] [$parent getName] $step]
        if {$delayed} {
            set delay_name cts_gate_delay_$cts_gates_index
            incr cts_gates_index
            ::cts_gates_insert_delay $cts_gates_block $cts_gates_delay_master $delay_name $top_input
            incr cts_gates_delays
            utl::info FLW 949 [format "Branch at %s: delay buffer %s in front of it, after the lift." $name $delay_name]
        }
        # A buffer left without loads goes, and so on up the tree.
        while {$old ne "NULL" && [::cts_gates_load_count $old] == 0} {
            set driver [::cts_gates_driver $old]
            if {$driver eq "NULL"} {
                break
            }
            set buffer [$driver getInst]
            set next [[::cts_gates_input $buffer] getNet]
            utl::info FLW 954 "Buffer [$buffer getName] drives nothing after the lift and is removed."
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $next
        }
    }
    foreach undo $undos {
        lassign $undo name branch_mean top_input buffer
        set buffer_name [$buffer getName]
        set above [[::cts_gates_input $buffer] getNet]
        set below [$top_input getNet]
        $top_input connect $above
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
        incr cts_gates_delays -1
        utl::info FLW 955 [format "Branch at %s, %+.1f ps: its delay buffer %s is removed." $name $branch_mean \
            $buffer_name]
    }
    foreach delay_entry $delays {
        lassign $delay_entry name branch_mean top_input
        set delay_name cts_gate_delay_$cts_gates_index
        incr cts_gates_index
        ::cts_gates_insert_delay $cts_gates_block $cts_gates_delay_master $delay_name $top_input
        incr cts_gates_delays
        utl::info FLW 949 [format "Branch at %s, %+.1f ps: delay buffer %s in front of it." $name $branch_mean \
            $delay_name]
    }
    if {[llength $lifts] + [llength $undos] + [llength $delays] == 0} {
        break
    }
    global_connect
    estimate_parasitics -placement
}
utl::info FLW 950 "Gated branches: $cts_gates_lifts branches lifted, $cts_gates_delays delay buffers in place."
