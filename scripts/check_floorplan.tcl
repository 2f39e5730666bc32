# run by mk/flow.mk (check-NAME), which sets CHECK_DESIGN, CHECK_ODB and the flow's layer and halo settings

# targets: utilization of cells, taps and macros over the core in percent, with the growth that taps,
# port buffers and setup repair are allowed on top of the floorplan's sizing; port edges; scan chains
set targets {
  mdc_bank {
    utilization 52.0 below 1.0 above 6.0
    edges {
      west {req_* ret_*}
      north {clk rst_sync_n scan_* clean_* miss_* fill_* evict_* wb_*}
    }
    lanes {}
    chains 4
  }
  mdc_port {
    utilization 57.0 below 1.0 above 6.0
    edges {
      west {lsu_*}
      east {req_* ret_* cfg_* viol_* clean_*}
      south {clk rst_n rst_sync_n test_mode scan_*}
    }
    lanes {lsu_ld0_* lsu_ld1_* lsu_st_*}
    chains 4
  }
}
# signals route M2 to M6, and M6 also holds the supply straps that are the partition's pins
set top_layer M6
set signal_top_layer M6
set bottom_layer M2

set passed 0
set failed 0
proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

set design $::env(CHECK_DESIGN)
if {![dict exists $targets $design]} {
  puts "FAIL setup: no targets for $design"
  exit 1
}
set target [dict get $targets $design]
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL setup: $::env(CHECK_ODB) does not exist"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set low [expr {[dict get $target utilization] - [dict get $target below]}]
set high [expr {[dict get $target utilization] + [dict get $target above]}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of a %.2f x %.2f um core, allowed %.1f to %.1f%%" \
    $utilization [um [$core dx]] [um [$core dy]] $low $high]

# macros: inside the core, pins toward the logic, no cell in a halo, no row sliver at a core edge
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set sliver [expr {round(5.0 * $dbu)}]
set outside {}
set turned {}
set crowded {}
set slivers {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  if {[$macro getOrient] ne "R0"} {
    lappend turned "$name [$macro getOrient]"
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap > 0 && $gap < $sliver} {
      lappend slivers $name
    }
  }
  set keep_x0 [expr {[$box xMin] - $halo_x}]
  set keep_y0 [expr {[$box yMin] - $halo_y}]
  set keep_x1 [expr {[$box xMax] + $halo_x}]
  set keep_y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $keep_x1 && [$other xMax] > $keep_x0 && [$other yMin] < $keep_y1 && [$other yMax] > $keep_y0} {
      lappend crowded "[$cell getName] near $name"
    }
  }
}
set count [llength $macros]
verdict macro_placement [expr {![llength $outside] && ![llength $slivers]}] \
  "$count macros inside the core, flush or 5 um clear of its edges; outside: [lrange $outside 0 3], slivers: [lrange $slivers 0 3]"
verdict orientation [expr {![llength $turned]}] "$count macros in R0 with pins west, toward the logic; other: [lrange $turned 0 3]"
verdict halos [expr {![llength $crowded]}] \
  "no cell within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro; [llength $crowded] found: [lrange $crowded 0 2]"

# ports on their edges
proc edge_of {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set misplaced {}
set unclaimed {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    lappend unclaimed $name
    continue
  }
  incr checked
  set found [edge_of $bterm]
  if {$found ne $wanted} {
    lappend misplaced "$name on $found, not $wanted"
  }
}
verdict pin_sides [expr {![llength $misplaced] && ![llength $unclaimed]}] \
  "$checked ports on their edges; wrong: [lrange $misplaced 0 3], no rule: [lrange $unclaimed 0 3]"

# lanes in order from the south along the west edge
set lanes [dict get $target lanes]
if {[llength $lanes]} {
  set bounds {}
  foreach pattern $lanes {
    set low_y {}
    set high_y {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set y [$box yMin]
        if {$low_y eq "" || $y < $low_y} { set low_y $y }
        if {$high_y eq "" || $y > $high_y} { set high_y $y }
      }
    }
    lappend bounds [list $pattern $low_y $high_y]
  }
  set ordered 1
  for {set index 1} {$index < [llength $bounds]} {incr index} {
    if {[lindex $bounds $index 1] <= [lindex $bounds [expr {$index - 1}] 2]} {
      set ordered 0
    }
  }
  verdict lane_order $ordered "lanes [join $lanes {, }] follow one another from the south"
}

# scan chains, traced back from each scan_out through buffers and inverters
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "pin"} {
      return none
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

set flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$cell getName] 0
  } elseif {[string match DFF* $master]} {
    dict set flops [$cell getName] 0
  }
}
set lengths {}
set domains {}
set broken {}
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set roots {}
  set start ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      set start $source
      break
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$source getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [$source getMTerm] ne "NULL" && [[$source getMTerm] getName] eq "QN"} {
      if {[dict get $flops [$inst getName]]} {
        break
      }
      dict set flops [$inst getName] 1
      incr length
      dict set roots [clock_root $inst] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      break
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    lappend broken "scan_out\[$chain\] traces to [expr {$start eq {} ? {no scan_in} : $start}]"
  }
  lappend lengths $length
  lappend domains [dict keys $roots]
  incr chain
}
set missed 0
dict for {name seen} $flops {
  if {!$seen} {
    incr missed
  }
}
set wanted [dict get $target chains]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
set single 1
foreach roots $domains {
  if {[llength $roots] != 1} {
    set single 0
  }
}
verdict scan_chains [expr {$chain == $wanted && ![llength $broken] && !$missed && $balanced && $single}] \
  "$chain chains of $wanted, lengths [join $lengths /], clocks [join $domains /], [dict size $flops] flip-flops with $missed off every chain; [lrange $broken 0 1]"

# routing layers: the flow's signal range, and no supply wire or pin above it; signal wires follow the router's setting
proc level {name} {
  global tech
  set layer [$tech findLayer $name]
  return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}
set settings_ok [expr {$::env(MAX_ROUTING_LAYER) eq $signal_top_layer && $::env(MIN_ROUTING_LAYER) eq $bottom_layer}]
set high {}
set top_level [level $top_layer]
set supply_pins 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] eq $top_layer} {
        incr supply_pins
      }
    }
  }
}
verdict routing_layers [expr {$settings_ok && ![llength $high] && $supply_pins > 0}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (wanted $bottom_layer to $signal_top_layer), $supply_pins supply pin shapes on $top_layer; above it: [lrange $high 0 3]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
