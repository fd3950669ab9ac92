set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(STAGE_SDC)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# Sizing and buffering of the worst paths with ideal clocks, so that the tree and routing stages
# start from a placement that meets the period.
repair_timing -setup -setup_margin 0 -repair_tns 100
report_design_area

# New cells join the supply nets.
global_connect

write_db $::env(STAGE_OUTPUT)
