# run through the flow's environment:  make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/check_placed.tcl
# CHECK_ODB names the placed database and CHECK_SDC the project's constraints of the main mode
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] 3_place.sdc

set failures 0
proc fail {item text} {
  global failures
  puts "FAIL $item: $text"
  incr failures
}

# constraints read again from the project's file, so that a name matching nothing shows
# as a warning in this session's log, which the make recipe fails on
puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# unconstrained endpoints, unclocked registers, ports without delays, loops
set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $timing_errors {
  fail constrained "[lindex $error 0]: [lrange $error 1 5]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# macros: placed, fixed, inside the core, apart
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "$name lies outside the core"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
         && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      fail macros "$name overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# supplies: every power and ground pin on a net, and each supply net in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_pins
      if { $open_pins <= 10 } {
        fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if { $open_pins > 10 } {
  fail supplies "[expr { $open_pins - 10 }] more supply pins on no net"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail supplies "[$net getName]: $message"
    }
  }
}

# placement legality
if { [catch { check_placement -verbose } message] } {
  fail placement $message
}

if { $failures > 0 } {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: passed"
