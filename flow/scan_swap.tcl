# SCAN FLOP SWAP
# Every DFFHQNxN becomes the SDFHxN of the same drive and threshold, with
# the same name, clock, data and output. SE goes to scan_en now, and SI is
# left open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 910 "No scan flop for $master_name."
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Flops that stay out of scan are the asynchronous ones of the reset
# synchronizers. Any other flop that is not a scan flop stops the flow.
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master_name] || [string match SDFH* $master_name] } {
    continue
  }
  if { [string match DFFASRHQN* $master_name] && [string match *reset* [$inst getName]] } {
    incr kept
    continue
  }
  utl::error FLW 911 "Flop [$inst getName] ($master_name) has no place in scan."
}
utl::info FLW 912 "Swapped $swapped flops for scan flops, left $kept reset synchronizer flops out."
if { $swapped == 0 } {
  utl::error FLW 913 "No flop was swapped for a scan flop."
}
