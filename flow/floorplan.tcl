source flow/setup.tcl
load_stage $build/1_synth.v

# NETLIST
# ABC's buffers are removed here. Repair after placement adds the ones that timing needs.
remove_buffers
set cell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $cell_library/sg13g2_tiehi/L_HI

# OUTLINE
# Fixed at RTL freeze, derived from the synthesized RTL as the floorplan holds it after scan replacement
# and tie insertion:
#   2,299,900 um2 of standard cells and macros (639,800 um2 of them macros)
#   at 53% that is 4,339,400 um2 of core, so a 3:2 core of 2551.2 x 1701.0 um (5315 sites by 450 rows)
set core_width 2551.20
set core_height 1701.00
set margin_x 10.08 ;# 21 sites
set margin_y 11.34 ;# 3 rows
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's cells sit on a 0.48 x 0.42 um grid, and tracks on that grid reach every pin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# ROUTING LAYERS
# TopMetal2 carries the SoC grid, so the block stops at TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

write_db $build/2_1_floorplan.odb
