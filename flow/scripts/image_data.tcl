read_db $::env(STAGE_INPUT)
write_def $::env(IMAGE_DEF)

# CELL DENSITY
# Standard cell area in 5 um bins, as a fraction of the bin, with macros left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {5 * $dbu}]
set core [$block getCoreArea]
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] - [$core xMin]) / $step}],[expr {([$box yMin] - [$core yMin]) / $step}]
    dict incr fill $key [expr {[$box getDX] * [$box getDY]}]
}
set table [open $::env(IMAGE_DENSITY) w]
puts $table "kind,x,y,dx,dy,fill"
set die [$block getDieArea]
puts $table "die,0,0,[expr {[$die dx] / double($dbu)}],[expr {[$die dy] / double($dbu)}],0"
set size [expr {$step / double($dbu)}]
dict for {key area} $fill {
    lassign [split $key ,] column row
    set x [expr {([$core xMin] + $column * $step) / double($dbu)}]
    set y [expr {([$core yMin] + $row * $step) / double($dbu)}]
    puts $table "bin,$x,$y,$size,$size,[expr {min(1.0, double($area) / $step / $step)}]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $table "macro,[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box getDX] / double($dbu)}],[expr {[$box getDY] / double($dbu)}],0"
    }
}
close $table
