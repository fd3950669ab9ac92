read_db $::env(STAGE_INPUT)

# DAMAGED COPY
# One bank's west macro is turned to R0 and pushed 0.02 um off the placement grid, which
# the floorplan check must reject.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_ram_lo.u_macro" [$inst getName]]} {
        set victim $inst
    }
}
lassign [$victim getLocation] x y
$victim setPlacementStatus PLACED
$victim setOrient R0
$victim setLocation [expr {$x + 20}] $y
$victim setPlacementStatus FIRM
puts "damaged [$victim getName]"

# The die is also made one row grid step taller than the frozen outline.
set die [[ord::get_db_block] getDieArea]
[ord::get_db_block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 2160}]]
puts "die made 2.16 um taller"

write_db $::env(STAGE_OUTPUT)
