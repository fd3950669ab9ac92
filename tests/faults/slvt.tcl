read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every RVT cell that has an SLVT twin is swapped to it, which takes the share far over the limit.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name {_SL} twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "damaged: $swapped RVT cells swapped to SLVT"
write_db $::env(DAMAGED_ODB)
