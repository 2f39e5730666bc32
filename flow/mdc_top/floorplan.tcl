source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. common floorplan_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions
set port {}
set banks {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    mdc_port { lappend port $inst }
    mdc_bank { lappend banks $inst }
  }
}
if { [llength $port] != 1 || [llength $banks] != 4 } {
  utl::error FLW 101 "expected one mdc_port and four mdc_bank instances, found [llength $port] and [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

set bank_master [[lindex $banks 0] getMaster]
set port_master [$port getMaster]
set outline [top_outline \
  [expr {[$bank_master getWidth] / double($dbu)}] [expr {[$bank_master getHeight] / double($dbu)}] \
  [expr {[$port_master getWidth] / double($dbu)}] [expr {[$port_master getHeight] / double($dbu)}] \
  $::env(REVISION)]
foreach message [dict get $outline errors] {
  utl::warn FLW 102 "outline: $message"
}
if { [llength [dict get $outline errors]] > 0 } {
  utl::error FLW 103 "partition sizes do not close the outline"
}

# DIE_AREA comes from the same procedure, so a mismatch means a stale configuration
set die [$block getDieArea]
if { abs([$die dx] - round([dict get $outline width] * $dbu)) > 0
     || abs([$die dy] - round([dict get $outline height] * $dbu)) > 0 } {
  utl::error FLW 104 "die [$die dx] x [$die dy] differs from the outline [dict get $outline width] x [dict get $outline height]"
}

set channel [dict get $outline channel]
set south [dict get $outline south]

proc place_partition {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# port strip on the west edge, above the south channel
set port_box [place_partition $port [dict get $outline west] $south R0]

# banks in two columns east of the crossbar channel, bank 0 and 1 in the lower row.
# The upper row is mirrored about x so that its fill, evict, miss and wb pins face the middle channel.
lassign $banks bank0 bank1 bank2 bank3
set west_column [expr {[lindex $port_box 2] + $channel}]
set bank0_box [place_partition $bank0 $west_column $south R0]
set east_column [expr {[lindex $bank0_box 2] + $channel}]
set bank1_box [place_partition $bank1 $east_column $south R0]
set upper_row [expr {max([lindex $bank0_box 3], [lindex $bank1_box 3]) + $channel}]
place_partition $bank2 [lindex $bank0_box 0] $upper_row MX
place_partition $bank3 [lindex $bank1_box 0] $upper_row MX

# Band of A above B's north edge: decap, filler and M7 routes to the AXI pins only. It
# starts at the last row boundary under B's north edge, because B has no row across it.
if { [dict get $outline height] > [dict get $outline height_b] } {
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set band [expr {floor([dict get $outline height_b] / $row_height + 1e-6) * $row_height}]
  create_blockage -region [list 0 $band [dict get $outline width] [dict get $outline height]]
}

source [file join [file dirname [info script]] pins.tcl]
