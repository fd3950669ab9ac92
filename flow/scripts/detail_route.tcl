set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir

# DETAILED ROUTE
# Every net follows its guide from global routing, between M2 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$violations > 0} {
    error "detailed route: $violations nets break the antenna rules"
}
write_db $::env(STAGE_OUTPUT)
