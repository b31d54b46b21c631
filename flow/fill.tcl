source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_clock_trim.odb

# FILL
# Plain fill only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build/6_fill.odb
