read_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
