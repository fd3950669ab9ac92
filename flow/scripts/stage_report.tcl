# OBSERVATION FLOPS
# Each macro has eight observation flops that load only the scan chain, so a step that sweeps
# unloaded logic would take them. None may go missing.
set macros 0
set observers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    } elseif {[string match "*observe_q*" [$inst getName]]} {
        incr observers
    }
}
if {$observers != 8 * $macros} {
    error "$observers observation flops for $macros macros"
}

# STAGE SUMMARY
# Slack over every corner that the stage loaded, with the parasitics of its last estimate.
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir
set report [file join $report_dir [file rootname [file tail $::env(STAGE_OUTPUT)]].rpt]
set file [open $report w]
puts $file "worst setup slack (ps)   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "total negative setup slack (ps)   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "setup endpoints failing   [sta::endpoint_violation_count max]"
puts $file "worst hold slack (ps)   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $file "total negative hold slack (ps)   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $file "hold endpoints failing   [sta::endpoint_violation_count min]"
puts $file "slew violations   [sta::max_slew_violation_count]"
puts $file "capacitance violations   [sta::max_capacitance_violation_count]"

set cell_area 0.0
set cells 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
puts $file "standard cells   $cells"
puts $file "standard cell area (um2)   [format %.1f $cell_area]"
puts $file ""
close $file

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
puts [exec head -11 $report]
