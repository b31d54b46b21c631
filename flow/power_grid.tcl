source flow/setup.tcl
load_stage $build/2_4_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, tied straight up to TopMetal1 straps, which carry the block's supply pins.
# TopMetal2 belongs to the SoC grid and stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The memories' supplies run upright on Metal4. Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -macro -name memories -cells $sram_masters -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_floorplan.odb
