read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Bank 0's row address registers each get a chain of forty buffers ahead of their loads, as a
# misrouted or over-buffered address would, so their paths to the macro's addr_in pins lose some
# 700 ps at the slow corner. Moving the registers instead changed nothing on a routed database,
# whose wires stay where they were, and twelve buffers left 245 ps of its 453 ps there.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set damaged 0
foreach inst [$block getInsts] {
    if {![regexp {^gen_bank\\?\[0\\?\]\.u_bank\.command_row_q} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
        set output [$inst findITerm Q]
    }
    set net [$output getNet]
    $output disconnect
    set previous [odb::dbNet_create $block "fault_delay_${damaged}_0"]
    $output connect $previous
    lassign [$inst getLocation] x y
    for {set index 1} {$index <= 40} {incr index} {
        set cell [odb::dbInst_create $block $buffer "fault_delay_${damaged}_buffer_$index"]
        [$cell findITerm A] connect $previous
        if {$index < 40} {
            set previous [odb::dbNet_create $block "fault_delay_${damaged}_$index"]
        } else {
            set previous $net
        }
        [$cell findITerm Y] connect $previous
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    incr damaged
}
if {$damaged == 0} {
    error "no command row register of bank 0"
}
puts "damaged: $damaged command row registers of bank 0 delayed by forty buffers each"
write_db $::env(DAMAGED_ODB)
