# Reset-tree ECO on the routed bank, after the threshold-voltage ECO. The placement repair left the
# synchronous reset behind buffers that drive 63 and 71 loads, which missed setup by up to 10.2 ps
# at sign-off (thirteenth pass), so every buffer of rst_sync_n's tree that drives more than 32 loads
# becomes a BUFx12f. The larger cells are legalized, the nets of every cell that moved or changed
# are routed again, and the fill is placed anew.
# The layout no longer needs it, since the bank's post-CTS hook resizes the same buffers before the
# tree's repair (reset_tree.tcl). It applies to the routed bank of 113707b and is kept outside the
# flow and CI. Run there after eco.tcl (make ... run RUN_SCRIPT=this file), it resized 13 buffers,
# moved 22 cells and routed 45 nets again, and the detailed route, which routed the whole bank
# again (885 and 338 markers after its first two iterations), stopped in its third with DRT-1231
# at two scan inputs of u_evict.data that the ECO had not touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc

set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# buffers of the reset tree, from the port down
set resized {}
set nets [list [$block findNet rst_sync_n]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set fanout [expr {[llength [$output getITerms]] - 1}]
    if { $fanout > 32 && [[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_SL" } {
      utl::info FLW 940 "[$inst getName] ([[$inst getMaster] getName], $fanout loads) becomes BUFx12f_ASAP7_75t_SL"
      lappend resized $inst
    }
    lappend nets $output
  }
}
if { [llength $resized] == 0 } {
  utl::error FLW 941 "no reset buffer drives more than 32 loads"
}

# resize and legalize, then route the changed nets again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
remove_fillers
foreach inst $resized {
  $inst swapMaster $strong
}
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  if { [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]] } {
    lappend changed $inst
  }
}
set routed_again [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    dict set routed_again [$net getName] $net
  }
}
utl::info FLW 942 "[llength $resized] buffers resized, [llength $changed] cells moved or changed,\
  [dict size $routed_again] nets routed again"

dict for {name net} $routed_again {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_reset_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 943 "the reset ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
