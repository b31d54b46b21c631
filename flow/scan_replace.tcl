source flow/setup.tcl
load_stage $build/2_1_floorplan.odb

# SCAN FLOPS
# Flops become scan flops before the power grid exists, since scan_replace stops on a database with one.
# Chains are stitched by location after global placement.
scan_replace

write_db $build/2_2_scan.odb
