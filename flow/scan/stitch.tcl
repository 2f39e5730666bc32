# scan chains stitched by location after global placement, one for each scan_in port (four per
# partition, every flop on clk). The flops are cut into equal bands along the long side of the core,
# and each band is walked in a serpentine of 10 um strips across it.
# SDFH has only QN, so every stage inverts: scan_out shows scan_in after N clocks, inverted when the
# chain's length N is odd. The lengths and their parity are printed below for the scan test.
source [file join [file dirname [info script]] chain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tall [expr {[$core dy] >= [$core dx]}]
set strip [expr {10.0 * $dbu}]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains} {
  utl::error FLW 930 "the design has no scan_in ports"
}

# flops by position: along is the long side of the core, across the short side
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$tall} {
    lappend flops [list $y $x $inst]
  } else {
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]

  # serpentine inside the band
  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop along across inst
    set row [expr {int($along / $strip)}]
    set key [expr {$row % 2 ? -$across : $across}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set insts {}
  foreach flop $ordered {
    lappend insts [lindex $flop 2]
  }
  stitch_chain $block $chain $insts
}

# Port buffering runs ahead of global placement, while scan_in is still open and scan_out still
# tied, so the chains above meet their ports with no buffer between. Each scan port gets one at
# its pin here.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered_ports 0
foreach port [$block getBTerms] {
  if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [$port getName] -> kind index]} {
    continue
  }
  set net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${kind}_${index}_buffer]
  set buffered [odb::dbNet_create $block ${kind}_${index}_buffered]
  if {$kind eq "scan_in"} {
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  } else {
    $port disconnect
    $port connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  }
  set pin [$port getBBox]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr buffered_ports
}
utl::info FLW 932 "$buffered_ports scan ports buffered"
