set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir

# LAST TIMING ECO ON THE ROUTED DATABASE
# The ECO stage's two rounds leave a few endpoints that only a new extraction of their result shows.
# On the fourth full pass sign-off read two: setup -0.7 ps at SS at one BIST compare register of bank
# 8, and hold -12.6 ps at SS in shift at the SE pin of u_bist.start_pin_q, which the ECO's shift-mode
# repair had found and refused (RSZ-0064), since timed at the func period every scan_en path misses
# setup by up to 4.5 ns where shift's 10 ns leaves it met. This stage extracts the ECO's result,
# reads the clock pins again, repairs hold with scan_en free and setup violations allowed, then runs
# one more round of the ECO stage's repair on the same extraction, and routes the changed nets again.
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The ECO stage's procedures (extraction, net signatures, one repair round, routing) are read from its
# script, whose steps are left out.
set eco_file [open $::env(FLOW_SCRIPTS)/eco.tcl]
set eco_text [read $eco_file]
close $eco_file
set command ""
set procedures {}
foreach line [split $eco_text \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^\s*proc\s+(\S+)} $command -> name]} {
            eval $command
            lappend procedures $name
        }
        set command ""
    }
}
foreach name {extract summary snapshot repair_round route_eco} {
    if {$name ni $procedures} {
        error "eco last: the ECO stage's script has no procedure $name"
    }
}

extract $::env(STAGE_INPUT) start
summary start
snapshot
set spef [file rootname $::env(STAGE_OUTPUT)]_start.spef

# CLOCK PINS
# The ECO stage's clock reading (clock-pin slew over 45 ps at any loaded corner, and slew on the
# do-not-touch macro-pin nets), on the extracted wires alone as there; port registers stay as the ECO
# stage set them. On the fourth full pass sign-off read 65.6 ps at TT at one clock pin whose net the
# ECO's second round had routed again after its reading.
set eco_clock_skip_ports 1
source $::env(FLOW_SCRIPTS)/eco_clock.tcl

# SHIFT HOLD
# In the same parasitic state as the round's own repair: changed nets estimated from placement, the
# rest from the extraction. The func paths stay as the ECO stage repaired them; the round below
# repairs func again with its own setup guard.
global_route -congestion_report_file $report_dir/congestion_eco_last_start.rpt
estimate_parasitics -placement
foreach corner $::corner_names {
    read_spef -corner $corner $spef
}
unset_case_analysis [get_ports scan_en]
summary shift
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
summary held

# One more round of the ECO stage's repair (setup to 5 ps, hold to 10 ps), placement and routing.
repair_round 3 $spef

set violations [check_antennas -report_file $report_dir/eco_last_antennas.rpt]
if {$violations > 0} {
    error "eco last: $violations nets break the antenna rules"
}

source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_db $::env(STAGE_OUTPUT)
