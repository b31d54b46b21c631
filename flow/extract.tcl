source flow/setup.tcl
load_stage $::env(DATABASE)

# The database is not written again, since extraction drops the router's patches from it.
extract_routed $::env(SPEF)
