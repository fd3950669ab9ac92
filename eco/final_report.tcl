# ECO FINAL REPORT
# The base's final timing report (flow/scripts/final.tcl, from its libraries on) on the ECO's final
# database and extraction, as eco/final.tcl wrote them. The kit has one set of extraction rules, so
# every corner reads the same parasitics; the constraints choose the port budgets' reference register
# when they are read, so they follow the parasitics, which are read again after them for the loads that
# they set (design review R18).
set_thread_count $::env(THREADS)
read_db $::env(STAGE_OUTPUT)
set base [file rootname $::env(STAGE_OUTPUT)]
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
foreach corner $corner_names {
    read_spef -corner $corner $base.spef
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach corner $corner_names {
    read_spef -corner $corner $base.spef
}
source $::env(FLOW_SCRIPTS)/stage_report.tcl
