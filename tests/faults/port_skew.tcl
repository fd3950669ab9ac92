read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# FIND THE EGRESS VALID REGISTER
set net [[$block findBTerm eg0_valid] getNet]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set register $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}
if {$register eq ""} {
    error "no register drives eg0_valid"
}

# DELAY ITS CLOCK
# Four buffers in front of the clock pin put the port register well behind every other one.
set clock_pin [$register findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "fault_clock_delay_$index"]
    set next [odb::dbNet_create $block "fault_clock_delay_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $next
}
$clock_pin connect $previous
global_connect
puts "damaged: four buffers ahead of [$register getName]/CLK"
write_db $::env(DAMAGED_ODB)
