# CHAINS
# Scan flops are threaded in a serpentine over bands of rows and the sequence is cut into
# equal chains, so each chain stays in one part of the block.
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set bit [expr {$scan_first_chain + $chain}]

  # The chain starts at its flop nearest the scan pins and is folded back on itself, so that it
  # also ends there: neither scan port then reaches across the block in functional timing.
  set members [lmap entry [lrange $flops $first [expr {$first + $length - 1}]] {lindex $entry 2}]
  set port [$db_block findBTerm "scan_out\[$bit\]"]
  lassign [$port getFirstPinLocation] valid pin_x pin_y
  set nearest 0
  set best {}
  set index 0
  foreach flop $members {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set members [concat [lrange $members $nearest end] [lrange $members 0 [expr {$nearest - 1}]]]

  set outward {}
  set inward {}
  foreach {even odd} $members {
    lappend outward $even
    if {$odd ne ""} {
      lappend inward $odd
    }
  }
  set members [concat $outward [lreverse $inward]]

  set previous [$db_block findNet "scan_in\[$bit\]"]
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set first [expr {$first + $length}]

  # The synthesized netlist drives each scan output from a tie cell through its port buffer.
  # The buffer is kept and takes the chain's last flop; a bare tie cell gives way to the chain.
  set port_net [$port getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer_input NULL
  if {$driver ne "NULL"} {
    set buffer_input [[$driver getInst] findITerm A]
  }
  if {$buffer_input ne "NULL"} {
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net $port_net
    $port disconnect
    $port connect $previous
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "SCAN stitched $total flops into $scan_chains chains"
