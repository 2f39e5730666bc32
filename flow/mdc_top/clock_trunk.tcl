# The top's registers stand in four thin channels around the banks, and the clock enters at the
# south-west corner. Over that shape the tree builder's H-tree put branch points on the
# partitions, the legalizer moved them up to 62 um, and the top's registers spread from 523 to
# 898 ps. Here the clock is carried by a hand-placed trunk along the channels: up the crossbar
# channel to a west hub, along the middle channel to a centre hub, and up the middle channel to
# the north band. Each channel's registers hang on a tap buffer that the tree builder expands,
# and each partition's clock pin hangs on the nearest hub. post_cts.tcl then balances taps and
# partitions.

# hooks are sourced inside a procedure, so the procedures share namespace variables
namespace eval clock_trunk {
  variable block
  variable dbu
  variable trunk_master
  variable bounds

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set clk_net [$block findNet clk]

  # channels from the partitions' outlines
  set banks {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      mdc_port { set port_inst $inst }
      mdc_bank { lappend banks $inst }
    }
  }
  proc box_um {inst} {
    variable dbu
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set bank_boxes [lsort -real -index 0 [lsort -real -index 1 [lmap bank $banks {box_um $bank}]]]
  lassign [box_um $port_inst] port_x0 port_y0 port_x1 port_y1
  set west_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
  set west_x1 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 2}]]
  set east_x0 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 0}]]
  set low_y1 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 3}]]
  set high_y0 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 1}]]
  set high_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]

  set crossbar_x [expr {($port_x1 + $west_x0) / 2.0}]
  set middle_x [expr {($west_x1 + $east_x0) / 2.0}]
  set middle_y [expr {($low_y1 + $high_y0) / 2.0}]
  set north_y [expr {$high_y1 + 5.0}]

  set bounds [list $west_x0 $west_x1 $east_x0 $low_y1 $high_y0 $high_y1]
  proc region_of {x y} {
    variable bounds
    lassign $bounds west_x0 west_x1 east_x0 low_y1 high_y0 high_y1
    if { $y >= $high_y1 } {
      return north
    }
    if { $x < $west_x0 } {
      return west
    }
    if { $x >= $west_x1 && $x < $east_x0 } {
      return middle_v
    }
    if { $y >= $low_y1 && $y < $high_y0 } {
      return middle_h
    }
    return west
  }

  proc new_buffer {name x y input_net} {
    variable block
    variable dbu
    variable trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $output_net
  }

  # a buffer at least every 50 um along a straight run
  # every trunk buffer's output with its place, for the taps to choose from
  variable trunk_points {}
  proc run_to {prefix net x0 y0 x1 y1} {
    variable trunk_points
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / 50.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      set net [new_buffer ${prefix}_$step $x $y $net]
      lappend trunk_points [list $x $y $net]
    }
    return $net
  }

  # A clock gate goes beside its registers. The placer left the AXI4 read-address gate
  # (an ICGx1, which the repairs never size) at y = 194 um, by its enable's logic, 180 um
  # south of its 42 registers on the north band; the branch from the gate then ran the whole
  # way, and B's global route put those registers at 1,997.3 ps against 704 to 796 ps for the
  # partitions (ninth pass). Each gate now stands on the register nearest its registers'
  # centre, so the enable, a data net that repair buffers, takes the distance instead; the
  # tree step's detailed placement makes the place legal.
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if { $gated eq "NULL" || [$gated getNet] eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [[$gated getNet] getITerms] {
      if { ![$load isOutputSignal] } {
        lappend loads [[$load getInst] getLocation]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set sum_x [::tcl::mathop::+ {*}[lmap p $loads {lindex $p 0}]]
    set sum_y [::tcl::mathop::+ {*}[lmap p $loads {lindex $p 1}]]
    set cx [expr {round($sum_x / double([llength $loads]))}]
    set cy [expr {round($sum_y / double([llength $loads]))}]
    set best {}
    set best_d {}
    foreach p $loads {
      set d [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
      if { $best_d eq {} || $d < $best_d } {
        set best_d $d
        set best $p
      }
    }
    lassign [$inst getLocation] gx gy
    set moved [expr {(abs($gx - [lindex $best 0]) + abs($gy - [lindex $best 1])) / double($dbu)}]
    set action left
    if { $moved > 10.0 } {
      $inst setLocation {*}$best
      $inst setPlacementStatus PLACED
      set action moved
    }
    utl::info FLW 152 [format "clock gate %s: %d registers, %.1f um from the one nearest their centre at (%.1f, %.1f) um, %s" \
      [$inst getName] [llength $loads] $moved [expr {[lindex $best 0] / double($dbu)}] \
      [expr {[lindex $best 1] / double($dbu)}] $action]
  }

  # sinks by channel; a clock gate's registers form a group of their own
  set ::clock_gate_members [dict create]
  set members [dict create west {} middle_h {} middle_v {} north {}]
  set sinks [dict create west {} middle_h {} middle_v {} north {}]
  set partition_pins {}
  set gate_pins {}
  foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend partition_pins $iterm
      continue
    }
    lassign [$inst getLocation] x y
    set region [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set gated [$inst findITerm GCLK]
    if { $gated eq "NULL" } {
      dict lappend sinks $region $iterm
      dict lappend members $region [$inst getName]
    } else {
      lappend gate_pins [list $iterm $region]
    }
    if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
      set gated_registers {}
      foreach load [[$gated getNet] getITerms] {
        if { ![$load isOutputSignal] } {
          lappend gated_registers [[$load getInst] getName]
        }
      }
      dict set ::clock_gate_members [$inst getName] $gated_registers
    }
  }

  # trunk
  set pin_box [[$block findBTerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set net [run_to clock_trunk_south $clk_net $pin_x $pin_y $crossbar_x [expr {$port_y0 / 2.0}]]
  set west_hub [run_to clock_trunk_west $net $crossbar_x [expr {$port_y0 / 2.0}] $crossbar_x $middle_y]
  set centre_hub [run_to clock_trunk_middle $west_hub $crossbar_x $middle_y $middle_x $middle_y]
  set north_net [run_to clock_trunk_north $centre_hub $middle_x $middle_y $middle_x $north_y]
  set feeds [dict create west $west_hub middle_h $centre_hub middle_v $centre_hub north $north_net]

  # Taps at the middle of each channel's sinks. One tap for the whole west channel, whose
  # registers stretch over its full height, left 200 um of average sink wire and 160 ps between
  # its earliest and latest register after the tree (A, ninth pass). So a channel's sinks are cut
  # along the channel into stretches of at most tap_span with equal counts, each with its own
  # tap at its sinks' middle, fed from the nearest trunk buffer; the balance then brings each
  # tap's registers to the common target.
  set tap_span 110.0
  set tap_nets {}
  set ::clock_tap_members [dict create]
  dict for {region feed} $feeds {
    set region_sinks [dict get $sinks $region]
    if { [llength $region_sinks] == 0 } {
      continue
    }
    set items {}
    foreach iterm $region_sinks name [dict get $members $region] {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $x $y $iterm $name]
    }
    set extent_x [expr {[lindex [lsort -integer -index 0 $items] end 0] - [lindex [lsort -integer -index 0 $items] 0 0]}]
    set extent_y [expr {[lindex [lsort -integer -index 1 $items] end 1] - [lindex [lsort -integer -index 1 $items] 0 1]}]
    set axis [expr {$extent_x > $extent_y ? 0 : 1}]
    set extent [expr {max($extent_x, $extent_y) / double($dbu)}]
    set parts [expr {max(1, int(ceil($extent / $tap_span)))}]
    set sorted [lsort -integer -index $axis $items]
    set per [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set chunk [lrange $sorted [expr {$part * $per}] [expr {($part + 1) * $per - 1}]]
      if { [llength $chunk] == 0 } {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach item $chunk {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
      }
      set x [expr {$sum_x / [llength $chunk] / $dbu}]
      set y [expr {$sum_y / [llength $chunk] / $dbu}]
      set source $feed
      set name clock_tap_$region
      if { $parts > 1 } {
        set name clock_tap_${region}_$part
        set distance {}
        foreach point $trunk_points {
          lassign $point px py pnet
          set d [expr {abs($px - $x) + abs($py - $y)}]
          if { $distance eq {} || $d < $distance } {
            set distance $d
            set source $pnet
          }
        }
      }
      set tap_net [new_buffer $name $x $y $source]
      foreach item $chunk {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
      dict set ::clock_tap_members $name [lmap item $chunk {lindex $item 3}]
      utl::info FLW 150 [format "clock tap %s at (%.1f, %.1f) um from %s: %d sinks" $name $x $y \
        [[[$source getFirstOutput] getInst] getName] [llength $chunk]]
    }
  }

  # A clock gate's registers sit a gate and a tree deeper than the tap's, so the gate hangs on
  # the net that feeds its channel's tap, where a delay buffer can still balance it.
  foreach entry $gate_pins {
    lassign $entry iterm region
    $iterm disconnect
    $iterm connect [dict get $feeds $region]
  }

  # partitions from the nearest hub, the port from the clock pin's own net
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if { [[[$iterm getInst] getMaster] getName] eq "mdc_port" } {
      continue
    }
    $iterm disconnect
    if { $x < $middle_x - 30.0 } {
      $iterm connect $west_hub
    } else {
      $iterm connect $centre_hub
    }
  }

  # the tree builder expands the taps, the clock gates' nets and hclk, and leaves the trunk alone
  set clock_nets $tap_nets
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
      lappend clock_nets [[$gated getNet] getName]
    }
  }
  lappend clock_nets hclk
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets $clock_nets]
  global_connect
  utl::info FLW 151 "clock trunk built; the tree builder expands [llength $clock_nets] nets"
}
