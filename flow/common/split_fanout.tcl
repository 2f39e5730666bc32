# A signal net of more than split_min_loads loads, each with more than split_min_slack of setup
# slack (ps) on placement parasitics, is split before global routing: its loads are cut along
# their longer spread into groups of at most split_group_loads, each behind a new buffer at its
# centre. The bank's 102-load read-select net had run 73 um on M2 and M3 and read 381.8 ps of
# slew at the fast corner, over the 320 ps limit. A fanout limit in the repairs split critical
# nets as well and cost 70 ps of setup, and a split on the routed bank could not be routed again
# (runs/full_pass8.rst, runs/full_pass10.rst). Split from 64 loads, a 62-load net whose buffer
# stood 20 um from its loads still read 327.8 ps, hence 48 (runs/full_pass11.rst).

set split_min_loads 48
set split_group_loads 34
set split_min_slack 100.0
set split_master BUFx4f_ASAP7_75t_L

set block [ord::get_db_block]
set split_buffer_master [[ord::get_db] findMaster $split_master]
if { $split_buffer_master eq "NULL" } {
  utl::error FLW 975 "no master $split_master for the fanout split"
}
estimate_parasitics -placement

# worst setup slack at a load pin, from the timer (a pin with no path counts as unconstrained)
proc split_load_slack { iterm } {
  set pin [sta::find_pin [$iterm getName]]
  if { $pin eq "NULL" || $pin eq "" } {
    utl::error FLW 976 "the timer has no pin [$iterm getName]"
  }
  return [get_property $pin slack_max]
}

set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= $split_min_loads || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set worst 1e30
  foreach iterm $loads {
    set slack [split_load_slack $iterm]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst <= $split_min_slack } {
    utl::info FLW 977 "[$net getName]: [llength $loads] loads, worst setup slack [format %.1f $worst] ps, kept whole"
    continue
  }
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap p $points { lindex $p 0 }]]
  set ys [lsort -integer [lmap p $points { lindex $p 1 }]]
  set axis [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0] ? 1 : 0}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {int(ceil(double([llength $sorted]) / $split_group_loads))}]
  set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
  for { set g 0 } { $g < $groups } { incr g } {
    set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set name "fanout_split_${split_buffers}"
    set buffer [odb::dbInst_create $block $split_buffer_master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  utl::info FLW 978 "[$net getName]: [llength $loads] loads, worst setup slack [format %.1f $worst] ps, split into $groups groups"
  incr split_nets
}
if { $split_buffers } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  global_connect
}
utl::info FLW 979 "$split_nets nets split with $split_buffers buffers before global routing"
