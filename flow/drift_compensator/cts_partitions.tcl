# PARTITION CLOCK BRANCH
# Each partition's registers sit behind its own tree, so its clock pin is driven early by that insertion delay. The
# partition pins get a branch of their own from the clock port, up the spine: a buffer every PARTITION_CLOCK_STEP um,
# and a tap at each pair of pins that drives the west and the east partition. The south taps then get delay buffers
# (about 24 ps each) until every pin is within 20 ps of the latest pin's arrival, and the top's own tree gets delay
# buffers at its root until its registers' mean arrival equals the pins' arrival plus the partitions' insertion
# delay, at the slow corner.
set block [ord::get_db_block]
set db [ord::get_db]
set branch_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set step [ord::microns_to_dbu $::env(PARTITION_CLOCK_STEP)]

proc ::branch_buffer {block master name x y input_net} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

proc ::slow_arrival {pin_name} {
    # Mean of the early and late arrival of the rising clock edge at the pin, slow corner, in ps
    sta::worst_slack_cmd max
    set pin [lindex [get_pins $pin_name] 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

proc ::insert_before {block master name iterm} {
    # A buffer between the pin and its net, beside the pin
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    $iterm disconnect
    set out [::branch_buffer $block $master $name $x $y $net]
    $iterm connect $out
}

proc ::delay_root {block master root_net name keep} {
    # One more buffer between a clock port's net and all its loads but the pin keep
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $keep} {
            lappend loads $iterm
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    set box [[lindex [$root_net getBTerms] 0] getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 2]}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $root_net
    [$inst findITerm Y] connect $net
}

# Partition pins
set partition_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] ne "beamlet_group"} {
        utl::error FLW 961 "Macro clock pin $inst_name/$pin_name is neither a memory's nor a partition's."
    }
    lassign [[$inst findITerm $pin_name] getAvgXY] ok x y
    lappend partition_pins [list $inst_name $pin_name $net_name $x $y]
}
set root_net [$block findNet [lindex $partition_pins 0 2]]
set port_y [$core yMin]
foreach bterm [$root_net getBTerms] {
    set port_y [[$bterm getBBox] yCenter]
}

# Spine buffers and taps
set tap_rows [lsort -unique -integer [lmap entry $partition_pins {lindex $entry 4}]]
# The first buffer stands at the port, so that the port's driver sees one input.
set y [expr {$port_y + [ord::microns_to_dbu 4]}]
set net [::branch_buffer $block $branch_master partition_clock_spine_0 $spine_x $y $root_net]
set index 1
set tap_nets {}
foreach tap_y $tap_rows {
    while {$y + $step < $tap_y} {
        set y [expr {$y + $step}]
        set net [::branch_buffer $block $branch_master partition_clock_spine_$index $spine_x $y $net]
        incr index
    }
    set net [::branch_buffer $block $branch_master partition_clock_spine_$index $spine_x $tap_y $net]
    incr index
    set y $tap_y
    dict set tap_nets $tap_y $net
}
foreach entry $partition_pins {
    lassign $entry inst_name pin_name net_name x pin_y
    set tap [::branch_buffer $block $branch_master partition_clock_tap_$inst_name $x $pin_y [dict get $tap_nets $pin_y]]
    [[$block findInst $inst_name] findITerm $pin_name] connect $tap
    utl::info FLW 962 "Partition clock pin $inst_name/$pin_name on its tap."
}
set ::macro_clock_pins {}

# Pin arrivals
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pin_names [lmap entry $partition_pins {string cat [lindex $entry 0] / [lindex $entry 1]}]
for {set round 0} {$round < 12} {incr round} {
    set arrivals [lmap name $pin_names {::slow_arrival $name}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set early {}
    foreach name $pin_names arrival $arrivals {
        if {$arrival < $latest - 20} {
            lappend early $name
        }
    }
    utl::info FLW 963 "Partition clock pins, slow corner (ps): [lmap a $arrivals {format %.1f $a}]"
    if {![llength $early]} {
        break
    }
    foreach name $early {
        lassign [split $name /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        ::insert_before $block $delay_master partition_clock_delay_${inst_name}_$round $iterm
    }
    estimate_parasitics -placement
}

# Top tree root
# The partition's mean register arrival behind its clock pin comes with its views, one figure a corner.
set insertion_file $::env(PARTITION_INSERTION_SLOW)
set channel [open $insertion_file]
set insertion [string trim [read $channel]]
close $channel
set spine_input [[$block findInst partition_clock_spine_0] findITerm A]
# A delay buffer moves either side by about 24 ps at SS, so a difference between 8 ps and one step may not be split:
# the loop stops once a step has carried the later side past the other. Without that stop, bg-08's views left the top
# 10 ps late after one step, the next step made the partitions 16 ps late, and the two sides took turns until the
# round limit, 200 ps of insertion later (dc-09: both at about 820 ps, against 613 and 620 ps in dc-08).
set later_side ""
for {set round 0} {$round < 24} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap name $pin_names {::slow_arrival $name}]]
    set target [expr {$latest + $insertion}]
    set mean [mean_clock_arrival clk slow]
    utl::info FLW 964 [format "Top registers %.1f ps, partition registers %.1f ps (pins %.1f + insertion %.1f)" \
        $mean $target $latest $insertion]
    if {abs($mean - $target) <= 8} {
        break
    }
    set side [expr {$mean < $target ? "partitions" : "top"}]
    if {$later_side ne "" && $side ne $later_side} {
        utl::info FLW 969 [format "Top and partition registers within one delay step (%.1f ps); balancing stops." \
            [expr {$mean - $target}]]
        break
    }
    set later_side $side
    if {abs($mean - $target) > 400} {
        utl::error FLW 967 "The top's registers and the partitions' differ by more than 400 ps; check the views."
    }
    if {$mean < $target} {
        ::delay_root $block $delay_master $root_net top_clock_delay_$round $spine_input
    } else {
        ::insert_before $block $delay_master partition_clock_root_delay_$round $spine_input
        set spine_input [[$block findInst partition_clock_root_delay_$round] findITerm A]
    }
    estimate_parasitics -placement
}
foreach corner {slow fast} {
    utl::info FLW 965 [format "Top registers' mean clock arrival, %s corner: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
sta::worst_slack_cmd max
foreach name $pin_names {
    set pin [lindex [get_pins $name] 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    utl::info FLW 966 [format "%s: slow %.1f ps, fast %.1f ps" $name \
        [sta::time_sta_ui [dict get $times clk slow]] [sta::time_sta_ui [dict get $times clk fast]]]
}

# Register clock tree root
# In the test modes the tester drives clk and reg_clk in phase from one source, and the shift and capture paths
# between them are timed as synchronous. The register clock's tree is delayed at its root until its registers' mean
# arrival is within 10 ps of the core clock's, at the slow corner.
set register_root [[$block findBTerm reg_clk] getNet]
for {set round 0} {$round < 40} {incr round} {
    set core_mean [mean_clock_arrival clk slow]
    set register_mean [mean_clock_arrival reg_clk slow]
    utl::info FLW 968 [format "Register clock %.1f ps, core clock %.1f ps" $register_mean $core_mean]
    if {$register_mean >= $core_mean - 10} {
        break
    }
    ::delay_root $block $delay_master $register_root register_clock_delay_$round NULL
    estimate_parasitics -placement
}
