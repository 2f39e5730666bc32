# Balance of the clock's groups: each tap's registers, each clock gate's registers, and each
# partition's registers, the latter at the pin's arrival plus the midpoint of the
# view's clock tree paths. Port budgets count from the mean register arrival on both sides, so
# every group earlier than the latest one of the first round by more than 12 ps gets a delay
# buffer (about 25 ps) ahead of its tap or clock pin, round by round. The target stays fixed,
# since chasing each round's latest group raised them all.

proc view_insertion {master} {
  foreach lib_file $::env(ADDITIONAL_LIBS) {
    if { [file tail $lib_file] ne "${master}_slow.lib" } {
      continue
    }
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set paths [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text]
    set values {}
    foreach {match kind value} $paths {
      lappend values $value
    }
    if { [llength $values] < 2 } {
      utl::error FLW 140 "no clock tree paths in [file normalize $lib_file]"
    }
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  utl::error FLW 141 "no slow view of $master in ADDITIONAL_LIBS"
}

proc arrival_ps {pin} {
  return [expr {[get_property $pin arrival_max_rise] * 1.0}]
}

proc group_mean {group} {
  lassign $group name kind insertion
  if { $kind eq "partition" } {
    return [expr {[arrival_ps [get_pins $name/clk]] + $insertion}]
  }
  set total 0.0
  set count 0
  set registers [expr {$kind eq "tap" ? [dict get $::clock_tap_members $name] : [dict get $::clock_gate_members $name]}]
  foreach member $registers {
    set pin [get_pins -quiet $member/CLK]
    if { $pin eq "" } {
      continue
    }
    set total [expr {$total + [arrival_ps $pin]}]
    incr count
  }
  return [expr {$total / max($count, 1)}]
}

set block [ord::get_db_block]
set groups {}
foreach tap [dict keys $::clock_tap_members] {
  lappend groups [list $tap tap 0]
}
# Each clock gate is a group of the registers below it, found again here: the tree builder
# may clone a gate whose registers lie in clusters apart, and the clone's clock pin hangs on
# another branch of the trunk's buffered net (clone_1_u_axi_mgr.u_ar_clock_gate.u_icg in A,
# ninth pass, 180 um north of the gate). Balanced with the gate's registers, the clone's ran
# 295 ps early and its enable missed setup by 497.7 ps after the tree, so a clone is a group of
# its own.
set ::clock_gate_members [dict create]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated eq "NULL" || [$gated getNet] eq "NULL" } {
    continue
  }
  set registers {}
  set nets [list [$gated getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        continue
      }
      set load [$pin getInst]
      set output [$load findITerm Y]
      if { $output ne "NULL" } {
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [[$pin getMTerm] getName] eq "CLK" } {
        lappend registers [$load getName]
      }
    }
  }
  dict set ::clock_gate_members [$inst getName] $registers
  lappend groups [list [$inst getName] gate 0]
  utl::info FLW 146 "clock gate [$inst getName]: [llength $registers] registers"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match mdc_* $master] } {
    lappend groups [list [$inst getName] partition [view_insertion $master]]
  }
}

set tolerance_ps 12.0
# The port strip's own sign-off leaves 6.6 ps of hold and 16.5 ps of setup at its lsu inputs,
# which reach it straight from the die's edge, so the strip aims 6 ps ahead of the target. With
# a step of about 25 ps it can still land up to 7 ps after it.
set port_lead_ps 6.0
set target ""
set inserted 0
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach group $groups {
    lappend means [group_mean $group]
  }
  if { $target eq "" } {
    set target [tcl::mathfunc::max {*}$means]
  }
  set report {}
  set added 0
  foreach group $groups mean $means {
    lassign $group name kind
    lappend report [format "%s %.1f" $name $mean]
    set lead [expr {[string match u_port $name] ? $port_lead_ps : 0.0}]
    if { $mean >= $target - $lead - $tolerance_ps } {
      continue
    }
    if { $kind eq "partition" } {
      set inst [$block findInst $name]
      set pin [get_pins $name/clk]
      set iterm [$inst findITerm clk]
    } elseif { $kind eq "gate" } {
      set inst [$block findInst $name]
      set pin [get_pins $name/CLK]
      set iterm [$inst findITerm CLK]
    } else {
      set inst [$block findInst $name]
      set pin [get_pins $name/A]
      set iterm [$inst findITerm A]
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clock_balance_${inserted} -net_name clock_balance_net_${inserted}
    incr inserted
    incr added
  }
  utl::info FLW 142 "round $round, register mean arrival (ps), target [format %.1f $target]: [join $report {, }]"
  if { $added == 0 } {
    break
  }
}
utl::info FLW 143 "clock balance buffers: $inserted"
