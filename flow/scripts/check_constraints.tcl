set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/libraries.tcl

# NAMES THAT MATCH NOTHING
# Each object query of the constraints fails here when it finds nothing, where OpenSTA would only warn.
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [format {
        set found [unchecked_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "constraint query '%1$s $args' matches nothing"
        }
        return $found
    } $command]
}
read_sdc $::env(STAGE_SDC)

# UNCONSTRAINED ENDPOINTS, LOOPS AND CLOCKS
set findings $::env(STAGE_INPUT).[file rootname [file tail $::env(STAGE_SDC)]].check_setup
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $findings
set file [open $findings]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    puts $text
    error "check_setup finds problems with $::env(STAGE_SDC)"
}
puts "constraints: $::env(STAGE_SDC) clean"
