read_db 3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(DESIGN_NAME).lef
utl::info FLW 950 "wrote [file normalize $::env(DESIGN_NAME).lef]"
