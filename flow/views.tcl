set views $::env(VIEWS)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# ONE CORNER
# Each corner's views are written in a session of its own. With several corners loaded, the fast view got
# the slow corner's clock-to-output.
set sram_condition [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]
read_liberty $::env(CELL_LIBERTY)
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_${corner}_$sram_condition.lib
}
read_db $::env(DATABASE)

# FUNCTIONAL CONSTRAINTS
# Driving cells stay out of the timing view, since the model would count the input driver into every arc.
set ::clock_tree_built 1
set without_drivers $views/func_$corner.no_drivers.sdc
set constraints [open $without_drivers w]
foreach line [split [read [open $::env(SDC)]] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $constraints
read_sdc $without_drivers
file delete $without_drivers
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# EXTRACTION
# The platform's RC script writes 2 ohm cuts into the database, so the kit's LEF values go back first. They
# are those of extract_routed in flow/setup.tcl, which can't be sourced here because it loads both corners.
foreach {layer resistance} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $views/jpegdec_$corner.spef
read_spef $views/jpegdec_$corner.spef

# TIMING MODEL
set model $views/jpegdec_$corner.lib
write_timing_model -library_name jpegdec_$corner $model

# SUPPLY PINS
# The model lists VDD and VSS as signal inputs. They are written again as supply pins at the library's
# voltage, so that the SoC's tools do not take them for unconnected inputs.
set channel [open $model]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regsub {(nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set supply "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"
  if {[regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $text $supply text] != 1} {
    utl::error FLW 3 "$model: no signal pin $pin to write as a supply pin"
  }
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# ABSTRACT
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/jpegdec.lef
}
