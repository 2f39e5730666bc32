# Revision A: the band above B's north edge is a hard placement blockage, and the taps and
# row ends that tapcell put there fail check_placement under it. They are taken out here,
# and the band gets its taps with its decap and filler once the logic is placed.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]
         && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::info FLW 123 "$removed taps and row ends removed from placement blockages"
