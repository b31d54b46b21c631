set build $::env(BUILD)
set corner $::env(CORNER)
set views $build/views
file mkdir $views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# ONE CORNER
# Each corner's view is written in a session of its own. With several corners loaded, the fast view got
# the slow corner's clock-to-output.
set conditions [dict get {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[lindex $conditions 0].lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_${corner}_[lindex $conditions 1].lib
}
read_db $build/6_final.odb

# Driving cells stay out of the timing view, since the model would count the input driver into every arc.
set ::clock_tree_built 1
set constraints [open $views/func_no_driver.sdc w]
foreach line [split [read [open flow/jpegdec_func.sdc]] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $constraints
read_sdc $views/func_no_driver.sdc
file delete $views/func_no_driver.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# EXTRACTION
extract_routed $views/jpegdec_$corner.spef
read_spef $views/jpegdec_$corner.spef

# TIMING VIEW
write_timing_model -library_name jpegdec_$corner $views/jpegdec_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/jpegdec.lef
  write_verilog $views/jpegdec.v
  file copy -force flow/jpegdec_func.sdc $views/jpegdec_func.sdc
  file copy -force flow/jpegdec_shift.sdc $views/jpegdec_shift.sdc
  file copy -force $build/6_final.gds $views/jpegdec.gds
}
