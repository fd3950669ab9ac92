# ECO FINAL DATABASE
# The base's final script (flow/scripts/final.tcl) up to its parasitics, command for command: the
# database, DEF and netlist are written before extraction, which drops the router's patches, then the
# extraction. Its timing report reads these in a session of its own (eco/final_report.tcl), beside the
# GDS and the views, which need only these files.
set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set base [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $base.def
write_verilog $base.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $base.spef
