# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the detailed router's patches from the wires in memory, so a session that
# routes afterwards would read broken nets. The ECO stage therefore extracts here and reads only the
# SPEF that this writes.
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
