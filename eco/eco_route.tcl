set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

package require json
set patch_file [open $::env(ECO_REPORT)]
set patch [json::json2dict [read $patch_file]]
close $patch_file
set added {}
foreach name [dict get $patch added] {
    dict set added $name 1
}

proc summary {label} {
    puts [format "eco %-8s setup WNS %7.1f ps, TNS %9.1f ps, %4d endpoints; hold WNS %7.1f ps, TNS %9.1f ps, %4d endpoints; %d slew, %d capacitance violations" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Only the cells that the patch or the repair added move; every cell of the release keeps its place.
proc place_new_cells {label} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::release_masters [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco $label: [expr {[llength [$block getInsts]] - [llength $locked]}] cells free to move"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# SUPPLY PINS
# The clock tree's buffers are do-not-touch, which global_connect skips, so they are freed for it.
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

# PLACEMENT OF THE PATCH
# The fill comes out so that the new cells find room in the rows beside their places.
set release_masters {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set release_masters [$inst getName] [[$inst getMaster] getName]
    }
}
remove_fillers
place_new_cells patch

# TIMING ON THE RELEASE'S WIRES
# Nets that the patch left alone keep the release's extracted wires; the patch's own and changed nets
# are estimated from placement until they are routed. The constraints follow the parasitics, since
# they choose the port budgets' reference register when read.
proc design_is_routed {} {
    return 0
}
global_route -congestion_report_file $report_dir/congestion_eco_patch.rpt
estimate_parasitics -placement
foreach corner $corner_names {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach corner $corner_names {
    read_spef -corner $corner $::env(ECO_SPEF)
}
summary patch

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
set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

# REPAIR
# The release's cells are do-not-touch during the repair, so it sizes and buffers only around the
# patch and never moves a cell of the release. Setup is repaired below zero and hold below 5 ps, under
# the release's own margins, so that paths of the release which passed are left as they are.
global_route -start_incremental
set release_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $release_masters [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend release_cells $inst
    }
}
unset_case_analysis [get_ports {scan_en bist_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en bist_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5

# Shift hold: func holds scan_en at 0, so the new flops' scan paths are repaired with it free.
unset_case_analysis [get_ports scan_en]
summary shift
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
foreach inst $release_cells {
    $inst setDoNotTouch 0
}
summary repair
place_new_cells repair

# ROUTING
# The wires of every net that the patch touched, or whose pins the repair changed or moved, are removed
# and routed again; the rest keep the release's wires.
set rerouted 0
set touched {}
foreach name [dict get $patch touched_nets] {
    dict set touched $name 1
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $touched $name] && [dict exists $signatures $name] \
            && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_route.rpt
global_connect

# The router can stop on a pin without an access point (DRT-1231) on a net that the patch did not
# touch; that net's wires are removed and the routing runs again.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set routing ""
    set failed [catch {tee -variable routing [list detailed_route -output_drc $report_dir/eco_route_drc.rpt \
        -droute_end_iter 64 -verbose 1]} message]
    set counts [regexp -all -inline {Number of violations = (\d+)} $routing]
    puts "eco: routing $attempt, violations by iteration: [join [lmap {match count} $counts {set count}] {, }]"
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $routing]
    if {$message ne "DRT-1231" || $pins eq ""} {
        error $message
    }
    foreach {match pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: routing again without the wires of [$net getName], for $pin"
    }
}
if {$failed} {
    error "eco: detailed routing still fails after $attempt attempts"
}

set violations [check_antennas -report_file $report_dir/eco_route_antennas.rpt]
if {$violations > 0} {
    error "eco: $violations nets break the antenna rules"
}
source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_db $::env(STAGE_OUTPUT)
