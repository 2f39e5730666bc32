# Every buffer of the synchronous reset's tree that drives more than 32 loads becomes a BUFx12f
# before the tree's repair. The placement repair left rst_sync_n behind buffers with 63 and 71
# loads, whose paths into the eviction pop count and the line state missed setup by up to 10.2 ps
# at sign-off (runs/full_pass13.rst).
set block [ord::get_db_block]
set reset_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
if { $reset_master eq "NULL" } {
  utl::error FLW 944 "no master BUFx12f_ASAP7_75t_SL for the reset tree"
}

set reset_resized 0
set reset_buffers 0
set nets [list [$block findNet rst_sync_n]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    incr reset_buffers
    set fanout [expr {[llength [$output getITerms]] - 1}]
    if { $fanout > 32 && [$inst getMaster] ne $reset_master } {
      utl::info FLW 945 "[$inst getName] ([[$inst getMaster] getName], $fanout loads) becomes BUFx12f_ASAP7_75t_SL"
      $inst swapMaster $reset_master
      incr reset_resized
    }
    lappend nets $output
  }
}
if { $reset_buffers == 0 } {
  utl::error FLW 946 "rst_sync_n drives no buffer, so the reset tree was not found"
}
utl::info FLW 947 "$reset_resized of $reset_buffers reset buffers resized"
