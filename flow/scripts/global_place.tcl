set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(STAGE_SDC)

# GLOBAL PLACEMENT
# Timing-driven, with the clocks ideal. The density stays well above the block's utilization so
# that each bank's registers gather in its own channel instead of spreading along the strip.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

write_db $::env(STAGE_OUTPUT)
