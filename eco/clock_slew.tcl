read_db $::env(SLEW_DB)
set ::env(STAGE_CORNERS) typical
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# CLOCK-PIN SLEW OF THE NEW FLOPS AT TT
set names [open $::env(SLEW_FLOPS)]
set file [open $::env(SLEW_LIST) w]
foreach name [split [string trim [read $names]] \n] {
    set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    if {[llength $pin] != 1} {
        error "clock slew: no clock pin on $name"
    }
    puts $file "$name [get_property $pin slew_max]"
}
close $file
close $names
