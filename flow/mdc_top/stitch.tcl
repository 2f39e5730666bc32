# The top's own scan chains, stitched by clock net and location after global placement:
# chains 20 and 21 hold the flops on clk, chain 22 those on hclk. The partitions' chains 0 to 19 pass through
# the top as wires in the netlist. SDFH has only QN, so every stage inverts.
source [file join [file dirname [info script]] .. scan chain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {10.0 * $dbu}]

# clock port behind a flop's clock pin, through any buffer on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq {} } {
      break
    }
    set input {}
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
        set input [$pin getNet]
      }
    }
    set net $input
  }
  return {}
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { ![dict exists $flops $clock] } {
    utl::error FLW 932 "[$inst getName] is clocked from '$clock', neither clk nor hclk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}

# serpentine of 10 um strips from south to north
proc serpentine {flops strip} {
  set ordered {}
  foreach flop $flops {
    lassign $flop y x inst
    set row [expr {int($y / $strip)}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set insts {}
  foreach flop $ordered {
    lappend insts [lindex $flop 2]
  }
  return $insts
}

# The tree builder balances gated branches against free ones only coarsely, so a link
# between flops of two clock nets can see over 100 ps of skew, which the fifth pass showed
# as a 137 ps hold miss at a fill beat's scan input. The flops of each clock net are kept
# together, the nets in order of their mean height, so a chain changes clock net only at
# the end of a group.
proc by_clock_net {flops strip} {
  set groups [dict create]
  foreach flop $flops {
    set inst [lindex $flop 2]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $name]
  }
  set insts {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend insts {*}[serpentine [dict get $groups [lindex $entry 1]] $strip]
  }
  utl::info FLW 934 "[llength $keyed] clock nets among [llength $flops] flops"
  return $insts
}

# A chain must not end on a synchronizer's first stage, or its scan_out would be read as
# a second path across the crossing. Such a flop trades places with the one before it.
proc last_not_first_stage {insts} {
  set last [expr {[llength $insts] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if { ![string match *.stage1* [[lindex $insts $index] getName]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 933 "a chain holds only synchronizer first stages"
  }
  set keep [lindex $insts $index]
  set insts [lreplace $insts $index $index]
  return [linsert $insts end $keep]
}

# The scan ports stand at the west end of the south edge, so each chain runs from north to
# south and ends there. The clk flops alternate between chains 20 and 21, so that both chains
# end in the south and keep each clock net's flops together.
set core_flops [lreverse [by_clock_net [dict get $flops clk] $strip]]
set even {}
set odd {}
foreach {first second} $core_flops {
  lappend even $first
  if { $second ne {} } {
    lappend odd $second
  }
}
stitch_chain $block 20 [last_not_first_stage $even]
stitch_chain $block 21 [last_not_first_stage $odd]
stitch_chain $block 22 [last_not_first_stage [lreverse [by_clock_net [dict get $flops hclk] $strip]]]
