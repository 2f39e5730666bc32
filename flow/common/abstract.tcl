# latest placed or routed database
foreach stem {6_final 5_route 4_cts 3_place} {
  if { [file exists $stem.odb] } {
    break
  }
}
read_db $stem.odb
write_abstract_lef -bloat_occupied_layers $::env(DESIGN_NAME).lef

# Signals route on M2 to M6 (flow/common/partition.mk), with M6 held to 40% of its tracks at
# global routing, so most of M6 carries only the supply straps, which the abstract gives as the
# VDD and VSS pins. The bloated M6 obstruction over the whole block is replaced by one rectangle
# for each routed signal shape on M6 (wires and the M6 pads of vias), grown by the layer's
# spacing, so that the top routes over the partition on M6 wherever the partition does not.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set grow [$m6 getSpacing]
set dbu [$tech getDbUnitsPerMicron]
set half [expr {[$m6 getWidth] / 2}]
set rects {}
set nets_on_m6 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set previous {}
    } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous ne {} && [$decoder getLayer] eq $m6 } {
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set previous $point
    } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA && $previous ne {} } {
      lassign $previous x y
      foreach box [[$decoder getTechVia] getBoxes] {
        if { [$box getTechLayer] eq $m6 } {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  if { [llength $boxes] > 0 } {
    incr nets_on_m6
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend rects [format "     RECT %.4f %.4f %.4f %.4f ;" \
      [expr {double($x0 - $grow) / $dbu}] [expr {double($y0 - $grow) / $dbu}] \
      [expr {double($x1 + $grow) / $dbu}] [expr {double($y1 + $grow) / $dbu}]]
  }
}
set stream [open $::env(DESIGN_NAME).lef]
set text [read $stream]
close $stream
if { [llength $rects] > 0 } {
  set m6_obs "\n    LAYER M6 ;\n[join $rects \n]\n"
} else {
  set m6_obs "\n"
}
set count [regsub {\n    LAYER M6 ;\n(     RECT[^\n]*\n)+} $text $m6_obs open_text]
if { $count != 1 } {
  file delete $::env(DESIGN_NAME).lef
  utl::error FLW 952 "found $count M6 obstructions in $::env(DESIGN_NAME).lef, wanted one"
}
set stream [open $::env(DESIGN_NAME).lef w]
puts -nonewline $stream $open_text
close $stream
utl::info FLW 950 "wrote [file normalize $::env(DESIGN_NAME).lef] from $stem.odb: M6 obstructed at [llength $rects] shapes of $nets_on_m6 signal nets, open elsewhere but for the supply pins"
