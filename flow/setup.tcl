set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# CORNERS
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Reads the netlist or the previous stage's database, then the constraints of one mode (functional unless
# named). A constraint that matches nothing stops the stage, since the SDC is meant for this netlist.
proc load_stage {input {sdc flow/jpegdec_func.sdc}} {
  global kit sram_masters
  if {[file extension $input] eq ".v"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_verilog $input
    link_design jpegdec
  } else {
    read_db $input
  }

  utl::teeStringBegin
  read_sdc $sdc
  set said [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing|no matches).*$} $said line]} {
    utl::error FLW 1 "constraint matches nothing: $line"
  }

  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  # Clock gates, the bus holder and sg13g2_dfrbp_2 stay out of repair, as in the kit's platform settings.
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
}

# EXTRACTION
# The platform's setRC.tcl writes 2 ohm cuts into the database, a tenth of the kit's technology LEF, so the
# LEF's values go back before extraction. Via3 has none in the LEF and takes those of Via2 and Via4.
proc extract_routed {spef} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
}
