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

# In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the gated
# registers are left out of every figure here. Their count is given with the table.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [sta::redirect_string_end] -> unconstrained

# The paths that start and end inside one copy
foreach partition $partitions {
    set inside [get_cells $partition/*]
    lappend rows [list $partition inside {*}[worst_path max -from $inside -to $inside] \
        {*}[worst_path min -from $inside -to $inside]]
}

progress "inside paths found"

# PARTITION BOUNDARY
set groups {in_* pix_* est_* cfg_* rst_n scan_*}
foreach partition $partitions {
    set grouped {}
    foreach group $groups {
        set pins [get_pins -quiet $partition/$group]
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
puts "setup/hold [join [lmap partition $partitions { format %-18s $partition }] ""]"
foreach group [concat inside $groups] {
    set line [format %-10s $group]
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
