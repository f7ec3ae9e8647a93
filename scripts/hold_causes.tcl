set block $::env(FLOW_BLOCK)
source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/restitch.tcl
read_db $::env(FLOW_DB)
set db_block [ord::get_db_block]

# CHAINS
set first_flops {}
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_chain + $chain}]
  set flops [scan_chain_flops $bit]
  lappend first_flops [lindex $flops 0]
  set count 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr count
    }
  }
  puts [format "CHAIN %d: %d flops, %d leaf crossings" $bit [llength $flops] $count]
  incr crossings $count
}

# HOLD CELLS
set cells [lmap inst [$db_block getInsts] {expr {[regexp {^hold\d+$} [$inst getName]] ? $inst : [continue]}}]
set causes [hold_causes $cells $first_flops]
puts [format "HOLD CELLS %d in %s: %d on chain hops, %d on scan input ports, %d elsewhere, %d on both; %d leaf crossings" \
  [llength $cells] [file tail $::env(FLOW_DB)] [dict get $causes hop] [dict get $causes port] [dict get $causes other] \
  [dict get $causes both] $crossings]
