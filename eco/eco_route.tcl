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
# The new cells are padded by two sites a side, since the patch's cells gather round the register file in
# the channels of banks 2 and 3, and packed there the router's first passes on a trial database ended with
# 24,913 violations and its third with 11,950, most of them shorts on M2 to M5.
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
    set_placement_padding -global -left 2 -right 2
    detailed_placement
    set_placement_padding -global -left 0 -right 0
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

# The patch's cells are spread by the global placer, with every cell of the release fixed and the bank
# channels blocked, before they are legalised: placed at the means of their connections, they gathered
# in the channel of bank 3 and round the register file, and no trial routing converged.
set channel_blockages {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach west $macros {
    foreach east $macros {
        set gap [expr {[$east xMin] - [$west xMax]}]
        if {$gap > 0 && $gap < 20 * [$block getDbUnitsPerMicron] && [$west yMin] == [$east yMin]} {
            lappend channel_blockages [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        }
    }
}
puts "eco patch: [llength $channel_blockages] macro channels blocked for the patch's placement"
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $release_masters [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
global_placement -skip_initial_place -density 0.6 -pad_left 1 -pad_right 1
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# The legaliser would take the blocked rows from the release's own channel cells too, so the blockages
# go before it.
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# A new flop that captures a port path goes beside the gate that drives its D before it is legalised,
# since the spread places it on the wire between that gate and its loads, and the port path has the
# cycle less the input budget (ECO plan, section "Placing the patch").
foreach name [dict get $patch port_flops] {
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    set driver "NULL"
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "eco patch: the D input of $name has no driver"
    }
    lassign [$driver getLocation] x y
    lassign [$flop getLocation] old_x old_y
    $flop setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    puts [format "eco patch: %s moved %.1f um to the gate that drives its D, %s" $name \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}] [$driver getName]]
}
place_new_cells patch

# CLOCK LEAVES BY PLACE
# The patch hangs each new flop on the leaf of the nearest flop of its clock, from the places that the
# patch gave its cells, and the spread above moves them a median 22 um. On trial 6 the leaves' drivers
# then lay a median 35 um and at most 75 um from the new flops, and three clock pins read 60.2 to 69.3 ps
# at TT against sign-off's 60. Each new flop of clk now takes, in name order, the leaf whose driver lies
# nearest to its legal place, among the tree's leaves (clknet_*) that reach the clk port through buffers
# and inverters alone, so never behind a clock gate or a port register's delay buffers, with four new
# flops a leaf at most. On trial 6's placement that gave a median of 13 um and at most 36. The axi_clk
# flops (rdata and the clear pulse) keep the patch's leaves, which are those of the other rdata flops,
# inside the port window.
set leaf_limit 4
proc clock_port {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return ""
        }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set source [$inst findITerm A]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]] && [clock_port $net] eq "clk"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
            }
        }
    }
}
if {$leaves eq {}} {
    error "eco leaves: no clock leaf of clk found"
}
set leaf_load {}
set leaf_changed {}
set distances {}
set leaf_list [open [file rootname $::env(STAGE_OUTPUT)]_leaves.txt w]
puts $leaf_list "# Generated by eco/eco_route.tcl: each new clk flop, its clock leaf and that leaf driver's distance in um."
foreach name [lsort [dict get $patch new_registers]] {
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$flop eq "NULL"} {
        error "eco leaves: no new flop $name"
    }
    set clock [$flop findITerm CLK]
    set leaf [$clock getNet]
    if {$leaf eq "NULL"} {
        error "eco leaves: $name has no clock leaf"
    }
    if {[clock_port $leaf] ne "clk"} {
        continue
    }
    lassign [$flop getLocation] x y
    set best ""
    foreach entry $leaves {
        lassign $entry net driver_x driver_y
        if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= $leaf_limit} {
            continue
        }
        set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco leaves: no clk leaf with room for $name"
    }
    dict incr leaf_load [$best getName]
    set um [expr {$best_gap / double([$block getDbUnitsPerMicron])}]
    lappend distances $um
    if {$best ne $leaf} {
        $clock disconnect
        $clock connect $best
        dict set leaf_changed [$leaf getName] 1
        dict set leaf_changed [$best getName] 1
    }
    puts $leaf_list [format "%s %s %.1f" $name [$best getName] $um]
}
close $leaf_list
# A leaf that the patch gave a new flop and that has none left is the release's leaf again, and keeps
# its wires.
set new_flop_names {}
foreach name [dict get $patch new_registers] {
    dict set new_flop_names $name 1
}
set restored_leaves {}
foreach name [dict keys $leaf_changed] {
    set keeps_new 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[dict exists $new_flop_names [string map {\\ {}} [[$iterm getInst] getName]]]} {
            set keeps_new 1
        }
    }
    if {!$keeps_new} {
        lappend restored_leaves $name
    }
}
set distances [lsort -real $distances]
puts [format "eco leaves: %d new clk flops on %d leaves, drivers a median %.1f um and at most %.1f um away; %d leaves changed" \
    [llength $distances] [dict size $leaf_load] [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances end] [dict size $leaf_changed]]
puts "eco leaves: [llength $restored_leaves] leaves of the patch have no new flop left and keep the release's wires"

# The release's extraction of the leaves that gain a flop here is dropped like that of the patch's own
# nets, and those leaves are routed again with them.
set leaf_report [file rootname $::env(STAGE_OUTPUT)]_leaves.json
set file [open $leaf_report w]
puts $file "{\"touched_nets\": \[[join [lmap name [dict keys $leaf_changed] {string cat \" [string map {\\ \\\\} $name] \"}] {, }]\]}"
close $file
set eco_spef [file rootname $::env(STAGE_OUTPUT)]_leaves.spef
puts [exec python3 eco/filter_spef.py $::env(ECO_SPEF) $leaf_report $eco_spef]

# TIMING ON THE RELEASE'S WIRES
# Nets that the patch left alone keep the release's extracted wires; the patch's own and changed nets
# are estimated from placement until they are routed. The constraints follow the parasitics, since
# they choose the port budgets' reference register when read.
proc design_is_routed {} {
    return 0
}

proc read_parasitics {spef} {
    foreach corner $::corner_names {
        read_spef -corner $corner $spef
    }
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

proc snapshot {} {
    set ::signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set ::signatures [$net getName] [net_signature $net]
        }
    }
}

# REPAIR
# Setup is repaired below zero, so that the release's passing paths are left as they are, and hold
# below the round's margin, in func and then on the scan paths with scan_en free. A cell of the
# release that the repair gives a master of another width is given its own master back, so that no
# cell of the release moves; the round after the routing times the result on extracted wires.
proc repair {label hold_margin} {
    unset_case_analysis [get_ports {scan_en bist_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en bist_mode}]
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    summary "shift$label"
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -skip_buffer_removal
    set_case_analysis 0 [get_ports scan_en]

    set resized 0
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::release_masters $name]} {
            continue
        }
        set master [dict get $::release_masters $name]
        if {[[$inst getMaster] getName] eq $master} {
            continue
        }
        if {[[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
            incr resized
            continue
        }
        replace_cell $name $master
        incr restored
    }
    puts "eco $label: $resized cells of the release resized in place, $restored given their own master back"
    summary "repair$label"
}

# The wires of every net that the round touched, or whose pins changed or moved, are removed and the
# nets routed again; the rest keep their wires. The router can stop on a pin without an access point
# (DRT-1231) on a net that the round did not touch; that net's wires are removed and it routes again.
proc route_changed {label touched} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $touched $name] && [dict exists $::signatures $name] \
                && [dict get $::signatures $name] eq [net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco $label: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $::report_dir/congestion_eco_$label.rpt
    global_connect
    # A checkpoint of the globally routed round, from which a detailed routing can be restarted alone.
    write_db [file rootname $::env(STAGE_OUTPUT)]_${label}_groute.odb
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set routing ""
        set failed [catch {tee -variable routing [list detailed_route -output_drc $::report_dir/eco_${label}_drc.rpt -drc_report_iter_step 1 \
            -droute_end_iter 64 -verbose 1]} message]
        set counts [regexp -all -inline {Number of violations = (\d+)} $routing]
        puts "eco $label: routing $attempt, violations by iteration: [join [lmap {match count} $counts {set count}] {, }]"
        if {!$failed} {
            return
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
            puts "eco $label: routing again without the wires of [$net getName], for $pin"
        }
    }
    error "eco $label: detailed routing still fails after 4 attempts"
}

# Extraction runs in a session of its own on a written database (see extract_spef.tcl).
proc extract {name} {
    set database [file rootname $::env(STAGE_OUTPUT)]_$name.odb
    set spef [file rootname $::env(STAGE_OUTPUT)]_$name.spef
    write_db $database
    exec env EXTRACT_INPUT=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) $::env(FLOW_SCRIPTS)/extract_spef.tcl > [file rootname $spef].log 2>@1
    file delete $database
    return $spef
}

# FIRST ROUND
# The release's extraction has no wires for the patch's nets and the leaves that gain a flop, and
# reading it drops the placement's estimates (design review R38): the first repair then timed a new net
# with its pins' load alone and a changed leaf without its wire, and on the development run the first
# round's extraction found two hold misses that a second round mended. So each corner reads the
# release's extraction with the placement estimate of every net that it lacks added, in a SPEF of its own.
global_route -congestion_report_file $report_dir/congestion_eco_patch.rpt
set estimate [file rootname $::env(STAGE_OUTPUT)]_estimate.spef
estimate_parasitics -placement -spef_file $estimate
foreach corner $::corner_names {
    set merged [file rootname $::env(STAGE_OUTPUT)]_${corner}_merged.spef
    puts [exec python3 eco/merge_spef.py $eco_spef [file rootname $estimate]_${corner}.spef $merged]
}
proc read_patch_parasitics {} {
    foreach corner $::corner_names {
        read_spef -corner $corner [file rootname $::env(STAGE_OUTPUT)]_${corner}_merged.spef
    }
}
read_patch_parasitics
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_patch_parasitics
report_parasitic_annotation
summary patch
snapshot
global_route -start_incremental
repair 1 5
place_new_cells repair1
set touched $leaf_changed
foreach name [dict get $patch touched_nets] {
    dict set touched $name 1
}
foreach name $restored_leaves {
    dict unset touched $name
}

route_changed round1 $touched

# SECOND ROUND, ONLY WHERE NEEDED
# The first round's result is extracted and timed like sign-off's. A second round runs where that shows
# a setup or hold miss in func or shift, or a slew or capacitance violation with the cases lifted.
read_parasitics [extract round1]
summary round1
set needs {}
if {[sta::worst_slack_cmd max] < 0} {
    lappend needs "setup"
}
if {[sta::worst_slack_cmd min] < 0} {
    lappend needs "hold"
}
unset_case_analysis [get_ports {scan_en bist_mode}]
summary free
if {[sta::worst_slack_cmd min] < 0} {
    lappend needs "shift hold"
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    lappend needs "slew or capacitance"
}
set_case_analysis 0 [get_ports {scan_en bist_mode}]
if {[llength $needs] == 0} {
    puts "eco: the first round's extraction needs no second round"
} else {
    puts "eco: a second round for [join $needs {, }]"
    set spef [file rootname $::env(STAGE_OUTPUT)]_round1.spef
    global_route -congestion_report_file $report_dir/congestion_eco_round2.rpt
    estimate_parasitics -placement
    read_parasitics $spef
    snapshot
    global_route -start_incremental
    repair 2 2
    place_new_cells repair2
    route_changed round2 {}
}

set violations [check_antennas -report_file $report_dir/eco_route_antennas.rpt]
if {$violations > 0} {
    error "eco: $violations nets break the antenna rules"
}
source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_db $::env(STAGE_OUTPUT)
