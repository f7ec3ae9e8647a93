# DETAILED ROUTE
# The iteration and time limits stop a route that does not converge; violations left over fail the stage.
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $route_iterations -droute_time_limit $route_time_limit \
  -verbose 1
set violations 0
if {[file exists $reports/droute_drc.rpt]} {
  set report [open $reports/droute_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "DROUTE $violations violations"
if {$violations > 0} {
  error "DROUTE $violations violations left after detailed routing"
}
