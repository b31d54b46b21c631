source eco/setup.tcl
load_eco $::env(DATABASE) func

# The database is not written again, since extraction drops the router's patches from it.
extract_eco $::env(SPEF)
