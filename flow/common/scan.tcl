# SCAN FLOPS
# The kit's DFFHQN and SDFH differ only by the scan mux, so each flop is rebuilt as its scan twin
# on the same nets, place and group. SI takes the flop's own output until the chains are stitched.
# Flops with an asynchronous reset have no scan twin and stay as they are, with the synchronizers.
set db_block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$db_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "SCAN no net scan_en"
}
set swapped 0
set kept 0
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $db_block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $db_block ${name}_qn]
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "SCAN swapped $swapped flops to scan flops, kept $kept by name"
