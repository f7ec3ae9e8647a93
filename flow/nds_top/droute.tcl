# DETAILED ROUTE
# The iteration and time limits stop a route that does not converge. A second call goes on from the wires of
# the first, which at the top left a short or two at the crowded west pins. Violations left after it fail the stage.
proc route_violations {path} {
  set violations 0
  if {[file exists $path]} {
    set report [open $path]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  return $violations
}

detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $route_iterations -droute_time_limit $route_time_limit \
  -verbose 1
set violations [route_violations $reports/droute_drc.rpt]
puts "DROUTE $violations violations after the first call"
if {$violations > 0} {
  detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $route_iterations -droute_time_limit $route_time_limit \
    -verbose 1
  set violations [route_violations $reports/droute_drc.rpt]
}
puts "DROUTE $violations violations"
if {$violations > 0} {
  error "DROUTE $violations violations left after detailed routing"
}
