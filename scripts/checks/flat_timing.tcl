# flat timing of mdc_top with every partition linked from its own netlist, one mode and one corner a session
# run by mk/checks.mk (flat-timing), which sets FLAT_* from the databases and the flow's corner libraries
suppress_msg 1212 1140

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set problems {}

proc result {item ok text} {
  global label problems
  puts [format "%-32s %-4s %s" "$label $item" [expr {$ok ? "pass" : "fail"}] $text]
  if {!$ok} {
    lappend problems $item
  }
}

proc stop {text} {
  global label
  puts "$label: $text"
  puts "FLAT FAIL"
  exit 1
}

# inputs
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    stop "missing input $file"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design mdc_top

set partitions {u_port u_bank0 u_bank1 u_bank2 u_bank3}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to a netlist of its own"
  }
}

# parasitics: the top's own, then each partition copy under its instance
set missing {}
foreach {instance spef} $::env(FLAT_SPEF) {
  if {![file exists $spef]} {
    dict lappend missing $spef $instance
    continue
  }
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
if {[dict size $missing]} {
  result parasitics 0 "no extracted parasitics: [join [lmap {spef instances} $missing {string cat $spef " ($instances)"}] {, }]"
} elseif {[info exists ::env(FLAT_TOP_ESTIMATED)] && $::env(FLAT_TOP_ESTIMATED) eq "1"} {
  result parasitics 0 "the top's are estimated from its global routes, the partitions' extracted"
} else {
  result parasitics 1 "extracted parasitics read for the top and [expr {[llength $::env(FLAT_SPEF)] / 2 - 1}] partition copies"
}

# The placed netlists have no clock tree, so an estimate run keeps the clocks ideal and times the
# nets by pin loads alone. It never passes.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

proc owner {pin} {
  global partitions
  set name [get_full_name $pin]
  foreach instance $partitions {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

proc crossing {path_end} {
  set owners {}
  foreach point [get_property $path_end points] {
    set level [owner [get_property $point pin]]
    if {[lindex $owners end] ne $level} {
      lappend owners $level
    }
  }
  return $owners
}

foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  result "$check slack" [expr {$worst >= 0}] [format "worst %.1f ps, total %.1f ps over the flat design" $worst $total]

  # the worst paths through any partition pin, in or out
  set crossing_paths {}
  foreach path_end [find_timing_paths -through [get_pins [lmap instance $partitions {string cat $instance /*}]] \
                      -path_delay $side -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    dict set crossing_paths "$start $end" [list [get_property $path_end slack] [join [crossing $path_end] " > "] $start $end]
  }
  set crossing_paths [dict values $crossing_paths]
  if {![llength $crossing_paths]} {
    puts "$label no $check path across a partition boundary"
    continue
  }
  puts "$label worst $check paths across a partition boundary:"
  foreach path [lrange [lsort -real -index 0 $crossing_paths] 0 9] {
    lassign $path slack owners start end
    puts [format "  %9.1f ps  %-24s %s -> %s" $slack $owners $start $end]
  }
}

# hold inside each partition, between its own registers and macros, clocked from the top
foreach instance $partitions {
  set inside [get_cells $instance/*]
  set paths [find_timing_paths -path_delay min -from $inside -to $inside -group_path_count 1]
  if {![llength $paths]} {
    result "hold inside $instance" 0 "no path found"
    continue
  }
  set path [lindex $paths 0]
  result "hold inside $instance" [expr {[get_property $path slack] >= 0}] \
    [format "worst %.1f ps, %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
}

if {$estimate} {
  puts "$label: estimate without extracted parasitics and with ideal clocks, never a pass"
  lappend problems estimate
}
puts [expr {[llength $problems] ? "FLAT FAIL" : "FLAT PASS"}]
exit [expr {[llength $problems] ? 1 : 0}]
