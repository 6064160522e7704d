# CELLS AND AREAS
set slvt_limit 0.32
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

set cells 0
set logic_cells 0
set slvt_cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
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

set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "%-26s %12s %12s" figure measured target]
puts [format "%-26s %12d %12d" "cells" $cells $::env(CELL_ESTIMATE)]
puts [format "%-26s %12d %12d" "cells without buffers" $logic_cells $::env(CELL_ESTIMATE)]
puts [format "%-26s %11.1f%% %11.1f%%" "SLVT share (limit)" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
puts [format "%-26s %12.0f" "cell area (um2)" [expr {$cell_area / $um2}]]
puts [format "%-26s %12.0f" "macro area (um2)" [expr {$macro_area / $um2}]]

set core [$block getCoreArea]
if {[$core area] > 0} {
    set utilization [expr {double($cell_area + $macro_area) / [$core area]}]
    set die [$block getDieArea]
    puts [format "%-26s %11.1f%% %11.1f%%" "utilization" [expr {100 * $utilization}] [expr {100 * $::env(START_UTILIZATION)}]]
    puts [format "%-26s %12s" "core (um)" [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]]
    puts [format "%-26s %12.3f %12.3f" "outline height / width" [expr {double([$die dy]) / [$die dx]}] $::env(OUTLINE_RATIO)]
}

# Only the SLVT share is a limit. The other figures are compared with the level's estimates.
if {$slvt_share > $slvt_limit} {
    puts "REPORT FAIL: SLVT share over [expr {100 * $slvt_limit}]%"
    exit 1
}
