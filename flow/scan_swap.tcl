# every plain flop becomes the scan flop of the same drive and flavour, with
# its enable on scan_en and its scan input looped to its own output until
# the chains are stitched
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 940 "scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
utl::info FLW 941 "$swapped flops swapped for scan flops"

# flops left as they are
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF)} [$master getName]] && ![string match SDFH* [$master getName]]} {
    dict incr kept [$master getName]
  }
}
dict for {master count} $kept {
  utl::info FLW 942 "$count $master kept"
}
