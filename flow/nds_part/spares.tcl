# SPARE CELLS
# Spare flops and gates for the arbiter's revised rule wait in the ECO region with their
# inputs tied low. The flops hang on the block clock and join the scan chains; only the
# gates are kept from the repair steps, because a kept flop stops the clock tree builder.
set db_block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region [$db_block findRegion eco_region]
set group [$db_block findGroup eco_group]
set box [lindex [$region getBoundaries] 0]
set clock_net [[$db_block findBTerm $clock_port] getNet]
set scan_enable [$db_block findNet scan_en]

# One tie cell for every four spares keeps each tie net within its limits.
proc spare_tie {} {
  global db_block db tie_low spares
  set index [llength [lsearch -all -glob [lmap inst $spares {$inst getName}] spare_tie_*]]
  set tie [odb::dbInst_create $db_block [$db findMaster $tie_low] spare_tie_$index]
  set low [odb::dbNet_create $db_block spare_low_$index]
  [$tie findITerm L] connect $low
  lappend spares $tie
  return $low
}
set spares {}

for {set index 0} {$index < $spare_flop_count} {incr index} {
  if {$index % 4 == 0} {
    set low [spare_tie]
  }
  set flop [odb::dbInst_create $db_block [$db findMaster $spare_flop] spare_flop_$index]
  [$flop findITerm D] connect $low
  [$flop findITerm SI] connect $low
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm QN] connect [odb::dbNet_create $db_block spare_flop_${index}_qn]
  lappend spares $flop
}

set index 0
foreach master_name $spare_gates {
  set low [spare_tie]
  for {set copy 0} {$copy < $spare_gates_each} {incr copy} {
    set gate [odb::dbInst_create $db_block [$db findMaster $master_name] spare_gate_$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend spares $gate
    incr index
  }
}

# Start them on a grid over the region; legalization then finds each a free site inside it.
set columns 8
set pitch_x [expr {([$box xMax] - [$box xMin]) / ($columns + 1)}]
set rows [expr {([llength $spares] + $columns - 1) / $columns}]
set pitch_y [expr {([$box yMax] - [$box yMin]) / ($rows + 1)}]
set index 0
foreach inst $spares {
  $inst setLocation [expr {[$box xMin] + ($index % $columns + 1) * $pitch_x}] \
    [expr {[$box yMin] + ($index / $columns + 1) * $pitch_y}]
  $inst setPlacementStatus PLACED
  $group addInst $inst
  incr index
}

# Supplies first: the global connection skips cells that are already kept.
global_connect
foreach inst $spares {
  if {![string match spare_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "SPARES [llength $spares] cells in the ECO region"
