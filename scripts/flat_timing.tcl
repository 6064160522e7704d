proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "flat_timing: FAILED: $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} { fail "missing file $path" }
}

# Output of a command, echoed, with a failure on any warning in it.
proc without_warnings {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { fail "$what: $message" }
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} { fail "$what gave $warnings warning(s)" }
}

proc progress {step} {
    puts "flat_timing: $step, [expr {[clock seconds] - $::started}] s"
}

set started [clock seconds]

# INPUTS
set corner [setting FLAT_CORNER ""]
set mode [setting FLAT_MODE ""]
if {$corner ni {slow fast}} { fail "FLAT_CORNER is '$corner', not slow or fast" }
if {$mode ni {func shift capture}} { fail "FLAT_MODE is '$mode', not func, shift or capture" }

# The trial times the placed netlists without parasitics. They have no clock tree either, so its clocks stay
# ideal. Its figures are no estimate of the final timing.
set trial [setting FLAT_TRIAL 0]

set top_results build/drift_compensator/results/asap7/drift_compensator/base
set partition_results build/beamlet_group/results/asap7/beamlet_group/base
if {$trial} {
    set top_netlist [setting FLAT_TOP_NETLIST build/flat_timing/drift_compensator_placed.v]
    set partition_netlist [setting FLAT_PARTITION_NETLIST build/flat_timing/beamlet_group_placed.v]
} else {
    set top_netlist [setting FLAT_TOP_NETLIST $top_results/6_final.v]
    set partition_netlist [setting FLAT_PARTITION_NETLIST $partition_results/6_final.v]
    set top_spef [setting FLAT_TOP_SPEF $top_results/6_final.spef]
    set partition_spef [setting FLAT_PARTITION_SPEF $partition_results/6_final.spef]
}
set sdc [setting FLAT_SDC constraints/drift_compensator_$mode.sdc]
set partitions [setting FLAT_PARTITIONS {u_group0 u_group1 u_group2 u_group3}]
set out_dir [setting FLAT_OUT build/flat_timing]

set cell_libs [setting FLAT_CELL_LIBS ""]
if {![llength $cell_libs]} { fail "FLAT_CELL_LIBS names no Liberty files" }
set memory_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set memory_libs [list $memory_dir/fakeram_256x64.lib $memory_dir/fakeram7_256x256.lib]

foreach path [concat $cell_libs $memory_libs $top_netlist $partition_netlist $sdc] { require_file $path }
if {!$trial} {
    require_file $top_spef
    require_file $partition_spef
}

# LIBRARIES
# The memories are read after the cells, because the first library read sets the SDC's units (ps and fF). Warning
# 1212, a timing group on an output pin, comes with the kit's cells and is left out of the warning check.
suppress_msg 1212
foreach lib [concat $cell_libs $memory_libs] {
    without_warnings "read_liberty $lib" { read_liberty $lib }
}

# NETLISTS
# The partition is linked from its gates. A Liberty view of it would hide every path inside it.
without_warnings "read_verilog" {
    read_verilog $top_netlist
    read_verilog $partition_netlist
}
if {[llength [get_lib_cells -quiet */beamlet_group]]} { fail "a Liberty view of beamlet_group is loaded" }
without_warnings "link_design" { link_design -no_black_boxes drift_compensator }
foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {![llength $instance]} { fail "no instance $partition" }
    if {[get_property $instance ref_name] ne "beamlet_group" || ![get_property $instance is_hierarchical]} {
        fail "$partition is no netlist of beamlet_group"
    }
}
progress "[llength [get_cells -hierarchical -quiet -filter {is_hierarchical == 0} *]] cells linked"

# PARASITICS
# Each copy of the partition takes the partition's SPEF under its own instance path. The top's SPEF goes first:
# OpenSTA joins a partition's port nets to the top's nets only where those are already read. The other way round,
# the partition's side of every net across the boundary is lost, for the inputs without a word from
# report_parasitic_annotation.
if {!$trial} {
    without_warnings "read_spef $top_spef" { read_spef $top_spef }
    foreach partition $partitions {
        without_warnings "read_spef -path $partition" { read_spef -path $partition $partition_spef }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no parasitic annotation count"
    }
    # A driver that drives nothing, such as a clock tree's dummy load, has no wire to annotate.
    set unannotated 0
    set floating 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} { continue }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
            if {$unannotated <= 10} { puts "  without parasitics: $name" }
        } else {
            incr floating
        }
    }
    progress "$unannotated nets without parasitics, $partial with them only in part, $floating drivers without loads"
    if {$listed != $unannotated + $floating} { fail "$listed unannotated drivers listed, $unannotated + $floating read" }
    if {$unannotated + $partial > 0} { fail "nets without parasitics" }
}

# CONSTRAINTS
# The SDC measures the registers' mean clock arrival for its port budgets while it is read, so the parasitics come
# first, and ::clock_tree_built has it propagate the clocks.
if {!$trial} { set ::clock_tree_built 1 }
without_warnings "read_sdc $sdc" { read_sdc $sdc }
if {!$trial} { set_propagated_clock [all_clocks] }
# The partitions' memories have a typical view only. Their own SDC derates them by 10%, which the top's cannot name,
# so the same derate is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# SCAN ENABLE
# OpenSTA disables a cell's unconditional arc once one of its conditional arcs between the same pins is true. On the
# ICG that arc is CLK to GCLK when ENA + !ENA*SE, and it carries only the falling edge, so with scan_enable held at 1
# at the port no gated register gets a clock. Shift mode is held at the scan flops' SE pins instead, which keeps
# every flop on its scan input and leaves the gates, open in silicon, timed as clock cells with their enable checks.
set scan_enable_pin [sta::get_port_pin [get_ports scan_enable]]
if {[sta::pin_case_logic_value $scan_enable_pin] eq "1"} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    unset_case_analysis [get_ports scan_enable]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    progress "scan_enable held at 1 on the SE pins of [llength $scan_flops] scan flops instead of at its port"
}
progress "constraints read"

# WORST PATHS
proc worst_path {side args} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path_end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }
    if {![llength $worst]} { return {- -} }
    return [list [format %.1f [lindex $worst 0]] "[lindex $worst 1] -> [lindex $worst 2]"]
}

set rows {}
lappend rows [list design all {*}[worst_path max] {*}[worst_path min]]
progress "timing updated"

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
set unconstrained 0
if {$report ne "" && ![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $report -> unconstrained]} {
    fail "check_setup gave an unread report: [lindex [split $report \n] 0]"
}
if {$unconstrained} {
    puts [join [lrange [split $report \n] 0 10] \n]
    fail "$unconstrained unconstrained endpoints in $mode mode"
}

# The worst paths in full, for the log
foreach side {max min} {
    report_checks -path_delay $side -format full_clock_expanded -fields {input cap slew} -digits 1
}

# The paths that start and end inside one copy
foreach partition $partitions {
    set inside [get_cells $partition/*]
    lappend rows [list $partition inside {*}[worst_path max -from $inside -to $inside] \
        {*}[worst_path min -from $inside -to $inside]]
}

progress "inside paths found"

# PARTITION BOUNDARY
# scan_enable has a group of its own, apart from the chains' scan_* pins.
proc group_pins {partition group args} {
    set pins [get_pins -quiet $partition/$group {*}$args]
    if {$group ne "scan_*"} { return $pins }
    set chains [lsearch -all -inline -not -glob [lmap pin $pins { get_full_name $pin }] */scan_enable]
    if {![llength $chains]} { return {} }
    return [get_pins $chains]
}

set groups {in_* pix_* est_* cfg_* rst_n scan_* scan_enable}
foreach partition $partitions {
    set grouped {}
    foreach group $groups {
        set pins [group_pins $partition $group]
        if {![llength $pins]} { fail "$partition has no pins $group" }
        lappend rows [list $partition $group {*}[worst_path max -through $pins] {*}[worst_path min -through $pins]]
        lappend grouped {*}[lmap pin $pins { get_full_name $pin }]
    }
    foreach pin [get_pins $partition/*] {
        set name [get_full_name $pin]
        if {$name ni $grouped && $name ne "$partition/clk"} { fail "partition pin $name is in no port group" }
    }
}

progress "boundary paths found"

# TABLE
set name [expr {$trial ? "trial_${corner}_$mode" : "${corner}_$mode"}]
file mkdir $out_dir
set table [open $out_dir/$name.tsv w]
puts $table "# Written by scripts/flat_timing.tcl."
if {$trial} {
    puts $table "# TRIAL on placed netlists without parasitics, clocks ideal, $corner corner, $mode mode, $sdc"
} else {
    puts $table "# $corner corner, $mode mode, $top_netlist $top_spef, $partition_netlist $partition_spef, $sdc"
}
puts $table "# $unconstrained unconstrained endpoints"
puts $table [join {partition group setup_ps setup_at hold_ps hold_at} \t]
foreach row $rows { puts $table [join $row \t] }
close $table

# SUMMARY
puts ""
puts "flat_timing: $corner corner, $mode mode[expr {$trial ? ", TRIAL without parasitics, ideal clocks" : ""}]"
puts "worst setup [lindex $rows 0 2] ps, [lindex $rows 0 3]"
puts "worst hold  [lindex $rows 0 4] ps, [lindex $rows 0 5]"
puts "$unconstrained unconstrained endpoints"
puts "[format %-12s setup/hold][join [lmap partition $partitions { format %-18s $partition }] ""]"
foreach group [concat inside $groups] {
    set line [format %-12s $group]
    foreach partition $partitions {
        foreach row $rows {
            if {[lindex $row 0] eq $partition && [lindex $row 1] eq $group} {
                append line [format %-18s "[lindex $row 2]/[lindex $row 4]"]
            }
        }
    }
    puts $line
}
progress "table $out_dir/$name.tsv"

# BUDGETS
# Each copy's ports measured as the partition's budgets count them, from the mean clock arrival at the copy's own
# registers (memories left out, as the partition's SDC leaves them out in its sign-off). An input gives its latest
# and earliest arrival at the copy's first cells on the port's net. An output gives the outside delay that would
# leave the top's checks as they are: the period and the reference, less the required time at the copy's output
# driver and the setup uncertainty, which the partition's SDC charges inside; for hold, the reference and the hold
# uncertainty, less the hold-required time there. Paths of clocks other than clk are left out and counted.
set budget_groups {}
if {!$trial && $mode eq "func"} { set budget_groups {in_* pix_* est_* cfg_* rst_n scan_* scan_enable} }
if {!$trial && $mode eq "shift"} { set budget_groups {scan_* scan_enable} }
if {![llength $budget_groups]} {
    progress "no budgets measured in [expr {$trial ? "a trial" : "$mode mode"}]"
    exit 0
}

proc read_text {path} {
    require_file $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc sdc_value {path pattern} {
    if {![regexp -- $pattern [read_text $path] -> value]} { fail "$path has no line like '$pattern'" }
    return $value
}

set interface_sdc constraints/beamlet_group_interface.sdc
set partition_sdc constraints/beamlet_group_$mode.sdc

# The partition's port budgets, read by evaluating its interface file in a safe interpreter whose delay commands
# only record their values, {direction pattern} -> {max value min value}
proc flat_noop {args} {}
proc flat_first {args} { return [lindex $args 0] }
proc flat_outside {args} { return {-clock clk} }
proc flat_period {args} { return $::budget_period }
proc flat_record {direction args} {
    set side ""
    set value ""
    set ports [lindex $args end]
    set words [lrange $args 0 end-1]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -max - -min { set side [string range $word 1 end] }
            -clock - -reference_pin { incr i }
            -add_delay {}
            default { set value $word }
        }
    }
    if {$side eq "" || $value eq ""} { fail "unparsed budget line: set_${direction}_delay $args" }
    foreach pattern $ports { dict set ::budgets [list $direction $pattern] $side $value }
}
proc interface_budgets {path period} {
    set ::budget_period $period
    set ::budgets {}
    set sandbox [interp create -safe]
    foreach command {source set_timing_derate set_driving_cell set_load all_inputs all_outputs} {
        $sandbox alias $command flat_noop
    }
    foreach command {get_ports get_clocks get_lib_cells} { $sandbox alias $command flat_first }
    $sandbox alias at_mean_arrival flat_outside
    $sandbox alias get_property flat_period
    $sandbox alias set_input_delay flat_record input
    $sandbox alias set_output_delay flat_record output
    if {[catch {$sandbox eval [read_text $path]} message]} { fail "$path: $message" }
    interp delete $sandbox
    return $::budgets
}
proc group_budget {budgets direction names side} {
    set found {}
    dict for {key sides} $budgets {
        lassign $key key_direction pattern
        if {$key_direction ne $direction || ![dict exists $sides $side]} { continue }
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach name $names {
            if {[string match $glob $name]} { lappend found [dict get $sides $side] }
        }
    }
    if {![llength $found]} { fail "no $side $direction budget for [lindex $names 0]" }
    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}
set setup_uncertainty [sdc_value $partition_sdc {set_clock_uncertainty -setup (\d+) }]
set hold_uncertainty [sdc_value $partition_sdc {set_clock_uncertainty -hold (\d+) }]
set period [get_property [get_clocks clk] period]
set port_budgets [interface_budgets $interface_sdc $period]

# The latest (max) or earliest (min) arrival of clk at a pin, or the tightest required time, in ps
set other_clocks {}
proc pin_time {pin side what} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock clock_edge]} {
                $paths finish
                fail "unread path tag '[$path tag]' at [get_full_name $pin]"
            }
            if {$clock ne "clk" || $clock_edge ne "^"} {
                dict incr ::other_clocks "$clock $clock_edge"
                continue
            }
            set time [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]
            if {abs($time) > 1e-6} { continue }
            set time [sta::time_sta_ui $time]
            set later [expr {($side eq "max") == ($what eq "arrival")}]
            if {$found eq "" || ($later ? $time > $found : $time < $found)} { set found $time }
        }
        $paths finish
    }
    return $found
}

set skipped [lsort -unique [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    get_property $cell ref_name }]]
if {[info commands ::clock_arrival::latencies] eq ""} { fail "the SDC did not load ::clock_arrival::latencies" }
set latencies [::clock_arrival::latencies $skipped]
if {![dict exists $latencies clk]} { fail "clk reaches no register" }
sta::find_requireds

set budget_rows {}
set unused {}
foreach partition $partitions {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies clk] {
        if {[string match $partition/* [get_full_name $pin]]} {
            set sum [expr {$sum + [lindex [dict values $corners] 0]}]
            incr count
        }
    }
    if {!$count} { fail "no register of $partition has a clock" }
    set reference [sta::time_sta_ui [expr {$sum / $count}]]

    foreach group $budget_groups {
        foreach direction {input output} {
            set pins [group_pins $partition $group -filter "direction == $direction"]
            if {![llength $pins]} { continue }
            set worst {max {} max_at - min {} min_at - slew 0.0 slew_at -}
            foreach port $pins {
                set name [get_full_name $port]
                set net [get_nets -quiet $name]
                if {![llength $net]} { fail "no net $name inside $partition" }
                set cells {}
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
                    if {![get_property $pin is_hierarchical]} { lappend cells $pin }
                }
                if {![llength $cells]} {
                    dict lappend unused $group $name
                    continue
                }
                foreach cell_pin $cells {
                    set slew [get_property $cell_pin slew_max]
                    if {$slew > [dict get $worst slew]} {
                        dict set worst slew $slew
                        dict set worst slew_at $name
                    }
                    if {$direction eq "input"} {
                        set late [pin_time $cell_pin max arrival]
                        set early [pin_time $cell_pin min arrival]
                        set outside_max [expr {$late eq "" ? "" : $late - $reference}]
                        set outside_min [expr {$early eq "" ? "" : $early - $reference}]
                    } else {
                        set late [pin_time $cell_pin max required]
                        set early [pin_time $cell_pin min required]
                        set outside_max [expr {$late eq "" ? "" : $period + $reference - $setup_uncertainty - $late}]
                        set outside_min [expr {$early eq "" ? "" : $reference + $hold_uncertainty - $early}]
                    }
                    if {$outside_max ne "" && ([dict get $worst max] eq "" || $outside_max > [dict get $worst max])} {
                        dict set worst max $outside_max
                        dict set worst max_at $name
                    }
                    if {$outside_min ne "" && ([dict get $worst min] eq "" || $outside_min < [dict get $worst min])} {
                        dict set worst min $outside_min
                        dict set worst min_at $name
                    }
                }
            }
            set names [lmap port $pins { string range [get_full_name $port] [string length $partition/] end }]
            set budget_max [group_budget $port_budgets $direction $names max]
            set budget_min [group_budget $port_budgets $direction $names min]
            set row [list $mode $group $direction $partition $corner [format %.1f $reference]]
            foreach side {max min} {
                set value [dict get $worst $side]
                lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
            }
            lappend row [format %.1f $budget_max] [format %.1f $budget_min]
            set value [dict get $worst max]
            lappend row [expr {$value eq "" ? "-" : [format %.1f [expr {$budget_max - $value}]]}]
            set value [dict get $worst min]
            lappend row [expr {$value eq "" ? "-" : [format %.1f [expr {$value - $budget_min}]]}]
            lappend row [format %.1f [dict get $worst slew]] [dict get $worst max_at] [dict get $worst min_at] \
                [dict get $worst slew_at]
            lappend budget_rows $row
        }
    }
}
dict for {group names} $unused {
    puts "flat_timing: [llength $names] pins of $group reach no cell, from [lindex $names end] to [lindex $names 0]"
}
if {[dict size $other_clocks]} { puts "flat_timing: paths of other clocks left out: $other_clocks" }
progress "budgets measured"

proc extracted {spef} {
    set channel [open $spef]
    set head [read $channel 1000]
    close $channel
    if {![regexp {\*DATE "([^"]+)"} $head -> date]} { fail "$spef has no *DATE line" }
    return "$spef (extracted $date)"
}

set budget [open $out_dir/budget_${corner}_$mode.tsv w]
puts $budget "# Written by scripts/flat_timing.tcl: $corner corner, $mode mode, $top_netlist\
    [extracted $top_spef], $partition_netlist [extracted $partition_spef], $sdc"
puts $budget [join {mode group direction partition corner reference_ps outside_max_ps outside_min_ps budget_max_ps
    budget_min_ps max_margin_ps min_margin_ps slew_ps max_at min_at slew_at} \t]
foreach row $budget_rows { puts $budget [join $row \t] }
close $budget
progress "budgets $out_dir/budget_${corner}_$mode.tsv"
