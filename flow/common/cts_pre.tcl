# CLOCK TREE, BEFORE
# The clock wires are estimated on M5, where the tree is routed, in place of the platform's 51 ohm/um default.
set_wire_rc -clock -layer M5

# The tree builder gives memories and hardened blocks a macro tree of their own, which clocks them well apart from
# the registers. Their clock pins (named clk on every macro of this design) are taken off their nets here and hung on the register tree's leaves after it is
# built (cts_post.tcl), so that they are balanced with the registers. ::macro_clock_pins keeps {instance pin net}.
set ::macro_clock_pins {}
set cts_block [ord::get_db_block]
foreach inst [$cts_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off their nets before the tree"
if {[llength $::macro_clock_pins] == 0} {
    utl::error FLW 920 "No macro clock pin named clk found."
}

# Buffers that placement's repair put on a clock port's net (CTS_ROOT_PORTS) would stand in front of the tree's
# root: they go.
set root_ports [expr {[info exists ::env(CTS_ROOT_PORTS)] ? $::env(CTS_ROOT_PORTS) : {}}]
set root_buffers {}
foreach bterm [$cts_block getBTerms] {
    if {[$bterm getName] ni $root_ports} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [$net getITermCount] == 1} {
                lappend root_buffers [$inst getName]
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
}
puts "cts_pre: [llength $root_buffers] buffers removed from the clock ports' nets: $root_buffers"
if {[llength $root_buffers]} {
    remove_buffers {*}$root_buffers
}
