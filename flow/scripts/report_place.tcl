set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

set report $::env(REPORT)

# Registers by name, since the netlist is flat.
proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {[llength $found] == 0} {
        error "no register matches $pattern"
    }
    return $found
}

# SUMMARY
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set file [open $report w]
puts $file "worst setup slack (ps)   [format %.1f [sta::time_sta_ui $worst]]"
puts $file "total negative slack (ps)   [format %.1f [sta::time_sta_ui $total]]"
puts $file "setup endpoints failing   [sta::endpoint_violation_count max]"
puts $file "target at placement (ps)   -42"
puts $file ""
close $file

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# BROADCAST: request registers (H) to bank command registers (H+1)
set requests [registers {^request[01]_address_q|^request_valid_q}]
set commands [registers {^gen_bank.*u_bank\.command_}]
report_checks -path_delay max -from $requests -to $commands -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# CHAIN: capture registers (H+3) to port sums (H+4)
set captures [registers {^gen_bank.*u_bank\.capture_q}]
set sums [registers {^u_align[01]\.cell_data}]
report_checks -path_delay max -from $captures -to $sums -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# MACRO PATHS
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
report_checks -path_delay max -to $macros -group_path_count 2 -digits 1 >> $report
report_checks -path_delay max -from $macros -group_path_count 2 -digits 1 >> $report

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
