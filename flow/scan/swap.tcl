# every DFFHQN becomes the SDFH of the same drive and threshold. Both have D and QN with the same
# polarity, so the function is kept with SE low. SE goes to scan_en; SI stays open until the chains are
# stitched after global placement. Instances are recreated rather than swapped because the masters'
# pin lists differ, and each keeps its name.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 920 "the design has no scan_en port"
}
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $scan_en connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 922 "$left flip-flops have no scan twin"
}
utl::info FLW 923 "$swapped flip-flops replaced by SDFH scan flip-flops"
