# GRANT LOGIC
# The ECO revision changes the bank arbiter's grant rule and is laid in by driving anew the nets that carry the
# grants and the requests they are made from. The patch finds those nets by their function in the routed netlist,
# so the gates that synthesis wrote for them must reach the routed netlist as they are: a remap or resize by the
# timing repairs takes the nets away and grows the patch (139 cells against 24, run eco_restitch_1).
# The grant logic is the fan-in cone of the arbiter's registers' data inputs, back to registers, macros and ports.

# Combinational instances in the fan-in cone of the data pins of the instances that match pattern.
proc grant_logic_cells {db_block pattern} {
  set sequential {}
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      dict set sequential [$inst getName] 1
    }
  }
  set front {}
  foreach inst [$db_block getInsts] {
    if {[string match $pattern [$inst getName]] && [dict exists $sequential [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
          lappend front [$iterm getNet]
        }
      }
    }
  }
  set cone {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $sequential [$driver getName]] ||
            [dict exists $cone [$driver getName]]} {
          continue
        }
        dict set cone [$driver getName] $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $cone]
}
