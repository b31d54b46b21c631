set build $::env(BUILD)
set eco_build $::env(ECO_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# CORNERS
# The fast corner's standard-cell Liberty is a setting, so that the revised library can replace the kit's.
set fast_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
if {[info exists ::env(FAST_LIB)] && $::env(FAST_LIB) ne ""} {
  set fast_lib $::env(FAST_LIB)
}
if {![file exists $fast_lib]} {
  utl::error FLW 70 "fast-corner Liberty $fast_lib does not exist"
}
utl::info FLW 71 "fast-corner Liberty $fast_lib"
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $fast_lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Reads one mode's patched constraints. A constraint that matches nothing stops the stage.
proc read_mode {mode} {
  global eco_build
  utl::teeStringBegin
  read_sdc $eco_build/jpegdec_$mode.sdc
  set said [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing|no matches).*$} $said line]} {
    utl::error FLW 72 "constraint matches nothing: $line"
  }
}

proc load_eco {database mode} {
  read_db $database
  read_mode $mode
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
}

# Extraction of the routed revision with the kit's cut resistances, as extract_routed in flow/setup.tcl
# does for the base (that file can't be sourced here, since it reads the base's constraints). The
# platform's setRC.tcl, sourced by load_eco, leaves 2 ohm cuts in the database's layers.
proc extract_eco {spef} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
}

source flow/corner_parasitics.tcl
