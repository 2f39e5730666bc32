source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# paths that start or end in a partition, apart from the top's own
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend partitions [$inst getName]
  }
}
set partitions [get_cells $partitions]

group_path -name through_partitions -from $partitions -to $partitions
group_path -name from_partitions -from $partitions
group_path -name into_partitions -to $partitions
set groups {clk hclk {path delay} into_partitions from_partitions through_partitions}

# worst slack, total negative slack and failing endpoints of a path group, in ps
proc group_summary {group} {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
  set worst {}
  set total 0.0
  set failing 0
  foreach path $ends {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if { $worst eq {} } {
    return [format "%-20s no paths" $group]
  }
  return [format "%-20s endpoints %6d  wns %8.1f  tns %10.1f  failing %5d" \
    $group [llength $ends] $worst $total $failing]
}

proc report_groups {title} {
  global groups
  puts "\n$title"
  foreach group $groups {
    puts [group_summary $group]
  }
  foreach group $groups {
    report_checks -path_delay max -scenes slow -path_group [list $group] -group_path_count 10 \
      -endpoint_path_count 1 -format end
  }
  foreach group {into_partitions from_partitions clk} {
    report_checks -path_delay max -scenes slow -path_group $group -group_path_count 1 \
      -fields {slew capacitance fanout} -format full_clock_expanded
  }
}

set report $::env(REPORTS_DIR)/3_place_top_timing.rpt
sta::redirect_file_begin $report
puts "slow corner, placed, estimated parasitics, slack in ps"
report_groups "as constrained"

# The functional constraints give scan_en a port budget, but it holds still in function.
# It is held at 0 here to show the functional paths behind it.
set_case_analysis 0 [get_ports scan_en]
report_groups "scan_en held at 0"
sta::redirect_file_end
utl::info FLW 140 "top timing written to $report"
