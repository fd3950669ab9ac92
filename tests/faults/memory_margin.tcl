read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Bank 0's row address registers move to the east end of the core, as a misplaced register would,
# so their paths to the macro's addr_in pins cross the whole block.
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
    if {[regexp {^gen_bank\\?\[0\\?\]\.u_bank\.command_row_q} [$inst getName]]} {
        $inst setLocation [expr {[$core xMax] - 20000}] [lindex [$inst getLocation] 1]
        incr moved
    }
}
if {$moved == 0} {
    error "no command row register of bank 0"
}
puts "damaged: $moved command row registers of bank 0 moved to the east end"
write_db $::env(DAMAGED_ODB)
