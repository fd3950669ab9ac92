set_thread_count $::env(THREADS)
read_db $::env(VIEW_ODB)

# CORNERS AND PARASITICS
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
set spefs $::env(VIEW_SPEFS)
foreach corner $corner_names {
    read_spef -corner $corner [dict get $spefs $corner]
}

# THE VIEW ALONE
# Neither the sign-off procedures nor the flow's tree flag are set here, so the file must carry its
# own reference registers and propagated clocks.
source $::env(FLOW_SCRIPTS)/sdc_figures.tcl
read_sdc $::env(VIEW_SDC)
foreach corner $corner_names {
    read_spef -corner $corner [dict get $spefs $corner]
}
write_sdc_figures $::env(VIEW_FIGURES)
puts [exec cat $::env(VIEW_FIGURES)]
