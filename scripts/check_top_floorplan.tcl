# usage: TOP_ODB=DB TOP_SUMMARY=FILE openroad -no_init -exit check_top_floorplan.tcl
#        tclsh check_top_floorplan.tcl A_SUMMARY B_SUMMARY
# The first writes a plain summary of a database in um, the second checks A against B.

set channel_limit 12.0
set height_ratio 1.4
set shrink 0.9
set top_layer M7
set row_height 0.27
set physical_cells {TAPCELL* FILLER* DECAP*}

# summary of a database
if { [info commands ord::get_db] ne "" } {
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $::env(TOP_SUMMARY) w]
  proc um {value} {
    global dbu
    return [format %.3f [expr {$value / $dbu}]]
  }
  proc box {rect} {
    return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
  }

  puts $out "die [box [$block getDieArea]]"

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" } {
      puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]]"
      lappend macros [$inst getBBox]
    } elseif { [$inst isPlaced] } {
      set physical 0
      foreach pattern $physical_cells {
        if { [string match $pattern [$master getName]] } {
          set physical 1
        }
      }
      if { !$physical } {
        lappend cells [$inst getBBox]
      }
    }
  }

  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        puts $out "pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
      }
    }
  }

  foreach blockage [$block getBlockages] {
    puts $out "blockage [box [$blockage getBBox]]"
  }

  # supply wiring, by layer
  set supply_layers {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if { [$shape isVia] } {
          set layer [[$shape getBlockVia] getTopLayer]
          if { $layer eq "NULL" } {
            set layer [[$shape getTechVia] getTopLayer]
          }
        }
        if { [lsearch -exact $supply_layers [$layer getName]] < 0 } {
          lappend supply_layers [$layer getName]
        }
      }
    }
  }
  puts $out "supply_layers $supply_layers"

  # standard cells over a partition
  set covered 0
  foreach cell $cells {
    foreach macro $macros {
      if { [$cell xMax] > [$macro xMin] && [$cell xMin] < [$macro xMax]
           && [$cell yMax] > [$macro yMin] && [$cell yMin] < [$macro yMax] } {
        incr covered
        break
      }
    }
  }
  puts $out "cells [llength $cells]"
  puts $out "cells_on_partitions $covered"

  # highest standard cell edge, for the band of A
  set top 0
  foreach cell $cells {
    set top [expr {max($top, [$cell yMax])}]
  }
  puts $out "cells_top [um $top]"
  close $out
  exit 0
}

# checks
proc read_summary {file} {
  set stream [open $file]
  set summary [dict create macros {} pins {} blockages {} cells 0 cells_on_partitions 0 cells_top 0 supply_layers {}]
  while { [gets $stream line] >= 0 } {
    if { [string match "#*" [string trim $line]] } {
      continue
    }
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
      die { dict set summary die [lrange $fields 1 4] }
      macro { dict set summary macros [lindex $fields 1] [lrange $fields 2 7] }
      pin { dict set summary pins [lindex $fields 1] [lrange $fields 2 6] }
      blockage { dict lappend summary blockages [lrange $fields 1 4] }
      supply_layers { dict set summary supply_layers [lrange $fields 1 end] }
      cells - cells_on_partitions - cells_top { dict set summary [lindex $fields 0] [lindex $fields 1] }
      "" {}
      default { error "$file: unknown line '$line'" }
    }
  }
  close $stream
  return $summary
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc near {a b {tolerance 0.0015}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc layer_number {layer} {
  if { [regexp {^M(\d+)$} $layer -> number] } {
    return $number
  }
  return 99
}

# the four banks by row and column, and the port strip
proc partitions {revision summary} {
  set banks {}
  set port {}
  dict for {name macro} [dict get $summary macros] {
    lassign $macro master orient x0 y0 x1 y1
    switch -- $master {
      mdc_bank { lappend banks [list $name $orient $x0 $y0 $x1 $y1] }
      mdc_port { lappend port [list $name $orient $x0 $y0 $x1 $y1] }
    }
  }
  if { [llength $banks] != 4 || [llength $port] != 1 } {
    fail "$revision: [llength $banks] banks and [llength $port] port partitions, expected 4 and 1"
    return {}
  }
  set banks [lsort -real -index 3 $banks]
  set lower [lsort -real -index 2 [lrange $banks 0 1]]
  set upper [lsort -real -index 2 [lrange $banks 2 3]]
  return [dict create port [lindex $port 0] \
    lower_west [lindex $lower 0] lower_east [lindex $lower 1] \
    upper_west [lindex $upper 0] upper_east [lindex $upper 1]]
}

proc check_channels {revision layout die north} {
  global channel_limit
  lassign $die die_x0 die_y0 die_x1 die_y1
  foreach key {port lower_west lower_east upper_west upper_east} {
    lassign [dict get $layout $key] name orient x0 y0 x1 y1
    set $key [list $x0 $y0 $x1 $y1]
  }
  set gaps [list \
    "west margin"                  [expr {[lindex $port 0] - $die_x0}] \
    "crossbar channel, lower row"  [expr {[lindex $lower_west 0] - [lindex $port 2]}] \
    "crossbar channel, upper row"  [expr {[lindex $upper_west 0] - [lindex $port 2]}] \
    "centre channel, lower row"    [expr {[lindex $lower_east 0] - [lindex $lower_west 2]}] \
    "centre channel, upper row"    [expr {[lindex $upper_east 0] - [lindex $upper_west 2]}] \
    "east margin, lower row"       [expr {$die_x1 - [lindex $lower_east 2]}] \
    "east margin, upper row"       [expr {$die_x1 - [lindex $upper_east 2]}] \
    "south channel, west column"   [expr {[lindex $lower_west 1] - $die_y0}] \
    "south channel, east column"   [expr {[lindex $lower_east 1] - $die_y0}] \
    "south channel, port strip"    [expr {[lindex $port 1] - $die_y0}] \
    "middle channel, west column"  [expr {[lindex $upper_west 1] - [lindex $lower_west 3]}] \
    "middle channel, east column"  [expr {[lindex $upper_east 1] - [lindex $lower_east 3]}] \
    "north channel, west column"   [expr {$north - [lindex $upper_west 3]}] \
    "north channel, east column"   [expr {$north - [lindex $upper_east 3]}] \
    "port strip to B's north edge" [expr {$north - [lindex $port 3]}]]
  foreach {what gap} $gaps {
    if { $gap < -0.0005 || $gap > $channel_limit + 0.0005 } {
      fail [format "%s: %s is %.3f um, limit 0 to %.1f" $revision $what $gap $channel_limit]
    }
  }
  puts [format "%s: channels %s um" $revision [join [lmap {what gap} $gaps {format %.3f $gap}] " "]]

  foreach key {lower_west lower_east} {
    if { [lindex [dict get $layout $key] 1] ne "R0" } {
      fail "$revision: [lindex [dict get $layout $key] 0] in the lower row is [lindex [dict get $layout $key] 1], not R0"
    }
  }
  foreach key {upper_west upper_east} {
    if { [lindex [dict get $layout $key] 1] ne "MX" } {
      fail "$revision: [lindex [dict get $layout $key] 0] in the upper row is [lindex [dict get $layout $key] 1], not MX"
    }
  }
  if { [lindex [dict get $layout port] 1] ne "R0" } {
    fail "$revision: port strip is [lindex [dict get $layout port] 1], not R0"
  }
}

proc pin_edge {pin die} {
  lassign $pin layer x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges {}
  if { [near $x0 $die_x0] } { lappend edges west }
  if { [near $x1 $die_x1] } { lappend edges east }
  if { [near $y0 $die_y0] } { lappend edges south }
  if { [near $y1 $die_y1] } { lappend edges north }
  return $edges
}

proc check_pins {revision summary port} {
  global top_layer
  set die [dict get $summary die]
  set port_bottom [lindex $port 1]
  dict for {name pin} [dict get $summary pins] {
    set edges [pin_edge $pin $die]
    set layer [lindex $pin 0]
    if { [layer_number $layer] > [layer_number $top_layer] } {
      fail "$revision: $name is on $layer, above $top_layer"
    }
    if { [string match lsu_* $name] } {
      set wanted west
    } elseif { [string match axi_* $name] } {
      set wanted north
    } elseif { [regexp {^(ahb_|scan_|hclk$|hresetn$|test_mode$)} $name] } {
      set wanted south
    } elseif { $name in {clk rst_n} } {
      set wanted west
      if { [lindex $pin 4] > $port_bottom + 0.0005 } {
        fail "$revision: $name is not below the port strip"
      }
    } else {
      fail "$revision: $name has no assigned edge"
      continue
    }
    if { $edges ne $wanted } {
      fail "$revision: $name is on the [expr {$edges eq {} ? "inside" : [join $edges ,]}] edge, not $wanted"
    }
  }
}

proc axi_order {summary} {
  set pins {}
  dict for {name pin} [dict get $summary pins] {
    if { [string match axi_* $name] } {
      lappend pins [list $name [lindex $pin 1]]
    }
  }
  return [lmap entry [lsort -real -index 1 $pins] {lindex $entry 0}]
}

if { [llength $argv] != 2 } {
  puts stderr "usage: tclsh check_top_floorplan.tcl A_SUMMARY B_SUMMARY"
  exit 2
}
set a [read_summary [lindex $argv 0]]
set b [read_summary [lindex $argv 1]]

# outline
lassign [dict get $a die] ax0 ay0 ax1 ay1
lassign [dict get $b die] bx0 by0 bx1 by1
set width [expr {$ax1 - $ax0}]
set height_a [expr {$ay1 - $ay0}]
set height_b [expr {$by1 - $by0}]
puts [format "outline A %.3f x %.3f um, B %.3f x %.3f um" $width $height_a [expr {$bx1 - $bx0}] $height_b]
if { ![near $height_a [expr {$height_ratio * $width}]] } {
  fail [format "A: height %.3f is not %.1f times the width %.3f" $height_a $height_ratio $width]
}
if { ![near $ax0 $bx0] || ![near $ax1 $bx1] || ![near $ay0 $by0] } {
  fail "B's die [dict get $b die] is not the southern part of A's [dict get $a die]"
}
if { ![near $height_b [expr {$shrink * $height_a}]] } {
  fail [format "B: height %.3f is not %.1f times A's %.3f" $height_b $shrink $height_a]
}

# partitions and channels, both revisions measured to B's north edge
set layout_a [partitions A $a]
set layout_b [partitions B $b]
if { $layout_a ne {} } {
  check_channels A $layout_a [dict get $a die] $by1
}
if { $layout_b ne {} } {
  check_channels B $layout_b [dict get $b die] $by1
}
dict for {name macro} [dict get $a macros] {
  if { ![dict exists $b macros $name] } {
    fail "$name is in A only"
  } elseif { [dict get $b macros $name] ne $macro } {
    fail "$name moved: A $macro, B [dict get $b macros $name]"
  }
}
foreach name [dict keys [dict get $b macros]] {
  if { ![dict exists $a macros $name] } {
    fail "$name is in B only"
  }
}

# pins
if { $layout_a ne {} } {
  check_pins A $a [lrange [dict get $layout_a port] 2 end]
}
if { $layout_b ne {} } {
  check_pins B $b [lrange [dict get $layout_b port] 2 end]
}
set kept 0
dict for {name pin} [dict get $a pins] {
  set edges [pin_edge $pin [dict get $a die]]
  if { "west" ni $edges && "south" ni $edges } {
    continue
  }
  if { ![dict exists $b pins $name] } {
    fail "$name is missing in B"
  } elseif { [dict get $b pins $name] ne $pin } {
    fail "$name differs: A $pin, B [dict get $b pins $name]"
  } else {
    incr kept
  }
}
# AXI4 pins keep their layer and x on B's north edge
dict for {name pin} [dict get $a pins] {
  if { ![string match axi_* $name] || ![dict exists $b pins $name] } {
    continue
  }
  lassign $pin layer x0 y0 x1 y1
  lassign [dict get $b pins $name] layer_b x0_b y0_b x1_b y1_b
  if { $layer ne $layer_b || ![near $x0 $x0_b] || ![near $x1 $x1_b] } {
    fail "$name moved along the north edge: A $layer $x0 $x1, B $layer_b $x0_b $x1_b"
  }
}
set order_a [axi_order $a]
set order_b [axi_order $b]
if { $order_a ne $order_b } {
  set index 0
  while { [lindex $order_a $index] eq [lindex $order_b $index] } {
    incr index
  }
  fail "AXI4 pin order differs from position $index: A [lindex $order_a $index], B [lindex $order_b $index]"
}
puts "$kept west and south pins identical in A and B, [llength $order_a] AXI4 pins in A"

# layers, keep-outs
foreach revision {A B} summary [list $a $b] {
  foreach layer [dict get $summary supply_layers] {
    if { [layer_number $layer] > [layer_number $top_layer] } {
      fail "$revision: supply wiring on $layer, above $top_layer"
    }
  }
  if { [dict get $summary cells_on_partitions] > 0 } {
    fail "$revision: [dict get $summary cells_on_partitions] standard cells over partitions"
  }
  if { [dict get $summary cells] > 0 && [dict get $summary cells_top] > $by1 + 0.0005 } {
    fail "$revision: standard cells up to y = [dict get $summary cells_top], above B's north edge $by1"
  }
}
# the band's blockage may start up to one row under B's north edge
set band 0
foreach blockage [dict get $a blockages] {
  lassign $blockage x0 y0 x1 y1
  if { [near $x0 $ax0] && [near $x1 $ax1] && $y0 <= $by1 + 0.0005 && $y0 > $by1 - $row_height
       && [near $y1 $ay1] } {
    set band 1
  }
}
if { !$band } {
  fail "A: no placement blockage over the band above B's north edge"
}

if { $failures > 0 } {
  puts "top floorplan: $failures failures"
  exit 1
}
puts "top floorplan: pass"
