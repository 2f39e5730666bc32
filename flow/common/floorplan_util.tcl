# area in um2 that the core is sized for: cells and macros with every DFFHQN counted as the SDFH that
# replaces it after the floorplan, plus a BUFx2 for each signal port, which the place stage inserts.
proc sized_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set ports [expr {[llength [$block getBTerms]] - 1}]
  set area [expr {$area + $ports * double([$buffer getWidth]) * [$buffer getHeight]}]
  return [expr {$area / $dbu / $dbu}]
}

# tap cells for a core of the given size in um: one at each row end and one every 25 um along the row
proc tap_area {width height} {
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows [expr {floor($height / 0.27)}]
  set per_row [expr {2 + floor($width / 25.0)}]
  return [expr {$rows * $per_row * [$tap getWidth] * [$tap getHeight] / double($dbu) / $dbu}]
}

# core of the given size in um, on the site grid, inside a die that is margin_x larger on the west and
# east and margin_y on the south and north
proc make_core {width height margin_x margin_y} {
  set site_width 0.054
  set row_height 0.27
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set die_width [expr {$width + 2 * $margin_x}]
  set die_height [expr {$height + 2 * $margin_y}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  source $::env(MAKE_TRACKS)
  utl::info FLW 901 [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
}

# port names matching each pattern in turn, bus bits in ascending order
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && $name ni $found} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 902 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# pins spread evenly along one die edge, from offset first to offset last (um from the edge's low end),
# on M4 tracks for the west and east edges and on M5 tracks for the south and north edges
proc spread_pins {names edge first last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x_low [expr {double([$die xMin]) / $dbu}]
  set y_low [expr {double([$die yMin]) / $dbu}]
  set x_high [expr {double([$die xMax]) / $dbu}]
  set y_high [expr {double([$die yMax]) / $dbu}]
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set step [expr {double($last - $first) / $count}]
  if {$step < 2 * $track_pitch} {
    utl::error FLW 903 "$count pins do not fit on the $edge edge between $first and $last um"
  }
  set index 0
  foreach name $names {
    set offset [expr {$first + ($index + 0.5) * $step}]
    set offset [expr {$track_offset + round(($offset - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west  { set layer M4; set location [list $x_low [expr {$y_low + $offset}]] }
      east  { set layer M4; set location [list $x_high [expr {$y_low + $offset}]] }
      south { set layer M5; set location [list [expr {$x_low + $offset}] $y_low] }
      north { set layer M5; set location [list [expr {$x_low + $offset}] $y_high] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# every port placed, so that the place stage keeps them where they are
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 904 "[llength $missing] ports have no place: [lrange $missing 0 9]"
  }
}
