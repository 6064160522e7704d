# LINE MEMORY COLUMNS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 6} {
    utl::error FLW 911 "Expected six memories, found [llength $memories]."
}

set master [[$block findInst [lindex $memories 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]

# Two columns of three stacked memories, centred on the core height and mirrored (MY) so that their pins face east.
# The west column is flush with the core edge, because rows narrower than 14 um beside it would get no taps. The
# channel of MACRO_CHANNEL um between the columns holds 10 um of rows inside the halos, for the west column's
# registers and hold buffers.
set west_x [$core xMin]
set east_x [expr {$west_x + $width + $channel}]
set east_x [expr {$west_x + (($east_x - $west_x + $site_width - 1) / $site_width) * $site_width}]
# The memories' M4 pins lie on the M4 tracks only when a memory's origin is on their 48 nm pitch, and the router
# leaves shorts with the memory's obstruction at pins off the tracks. The bottom edge is therefore on a 2.16 um
# grid, a multiple of both the track pitch and the row height; the memory height is a whole number of tracks.
set grid [ord::microns_to_dbu 2.16]
# Stacked memories stand MACRO_STACK_GAP um apart, a whole number of M4 tracks, so that the router can reach the
# lowest pin of the upper memory (rd_out[0], 48 nm above its edge) without a spacing marker against the obstruction
# of the memory below, which a stack of abutting memories gave.
set gap [ord::microns_to_dbu $::env(MACRO_STACK_GAP)]
if {$gap % [ord::microns_to_dbu 0.048]} {
    utl::error FLW 912 "MACRO_STACK_GAP $::env(MACRO_STACK_GAP) um is not a whole number of 48 nm M4 tracks."
}
set bottom_y [expr {[$core yMin] + ([$core dy] - 3 * $height - 2 * $gap) / 2}]
set bottom_y [expr {($bottom_y / $grid) * $grid}]

set index 0
foreach name $memories {
    set column [expr {$index / 3}]
    set x [expr {$column == 0 ? $west_x : $east_x}]
    set y [expr {$bottom_y + ($index % 3) * ($height + $gap)}]
    place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -orientation MY -exact
    incr index
}
