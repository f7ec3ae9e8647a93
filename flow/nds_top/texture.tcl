# TEXTURE STAGES
# The 528-bit pass-through is registered twice: stage 1 stands at the west edge beside tex_in and
# stage 2 at the east edge beside tex_out. Each register is found from its port through any buffers
# and fixed in the row of its own pin, so the bus crosses the spine once, between the two stages.
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set row_step [expr {round(0.27 * $dbu)}]
set die [$db_block getDieArea]

# The register behind a port, through single-input cells in the given direction
proc port_register {port direction} {
  set net [$port getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {($direction eq "in") != [$iterm isInputSignal]} {
        continue
      }
      if {[$master isSequential]} {
        return $inst
      }
      set inputs 0
      foreach term [$inst getITerms] {
        incr inputs [$term isInputSignal]
      }
      if {$inputs != 1} {
        continue
      }
      foreach term [$inst getITerms] {
        if {$direction eq "in" && [$term isOutputSignal]} {
          set next [$term getNet]
        } elseif {$direction eq "out" && [$term isInputSignal]} {
          set next [$term getNet]
        }
      }
    }
    set net $next
  }
  return NULL
}

# Free sites: the rows at each height, and the stretches that taps and endcaps already fill
set row_spans {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set filled {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend filled [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# First free site from the given edge of a row, within the depth allowed
proc free_site {y width edge depth} {
  global row_spans filled site die
  if {![dict exists $row_spans $y]} {
    return {}
  }
  foreach span [dict get $row_spans $y] {
    lassign $span span_min span_max orient
    set taken [expr {[dict exists $filled $y] ? [dict get $filled $y] : {}}]
    for {set step 0} {$step * $site + $width <= $depth} {incr step} {
      if {$edge eq "west"} {
        set x [expr {[$die xMin] + $step * $site}]
      } else {
        set x [expr {[$die xMax] - $width - $step * $site}]
      }
      if {$x < $span_min || $x + $width > $span_max} {
        continue
      }
      set clear 1
      foreach interval $taken {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $orient]
      }
    }
  }
  return {}
}

foreach {pattern direction edge} {tex_in in west tex_out out east} {
  set entries {}
  foreach port [$db_block getBTerms] {
    if {[string match "$pattern\\\[*" [$port getName]]} {
      set register [port_register $port $direction]
      if {$register eq "NULL"} {
        error "TEXTURE no register behind [$port getName]"
      }
      if {$direction eq "in"} {
        $register swapMaster [[ord::get_db] findMaster $texture_launch_register]
      }
      lassign [$port getFirstPinLocation] found pin_x pin_y
      lappend entries [list $pin_y $register]
    }
  }

  # Nearest row to the pin first, then alternately above and below it.
  set depth [expr {round($texture_depth * $dbu)}]
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry pin_y register
    set width [[$register getMaster] getWidth]
    set home [expr {round(double($pin_y) / $row_step)}]
    set spot {}
    for {set offset 0} {$offset < 400 && $spot eq ""} {incr offset} {
      set row [expr {$home + ($offset % 2 ? ($offset + 1) / 2 : -($offset / 2))}]
      set y [expr {$row * $row_step}]
      set spot [free_site $y $width $edge $depth]
    }
    if {$spot eq ""} {
      error "TEXTURE no free site for [$register getName]"
    }
    lassign $spot x orient
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    dict lappend filled $y [list $x [expr {$x + $width}]]
  }
  puts "TEXTURE [llength $entries] registers of $pattern fixed at the $edge edge"
}
