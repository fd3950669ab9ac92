set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir

# TIMING ECO ON THE ROUTED DATABASE
# The repairs before routing saw estimated wires. This stage extracts the routed wires, repairs
# setup and hold at both corners on those parasitics, places only the new and resized cells, and
# routes again only the nets whose pins changed.
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

proc extract {name} {
    set spef [file rootname $::env(STAGE_OUTPUT)]_$name.spef
    exec env EXTRACT_INPUT=$::env(STAGE_INPUT) EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) $::env(FLOW_SCRIPTS)/extract_spef.tcl > [file rootname $spef].log 2>@1
    foreach corner $::corner_names {
        read_spef -corner $corner $spef
    }
}

proc summary {label} {
    puts [format "eco %-7s setup WNS %7.1f ps, TNS %9.1f ps, %4d endpoints; hold WNS %7.1f ps, TNS %9.1f ps, %4d endpoints" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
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

# BEFORE THE ECO
# Net signatures, to find the nets whose pins change, and masters, to lock the unchanged cells
# while the new and resized ones are placed.
set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

# CLOCK ECO
# On the extracted wires alone. Cell swaps made later, with the placement estimate and incremental
# global route running, stopped the timer (EST-0104, inconsistent parasitics state).
extract before
summary before
source $::env(FLOW_SCRIPTS)/eco_clock.tcl

# PARASITICS FOR THE REPAIR
# Cells that the repair changes are timed on wires from global routing, so every net gets a
# global route again first; the routed wires stay. The extracted wires serve every net that the
# repair leaves alone. On a routed design repair_timing takes its estimates for changed nets from
# global routing, which stopped here on an untouched 72-pin net (RSZ-0074, a route found to 1 pin);
# with the routed-design test answered no, changed nets are estimated from placement instead.
global_route -congestion_report_file $report_dir/congestion_eco_start.rpt
proc design_is_routed {} {
    return 0
}
estimate_parasitics -placement
foreach corner $::corner_names {
    read_spef -corner $corner [file rootname $::env(STAGE_OUTPUT)]_before.spef
}
summary clock

# REPAIR
# The margins cover the difference between this extraction and sign-off's at hold, and keep setup
# from giving back what the hold buffers took.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
summary repaired

set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells free to move"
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
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$violations > 0} {
    error "eco: $violations nets break the antenna rules"
}

source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_db $::env(STAGE_OUTPUT)
