set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir

# TIMING ECO ON THE ROUTED DATABASE
# The repairs before routing saw estimated wires. This stage extracts the routed wires, repairs
# slew, setup and hold at every loaded corner on those parasitics, places only the new and resized
# cells, and routes again only the nets whose pins changed. A second round does the same on a new
# extraction of the first round's result.
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Extraction runs in a session of its own on a written database (see extract_spef.tcl).
proc extract {database name} {
    set spef [file rootname $::env(STAGE_OUTPUT)]_$name.spef
    exec env EXTRACT_INPUT=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) $::env(FLOW_SCRIPTS)/extract_spef.tcl > [file rootname $spef].log 2>@1
    foreach corner $::corner_names {
        read_spef -corner $corner $spef
    }
}

proc summary {label} {
    puts [format "eco %-8s setup WNS %7.1f ps, TNS %9.1f ps, %4d endpoints; hold WNS %7.1f ps, TNS %9.1f ps, %4d endpoints; %d slew, %d capacitance violations" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A net's signature: its pins with their cells' places and masters.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

# SUPPLY PINS
# The clock tree's own buffers were marked do-not-touch before their supply pins were joined, so
# global_connect skipped them. They are freed for the connection and marked again.
set untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouchable $inst
    }
}
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# ONE ROUND
# Net signatures find the nets whose pins change, and masters lock the unchanged cells while the
# new and resized ones are placed. Cells that the repair changes are timed on wires from global
# routing, so every net gets a global route again first, and the routed wires stay. The extracted
# wires serve every net that the repair leaves alone. On a routed design repair_timing takes its
# estimates for changed nets from global routing, which stopped on an untouched 72-pin net (RSZ-0074,
# a route found to 1 pin), so the routed-design test is answered no and changed nets are estimated
# from placement.
proc design_is_routed {} {
    return 0
}

# Taken before each round's clock ECO, so that the clock drivers it resizes and the delay buffers
# it adds are placed and routed with the repair's cells.
proc snapshot {} {
    set block [ord::get_db_block]
    set ::signatures {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::signatures [$net getName] [net_signature $net]
        }
    }
    set ::masters {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set ::masters [$inst getName] [[$inst getMaster] getName]
        }
    }
}

proc repair_round {round spef} {
    set block [ord::get_db_block]
    set signatures $::signatures
    set masters $::masters

    global_route -congestion_report_file $::report_dir/congestion_eco${round}_start.rpt
    estimate_parasitics -placement
    foreach corner $::corner_names {
        read_spef -corner $corner $spef
    }
    summary "start$round"

    # The margins cover the difference between this extraction and sign-off's at hold, and keep
    # setup from giving back what the hold buffers took. The slew and capacitance margins repair
    # the nets that the last round's routes lengthened. On the third full pass the second round saw
    # hold met by 5.1 ps on its estimates and sign-off then read -7.4 ps at the fast corner on port
    # inputs, so the second round repairs hold to 10 ps.
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -repair_tns 100
    set hold_margin [expr {$round == 1 ? 5 : 10}]
    repair_timing -hold -hold_margin $hold_margin

    # Shift: func holds scan_en at 0, so the paths from scan_en were repaired by no stage after the
    # clock tree, and sign-off read -8.7 ps in shift at one SE pin on the third full pass. With
    # scan_en free, the hold repair also sees its paths (the shift mode's own constraints keep the
    # same port budgets at hold); setup was repaired above with scan_en held.
    unset_case_analysis [get_ports scan_en]
    summary "shift$round"
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    summary "repair$round"

    set locked {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco round $round: [expr {[llength [$block getInsts]] - [llength $locked]}] cells free to move"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The wires of every net whose pins changed or moved are removed, and routed again.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco round $round: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $::report_dir/congestion_eco$round.rpt
    global_connect
    route_eco $round
}

# The router can stop on a pin that has no access point left beside the moved cells (DRT-1231), on
# a net that the round did not touch. That net's wires are removed and the routing runs again.
proc route_eco {round} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set ::eco_routing ""
        set command [list detailed_route -output_drc $::report_dir/eco${round}_drc.rpt -droute_end_iter 64 -verbose 1]
        if {![catch {tee -variable ::eco_routing $command} message]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $::eco_routing]
        if {$message ne "DRT-1231" || $pins eq ""} {
            error $message
        }
        foreach {match pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco round $round: routing again without the wires of [$net getName], for $pin"
        }
    }
    error "eco: detailed routing still fails after $attempt attempts"
}

# FIRST ROUND
# The clock ECO works on the extracted wires alone. Cell swaps made later, with the placement
# estimate and incremental global route running, stopped the timer (EST-0104, inconsistent
# parasitics state).
extract $::env(STAGE_INPUT) before
summary before
snapshot
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
repair_round 1 [file rootname $::env(STAGE_OUTPUT)]_before.spef

# SECOND ROUND
# On the second pass the first round's routes lengthened scan-input and capture nets past the slew
# limit, and its hold repair, timed on estimates, left two endpoints. The second round reads a new
# extraction of the first round's result, checks the clock pins again, and repairs once more.
set round1 [file rootname $::env(STAGE_OUTPUT)]_round1.odb
write_db $round1
extract $round1 round1
summary round1
snapshot
set eco_clock_skip_ports 1
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
repair_round 2 [file rootname $::env(STAGE_OUTPUT)]_round1.spef
file delete $round1

set violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$violations > 0} {
    error "eco: $violations nets break the antenna rules"
}

source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_db $::env(STAGE_OUTPUT)
