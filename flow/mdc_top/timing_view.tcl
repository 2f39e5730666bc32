source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set out_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]

# latest placed or routed database
# VIEW_STAGE names a stage for views that must match ideal clocks at the top's placement, or
# 5_1_grt for early views with the partition's clock tree on global-route parasitics
set stage 0
set stems {6_final 5_route 4_cts 3_place}
if { [info exists ::env(VIEW_STAGE)] } {
  set stems [list $::env(VIEW_STAGE)]
}
foreach stem $stems {
  if { [file exists $::env(RESULTS_DIR)/$stem.odb] } {
    set stage [string index $stem 0]
    break
  }
}
if { $stage == 0 } {
  utl::error FLW 130 "$name has no placed database in $::env(RESULTS_DIR)"
}

# one corner only; the typical view, which power and IR analysis at the top read, takes
# the platform's typical libraries
source $::env(PLATFORM_TCL)
if { $corner eq "typical" } {
  set libraries $::env(TC_NLDM_LIB_FILES)
  # at the top, each partition's typical view stands beside the slow one that ADDITIONAL_LIBS names
  if { [info exists ::env(ADDITIONAL_LIBS)] } {
    foreach library $::env(ADDITIONAL_LIBS) {
      set typical [string map {_slow.lib _typical.lib} $library]
      lappend libraries [expr {[file exists $typical] ? $typical : $library}]
    }
  }
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(LAYER_PARASITICS_FILE)

# write_timing_model counts the driving cell of the clock port into every arc, so the
# view is written from the constraints without set_driving_cell
proc constraint_lines {path} {
  set stream [open $path]
  set constraints [read $stream]
  close $stream
  set lines {}
  foreach line [split $constraints \n] {
    if { [regexp {^\s*source\s+\$::env\(MDC_CONSTRAINTS\)/(\S+)} $line -> included] } {
      lappend lines {*}[constraint_lines $::env(MDC_CONSTRAINTS)/$included]
    } elseif { ![regexp {^\s*set_driving_cell\M} $line] } {
      lappend lines $line
    }
  }
  return $lines
}

set view_sdc $out_dir/${name}_view_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join [constraint_lines $::env(FLOW_SDC_FILE)] \n]
close $stream
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

if { $stage == 6 && [file exists $::env(RESULTS_DIR)/6_final.spef] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif { $stem eq "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner -cell_name $name $out_dir/${name}_$corner.lib
utl::info FLW 131 "wrote ${name}_$corner.lib from $stem.odb"
