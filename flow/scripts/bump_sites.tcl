read_db $::env(STAGE_INPUT)

# BUMP SITES
# Each rail has a bump every 50 um in both directions, and the two rails sit on a checkerboard
# 25 um apart. A bump lands on the M9 strap of its rail nearest to its site, so the feed points
# come from the straps that the grid script drew, found here by net and layer.
set pitch 50.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

foreach {net_name shift} {VDD 0.0 VSS 25.0} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "no M9 straps on $net_name"
    }
    set points {}
    for {set x [expr {$pitch / 2 + $shift}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        set strap [lindex [lsort -real -index 0 [lmap strap $straps {list [expr {abs([lindex $strap 0] - $x)}] {*}$strap}]] 0]
        lassign $strap distance strap_x low high
        if {$distance > $pitch / 4} {
            continue
        }
        for {set y [expr {($die_height - 2 * $pitch) / 2 + $shift}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            if {$y > $low && $y < $high} {
                lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
            }
        }
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
