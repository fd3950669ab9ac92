set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells join the supply nets.
global_connect

write_db $::env(STAGE_OUTPUT)
