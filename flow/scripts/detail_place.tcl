set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
