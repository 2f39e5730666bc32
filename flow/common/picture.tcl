# outlines of the placed block (or of PICTURE_DB) for flow/common/picture.py, in um
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "3_place.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open placed_shapes.txt w]
proc box_um {kind box} {
  global out dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
box_um die [$block getDieArea]
box_um core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    box_um macro [$inst getBBox]
  } elseif {[string match SDFH* $name] || [string match ICG* $name]} {
    box_um flop [$inst getBBox]
  } elseif {[string match TAPCELL* $name]} {
    continue
  } elseif {[string match *_SL $name]} {
    box_um slvt [$inst getBBox]
  } else {
    box_um cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    box_um pin [lindex [$pin getBoxes] 0]
  }
}
close $out
