set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/targets"}]
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/nds_top_func.sdc"}]
set mode [expr {[string match "*shift*" [file tail $sdc]] ? "shift" : "func"}]
set part_sdc [expr {[info exists ::env(FLAT_PART_SDC)] ? $::env(FLAT_PART_SDC) : "constraints/nds_part_$mode.sdc"}]
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
# The ECO revision's partition has a layout folder and sign-off run of its own.
set part_layout [expr {[info exists ::env(FLAT_PART)] ? $::env(FLAT_PART) : "nds_part"}]
set part_run [expr {[info exists ::env(FLAT_PART_RUN)] ? $::env(FLAT_PART_RUN) : "nds_part"}]
set top_run [expr {[info exists ::env(FLAT_TOP_RUN)] ? $::env(FLAT_TOP_RUN) : "nds_top"}]
set partitions {u_part0 u_part1 u_part2 u_part3}
set corner_process {slow SS typical TT fast FF}
set corner_check {slow {{max setup} {min hold}} typical {{max setup} {min hold}} fast {{min hold}}}
set crossing_count 10000
file mkdir $out
sta::set_thread_count $threads

proc stop {message} {
  puts "FLAT FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { stop "cannot read $path" }
  return $path
}

# Reports and warnings go to the log as usual, and a copy is kept for the checks below.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts [join [lrange [split $text "\n"] 0 20] "\n"]
  if {$failed} { stop "$command: $message" }
  return $text
}

# Fill and tap cells have no timing view and are linked as empty black boxes.
proc no_warnings {text what} {
  foreach line [split $text "\n"] {
    if {[regexp {module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found} $line]} continue
    if {[regexp {^(Warning|Error)} $line]} { stop "$what: $line" }
  }
}

# CORNERS
# Each corner is timed in a session of its own. With two loaded, the fast corner's generated clock (lite_clk)
# took its source latency from the slow corner and hold read 126 ps worse than it is.
if {![info exists ::env(FLAT_CORNER)]} {
  set failed 0
  foreach corner {slow typical fast} {
    set ::env(FLAT_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] > $out/flat_$corner.log 2>@1}]} {
      set failed 1
    }
    set log [open $out/flat_$corner.log]
    foreach line [split [read $log] "\n"] {
      if {[string match "FLAT *" $line]} { puts $line }
    }
    close $log
  }
  exit $failed
}
set corner $::env(FLAT_CORNER)
if {![dict exists $corner_process $corner]} { stop "unknown corner $corner" }
set corner_process [list $corner [dict get $corner_process $corner]]

# LIBERTY
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
define_corners $corner
foreach {corner process} $corner_process {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      captured [list read_liberty -corner $corner [need_file $lib_dir/asap7sc7p5t_[format $group $vt $process]]]
    }
  }
  # The fakeram views exist at the typical corner only and serve every corner. Each level's constraints derate
  # them by 10%, and the partitions' derate is applied after the top's constraints below.
  foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128 fakeram7_256x32} {
    captured [list read_liberty -corner $corner [need_file $lib_dir/$macro.lib]]
  }
}

# NETLISTS
no_warnings [captured [list read_verilog [need_file $flow_out/$part_layout/final.v]]] "partition netlist"
no_warnings [captured [list read_verilog [need_file $flow_out/nds_top/final.v]]] "top netlist"
set link_text [captured {link_design nds_top}]
no_warnings $link_text "link"
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "nds_part"} {
    stop "link: $partition is not an nds_part instance"
  }
}

# PARASITICS
# Sign-off's own extraction is preferred over the flow's, corner by corner.
proc parasitics {level signoff_run process} {
  global flow_out signoff_out
  set signoff_spef $signoff_out/$signoff_run/parasitics/$process.spef
  if {[file exists $signoff_spef]} { return $signoff_spef }
  return [need_file $flow_out/$level/final.spef]
}

# One corner is loaded a session, so each SPEF is read as the default parasitics. Read under a name, it was
# counted as annotated but left out of the delays (a partition clock stage read 20.9 ps for 52.7 ps).
foreach {corner process} $corner_process {
  set top_spef [parasitics nds_top $top_run $process]
  set part_spef [parasitics $part_layout $part_run $process]
  puts "FLAT $corner parasitics top $top_spef partition $part_spef"
  no_warnings [captured [list read_spef $top_spef]] "top SPEF $corner"
  foreach partition $partitions {
    no_warnings [captured [list read_spef -path $partition $part_spef]] "$partition SPEF $corner"
  }
}

# CONSTRAINTS
# The SDC's port budgets count from the built tree, as in the flow's stages after clock tree synthesis.
set ::clock_tree_built 1
no_warnings [captured [list read_sdc [need_file $sdc]]] "SDC"
set_propagated_clock [all_clocks]

# PARTITION MACRO DERATE
# The top's constraints derate only the top's own macros. The partitions' macros take the derate that the
# partition's constraints of the same mode give them, line for line.
set derate_lines {}
set file [open [need_file $part_sdc]]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {[string match "set_timing_derate *get_lib_cells*" $line]} { lappend derate_lines $line }
}
close $file
if {![llength $derate_lines]} { stop "no macro derate in $part_sdc" }
foreach line $derate_lines {
  no_warnings [captured $line] "partition macro derate"
}
puts "FLAT $corner partition macro derate: [llength $derate_lines] lines from $part_sdc"

# In the shift mode the constraints hold scan_en at 1, which reaches the clock gates' test pins, and the
# timer then passes no edge through a gate: lite_clk and every gated leaf lost their latency (hold read
# -121.8 ps from lite_clk registers). The case moves from the port to the scan flops' own SE pins, so the
# gates pass the clock and the flops still shift.
if {[string match "*shift*" [file tail $sdc]]} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  if {![llength $scan_flops]} { stop "shift mode: no scan flop found" }
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  puts "FLAT $corner shift mode: scan_en held at 1 on the SE pins of [llength $scan_flops] scan flops"
}

# ANNOTATION
# A driver with no load (spare outputs of adders and macros) has no wire in the SPEF and times nothing, so only
# loaded nets must be annotated.
proc load_count {nets} {
  set loads 0
  foreach net $nets {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} { incr loads }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { incr loads }
    }
  }
  return $loads
}

foreach {corner process} $corner_process {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { stop "annotation report not parsed" }
  set unloaded 0
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set nets [expr {[$pin net] eq "NULL" ? {} : [$pin net]}]
    } elseif {[get_ports -quiet $name] ne ""} {
      set nets [get_nets -quiet -of_objects [get_ports $name]]
    } else {
      stop "annotation report: unknown driver $name"
    }
    if {[load_count $nets]} { lappend loaded $name } else { incr unloaded }
  }
  if {$unloaded + [llength $loaded] != $unannotated} {
    stop "annotation report: $unannotated drivers counted, [expr {$unloaded + [llength $loaded]}] listed"
  }
  puts "FLAT $corner unannotated drivers $unannotated, of which $unloaded drive no load"
  if {[llength $loaded]} { stop "[llength $loaded] loaded nets without parasitics at $corner: [lrange $loaded 0 9]" }
  if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial > 0} {
    stop "$partial nets partly without parasitics at $corner"
  }
}

# PORT REGISTERS
# The registers at both ends of every path through a partition pin, by the same ports as sign-off's clocks check
# at one level: data, reset and scan, inputs and outputs, all but the clock. Pins held by case analysis lead
# nowhere. Each register's latency is the middle of its early and late rising clock arrival, in ps.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
set port_registers {}
foreach partition $partitions {
  set buses {}
  foreach pin [get_pins $partition/*] {
    set bus [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""]
    if {$bus ne "clk"} { dict lappend buses $bus $pin }
  }
  dict for {bus pins} $buses {
    set ends [concat [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled] \
      [get_fanout -from $pins -endpoints_only -flat -trace_arcs enabled]]
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set register [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $clock_pins $register]} { dict lappend port_registers $register $partition/$bus }
    }
  }
}
if {![dict size $port_registers]} { stop "$corner: no register on a path through a partition pin" }
set file [open $out/flat_port_registers_$corner.txt w]
dict for {register buses} $port_registers {
  set pin [dict get $clock_pins $register]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { stop "$corner: no clock arrival at [get_full_name $pin]" }
  set group [lindex [split $register /] 0]
  if {$group ni $partitions} { set group top }
  puts $file [format "%s %s %.2f %s" $group $register [expr {($early + $late) / 2.0}] [join [lsort -unique $buses] ,]]
}
close $file
puts "FLAT $corner port registers [dict size $port_registers]"

# Sign-off's check at one level counts from the mean of all the level's registers, which is kept beside it.
set total 0.0
dict for {register pin} $clock_pins {
  set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set file [open $out/flat_register_mean_$corner.txt w]
puts $file [format "%d %.2f" [dict size $clock_pins] [expr {$total / [dict size $clock_pins]}]]
close $file

# WORST PATHS
# A later search frees the path ends of an earlier one, so each is read out at once.
proc worst_of {corner delay args} {
  set ends [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { stop "$corner: no timed path found" }
  set path_end [lindex $ends 0]
  return [list [expr {[$path_end slack] * 1e12}] [get_full_name [[$path_end path] pin]]]
}

set boundary_pins {}
foreach partition $partitions {
  set boundary_pins [concat $boundary_pins [get_pins $partition/*]]
}

set failed 0
set summaries {}
foreach {corner process} $corner_process {
  foreach corner_check_item [dict get $corner_check $corner] {
    lassign $corner_check_item delay check
    lassign [worst_of $corner $delay] worst_slack worst_pin
    lassign [worst_of $corner $delay -through $boundary_pins] crossing_slack crossing_pin
    report_checks -scenes $corner -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -digits 1 \
      -format full_clock_expanded > $out/flat_${check}_$corner.rpt
    report_checks -scenes $corner -path_delay $delay -through $boundary_pins -group_path_count 10 \
      -endpoint_path_count 1 -digits 1 -format full_clock_expanded > $out/flat_${check}_crossing_$corner.rpt

    # Launch and capture clock latency of each path across a partition pin
    report_checks -scenes $corner -path_delay $delay -through $boundary_pins -group_path_count $crossing_count \
      -endpoint_path_count 1 -digits 2 -format full_clock > $out/flat_ports_${check}_$corner.rpt

    set summary [format "FLAT %s worst %s %.1f ps at %s, worst crossing %s %.1f ps at %s" \
      $corner $check $worst_slack $worst_pin $check $crossing_slack $crossing_pin]
    puts $summary
    lappend summaries $summary
    if {$worst_slack < 0} { set failed 1 }
  }
}
set file [open $out/flat_summary_$corner.txt w]
puts $file [join $summaries "\n"]
close $file

if {$failed} { stop "negative slack" }
puts "FLAT PASS"
exit 0
