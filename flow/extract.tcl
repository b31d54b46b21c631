source flow/setup.tcl
load_stage $::env(DATABASE)

# The database is not written again, since extraction drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
