# a damaged copy of the placed bank for the floorplan check: one sram turned,
# one request pin moved to the south edge and one scan link cut
read_db 3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {req_valid[0]} -layer M5 -force_to_die_boundary \
  -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu + 0.012}] 0]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db 3_place_damaged.odb
