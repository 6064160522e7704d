# WIRE PATCH ON THE ROUTED DATABASE
# After the ECO (eco.tcl) and before the final report, the nets in the DEF named by ECO_WIRE_PATCH get the wiring
# that the file gives them in place of their own: each net's wire is destroyed and the file's NETS section is read
# into the database. No cell changes. The file holds nets in which sign-off's routing check found a violation that
# the router's own count after the ECO's routing did not show; the runs are repeatable at a fixed thread count, so
# the file holds for the configuration's commit. The router's own check (drt::check_drc) then reads the window
# ECO_WIRE_CHECK_BOX (um) of the patched database, and the stage stops if a marker there names a patched net.
# Without ECO_WIRE_PATCH the stage writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl

if {![env_var_exists_and_non_empty ECO_WIRE_PATCH]} {
    utl::info FLW 913 "Wire patch: none is set; 6_1_fill.odb is left as it is."
    exit
}
set patch $::env(ECO_WIRE_PATCH)
set net_names {}
set channel [open $patch]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        # The DEF escapes the brackets of bus bits.
        lappend net_names [string map {\\ {}} $name]
    }
}
close $channel
if {[llength $net_names] == 0} {
    utl::error FLW 914 "Wire patch: $patch names no net."
}

load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set nets {}
foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 915 "Wire patch: net $name is not routed in the database."
    }
    odb::dbWire_destroy [$net getWire]
    lappend nets $net
}
read_def -floorplan_initialize $patch
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 916 "Wire patch: net [$net getName] has no wiring after the patch."
    }
}
utl::info FLW 917 "Wire patch: [llength $nets] nets rewired from $patch: [join $net_names {, }]."

set dbu [$block getDbUnitsPerMicron]
set box [lmap coordinate $::env(ECO_WIRE_CHECK_BOX) {expr {round($coordinate * $dbu)}}]
set report $::env(REPORTS_DIR)/6_eco_wires_drc.rpt
drt::check_drc -box $box -output_file $report
set markers 0
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {srcs:} $line]} {
        foreach name $net_names {
            if {[string first " net:$name " " [string map {\\ {}} [string trim $line]] "] >= 0} {
                incr markers
                utl::warn FLW 918 "Wire patch: marker on $name: [string trim $line]"
            }
        }
    }
}
close $channel
if {$markers > 0} {
    utl::error FLW 919 "Wire patch: $markers markers on patched nets in $::env(ECO_WIRE_CHECK_BOX) um; see $report."
}
utl::info FLW 909 "Wire patch: no marker on a patched net in the window $::env(ECO_WIRE_CHECK_BOX) um."
write_db $::env(RESULTS_DIR)/6_1_fill.odb
